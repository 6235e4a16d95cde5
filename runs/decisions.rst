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
   * - 4
     - As trial 3 with the SLVT cells, which left the routing as it was
       (``Number of violations`` 595, 151, 140, 10, 0 in both). The views'
       Liberty session stopped: ``160 loaded drivers without parasitics``,
       with ``STA-1650 ... net decisions_u_regs/decisions_454__Y not found``.
       The flow's database is hierarchical, and a slash in the name of a
       top-level net or in the gate ``u_regs/u_decisions_gate/u_cell``
       reads as a path into a module there, so sign-off's SPEF found no
       net.
     - New nets get names without a slash, and the gate becomes
       ``u_regs/u_decisions_gate_u_cell``, one level below its unit as the
       other new cells.
   * - 5, run ``decisions``
     - Routed clean (``Number of violations`` 627, 133, 117, 11, 0; 16 min
       28 s on 12 threads) and signed off. The renaming changed the
       router's order, so the wires differ from trial 4.
     - The database that the rest of this record describes.

Run ``decisions``
-----------------

The ECO's session reported (``flow/decisions/eco.tcl``)::

    [INFO FLW-0970] 161 cells created, 16 of them flops
    [INFO FLW-0971] 16 flop inputs moved to the copied cones
    [INFO FLW-0973] 35 cells removed
    [INFO FLW-0974] Clock gate u_regs/u_decisions_gate_u_cell on tap clock_tree_0_0_0_0_1_1_tap2 (6 stage cells), leaf clock_leaf_decisions for 16 flops
    [INFO FLW-0975] 16 flops in the chain ahead of g_lane\[11\].u_lane/flicker_magnitude\[5\]$_SDFF_PN0_
    [INFO FLW-0976] 8 loads moved to a nearer buffered copy of their net
    [INFO FLW-0982] 27 frozen nets get an isolation buffer
    [INFO FLW-0978] 81 wires destroyed, 270 nets to route
    [INFO FLW-0980] Leaf BUFx6f_ASAP7_75t_SL chosen, 6.1 ps from the tap's mean arrival of 211.5 ps over 74 registers
    [INFO FLW-0981] 101288 fillers, 100971 of them where one stood before

Ten new cells on the gate's enable path became SLVT (``FLW-0983``). The
leaf's figures are global-route estimates. Once routed and extracted, the
latest sink of the block arrives at 321.8 ps (``make check-clock``), 1.5 ps
later than in release 1.1.

``signoff run signoff/bothwell_md_decisions.toml --record`` (``make
signoff-decisions``)::

    PASS  frozen       7 of 7 items passed, 286 s
            note: placement: frozen.except allows 35 changes
            note: clock_tree: frozen.except allows 18 changes
    PASS  equiv        6 of 6 items passed, 180 s
    PASS  mutants      2 of 2 items passed, 233 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS bothwell_md_decisions: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen figures against the plan's bounds (the ``[[goal]]`` entries):

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - bound
     - run ``decisions``
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``cells_added``
     - 162 (144 gates, 17 flops and gate, 1 leaf), and at most one
       isolation buffer for each of the 56 frozen nets read
     - 218
     - 189 (162 and 27 isolation buffers)
   * - ``cells_removed``
     - 58, estimated from the frozen synthesis
     - 64
     - 35
   * - ``nets_rerouted``
     - about 360
     - 500
     - 375

The bounds were written after trials 2 and 3 had shown how signoff counts
(fillers are not compared, so they count in none of the figures), and
before trials 4 and 5.

Before and after, both from ``signoff run`` on the block:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run ``release-1.1``)
     - run ``decisions``
   * - setup WNS at SS, func
     - +7.2 ps (``fdi_data[248]``)
     - +6.6 ps (the same path)
   * - new gate's enable from ``dec_ready``, setup at SS
     - none
     - +3.7 ps in trial 3; above the block's worst once SLVT
   * - hold WNS at FF, func / shift
     - +2.29 / +2.72 ps
     - +1.96 ps (output ``fdo_data[261]``, +3.06 ps in release 1.1) / +2.73 ps
   * - output setup at SS (``cand_ready``)
     - +24.8 ps
     - +17.2 ps (-17.6 ps in trial 2, before the isolation buffers)
   * - mean clock arrival at the registers, SS / FF
     - 299.6 / 201.6 ps
     - 300.3 / 202.1 ps
   * - clock skew (signoff), port registers from the mean
     - 33.2 ps, 20.3 ps
     - 34.6 ps, 20.6 ps
   * - block power, workload, TT
     - 78.34 mW
     - 78.32 mW
   * - IR drop
     - 0.68%
     - 0.68%
   * - placed standard cells, SLVT
     - 76,450, 658
     - 76,604, 669
   * - wire length
     - 406,493 um
     - 409,633 um
   * - mutants caught (signoff draws them from the RTL of each run)
     - 47 of 50, control 18 of 20 (survivors 2, 101, 105)
     - 29 of 30, control 20 of 20 (survivor 2; 101 set aside by rule)

The hold at FF on ``fdo_data[261]`` misses our aim of +2 ps by 0.04 ps. The
port budgets count from the mean clock arrival, which rose by 0.47 ps at FF.
The record of run ``release-1.2`` (section Hold at FF on ``fdo_data[261]``)
analyses the rest: signoff's reference register for the budget changed.

Views, array and our own checks
-------------------------------

``make views`` wrote the views from run ``decisions``'s database, with the
parasitics of a ``signoff run --only parasitics`` of it (the full run's
SPEF differ only in their date line), so that the views and the array
could start before the full sign-off ended. Before the renaming of trial 5,
the Liberty session had stopped on the new nets (trial 4 above); with it,
no ``STA-1648`` or ``STA-1650`` remains. ``make array`` built the array on
these views from its synthesis, and ``signoff run
signoff/bothwell_array.toml --record`` on the patched array design gave::

    SIGNOFF OPEN bothwell_array (not signed off): 28 passed; open: sdc; not applicable: frozen, antenna, rebuilt, faults, record

The two ``sdc`` rows read as before with signoff 1.6d (``s0_cand_last ...
[0.2868, 0.6868] ns against the mean clock arrival at SS``), and flat
timing stands in for them: setup +10.5 ps at SS, hold +2.7 ps at FF, in
every mode and corner. ``make compare-arcs`` found 0 of 4,227 arcs over
10 ps (worst 1.3 ps), and ``make check-clock-array`` a pin spread of 0.2 ps
and a skew of 36.3 ps over the four instances. The array's power at TT is
313.98 mW (314.1 mW in release 1.1), its IR drop 1.34% on VDD and 1.36% on
VSS.

The pin table (``make pin-order``) is byte for byte release 1.1's, and the
abstract's 1,077 pins are the same; the abstract differs only in three
obstruction rectangles of the new wires.

``netsim-scan`` first failed on the ECO's netlist: ``FAIL scan: core chains
range from 267 to 284 flops``. Its trace held the chains to the stitch's
even split; it now allows the 16 flops that the ECO adds to one chain
(``NETSIM_ADDED``), and shifts all 32 chains with 0 mismatches.
``netsim-scan-bad`` still fails on the cut chain. ``signoff run
signoff/bothwell_md_decisions.toml --release`` on the block gave ``SIGNOFF
PASS bothwell_md_decisions: 30 passed``, its ``record`` item finding all 20
figures as ``runs/signoff.csv`` holds them.

Every ``-bad`` target was run on this build and failed its check as it
must: ``checks-bad``, ``netsim-scan-bad``, ``netsim-xprop-bad``,
``views-lef-bad``, ``pin-order-bad``, ``check-clock-spread-bad``,
``flat-timing-bad``, ``compare-arcs-bad``, ``power-groups-bad``,
``eco-swap-bad`` and ``prove-decisions-bad``.

Not done here: one uninterrupted ``make signoff`` from a clean checkout,
which builds release 1.1's block, the ECO and everything after it in one
run. It was made afterwards as run ``release-1.2`` (record *Release 1.2:
release run release-1.2*), which gave the figures of this run.
