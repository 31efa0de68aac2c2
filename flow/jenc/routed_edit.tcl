# Helpers for edits of the routed top, between remove_fillers with global_route -start_incremental and the
# caller's fill

# Legal places for the given cells alone: every other placed cell is locked while the detailed placer runs.
# The LOCKED decaps in the area that the cells need are freed first (flow/common/decaps.tcl).
proc legalize_only {insts} {
  set block [ord::get_db_block]
  set freed [free_decaps_near $insts 1.0]
  utl::info FLW 302 "[llength $insts] cells to place; $freed decaps freed in the area they need."
  set locked {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $insts $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Route the given nets again: their wires go, and the incremental global route and the detailed router lay them anew.
proc reroute_nets {nets} {
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -verbose 0
}
