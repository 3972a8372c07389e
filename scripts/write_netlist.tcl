# Usage: FTK_CHECK_DB=level.odb FTK_CHECK_NETLIST=out.v openroad -exit scripts/write_netlist.tcl

if {![file exists $::env(FTK_CHECK_DB)]} {
  puts "WRITE-NETLIST FAIL: $::env(FTK_CHECK_DB) does not exist"
  exit 1
}
read_db $::env(FTK_CHECK_DB)
write_verilog $::env(FTK_CHECK_NETLIST)
