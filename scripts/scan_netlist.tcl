# Usage: FTK_CHECK_DB=placed.odb FTK_CHECK_NETLIST=out.v openroad -exit scripts/scan_netlist.tcl

if {![file exists $::env(FTK_CHECK_DB)]} {
  puts "SCAN-SHIFT MISSING: $::env(FTK_CHECK_DB) does not exist"
  exit 2
}
read_db $::env(FTK_CHECK_DB)
write_verilog $::env(FTK_CHECK_NETLIST)
