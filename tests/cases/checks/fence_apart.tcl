# Usage: FTK_CHECK_DB=in.odb FTK_CHECK_OUTPUT=out.odb openroad -exit tests/cases/checks/fence_apart.tcl
# Bad input for the fence check: every soft-argmax cell is moved to the core's west
# edge, at its own height.

read_db $::env(FTK_CHECK_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved 0
foreach inst [$block getInsts] {
  if {[string match u_softargmax/* [$inst getName]]} {
    $inst setLocation [$core xMin] [[$inst getBBox] yMin]
    incr moved
  }
}
puts "fence_apart: $moved soft-argmax cells moved to the west edge"
write_db $::env(FTK_CHECK_OUTPUT)
