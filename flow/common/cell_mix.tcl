# Threshold mix of a stage's logic cells, appended to its area report. Tap, fill and decap cells and the blocks
# are left out, as the flat SLVT count leaves them out.
proc report_cell_mix {path} {
  set counts [dict create LVT 0 RVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|FILL|DECAP)} $master]} continue
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
      dict incr counts [dict get {SL SLVT L LVT R RVT} $flavour]
    }
  }
  set total [expr {[dict get $counts LVT] + [dict get $counts RVT] + [dict get $counts SLVT]}]
  set handle [open $path a]
  puts $handle [format "Threshold mix: %d LVT, %d RVT, %d SLVT of %d logic cells (%.2f%% SLVT)." \
    [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT] $total \
    [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0.0}]]
  close $handle
}
