# Worst setup path of each class on a saved top stage (CLASS_STAGE), for the run records

set stage $::env(CLASS_STAGE)
if {$stage ne "3_3_placed"} {
  set ::clock_tree_built 1
}
set ::slvt_views 1
source flow/jenc/setup.tcl
open_stage $stage
source flow/common/path_classes.tcl
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}

# Wires as the stage itself saw them
if {$stage eq "6_final"} {
  read_spef -corner slow $build/6_final.signoff.spef
  read_spef -corner fast $build/6_final.signoff.spef
} elseif {$stage eq "5_1_grt"} {
  source flow/jenc/wire_rc.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route
  estimate_parasitics -global_routing
} else {
  if {$stage eq "4_cts"} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

set flops [all_registers -edge_triggered]
set data_pins [get_pins -of_objects $flops -filter "direction == input && name == D"]
set fifo_macros [get_cells -hierarchical *u_macro]
report_path_classes [list \
  [list "synchronized reset" [get_cells u_enc_rst_sync/*] {}] \
  [list "lane read request" $flops [get_pins u_boundary*.pin_rd_*/D]] \
  [list "lane read data" [get_cells u_boundary*.rd_data*] {}] \
  [list "lane read repeater" [get_cells u_read_repeater.*] {}] \
  [list "table writes to lanes" $flops [get_pins u_boundary*.pin_tbl_*/D]] \
  [list "merger fill pointer" $flops [get_pins u_merger.u_stuffer.pack_fill*/D]] \
  [list "stuffing compaction" $flops [get_pins u_merger.u_stuffer.*/D]] \
  [list "merger other" $flops [get_pins u_merger.*/D]] \
  [list "output FIFO SRAM reads" $fifo_macros {}] \
  [list "input ports" [all_inputs -no_clocks] {}] \
  [list "output ports" {} [all_outputs]] \
  [list "clock gate enables" {} [get_pins -hierarchical */ENA]] \
  [list "clamp enable" [get_cells u_power_ctrl.clamp_en*] {}] \
  [list "register to register" $flops $data_pins] \
  [list "all" {} {}]] $build/reports/$stage.classes.txt slow
report_sram_clocks $build/reports/$stage.sram_clocks.txt slow fast
