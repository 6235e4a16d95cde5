Clean make signoff (run ``release``)
====================================

This is the closing run of both levels: ``make signoff`` in a fresh clone
of 75436c3, with ``build/`` pointing at an empty folder, started at 13:45
UTC. It rebuilds the block from RTL, runs the four ECO rounds one after the
other, signs the block, writes the views, builds the array on them, signs
the array and runs our own checks. It takes longer than one working session
of this machine, so it is run in the same checkout until it ends, and make
takes up again at the first step that has no result.

Each finished step was compared with the run that the figures in the README
come from (run ``base`` of 5362c09 and the rounds ``eco`` to ``eco4``). The
DEF is compared without its header lines.

.. list-table::
   :header-rows: 1

   * - step
     - ended (UTC)
     - against the earlier run
   * - synthesis
     - 13:48
     - netlist ``1_2_yosys.v`` identical
   * - placement, clock tree, global routing
     - 14:38
     - the same metrics at every stage; global routing's wire length
       528,814 um, as before
   * - detailed routing (8 threads)
     - 16:42
     - 2 h 04 min; the same violation count at every iteration, 0 at the end
   * - final report and GDS
     - 16:50
     - ``6_final.v`` and ``6_final.def`` identical, all 43 metrics of the
       final report identical
   * - ECO round 1 (``eco``)
     - 17:42
     - plans identical, ``6_final.v`` and ``6_final.def`` identical
   * - ECO round 2 (``eco2``)
     - 18:27
     - plans identical, ``6_final.v`` and ``6_final.def`` identical
   * - ECO round 3 (``eco3``)
     - 19:12
     - plans identical, ``6_final.v`` and ``6_final.def`` identical
   * - ECO round 4 (``eco4``)
     - 19:34 (GDS still being written)
     - swap plan identical, ``6_final.v`` and ``6_final.def`` identical

The flow's written SDC (``5_route.sdc``) lists the SRAM derates in another
order, with the same statements.

Not reached when this record was written: round 4's GDS, the block's ``signoff run --record``, the views, the array, its sign-off run
and our own checks. The figures in the README and ``runs/signoff.csv`` still
come from the earlier runs; they are to be replaced by this run's once it
ends.
