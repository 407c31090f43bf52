# Top routing tracks

# Move the M4 and M5 tracks so that the partitions' pins lie on them. A partition's pins sit on its own
# tracks, and every partition lies 24 nm off the platform's M5 grid in x, so each M5 pin was centred between
# two top tracks and the router found no access to it (DRT-0073). In y the pins of the lower row lie 30 nm
# past a multiple of 48 nm, and macros.tcl moves the upper row to match. The platform's tracks are made
# before this script runs, and its make_tracks script is not replaced, since the platform settings overwrite
# MAKE_TRACKS.
foreach name {M4 M5} {
  odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $name]]
}
make_tracks M5 -x_offset 0.036 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.030 -y_pitch 0.048
