# Outline from the synthesized cell areas; written by flow/size_outline.py
# slices 152.658 x 95.580 um, fill/evict 95.202 x 196.290 um, channels 5.0 um, strip 55.0 um, 1.57:1
# 23416 cells of 3052.1 um2, 4487 flops, 5 macros of 40780.0 um2; placed cells about 3886.1 um2, 17.2% of the strip
export KITE_ZC_DIE = 0 0 412.722 263.520
export KITE_ZC_CORE = 1.080 1.080 411.642 262.440
export DIE_AREA = $(KITE_ZC_DIE)
export CORE_AREA = $(KITE_ZC_CORE)
export KITE_CHANNEL = 5.000
export KITE_STRIP = 55.000
