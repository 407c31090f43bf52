# Outline from the synthesized cell areas; written by flow/size_outline.py
# 23775 cells of 3247.4 um2, 6280 flops, 15 macros of 3621.9 um2
# placed cells about 4168.4 um2 with scan and 12.5% repair, 55.4% of the core with the macros, before taps
export KITE_ZS_DIE = 0 0 152.658 95.580
export KITE_ZS_CORE = 1.080 1.080 151.578 94.500
export DIE_AREA = $(KITE_ZS_DIE)
export CORE_AREA = $(KITE_ZS_CORE)
