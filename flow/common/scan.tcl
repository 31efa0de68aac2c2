# Scan insertion by database edits: flop swap after the floorplan, chains stitched by location after a placement

# Swap every DFFHQN for the SDFH of the same size and threshold, keeping its name and nets, with SE on scan_en.
# The inferred clock gates get test_mode on their SE pin, so that shift reaches every gated flop.
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set test_mode [[$block findBTerm test_mode] getNet]
  set swapped 0
  set gates 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICGx\w+_ASAP7_75t_\w+$} $master_name]} {
      set enable_pin [$inst findITerm SE]
      if {[$enable_pin getNet] ne "NULL" && [[$enable_pin getNet] getName] eq [$test_mode getName]} continue
      $enable_pin disconnect
      $enable_pin connect $test_mode
      incr gates
      continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> size vt]} continue
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
  }
  utl::info FLW 1 "Scan swap: $swapped flops, $gates clock gates on test_mode."
}

# Stitch the scan flops into the given number of chains by location. The core is cut into as many vertical
# bands of equal flop count, and each band is walked in rows of about 5 um, alternating in direction. A chain
# never ends on the first stage of a synchronizer, whose output must feed only its second stage.
proc stitch_scan_chains {count} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set total [llength $flops]
  set band_size [expr {($total + $count - 1) / $count}]
  set flops [lsort -integer -index 1 $flops]
  set row_height [expr {5 * [$block getDbUnitsPerMicron]}]

  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $flops [expr {$chain * $band_size}] [expr {($chain + 1) * $band_size - 1}]]
    set order {}
    foreach flop $band {
      set row [expr {[lindex $flop 2] / $row_height}]
      set key [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
      lappend order [list [lindex $flop 0] $row $key]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $order]] { lindex $entry 0 }]
    if {[string match *stage1* [[lindex $order end] getName]] && [llength $order] > 1} {
      set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    connect_scan_output $block [$block findBTerm "scan_out\[$chain\]"] $previous
    utl::info FLW 2 "Scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]."
  }
}

# Drive a scan output from the chain's last net. The netlist ties the port low through a buffer, whose input
# is moved over so that the port keeps its buffer.
proc connect_scan_output {block port net} {
  set port_net [$port getNet]
  foreach pin [$port_net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
      set input [$driver findITerm A]
      $input disconnect
      $input connect $net
      return
    }
  }
  $port disconnect
  $port connect $net
}
