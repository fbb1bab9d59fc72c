source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M6 TRACKS
# The top mirrors slices 4 to 7 (MX). A mirrored copy keeps both its M4 and its M6 pins on the top's tracks only if
# the two layers' track offsets agree modulo 8 nm, since the pitches are 48 and 64 nm. M4 lies at 12 nm, so M6
# moves from the kit's 16 nm to 12 nm as well.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
odb::dbTrackGrid_destroy [$block findTrackGrid [$tech findLayer M6]]
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.064
