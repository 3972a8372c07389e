suppress_message ORD 2011

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(FTK_INPUT)
link_design $::env(DESIGN_NAME)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# DFFHQNxN becomes SDFHxN of the same Vt. The masters differ in pins, so swapMaster
# refuses them: the flop is rebuilt under its own name and its nets are moved over.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}

# CLOCK GATES
# The RTL wires SE to scan_en through ftk_clock_gate; any gate that synthesis left
# with SE tied is put on scan_en too, so shift mode opens every gate.
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set se [$inst findITerm SE]
    if {[$se getNet] ne $scan_en} {
      $se disconnect
      $se connect $scan_en
    }
    incr gates
  }
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "scan: $swapped flops swapped, $gates clock gates on scan_en, $left plain flops left"
if {$left > 0} {
  error "scan: $left flops have no scan twin"
}

write_db $::env(FTK_OUTPUT)
