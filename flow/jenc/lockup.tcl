# Lockup latches on the routed top, where a scan chain of the top steps from a flop of one clock into a flop of
# the other, with the edit helpers of flow/jenc/routed_edit.tcl and clock_port of flow/jenc/scan.tcl
#
# In shift both clock ports carry the tester's one clock, and clk_cfg's tree is some 350 ps shorter than
# clk_enc's. A latch that is open while the launching flop's clock is low holds each such step for half a shift
# period, whatever the skew between the two trees, where hold buffers would otherwise have to make up the skew.
# The chains keep the order in which they were stitched by location; the latch goes beside the launching flop, on
# its clock net, which may be a clock gate's short branch. The latches are added on the routed layout, since any change
# ahead of the clock tree gives another tree, whose other paths then close differently.

# The next scan input or scan output port behind a net, through buffers and inverters: {instance pin}, with an
# empty instance for the port
proc next_chain_item {net} {
  set frontier [list $net]
  set seen [list $net]
  for {set depth 0} {$depth <= 40 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach current $frontier {
      foreach bterm [$current getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          return [list "" [$bterm getName]]
        }
      }
      foreach pin [$current getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "SI"} {
          return [list $inst SI]
        }
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL" && [lsearch -exact $seen $out] < 0} {
            lappend seen $out
            lappend following $out
          }
        }
      }
    }
    set frontier $following
  }
  return {}
}

# The flops of a chain in order, from its scan input to its scan output
proc chain_flops {chain} {
  set block [ord::get_db_block]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set item [next_chain_item $net]
    if {[llength $item] == 0} {
      utl::error FLW 70 "Scan chain $chain breaks after [expr {[llength $flops] ? [[lindex $flops end] getName] : {its input}}]."
    }
    lassign $item flop pin
    if {$flop eq ""} {
      if {$pin ne "scan_out\[$chain\]"} {
        utl::error FLW 71 "Scan chain $chain ends at $pin."
      }
      return $flops
    }
    lappend flops $flop
    if {[llength $flops] > 2000} {
      utl::error FLW 72 "Scan chain $chain does not end."
    }
    set net [[$flop findITerm QN] getNet]
  }
}

# A synchronizer's first stage must feed only its second stage, and a scan input, so none may launch into a lockup
# latch. One whose successor on the chain has the other clock moves to between the nearest two flops of its own
# clock that follow each other on the same chain. The step into its new place must be a direct connection. The
# step out of its old one may pass buffers that repair put on the first stage's output, which also feed the second
# stage, so the successor's scan input is taken off them and the buffers stay. Returns the nets touched.
proc move_first_stages {chain} {
  set touched {}
  set flops [chain_flops $chain]
  for {set index 0} {$index < [llength $flops] - 1} {incr index} {
    set stage [lindex $flops $index]
    set next [lindex $flops [expr {$index + 1}]]
    if {![string match *stage1* [$stage getName]] || [clock_port $stage] eq [clock_port $next]} continue
    set clock [clock_port $stage]
    lassign [$stage getLocation] x y
    set best ""
    for {set other 0} {$other < [llength $flops] - 1} {incr other} {
      set first [lindex $flops $other]
      set second [lindex $flops [expr {$other + 1}]]
      if {$first eq $stage || $second eq $stage || [lsearch -exact [list $first $second] [lindex $flops [expr {$index - 1}]]] >= 0} continue
      if {[clock_port $first] ne $clock || [clock_port $second] ne $clock} continue
      if {[[$second findITerm SI] getNet] ne [[$first findITerm QN] getNet]} continue
      lassign [$first getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    set stage_input [[$stage findITerm SI] getNet]
    set stage_output [[$stage findITerm QN] getNet]
    set next_input [[$next findITerm SI] getNet]
    if {$best eq "" || [next_chain_item $stage_output] ne [list $next SI]} {
      utl::error FLW 75 "No place on scan chain $chain to move [$stage getName] to."
    }
    set first [lindex $flops $best]
    set second [lindex $flops [expr {$best + 1}]]
    set first_output [[$first findITerm QN] getNet]
    # Out of its place: its neighbours join
    [$next findITerm SI] disconnect
    [$stage findITerm SI] disconnect
    [$next findITerm SI] connect $stage_input
    # Into the new one
    [$second findITerm SI] disconnect
    [$second findITerm SI] connect $stage_output
    [$stage findITerm SI] connect $first_output
    lappend touched $stage_input $stage_output $first_output
    if {$next_input ne $stage_output} {
      lappend touched $next_input
    }
    utl::info FLW 76 "Scan chain $chain: [$stage getName] moved to between [$first getName] and [$second getName]."
    set flops [chain_flops $chain]
    set index -1
  }
  return $touched
}

# Insert the latches on chains first .. first+count-1 and route the touched nets again
proc insert_lockup_latches {first count} {
  set block [ord::get_db_block]
  set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
  set latches {}
  set touched {}
  set steps {}
  for {set chain $first} {$chain < $first + $count} {incr chain} {
    lappend touched {*}[move_first_stages $chain]
    set previous ""
    set inserted 0
    set flops [chain_flops $chain]
    foreach flop $flops {
      if {$previous ne "" && [clock_port $previous] ne [clock_port $flop]} {
        set name "scan_lockup_${chain}_$inserted"
        set scan_input [$flop findITerm SI]
        set step_net [$scan_input getNet]
        set latch [odb::dbInst_create $block $latch_master $name]
        set latch_net [odb::dbNet_create $block "${name}_q"]
        set clock_net [[$previous findITerm CLK] getNet]
        $scan_input disconnect
        [$latch findITerm D] connect $step_net
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm Q] connect $latch_net
        $scan_input connect $latch_net
        $latch setLocation {*}[$previous getLocation]
        $latch setPlacementStatus PLACED
        lappend latches $latch
        lappend touched $step_net $latch_net $clock_net
        lappend steps "[clock_port $previous] to [clock_port $flop] after [$previous getName]"
        incr inserted
      }
      set previous $flop
    }
    utl::info FLW 73 "Scan chain $chain: [llength $flops] flops, $inserted lockup latches."
  }
  if {[llength $latches] == 0} return
  remove_fillers
  global_route -start_incremental
  legalize_only $latches
  reroute_nets $touched
  foreach step $steps {
    utl::info FLW 74 "Lockup latch: $step."
  }
}
