# Outline from the synthesized cell areas; written by flow/size_outline.py
# 23783 cells of 3246.7 um2, 6280 flops, 15 macros of 3621.9 um2
# placed cells about 4260.2 um2 with scan and repair, 55.4% of the core with the macros, before taps
export KITE_ZS_DIE = 0 0 153.522 96.120
export KITE_ZS_CORE = 1.080 1.080 152.442 95.040
export DIE_AREA = $(KITE_ZS_DIE)
export CORE_AREA = $(KITE_ZS_CORE)
