# Picture of a placed stage for the run records, drawn by OpenROAD from its DEF

source flow/common/libraries.tcl
read_lef $asap7_tech_lef
foreach lef [concat $asap7_cell_lefs $asap7_macro_lefs] {
  read_lef $lef
}
if {[info exists ::env(PICTURE_BLOCK_LEF)]} {
  read_lef $::env(PICTURE_BLOCK_LEF)
}
read_def $::env(PICTURE_DEF)

# Supply straps hide the cells at this size, so they are left out.
save_image -resolution $::env(PICTURE_UM_PER_PIXEL) -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
