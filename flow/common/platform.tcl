# Read the ASAP7 views and wire values into a layout session

source flow/common/libraries.tcl

read_lef $asap7_tech_lef
foreach lef [concat $asap7_cell_lefs $asap7_macro_lefs] {
  read_lef $lef
}
foreach lib [concat $asap7_ss_libs $asap7_macro_libs] {
  read_liberty $lib
}
set_dont_use $asap7_dont_use
