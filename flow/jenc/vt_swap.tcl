# Threshold swap on the routed top: cells of the slowest paths become their SLVT twins
#
# SLVT cells have the footprint and pins of their LVT and RVT twins, so a swap needs no new placement or
# routing. After the repair rounds the top's slowest paths run from m_axis_tready through the merger's stall
# logic to the enables of its clock gates, which are clocked some 110 ps before the registers behind them;
# repair gains nothing more on them, and sign-off reads them about 12 ps worse than the flow does. Each round
# swaps every combinational LVT or RVT cell on a path of the slow corner with less than the given setup slack,
# and times again, since a swapped cell's larger input load slows the cell before it. Registers, clock gates and
# latches keep their threshold, and so does the clock tree. The specification allows SLVT for up to 25% of all instances.

proc swap_slow_paths_to_slvt {slack_ps rounds} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set swapped 0
    set seen [dict create]
    foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count 400 -endpoint_path_count 1 \
                   -slack_max $slack_ps] {
      foreach pin [[$end path] pins] {
        # The path's pins begin with its launching clock's tree, which keeps its threshold.
        if {[sta::is_clock $pin]} continue
        set inst [$pin instance]
        if {$inst eq "NULL"} continue
        set name [get_full_name $inst]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        set cell [$block findInst $name]
        if {$cell eq "NULL"} continue
        if {![regexp {^(.*)_ASAP7_75t_[LR]$} [[$cell getMaster] getName] -> base]} continue
        if {[regexp {^(SDF|DFF|ICG|DLL|DHL)} $base]} continue
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL"} continue
        $cell swapMaster $twin
        incr swapped
      }
    }
    incr total $swapped
    utl::info FLW 80 [format "Threshold swap round %d: %d cells to SLVT; setup slack now %.2f ps." $round $swapped \
      [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {$swapped == 0} break
  }
  utl::info FLW 81 "$total cells swapped to SLVT on paths under $slack_ps ps of setup slack."
}
