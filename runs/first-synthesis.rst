First synthesis and the outline
===============================

The first synthesis of the full design (the working tree that became commit
39ba41f, ``make synth``) gave 63,876 cells and 7,878 um2 of cell area
against the plan's 47,000 cells and 5,000 um2. The 100,000-cell ceiling
leaves room, so the plan's size was corrected and the lane count stayed at 16.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - 16 lanes
     - 34,176
     - 29,000
   * - fill port
     - 8,714
     - 3,000
   * - fetch
     - 6,906
     - 4,300
   * - reduction and cost
     - 12,316
     - 7,800
   * - sequencer and registers
     - 1,548
     - 1,500
   * - tile store glue
     - 117
     - 600
   * - synchronizers, clock gates, top
     - 99
     - 800
   * - total
     - 63,876
     - 47,000

Most of the difference is in the fill port, whose five four-word staging
FIFOs alone hold about 3,400 flops, and in the lanes, whose squares came out
larger than planned. ``flow/bothwell_md/outline.py`` turned the cell area and
the SRAMs' 8,778 um2 into a core of 32,210 um2 at 52% utilization and a die
of 229.824 x 143.640 um (1.600:1). The core is a whole number of rows with
the SRAM row flush at its top edge, which gives 51.7% at synthesis. The
channels between the SRAMs came out 29.75 um wide and the band below the row
57.5 um tall.

The outline stays at this figure until RTL freeze. The RTL of c3c6795
synthesizes to 64,113 cells and 7,964 um2, which would give 52.0%.
