# Written by flow/bothwell_md/outline.py from the first synthesis; do not edit.
# 7878 um2 of cells and 8778 um2 of SRAMs at 52% give 32210 um2 of core,
# in a die 229.824 um wide and 143.640 um tall (1.600:1).
export OUTLINE_CELL_AREA = 7877.9
export OUTLINE_UTILIZATION = 52
export DIE_AREA = 0 0 229.824 143.640
export CORE_AREA = 1.080 1.080 228.744 142.560
