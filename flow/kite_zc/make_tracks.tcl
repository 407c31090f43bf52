# Top routing tracks

# The platform's tracks, then M4 and M5 moved so that the partitions' pins lie on them. A partition's pins
# sit on its own tracks (12 nm + 48 nm steps), and every partition lies 24 nm off the top's M5 grid in x, so
# with the platform's offsets each M5 pin was centred between two tracks and the router found no access to
# it (DRT-0073). In y the pins of the lower row lie 30 nm past a multiple of 48 nm, and macros.tcl moves the
# upper row to match.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
make_tracks M5 -x_offset 0.036 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.030 -y_pitch 0.048
