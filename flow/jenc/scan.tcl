# Top level scan chains: the shared swap and output hook-up, with the top's own chain numbers

source flow/common/scan.tcl

# Clock port that a flop's clock comes from, through clock gates
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set gate [$driver getInst]
    set input [$gate findITerm CLK]
    if {$input eq "NULL"} { set input [$gate findITerm A] }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Stitch the top's scan flops into chains first .. first+count-1 by location, as the shared stitch does for chains
# from 0: vertical bands of equal flop count from west to east, each walked in rows of about 5 um that alternate in
# direction, never ending on the first stage of a synchronizer. The top's chains start at 16, since 0 to 15 run
# through the lanes.
proc stitch_top_chains {first count} {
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

  for {set band_index 0} {$band_index < $count} {incr band_index} {
    set chain [expr {$first + $band_index}]
    set band [lrange $flops [expr {$band_index * $band_size}] [expr {($band_index + 1) * $band_size - 1}]]
    set order {}
    foreach flop $band {
      set row [expr {[lindex $flop 2] / $row_height}]
      set key [expr {$row % 2 ? -[lindex $flop 1] : [lindex $flop 1]}]
      lappend order [list [lindex $flop 0] $row $key]
    }
    set order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $order]] { lindex $entry 0 }]

    # Chain ends
    # scan_in and scan_out are timed on clk_enc, so each chain starts and ends on a clk_enc flop, and never ends on
    # a synchronizer's first stage.
    set ends [lsearch -all -inline -not [lmap flop $order {
      expr {[clock_port $flop] eq "clk_enc" && ![string match *stage1* [$flop getName]] ? $flop : ""}
    }] ""]
    set head [lindex $ends 0]
    set tail [lindex $ends end]
    set order [concat [list $head] [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $order $head] $tail] \
      [list $tail]]

    # The RTL leaves these inputs unread, so a port may still lack a net.
    set input_port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$input_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $input_port connect $previous
    }
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    connect_scan_output $block [$block findBTerm "scan_out\[$chain\]"] $previous
    utl::info FLW 2 "Scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]."
  }

  # Tie cells that held the scan outputs low before and now drive nothing
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        incr loads [expr {[llength [[$pin getNet] getITerms]] - 1 + [llength [[$pin getNet] getBTerms]]}]
      }
    }
    if {$loads == 0} {
      utl::info FLW 3 "[$inst getName] drives nothing after stitching and is removed."
      odb::dbInst_destroy $inst
    }
  }
}
