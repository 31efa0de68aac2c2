# A placed lane with one spare flop renamed, so that the constrained check's exclusion no longer names it

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set flop [$block findInst spare_jenc_lane_c01_dff_1]
if {$flop eq "NULL"} {
  utl::error FLW 950 "No spare flop spare_jenc_lane_c01_dff_1 in $::env(CHECK_DB)."
}
$flop rename unnamed_spare_dff
write_db $::env(FAULT_DB)
