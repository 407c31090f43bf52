# Outline from the synthesized cell areas; written by flow/size_outline.py
# slices 153.738 x 96.120 um, fill/evict 98.064 x 197.370 um, channels 5.0 um, strip 55.0 um, 1.61:1
export KITE_ZC_DIE = 0 0 417.744 259.740
export KITE_ZC_CORE = 1.080 1.080 416.664 258.660
export DIE_AREA = $(KITE_ZC_DIE)
export CORE_AREA = $(KITE_ZC_CORE)
export KITE_CHANNEL = 5.000
export KITE_STRIP = 55.000
