# Outline from the synthesized cell areas; written by flow/size_outline.py
# 44137 cells of 6458.6 um2, 12585 flops, 8 macros of 1872.6 um2
# placed cells about 8121.0 um2 with scan and 10.1% repair, 55.3% of the core with the macros, before taps
export KITE_FE_DIE = 0 0 95.202 196.290
export KITE_FE_CORE = 1.080 1.080 94.122 195.210
export DIE_AREA = $(KITE_FE_DIE)
export CORE_AREA = $(KITE_FE_CORE)
