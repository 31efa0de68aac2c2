# Worst setup path of each class on a saved lane stage (CLASS_STAGE), for the run records

set asap7_corners {ss ff}
source flow/jenc_lane/setup.tcl
set stage $::env(CLASS_STAGE)
if {$stage ne "3_3_placed"} {
  set ::clock_tree_built 1
}
open_stage $stage
source flow/common/path_classes.tcl

# Wires as the stage itself saw them
if {$stage eq "final"} {
  read_spef -corner ss $build/final.spef
  read_spef -corner ff $build/final.spef
} else {
  if {$stage eq "4_cts"} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

set flops [all_registers -edge_triggered]
set macros [get_cells -hierarchical *u_macro]
set gates [get_pins -hierarchical */ENA]
report_path_classes [list \
  [list "input credit" [get_cells u_inbuf.stored*] [get_pins u_inbuf.coef_ready*/D]] \
  [list "scanner search" $flops [get_pins u_coder.u_scanner.*/D]] \
  [list "packer bit pointer" $flops [get_pins u_coder.u_packer.pointer_q*/D]] \
  [list "packer other" $flops [get_pins u_coder.u_packer.*/D]] \
  [list "SRAM reads" $macros {}] \
  [list "SRAM inputs" {} $macros] \
  [list "input ports" [all_inputs -no_clocks] {}] \
  [list "output ports" {} [all_outputs]] \
  [list "clock gate enables" {} $gates] \
  [list "register to register" $flops [get_pins -of_objects $flops -filter "direction == input && name == D"]] \
  [list "all" {} {}]] $build/reports/$stage.classes.txt ss
report_sram_clocks $build/reports/$stage.sram_clocks.txt ss ff
