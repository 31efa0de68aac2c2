# Release 2.2 on release 2.1's routed top: ERROR.PWR_LOST built from spare cells and wired by metal alone
#
# The flag needs a set term (power state UP_RESET, UP_SETTLE or ON with the synchronized power-good low), one
# register with the encoder reset and the write-1-to-clear term of the other error flags, and a read term into
# bit 6 of the held read data. Every net it joins is found by query from register names of the netlist, and
# every cell is a spare. Only the nets whose pins change are routed again, and no cell is added, removed,
# resized or moved, so fill and decaps stay where they are.

set ::clock_tree_built 1
set ::slvt_views 1
source flow/jenc/setup.tcl
source flow/jenc/clamp_enable.tcl

# Never the release layout
if {[file normalize $build] eq [file normalize build/jenc]} {
  utl::error FLW 400 "BUILD_DIR is release 2.1's folder; the ECO writes to a folder of its own."
}
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "build/jenc/6_final.odb"}]
file mkdir $build/reports

read_timing_views
read_db $start
read_slvt_views
read_sdc $sdc
source $asap7/setRC.tcl
set_propagated_clock [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 401 "Start: $start."

# Helpers
proc extract_and_read {spef} {
  global asap7
  extract_parasitics -ext_model_file $asap7/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc um {dbu_value} {
  format %.1f [expr {$dbu_value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_register {inst} {
  expr {[[$inst getMaster] isSequential]}
}

# One register by the name synthesis gave it, matched without the escapes of its bus index
proc register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]] && [is_register $inst]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 402 "[llength $found] registers match $pattern, one expected."
  }
  return [lindex $found 0]
}

proc register_output {pattern} {
  set net [[[register $pattern] findITerm QN] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 403 "Register $pattern drives no net."
  }
  return $net
}

# Nets in the fan-in of an input pin, through gates, to the given depth and never through a register
proc cone_nets {iterm depth} {
  set nets {}
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  lappend nets $net
  set source [driver $net]
  if {$depth == 0 || $source eq "" || [is_register [$source getInst]]} {
    return $nets
  }
  foreach input [[$source getInst] getITerms] {
    if {[$input isInputSignal]} {
      lappend nets {*}[cone_nets $input [expr {$depth - 1}]]
    }
  }
  lsort -unique $nets
}

# Registers in the fan-in of a net, through gates, to the given depth
proc fanin_registers {net depth} {
  set source [driver $net]
  if {$source eq ""} {
    return {}
  }
  set inst [$source getInst]
  if {[is_register $inst]} {
    return [list [$inst getName]]
  }
  if {$depth == 0} {
    return {}
  }
  set found {}
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      lappend found {*}[fanin_registers [$input getNet] [expr {$depth - 1}]]
    }
  }
  lsort -unique $found
}

proc any_match {names pattern} {
  expr {[llength [lsearch -all -glob $names $pattern]] > 0}
}

proc intersection {lists} {
  set common [lindex $lists 0]
  foreach other [lrange $lists 1 end] {
    set common [lmap item $common { expr {$item in $other ? $item : [continue]} }]
  }
  return $common
}

proc only_one {nets what} {
  if {[llength $nets] != 1} {
    utl::error FLW 404 "[llength $nets] nets found for $what, one expected: [lmap net $nets { $net getName }]."
  }
  return [lindex $nets 0]
}

# Timing before the change, on extracted wires
extract_and_read $build/eco_before.spef
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]

# Setup slack in ps at a net's driver, the worst of the paths through it
proc driver_slack {net} {
  set slack [get_property [get_pins [pin_name [driver $net]]] slack_max]
  expr {[string is double -strict $slack] ? $slack : 1e6}
}

# Nets of the existing logic
# Synthesis stores each register's true value and takes it inverted from QN, so the register outputs below are
# the complements of the RTL signals: the three power state bits, the synchronized power-good, and write data
# bit 6 of the register port.
set signals [dict create]
foreach bit {0 1 2} {
  dict set signals state${bit}_n [register_output "u_power_ctrl.state\\\[$bit\\\]*"]
}
dict set signals pwr_good_n [register_output "u_power_ctrl.u_pwr_good_sync/stage2*"]
dict set signals wdata6_n [register_output "u_cfg_port.acc_wdata\\\[6\\\]*"]

# Encoder reset, high while in reset: the synchronizer's inverted output and every net below it through buffers
# and an even number of inverters. The load takes the net nearest to it, chosen once its spare is known.
set reset_tree {}
set reset_walk [list [list [register_output "u_enc_rst_sync/stage2*"] 0]]
while {[llength $reset_walk]} {
  set reset_walk [lassign $reset_walk entry]
  lassign $entry net inverted
  if {!$inverted} {
    lappend reset_tree $net
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [$master getName] -> kind]} continue
    lappend reset_walk [list [[[$iterm getInst] findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
  }
}
utl::info FLW 421 "[llength $reset_tree] nets carry the encoder reset, high while in reset."

# Clear enable of the error flags (a write to ERROR): the one net in the next-state logic of all six flags that
# the port's valid and write strobes and its address reach
set error_cones {}
foreach bit {0 1 2 3 4 5} {
  lappend error_cones [cone_nets [[register "u_regs.error\\\[$bit\\\]*"] findITerm D] 3]
}
set error_clear [only_one [lmap net [intersection $error_cones] {
  set registers [fanin_registers $net 3]
  expr {[any_match $registers u_cfg_port.acc_we*] && [any_match $registers u_cfg_port.acc_valid*]
        && [any_match $registers u_cfg_port.acc_addr*] ? $net : [continue]}
}] "the error flags' clear enable"]
dict set signals error_clear $error_clear

# Address decode of ERROR: the input of the clear enable that also selects ERROR[5] into the read data
set read5_d [[register "u_regs.read_held\\\[5\\\]*"] findITerm D]
set read5_cone [cone_nets $read5_d 2]
set clear_inputs [lmap iterm [[[driver $error_clear] getInst] getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
}]
dict set signals error_selected [only_one [intersection [list $clear_inputs $read5_cone]] "the ERROR address decode"]

# Read enable (a read with the register port up): the input of ERROR[5]'s read term that the port's write strobe
# reaches and no address bit does
set read5_inputs [lmap iterm [[[driver [$read5_d getNet]] getInst] getITerms] {
  expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}
}]
dict set signals read_enable [only_one [lmap net $read5_inputs {
  set registers [fanin_registers $net 2]
  expr {[any_match $registers u_cfg_port.acc_we*] && ![any_match $registers u_cfg_port.acc_addr*] ? $net : [continue]}
}] "the read enable"]

# Bit 6 of the read data, where FRAMES[6] alone lands today, and its register
set read6_register [register "u_regs.read_held\\\[6\\\]*"]
set read6_d [$read6_register findITerm D]
dict set signals read_data6 [$read6_d getNet]

dict for {name net} $signals {
  utl::info FLW 405 "Signal $name: net [$net getName], driven by [pin_name [driver $net]]."
}

# The change in spare cells
# One line a cell: its name in this script, spare type, inputs and output. A signal is a net found above, a new
# net of the change, or the cluster's tie (hi, lo) for an input that the function does not use. Polarities:
# flag_n is the register's QN, so the flag register holds the RTL value of ERROR[6].
set patch {
  state_on_path  nand2 {A state0_n B state1_n}                                     {Y state_nonzero}
  state_zero     inv   {A state_nonzero}                                           {Y state_zero}
  window_n       nand2 {A state2_n B pwr_good_n}                                   {Y lost_window_n}
  set            nor2  {A lost_window_n B state_zero}                              {Y power_lost}
  wdata6         inv   {A wdata6_n}                                                {Y wdata6}
  hold           aoi22 {A1 error_clear A2 wdata6 B1 flag_n B2 hi}                  {Y flag_held}
  stay_n         nor2  {A power_lost B flag_held}                                  {Y flag_stays_n}
  next           nor2  {A enc_reset B flag_stays_n}                                {Y flag_next}
  flag           dff   {D flag_next CLK clock}                                     {QN flag_n}
  read_n         nand2 {A error_selected B read_enable}                            {Y error_read_n}
  read_data6_n   inv   {A read_data6}                                              {Y read_data6_n}
  read6          oai22 {A1 error_read_n A2 flag_n B1 read_data6_n B2 lo}           {Y read6}
}
# read6 = read_data6 | (error_selected & read_enable & flag), and it takes over read_held[6]'s D pin.

# Free spares
# A spare is free while every input is on its cluster's tie net and its output is open.
proc spare_free {inst} {
  if {![regexp {^spare_jenc_(c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster type]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp "^spare_jenc_${cluster}_(hi|lo)\$" [$net getName]])} {
      return 0
    }
  }
  return 1
}

set free [dict create]
foreach inst [$block getInsts] {
  if {[spare_free $inst]} {
    regexp {^spare_jenc_(c\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> cluster type
    dict lappend free $type $inst
  }
}
dict for {type insts} $free {
  utl::info FLW 406 "[llength $insts] free spares of type $type."
}

# Spare choice
# The cost of a choice is the distance from each cell to what it joins: to the nearest pin of each existing net
# (any net of the reset tree for the reset), and to the other cells on each new net. A first choice takes for each
# cell in turn the free spare of its type nearest to what is known of its nets, and single moves and swaps then
# lower the cost until none does. The flop's clock is left out, since a clock leaf lies near any flop.
set cells [dict create]
foreach {name type inputs output} $patch {
  dict set cells $name [dict create type $type inputs $inputs output $output \
    signals [concat [dict values $inputs] [dict values $output]]]
}

proc spare_place {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set fixed_points [dict create]
foreach signal [dict keys $signals] {
  dict set fixed_points $signal [lmap iterm [[dict get $signals $signal] getITerms] { centre $iterm }]
}
dict set fixed_points enc_reset [concat {*}[lmap net $reset_tree { lmap iterm [$net getITerms] { centre $iterm } }]]

proc nearest_gap {place points} {
  set best ""
  foreach point $points {
    set gap [distance $place $point]
    if {$best eq "" || $gap < $best} {
      set best $gap
    }
  }
  return $best
}

# Cost of each cell on each spare of its type towards the existing nets
set fixed_cost [dict create]
dict for {name cell} $cells {
  set type [dict get $cell type]
  if {![dict exists $free $type]} {
    utl::error FLW 407 "No free spare of type $type for $name."
  }
  foreach inst [dict get $free $type] {
    set place [spare_place $inst]
    set cost 0
    foreach signal [dict get $cell signals] {
      if {[dict exists $fixed_points $signal]} {
        incr cost [nearest_gap $place [dict get $fixed_points $signal]]
      }
    }
    dict set fixed_cost $name $inst $cost
  }
}

# Pairs of cells on one new net
set pairs {}
set names [dict keys $cells]
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} continue
    foreach signal [dict get $cells $first signals] {
      if {$signal ni {hi lo clock} && ![dict exists $fixed_points $signal] && $signal in [dict get $cells $second signals]} {
        lappend pairs [list $first $second]
      }
    }
  }
}

proc choice_cost {choice} {
  global fixed_cost pairs
  set cost 0
  dict for {name inst} $choice {
    incr cost [dict get $fixed_cost $name $inst]
  }
  foreach pair $pairs {
    lassign $pair first second
    incr cost [distance [spare_place [dict get $choice $first]] [spare_place [dict get $choice $second]]]
  }
  return $cost
}

# First choice, cell by cell
set choice [dict create]
foreach name $names {
  set best ""
  foreach inst [dict get $free [dict get $cells $name type]] {
    if {$inst in [dict values $choice]} continue
    set cost [dict get $fixed_cost $name $inst]
    foreach pair $pairs {
      lassign $pair first second
      set other [expr {$first eq $name ? $second : ($second eq $name ? $first : "")}]
      if {$other ne "" && [dict exists $choice $other]} {
        incr cost [distance [spare_place $inst] [spare_place [dict get $choice $other]]]
      }
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst]
    }
  }
  dict set choice $name [lindex $best 1]
}

# Moves and swaps
set cost [choice_cost $choice]
set first_cost $cost
set improved 1
while {$improved} {
  set improved 0
  foreach name $names {
    foreach inst [dict get $free [dict get $cells $name type]] {
      if {$inst eq [dict get $choice $name]} continue
      set trial $choice
      dict for {other taken} $choice {
        if {$taken eq $inst} {
          dict set trial $other [dict get $choice $name]
        }
      }
      dict set trial $name $inst
      set trial_cost [choice_cost $trial]
      if {$trial_cost < $cost} {
        set choice $trial
        set cost $trial_cost
        set improved 1
      }
    }
  }
}
utl::info FLW 422 "Spare choice: [um $first_cost] um of distance at first, [um $cost] um after moves and swaps."
dict for {name inst} $choice {
  dict set cells $name spare $inst
  set type [dict get $cells $name type]
  dict set free $type [lsearch -all -inline -not -exact [dict get $free $type] $inst]
}

# Reset net for the cell that takes it
# The reset tree feeds the top's worst setup paths (from the synchronizer to the lanes' boundary registers), so
# the cell joins the nearest net of the tree whose paths keep 100 ps of setup slack, where its load costs nothing.
set reset_slack_floor 100.0
set enc_reset_user [lindex [dict keys [dict filter $cells script {name cell} {
  expr {"enc_reset" in [dict get $cell signals]}
}]] 0]
set user_place [spare_place [dict get $cells $enc_reset_user spare]]
set nearest ""
foreach net $reset_tree {
  if {[driver_slack $net] < $reset_slack_floor} continue
  set gap [nearest_gap $user_place [lmap iterm [$net getITerms] { centre $iterm }]]
  if {$nearest eq "" || $gap < [lindex $nearest 0]} {
    set nearest [list $gap $net]
  }
}
if {$nearest eq ""} {
  utl::error FLW 423 "No net of the reset tree keeps $reset_slack_floor ps of setup slack."
}
dict set signals enc_reset [lindex $nearest 1]
utl::info FLW 409 "Signal enc_reset: net [[lindex $nearest 1] getName], [um [lindex $nearest 0]] um from its load."

# Clock leaf for the flag register
# An ungated leaf of the clk_enc tree whose sinks are all plain flops and none is a port register, nearest to
# the spare flop (ungated_clock_net is in flow/jenc/clamp_enable.tcl). Rerouting it moves the arrival at each of
# its sinks, so the sinks are reported before and after.
# Port registers are counted widely here: the first stages of the asynchronous inputs' synchronizers are among
# them. The test controls reach every scan flop's SE pin, so they are left out.
set port_registers [dict create]
set inputs [delete_from_list [all_inputs -no_clocks] [get_ports {scan_en test_mode}]]
foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                     [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}
if {[dict size $port_registers] < 100} {
  utl::error FLW 420 "Only [dict size $port_registers] port registers found."
}

set flag_spare [dict get $cells flag spare]
set flag_clock_place [centre [$flag_spare findITerm CLK]]
set leaf ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || ![string match clknet_leaf_*_clk_enc [$net getName]]} continue
  set plain 1
  set nearest_pin ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_register $inst] || ![string match SDFH* [[$inst getMaster] getName]] \
        || [dict exists $port_registers [$inst getName]]} {
      set plain 0
      break
    }
    set gap [distance [centre $iterm] $flag_clock_place]
    if {$nearest_pin eq "" || $gap < $nearest_pin} {
      set nearest_pin $gap
    }
  }
  if {!$plain || $nearest_pin eq "" || ![ungated_clock_net $net]} continue
  if {$leaf eq "" || $nearest_pin < [lindex $leaf 0]} {
    set leaf [list $nearest_pin $net]
  }
}
if {$leaf eq ""} {
  utl::error FLW 410 "No ungated clk_enc leaf without port registers."
}
lassign $leaf leaf_gap leaf_net
dict set signals clock $leaf_net
utl::info FLW 411 "Clock leaf [$leaf_net getName], nearest sink [um $leaf_gap] um from the spare flop."

# Before: timing of the leaf's sinks and of the whole top on extracted wires
proc leaf_timing {net} {
  set rows {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst_name [[$iterm getInst] getName]
    set clock_pin [get_pins $inst_name/[[$iterm getMTerm] getName]]
    set arrival [slow_clock_arrival $clock_pin]
    if {$arrival eq ""} {
      utl::error FLW 419 "No clk_enc arrival at $inst_name."
    }
    set data_pin [get_pins -quiet $inst_name/D]
    set hold INF
    set setup INF
    if {[llength $data_pin]} {
      set hold_value [get_property $data_pin slack_min]
      set setup_value [get_property $data_pin slack_max]
      if {[string is double -strict $hold_value]} { set hold [format %.1f [expr {$hold_value}]] }
      if {[string is double -strict $setup_value]} { set setup [format %.1f [expr {$setup_value}]] }
    }
    dict set rows $inst_name [list [format %.1f $arrival] $setup $hold]
  }
  return $rows
}

set leaf_before [leaf_timing $leaf_net]
set tap_slack_before [dict map {signal net} $signals { driver_slack $net }]

proc cell_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $snapshot
}
set cells_before [cell_snapshot]

# Long nets
# A spare cannot be resized, so a new net longer than a small spare drives well gets a free spare BUF at its
# driver. None of the nets is expected to need one: the change lies within about 30 um.
set buffer_limit_um 60.0

# Edit
global_route -start_incremental
set touched {}
set lifted {}

proc signal_net {signal cluster} {
  global signals block
  if {$signal in {hi lo}} {
    return [$block findNet spare_jenc_${cluster}_$signal]
  }
  if {[dict exists $signals $signal]} {
    return [dict get $signals $signal]
  }
  set net [$block findNet eco_$signal]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block eco_$signal]
    dict set signals $signal $net
  }
  return $net
}

# The read register's D pin leaves the old read data net for the new read term.
$read6_d disconnect
lappend touched [dict get $signals read_data6]

dict for {name cell} $cells {
  set spare [dict get $cell spare]
  regexp {^spare_jenc_(c\d+)_} [$spare getName] -> cluster
  dict for {pin signal} [concat [dict get $cell inputs] [dict get $cell output]] {
    set iterm [$spare findITerm $pin]
    set old [$iterm getNet]
    set new [signal_net $signal $cluster]
    if {$old eq $new} continue
    if {$old ne "NULL"} {
      if {[$old isDoNotTouch]} {
        $old setDoNotTouch 0
        lappend lifted $old
      }
      $iterm disconnect
      lappend touched $old
    }
    $iterm connect $new
    lappend touched $new
  }
}
$read6_d connect [dict get $signals read6]

# Buffers on long new nets
set buffers {}
foreach signal [dict keys $signals] {
  set net [dict get $signals $signal]
  if {![string match eco_* [$net getName]]} continue
  set points [lmap iterm [$net getITerms] { centre $iterm }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
  if {$length <= $buffer_limit_um} continue
  set source [driver $net]
  set dict_free [dict get $free buf]
  set best ""
  foreach inst $dict_free {
    set gap [distance [spare_place $inst] [centre $source]]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $inst]
    }
  }
  if {$best eq ""} {
    utl::error FLW 412 "Net [$net getName] is [format %.1f $length] um long and no spare BUF is free."
  }
  set buffer [lindex $best 1]
  dict set free buf [lsearch -all -inline -not -exact [dict get $free buf] $buffer]
  regexp {^spare_jenc_(c\d+)_} [$buffer getName] -> cluster
  set tie [[$buffer findITerm A] getNet]
  $tie setDoNotTouch 0
  lappend lifted $tie
  [$buffer findITerm A] disconnect
  lappend touched $tie
  set driven [odb::dbNet_create $block [$net getName]_buffered]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $driven
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  lappend touched $driven
  lappend buffers [list $buffer $net [format %.1f $length]]
  utl::info FLW 413 "Net [$net getName] is [format %.1f $length] um long: spare [$buffer getName] drives its loads."
}

# Route the touched nets
# Their wires go and only they are routed anew. Antennas are cured with metal bridges alone, since a diode would
# be a new cell.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 -bridge_antennas -verbose 1 \
  -output_drc $build/reports/power_lost_eco.drc.rpt
set antennas [check_antennas -report_file $build/reports/power_lost_eco.antenna.rpt]
foreach net $lifted {
  $net setDoNotTouch 1
}

# Router violations, from the report it leaves
set channel [open $build/reports/power_lost_eco.drc.rpt]
set drc_text [read $channel]
close $channel
set violations [regexp -all -line {^violation type:} $drc_text]
if {$violations == 0 && [string trim $drc_text] ne ""} {
  utl::error FLW 414 "The router's report is not empty, yet no violation in it was read."
}
set unrouted {}
foreach net $touched {
  set sinks [llength [$net getITerms]]
  if {$sinks >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted]} {
  utl::error FLW 415 "Nets without a wire after the route: $unrouted."
}

# Cells unchanged
check_placement
set changed {}
set cells_after [cell_snapshot]
dict for {name state} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $state} {
    lappend changed $name
  }
}
dict for {name state} $cells_after {
  if {![dict exists $cells_before $name]} {
    lappend changed $name
  }
}
if {[llength $changed]} {
  utl::error FLW 416 "Cells changed: [lrange [lsort $changed] 0 19]."
}

# Results
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

extract_and_read $build/6_final.spef
set setup_after [sta::worst_slack_cmd max]
set hold_after [sta::worst_slack_cmd min]
set leaf_after [leaf_timing $leaf_net]

# Spares used, with every pin and its net, and the spares still free
set used_report [open $build/reports/eco_spares.txt w]
puts $used_report "# Spares used by the release 2.2 change: name type master pin=net ...; written by flow/jenc/power_lost_eco.tcl"
set used_cells [concat [lmap {name cell} $cells { dict get $cell spare }] [lmap entry $buffers { lindex $entry 0 }]]
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $used_cells] {
  regexp {^spare_jenc_c\d+_([a-z0-9]+)_\d+$} [$inst getName] -> type
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  puts $used_report "used [$inst getName] $type [[$inst getMaster] getName] [join $pins]"
}
close $used_report

set free_report [open $build/reports/eco_spares_free.txt w]
puts $free_report "# Spares still free after the release 2.2 change: name type master x_um y_um; written by flow/jenc/power_lost_eco.tcl"
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} [$block getInsts]] {
  if {![spare_free $inst]} continue
  regexp {^spare_jenc_c\d+_([a-z0-9]+)_\d+$} [$inst getName] -> type
  lassign [spare_place $inst] x y
  puts $free_report "[$inst getName] $type [[$inst getMaster] getName] [um $x] [um $y]"
}
close $free_report

# Summary
set report [open $build/reports/power_lost_eco.txt w]
puts $report "start $start"
dict for {signal net} $signals {
  set source [driver $net]
  puts $report "signal $signal [$net getName] [expr {$source eq "" ? "-" : [pin_name $source]}]"
}
dict for {name cell} $cells {
  set spare [dict get $cell spare]
  lassign [spare_place $spare] x y
  puts $report "cell $name [$spare getName] [[$spare getMaster] getName] [um $x] [um $y]"
}
foreach entry $buffers {
  lassign $entry buffer net length
  puts $report "buffer [$buffer getName] [$net getName] $length"
}
puts $report "clock_leaf [$leaf_net getName] [um $leaf_gap]"
puts $report "rerouted [llength $touched] [lsort [lmap net $touched { $net getName }]]"
puts $report "router_violations $violations"
puts $report "antenna_violations $antennas"
puts $report [format "worst_setup_ps %.2f %.2f" [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}]]
puts $report [format "worst_hold_ps %.2f %.2f" [expr {$hold_before * 1e12}] [expr {$hold_after * 1e12}]]
puts $report "# existing net: setup slack (ps, slow) at its driver before and after"
dict for {signal before} $tap_slack_before {
  set net [dict get $signals $signal]
  if {$signal eq "clock"} continue
  puts $report [format "tap %s %s %.1f %.1f" $signal [$net getName] $before [driver_slack $net]]
}
puts $report "# leaf sink: clock arrival (ps, slow), setup slack (ps), hold slack (ps), before and after"
dict for {sink before} $leaf_before {
  set after [expr {[dict exists $leaf_after $sink] ? [dict get $leaf_after $sink] : {- - -}}]
  puts $report "sink $sink $before $after"
}
dict for {sink after} $leaf_after {
  if {![dict exists $leaf_before $sink]} {
    puts $report "sink $sink {- - -} $after"
  }
}
close $report

utl::info FLW 417 [format "Router violations %d, antennas %d. Worst setup %.1f -> %.1f ps, hold %.1f -> %.1f ps." \
  $violations $antennas [expr {$setup_before * 1e12}] [expr {$setup_after * 1e12}] [expr {$hold_before * 1e12}] \
  [expr {$hold_after * 1e12}]]
if {$violations > 0 || $antennas > 0} {
  utl::error FLW 418 "The route left $violations violations and $antennas antenna violations ($build/reports)."
}
