Runs
====

Every flow run of ``bothwell_md`` that decided something, newest last. Setup
is judged at SS (5% OCV, 27 ps uncertainty) and hold at SS and FF, both from
the placed database with placement parasitics. Hold is not repaired before
the clock tree, so the hold figures before CTS show only what is left for
that step. Nothing has been routed yet, so routing overflow and DRC counts
are not measured.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage reached
     - setup WNS / TNS (ps)
     - hold WNS SS / FF (ps)
     - overflow
     - DRC
     - cells, utilization
   * - first synthesis and placement
     - working tree of 39ba41f
     - detailed placement
     - -144.9 / -5,877.8 (97 endpoints)
     - -40.6 / -52.2
     - not routed
     - not run
     - 63,876 synthesized, 65,355 placed
   * - sequencer rework
     - working tree between 62ece13 and c3c6795
     - detailed placement
     - -3.3 / -3.3 (1 endpoint)
     - -40.7 / -52.2
     - not routed
     - not run
     - 54.1%
   * - placement of c3c6795
     - c3c6795
     - detailed placement
     - -8.7 / -8.7 (1 endpoint)
     - -40.6 / -52.2
     - not routed
     - not run
     - 64,113 synthesized, 65,049 placed, 54.4%

Records:

- `First synthesis and the outline <first-synthesis.rst>`_
- `Placement timing and the west-edge paths <placement-timing.rst>`_
