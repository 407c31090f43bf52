# Outline from the synthesized cell areas; written by flow/size_outline.py
# 44125 cells of 6461.5 um2, 12585 flops, 8 macros of 1872.6 um2
# placed cells about 8485.8 um2 with scan and repair, 55.3% of the core with the macros, before taps
export KITE_FE_DIE = 0 0 98.064 197.370
export KITE_FE_CORE = 1.080 1.080 96.984 196.290
export DIE_AREA = $(KITE_FE_DIE)
export CORE_AREA = $(KITE_FE_CORE)
