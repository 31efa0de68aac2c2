# Clamp enable on the routed top: its driver and its clock tap, procedures that the functional ECO and the final
# report call, with the edit helpers of flow/jenc/routed_edit.tcl
#
# The clamp enable register stands midway along the strip, where the clamp rows of the four lanes lie at even
# distances, and launches through every clamp: to the boundary registers, and through each lane's clamps to its
# scan outputs. Its clock sets two limits at once. The port skew limit holds it within 50 ps of the mean of the
# port registers, and its paths need it early, since each runs some 300 um across the strip and through a clamp
# row's buffer tree. The clock tree stage therefore taps its clock three levels above its leaf, which meets setup
# but puts it about 65 ps ahead of that mean. On the routed layout two edits then mend it:
# - The register has only an inverted output, and global placement puts the inverter behind it, and the buffer
#   after that, at the middle of their loads, some 80 um to the west, so the net to lane 3 runs there and back.
#   clamp_enable_driver moves the cells that serve all four lanes beside the register before the repair rounds.
#   It also puts the register's scan chain successor back on the register's own output, where repair had hung
#   it in the clamp buffer tree.
# - clamp_enable_tap, after them, taps the clock again where its arrival comes nearest to 30 ps ahead of the
#   mean, but only as late as the register's setup slack allows.
# Both are edits of the routed layout rather than of the placement, because any change ahead of the clock tree
# gives another tree, whose other paths then close differently.

# The clamp enable register's name
proc clamp_enable_register {block} {
  set register [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] \
    {u_power_ctrl.clamp_en$*}] 0]
  if {$register eq ""} {
    utl::error FLW 61 "No clamp enable register in the top."
  }
  return $register
}

# Lanes whose clamps a net reaches through buffers and inverters
proc clamp_lanes_reached {net} {
  set lanes {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^u_boundary(\d)\.u_clamp/} [$inst getName] -> lane]} {
      lappend lanes $lane
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend lanes {*}[clamp_lanes_reached [[$inst findITerm Y] getNet]]
    }
  }
  lsort -unique $lanes
}

# Driver on the routed layout: the buffers and inverters behind the register whose output still reaches the clamps
# of all four lanes move beside it, where they stand over 10 um away. Only they are legalized; the nets they touch
# are routed again.
proc clamp_enable_driver {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set register [clamp_enable_register $block]
  set register_inst [$block findInst $register]
  lassign [$register_inst getLocation] register_x register_y

  set trunk {}
  set net [[$register_inst findITerm QN] getNet]
  while {1} {
    set next ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} continue
      set inst [$pin getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
      if {[llength [clamp_lanes_reached [[$inst findITerm Y] getNet]]] == 4} {
        set next $inst
      }
    }
    if {$next eq ""} break
    lappend trunk $next
    set net [[$next findITerm Y] getNet]
  }
  if {[llength $trunk] == 0} {
    utl::error FLW 65 "No driver behind $register reaches all four lanes."
  }

  # Scan step
  # Repair can hang the register's chain successor deep in the clamp buffer tree, where the step can no longer be
  # told from the clamp paths to the scan outputs. The successor's scan input then moves onto the register's own
  # output net.
  set output [[$register_inst findITerm QN] getNet]
  lassign [next_chain_item $output] successor successor_pin
  if {$successor eq "" || $successor_pin ne "SI"} {
    utl::error FLW 67 "No scan chain successor behind $register."
  }
  set successor_input [[$successor findITerm SI] getNet]
  set scan_touched {}
  if {$successor_input ne $output} {
    [$successor findITerm SI] disconnect
    [$successor findITerm SI] connect $output
    set scan_touched [list $successor_input $output]
    utl::info FLW 69 "[$successor getName] takes its scan input straight from $register."
  }

  set trunk [lmap inst $trunk {
    lassign [$inst getLocation] x y
    expr {abs($x - $register_x) + abs($y - $register_y) > 10 * $dbu ? $inst : [continue]}
  }]
  if {[llength $trunk] == 0 && [llength $scan_touched] == 0} {
    utl::info FLW 68 "The clamp enable's driver stands within 10 um of $register."
    return
  }
  remove_fillers
  global_route -start_incremental
  set touched $scan_touched
  set moved {}
  foreach inst $trunk {
    lassign [$inst getLocation] x y
    lappend moved [format "%s from (%.1f, %.1f)" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    $inst setLocation $register_x $register_y
    foreach pin [$inst getITerms] {
      if {[$pin getNet] ne "NULL" && [[$pin getNet] getSigType] eq "SIGNAL"} {
        lappend touched [$pin getNet]
      }
    }
  }
  if {[llength $trunk]} {
    legalize_only $trunk
    utl::info FLW 66 "Moved beside $register: [join $moved {, }]."
  }
  reroute_nets $touched
}

# Clock arrival of a pin at the slow corner, midway between early and late, in ps; empty where it has none
proc slow_clock_arrival {pin} {
  with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
  if {[regexp {\(clk_enc \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Whether a clock net hangs from the clk_enc port through buffers alone
proc ungated_clock_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  expr {[[lindex [$net getBTerms] 0] getName] eq "clk_enc"}
}

# Mean clock arrival at the slow corner of the port registers: the scan flops that inputs reach or that reach
# outputs, besides the test and asynchronous inputs, whose registers are held by case analysis or are
# synchronizers. Returns the mean in ps and the number of registers.
proc port_register_mean {} {
  set inputs [delete_from_list [all_inputs -no_clocks] \
    [get_ports {scan_en test_mode enc_rst_n cfg_rst_n enc_pwr_good}]]
  set port_registers [dict create]
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    set name [get_full_name $cell]
    if {$name eq "" || [dict exists $port_registers $name]} continue
    if {![string match SDFH* [get_property $cell ref_name]]} continue
    set arrival [slow_clock_arrival [get_pins $name/CLK]]
    if {$arrival ne ""} {
      dict set port_registers $name $arrival
    }
  }
  if {[dict size $port_registers] < 100} {
    utl::error FLW 60 "Only [dict size $port_registers] port registers on clk_enc found."
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $port_registers]] / [dict size $port_registers]}]
  list $mean [dict size $port_registers]
}

# Worst setup slack in ps of the paths that the register launches, at the slow corner
proc clamp_enable_setup_slack {register} {
  set ends [find_timing_paths -from [get_pins $register/CLK] -path_delay max -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    utl::error FLW 67 "No timed path from $register."
  }
  sta::time_sta_ui [[lindex $ends 0] slack]
}

# Clock tap, on extracted wires read for the slow corner. The candidates are the register's present clock net and
# the nets of the ungated clk_enc tree whose driver stands within 60 um of the register. The arrival through a tap
# is estimated as the tap's arrival, the clock buffer's own delay, and 0.2 ps for each um of new wire. With
# limit_by_slack, a candidate may come later than the register's present clock only by its setup slack less
# 15 ps; without it, the repair rounds that follow must make up the setup slack. The two nets are routed again.
proc clamp_enable_tap {{limit_by_slack 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set register [clamp_enable_register $block]
  set register_inst [$block findInst $register]
  lassign [$register_inst getLocation] register_x register_y
  set clock_buffer [$block findInst clkbuf_clamp_enable]
  if {$clock_buffer eq "NULL"} {
    utl::error FLW 62 "The clamp enable has no clock buffer of its own."
  }

  lassign [port_register_mean] mean count
  set target [expr {$mean - 30}]
  set register_arrival [slow_clock_arrival [get_pins $register/CLK]]
  set latest [expr {$limit_by_slack ? $register_arrival + [clamp_enable_setup_slack $register] - 15 : $mean}]
  set old_parent [[$clock_buffer findITerm A] getNet]
  set buffer_delay [expr {[slow_clock_arrival [get_pins clkbuf_clamp_enable/Y]] - \
    [slow_clock_arrival [get_pins clkbuf_clamp_enable/A]]}]

  set best $old_parent
  set best_gap [expr {abs($register_arrival - $target)}]
  set best_estimate $register_arrival
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq [[$clock_buffer findITerm Y] getNet]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $register_x) + abs($y - $register_y)) / double($dbu)}]
    if {$net eq $old_parent || $distance > 60 || ![ungated_clock_net $net]} continue
    set arrival [slow_clock_arrival [get_pins [[$driver getInst] getName]/Y]]
    if {$arrival eq ""} continue
    set estimate [expr {$arrival + $buffer_delay + 0.2 * $distance}]
    if {$estimate > $latest} continue
    set gap [expr {abs($estimate - $target)}]
    if {$gap < $best_gap} {
      set best $net
      set best_gap $gap
      set best_estimate $estimate
    }
  }
  utl::info FLW 64 [format "Clamp enable clock: %.1f ps against a port register mean of %.1f ps (%d registers),\
    latest %.1f ps; tapped from %s in place of %s, for about %.1f ps." $register_arrival $mean $count \
    $latest [$best getName] [$old_parent getName] $best_estimate]
  if {$best eq $old_parent} return

  remove_fillers
  global_route -start_incremental
  [$clock_buffer findITerm A] disconnect
  [$clock_buffer findITerm A] connect $best
  reroute_nets [list $old_parent $best]
}
