Release 1.2: the DECISIONS ECO
==============================

Release 1.2 adds the DECISIONS register (*bothwell-md interface*, section
Registers) to release 1.1's signed block by a functional ECO. The plan is in
the specification, section Release 1.2: the DECISIONS register, and its
review in the design review, table D1 to D8. This record covers the
development runs of ``make decisions`` on the signed database of run
``release-1.1`` (the ECO's second round, ``eco2``), made in one build folder
beside checkouts of 40ad9b7 and the commits after it.

Resynthesis and plan
--------------------

``make decisions-synth`` synthesizes the patched RTL with the frozen settings
in about two minutes. ``flow/decisions/cones.py`` then compares the two
syntheses data input by data input (``build/decisions/resynthesis.txt``)::

    endpoints: 9818 frozen, 9836 patched
    built differently, same function on 65536 random patterns: 286
    changed endpoints: 16
    new endpoints: 18
    new registers and clock gates: 17
    frozen gates left without a load (estimate from the frozen synthesis): 58
    registers, ports and gates of the frozen design that the copied cones read: 56
    cells copied: 144 combinational, 17 sequential

The 286 endpoints that synthesis built differently lie in every unit, the
lanes and the reduction included, whose RTL did not change. ABC's structure
depends on the order of the nets it is given, and the new register shifts
that order, so a comparison of structure alone would have copied 8,047
gates. Compared by function, only ``rdata[15:0]`` of ``md_regs`` changed. A
first plan that copied every cone down to registers and ports took 222
gates, among them a second copy of the core reset's scan bypass. Reading
nets of the frozen design that have the same function from the same
registers and ports brought it to 144.

Trials of the ECO stage
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - trial
     - seen
     - fix
   * - 1
     - The leaf's sizing read no clock arrival at the new flops (``-inf``):
       the plan lists the gate's own clock pin among the clock sinks, so the
       gate was clocked by its own leaf.
     - The gate's clock pin is left to the tree step. The run was stopped
       before routing.
   * - 2
     - Routed clean in 40 minutes on 8 threads (``Number of violations =
       0`` after 8 iterations), then ``check_placement`` failed with 101,121
       overlaps: the fillers had been put back before routing, and
       ``filler_placement`` after routing placed over them. The gate stood
       18 um from its tap and 16 um from its leaf, and the best leaf left
       the flops 28 ps later than the tap's other registers.
     - Fillers go before legalization and come back after routing, as in
       the flow, and each filler placed where one stood takes that one's
       name. The gate and leaf are placed after the other new cells, at the
       centre of the legalized flops, and the gate then takes the nearest
       tap. The routed database is saved before the fill.
   * - 3
     - Routed clean on 12 threads. ``frozen``: 162 cells added, 35 removed,
       none moved, 352 nets rerouted; the exceptions were not listed yet.
       Slack: ``output_setup/func/SS: -0.017569 ns,
       u_regs/enable$_SDFFE_PN0P_/QN to cand_ready``. The copied read
       multiplexer reads ENABLE through the inverter ``u_regs/_210_``,
       whose output runs 27 um up to ``u_seq``; the new load at (21, 33) um
       hung a second branch on that net. Every hold check passed.
     - A frozen net whose new loads lie more than 5 um from its own pins
       drives them through a BUFx2 (LVT) placed beside its pin nearest to
       them (27 nets). The leaf came out at BUFx6f (SLVT), 6.1 ps after the
       tap's mean arrival at SS on global-route parasitics.
