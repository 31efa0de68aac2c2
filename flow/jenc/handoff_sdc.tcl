# Write the constraints of one mode as plain SDC on the final top, for the hand-off

set ::clock_tree_built 1
set ::slvt_views 1
source flow/jenc/setup.tcl
set mode $::env(HANDOFF_MODE)
set handoff_sdc $::env(HANDOFF_SDC)

# Routed clock arrival
# The port budgets count from a register near the mean clock arrival, which the constraints pick as they are
# read, so the extracted wires come first, as at sign-off.
read_timing_views
read_db $build/6_final.odb
read_slvt_views
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.signoff.spef
}
read_sdc constraints/jenc/$mode.sdc
write_sdc $handoff_sdc

# Driving cell by name only
# The writer ties the port driver to the slow corner's library, which no other corner loads. Without it the
# timer takes BUFx2 from whichever library of the corner holds it, as the committed constraints do.
set handle [open $handoff_sdc]
set text [read $handle]
close $handle
set handle [open $handoff_sdc w]
puts -nonewline $handle [regsub -all -line {^(set_driving_cell) -library \S+} $text {\1}]
close $handle
