# Read the ASAP7 views and wire values into a layout session

source flow/common/libraries.tcl

read_lef $asap7_tech_lef
foreach lef [concat $asap7_cell_lefs $asap7_macro_lefs] {
  read_lef $lef
}

# Timing corners
# The slow corner alone by default. A script that sets asap7_corners first (any of ss, tt, ff) gets those
# corners, each with its own cells and the SRAMs' one typical view.
if {![info exists asap7_corners]} {
  set asap7_corners {}
}
if {[llength $asap7_corners]} {
  define_corners {*}$asap7_corners
  foreach corner $asap7_corners {
    foreach lib [concat [set asap7_${corner}_libs] $asap7_macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib [concat $asap7_ss_libs $asap7_macro_libs] {
    read_liberty $lib
  }
}
set_dont_use $asap7_dont_use
