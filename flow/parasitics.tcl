# PARASITICS OF EACH CORNER
# Sourced after flow/setup.tcl by the sessions that read an extraction.
# An extraction is read once for each corner. Read once without -corner in
# the two-corner session, it left the fast corner's figures off those of
# the sign-off command: on Run 15's final database the farthest sinks of a
# BUFx12 net read 285.7 ps of slew at FF in the two-corner session, against
# 327.4 ps in an FF-only session and in sign-off, and the ECO stage repaired
# slew and hold against the lower figures. Read for each corner, the same
# session gave 327.4 ps, and the worst FF hold slack that sign-off gave
# (+5.7 ps).
proc read_spef_corners {file} {
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}
