# Removal of hold buffers that the routed top does not need, with the edit helpers of flow/jenc/routed_edit.tcl

# Worst slack of the design in ps, max for setup or min for hold
proc design_worst_slack {kind} {
  with_output_to_variable text { report_worst_slack -$kind -digits 3 }
  if {![regexp {worst slack \w+ ([-0-9.]+)} $text -> slack]} {
    utl::error FLW 100 "No worst $kind slack in: $text"
  }
  return $slack
}

# Extracted wires for both corners, as the ECO reads them
proc read_extracted_wires {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# Hold buffers that may go, sorted by setup slack: instance, own delay, hold and setup slack of the worst paths
# through it in ps, and endpoints
# Buffers whose paths reach an SI pin or a port stay. Those paths are the scan chains and their outputs, whose
# hold in shift this session does not time.
proc hold_trim_candidates {} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {(^|/)hold\d+$} $name] || ![string match BUF* [[$inst getMaster] getName]]} continue
    if {[$inst isDoNotTouch]} continue
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL"} continue
    if {[$input getSigType] ne "SIGNAL" || [$output getSigType] ne "SIGNAL"} continue
    if {[llength [$input getBTerms]] || [llength [$output getBTerms]]} continue

    set output_pin [get_pins $name/Y]
    set endpoints {}
    set scan 0
    foreach pin [get_fanout -from $output_pin -endpoints_only] {
      if {[get_property $pin is_port] || [string match */SI [get_full_name $pin]]} {
        set scan 1
        break
      }
      lappend endpoints [get_full_name $pin]
    }
    if {$scan || [llength $endpoints] == 0} continue

    # A buffer on no timed path was put in for another mode
    set ends [find_timing_paths -through $output_pin -path_delay min -group_path_count 1]
    if {[llength $ends] == 0} continue
    set hold [get_property [lindex $ends 0] slack]
    set delay ""
    foreach point [get_property [lindex $ends 0] points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {$pin_name eq "$name/A"} {
        set input_arrival [get_property $point arrival]
      } elseif {$pin_name eq "$name/Y"} {
        set delay [expr {[get_property $point arrival] - $input_arrival}]
      }
    }
    if {$delay eq ""} continue

    set ends [find_timing_paths -through $output_pin -path_delay max -group_path_count 1]
    set setup [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e6}]
    lappend candidates [list $inst $delay $hold $setup $endpoints]
  }
  lsort -real -index 3 $candidates
}

# Take the buffer out: its loads move to its input net, and it and its output net go. Returns what restores it.
proc hold_trim_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads {}
  foreach pin [$output getITerms] {
    if {[$pin getInst] eq $inst} continue
    lappend loads [list [[$pin getInst] getName] [[$pin getMTerm] getName]]
  }
  lassign [$inst getLocation] x y
  set record [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] \
    [$input getName] [$output getName] $loads]
  odb::dbInst_destroy $inst
  foreach load $loads {
    set pin [[[ord::get_db_block] findInst [lindex $load 0]] findITerm [lindex $load 1]]
    $pin disconnect
    $pin connect $input
  }
  odb::dbNet_destroy $output
  return $record
}

# Put a buffer back where it stood, with its output net and loads. Returns the two nets.
proc hold_trim_restore {record} {
  lassign $record name master x y orient input_name output_name loads
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set input [$block findNet $input_name]
  set output [odb::dbNet_create $block $output_name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  foreach load $loads {
    set pin [[$block findInst [lindex $load 0]] findITerm [lindex $load 1]]
    $pin disconnect
    $pin connect $output
  }
  list $input $output
}

# Take out every hold buffer whose paths keep margin plus guard of hold slack without it, then route and extract.
# Buffers in series share their paths' slack, so each endpoint sums the delays already taken from paths into it,
# and a later buffer counts that sum too. The edit is undone unless the worst hold slack stays at or above the
# lesser of the margin and its value before, and the worst setup slack loses at most 1 ps to the new routes.
proc trim_hold_buffers {rules margin guard} {
  global build
  set block [ord::get_db_block]
  set spef $build/6_1_eco.spef
  read_extracted_wires $rules $spef
  set hold_before [design_worst_slack min]
  set setup_before [design_worst_slack max]

  set candidates [hold_trim_candidates]
  set taken [dict create]
  set chosen {}
  foreach candidate $candidates {
    lassign $candidate inst delay hold setup endpoints
    set already 0
    foreach endpoint $endpoints {
      if {[dict exists $taken $endpoint]} {
        set already [expr {max($already, [dict get $taken $endpoint])}]
      }
    }
    if {$hold - $delay - $already < $margin + $guard} continue
    foreach endpoint $endpoints {
      dict set taken $endpoint [expr {$delay + ([dict exists $taken $endpoint] ? [dict get $taken $endpoint] : 0)}]
    }
    lappend chosen $candidate
  }
  utl::info FLW 101 [format "Hold trim: %d of %d hold buffers are candidates, %d can go with %.0f ps of hold slack\
    left on their paths." [llength $candidates] [llength [lsearch -all -regexp \
    [lmap inst [$block getInsts] { $inst getName }] {(^|/)hold\d+$}]] [llength $chosen] [expr {$margin + $guard}]]
  if {[llength $chosen] == 0} return

  remove_fillers
  global_route -start_incremental
  set records [lmap candidate $chosen { hold_trim_remove [lindex $candidate 0] }]

  # Nets to route again, found from the loads: a buffer's input net is gone where the buffer before it went too
  set nets {}
  foreach record $records {
    foreach load [lindex $record 7] {
      set inst [$block findInst [lindex $load 0]]
      if {$inst ne "NULL"} {
        lappend nets [[$inst findITerm [lindex $load 1]] getNet]
      }
    }
  }
  reroute_nets $nets
  read_extracted_wires $rules $spef
  set hold_after [design_worst_slack min]
  set setup_after [design_worst_slack max]
  utl::info FLW 102 [format "Hold trim: %d hold buffers out; worst hold slack %.2f ps before, %.2f ps after;\
    worst setup slack %.2f ps before, %.2f ps after." [llength $records] $hold_before $hold_after \
    $setup_before $setup_after]

  if {$hold_after >= min($hold_before, $margin) && $setup_after >= $setup_before - 1} return

  # Undo, in reverse order so that each buffer finds the loads of the one behind it
  utl::warn FLW 103 "Hold trim made timing worse; all [llength $records] buffers go back."
  global_route -start_incremental
  set nets {}
  set insts {}
  foreach record [lreverse $records] {
    lappend nets {*}[hold_trim_restore $record]
    lappend insts [$block findInst [lindex $record 0]]
  }
  legalize_only $insts
  reroute_nets $nets
  read_extracted_wires $rules $spef
  utl::info FLW 104 [format "Hold trim undone: worst hold slack %.2f ps, worst setup slack %.2f ps." \
    [design_worst_slack min] [design_worst_slack max]]
}
