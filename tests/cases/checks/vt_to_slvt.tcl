# Usage: FTK_CHECK_DB=in.odb FTK_CHECK_OUTPUT=out.odb openroad -exit tests/cases/checks/vt_to_slvt.tcl
# Bad input for the Vt mix check: RVT cells become SLVT until SLVT is 30 % of the cells.

read_db $::env(FTK_CHECK_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set cells 0
set slvt 0
set rvt {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || ![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    continue
  }
  incr cells
  if {$vt eq "SL"} {
    incr slvt
  } elseif {$vt eq "R"} {
    lappend rvt $inst
  }
}
foreach inst $rvt {
  if {$slvt >= 0.30 * $cells} {
    break
  }
  set twin [$db findMaster [regsub {_R$} [[$inst getMaster] getName] _SL]]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt
  }
}
puts "vt_to_slvt: $slvt of $cells cells are SLVT"
write_db $::env(FTK_CHECK_OUTPUT)
