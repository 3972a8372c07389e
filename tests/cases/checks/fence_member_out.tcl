# Usage: FTK_CHECK_DB=in.odb FTK_CHECK_OUTPUT=out.odb openroad -exit tests/cases/checks/fence_member_out.tcl
# Bad input for the fence check: one member of the fence is moved to the core's
# south-west corner.

read_db $::env(FTK_CHECK_DB)
set block [ord::get_db_block]
set region [lindex [$block getRegions] 0]
set member [lindex [$region getRegionInsts] 0]
set core [$block getCoreArea]
$member setLocation [$core xMin] [$core yMin]
puts "fence_member_out: [$member getName] moved to the core's corner"
write_db $::env(FTK_CHECK_OUTPUT)
