# Picture of the routed lane for the documents (doc/lane_layout.png), drawn by OpenROAD from the final DEF

source flow/common/libraries.tcl
read_lef $asap7_tech_lef
foreach lef [concat $asap7_cell_lefs $asap7_macro_lefs] {
  read_lef $lef
}
read_def build/jenc_lane/final.def

# Fillers and supply straps hide the cells and signal wires at this size, so they are left out.
save_image -width 640 -display_option {Instances/Physical/Fill\ cell false} -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} $::env(PICTURE)
