# laypnr script: a saved stage as a netlist for eqcheck, without taps and without the scan outputs,
# which the reference lacks too

source flow/common/platform.tcl
read_db $::env(EQ_DB)

set block [ord::get_db_block]
foreach port [$block getBTerms] {
  if {[string match {scan_out*} [$port getName]]} {
    odb::dbBTerm_destroy $port
  }
}
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R TAPCELL_ASAP7_75t_L} $::env(EQ_NETLIST)
