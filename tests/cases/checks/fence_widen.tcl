# Usage: FTK_CHECK_DB=in.odb FTK_CHECK_OUTPUT=out.odb openroad -exit tests/cases/checks/fence_widen.tcl
# Bad input for the fence check: the fence gets a second box over the lowest fifth of
# the core.

read_db $::env(FTK_CHECK_DB)
set block [ord::get_db_block]
set region [lindex [$block getRegions] 0]
set core [$block getCoreArea]
set top [expr {[$core yMin] + int(0.2 * [$core dy])}]
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $top
puts "fence_widen: [$region getName] has [llength [$region getBoundaries]] boxes"
write_db $::env(FTK_CHECK_OUTPUT)
