# Usage: tclsh scripts/count_cells.tcl netlist.v [top module]

proc fail {text} {
  puts "COUNT-CELLS FAIL: $text"
  exit 1
}
if {[llength $argv] < 1 || [llength $argv] > 2} {
  fail "usage: tclsh scripts/count_cells.tcl netlist.v \[top module\]"
}
lassign $argv netlist top
if {$top eq ""} {
  set top ftk_top
}
if {![file exists $netlist]} {
  fail "$netlist does not exist"
}

# INSTANCES BY MODULE
# Yosys writes one instance a line as "  TYPE NAME (", with escaped names ending in
# a space, or with parameters as "  TYPE #(" and later "  ) NAME (".
set module ""
set modules [dict create]
set file [open $netlist]
while {[gets $file line] >= 0} {
  if {[regexp {^module (\\\S+|[^\s(]+)} $line -> name]} {
    set module [string trimleft $name \\]
    dict set modules $module {}
  } elseif {[regexp {^endmodule} $line]} {
    set module ""
  } elseif {[regexp {^  (\S+) #\($} $line -> type]} {
    set parameterized $type
  } elseif {[regexp {^  (\S+) +(\S+) +\($} $line -> type name]} {
    if {$module eq ""} {
      fail "instance outside a module: $line"
    }
    if {$type eq ")"} {
      set type $parameterized
    }
    dict lappend modules $module [string trimleft $type \\] [string trimleft $name \\]
  }
}
close $file
if {![dict exists $modules $top]} {
  fail "$netlist has no module $top"
}

# CLASSES
# A cell's kind is its name without drive strength and threshold flavour.
proc classify {type} {
  if {[regexp {^(fakeram_\S+)$} $type -> kind]} {
    return [list macro $kind]
  }
  if {$type eq "ftk_tile"} {
    return [list tile ftk_tile]
  }
  if {![regexp {^([A-Z]+[A-Z0-9_]*?)(x\d+(?:p\d+|f)?|xp\d+)?_ASAP7_75t_(L|R|SL)$} $type -> kind]} {
    return {}
  }
  switch -regexp -- $kind {
    {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} { return [list flop $kind] }
    {^ICG} { return [list gate $kind] }
    {^(BUF|HB)} { return [list buffer $kind] }
    {^(INV|CKINV)} { return [list inverter $kind] }
    {^TIE} { return [list tie $kind] }
    {^(A|O|NA|NO|X|MAJ|FA|HA)} { return [list logic $kind] }
  }
  return {}
}

# WALK
# Each cell is charged to the unit instantiated in the top module that holds it,
# and to the top itself when it sits there. A flop is also charged to its register,
# named by its path below the unit with every index folded into [*].
set classes {flop gate logic inverter buffer tie macro tile}
set counts [dict create]
set kinds [dict create]
set units [dict create]
set registers [dict create]
proc walk {module unit path} {
  global modules counts kinds units registers
  foreach {type name} [dict get $modules $module] {
    set owner $unit
    set below $path$name
    if {[dict exists $modules $type]} {
      if {$unit eq $::top} {
        set owner $name
        set below ""
        dict set units $name [regsub {\$.*} $type {}]
      }
      walk $type $owner [expr {$below eq "" ? "" : "$below/"}]
      continue
    }
    set class [classify $type]
    if {![llength $class]} {
      fail "$type (instance $name in $module) belongs to no class"
    }
    lassign $class group kind
    dict incr counts [list $owner $group]
    dict incr kinds [list $group $kind]
    if {$group eq "flop"} {
      set register [regsub -all {\[\d+\]} [regsub {\$_\w+$} $below {}] {[*]}]
      if {[regexp {^_\d+_$} $name]} {
        set register "${path}(unnamed)"
      }
      dict incr registers [list $owner $register]
    }
  }
}
dict set units $top $top
walk $top $top ""

# BY CLASS
proc total {group} {
  global counts
  set sum 0
  dict for {key count} $counts {
    if {[lindex $key 1] eq $group} {
      incr sum $count
    }
  }
  return $sum
}
set labels {flop flops gate "clock gates" logic logic inverter inverters buffer buffers tie ties macro macros tile tiles}
puts "CELLS OF $top IN [file tail $netlist]"
foreach group $classes {
  puts [format "%-18s %7d" [dict get $labels $group] [total $group]]
  set list {}
  dict for {key count} $kinds {
    if {[lindex $key 0] eq $group} {
      lappend list [list [lindex $key 1] $count]
    }
  }
  foreach pair [lsort -integer -decreasing -index 1 $list] {
    puts [format "  %-16s %7d" {*}$pair]
  }
}
set standard [expr {[total flop] + [total gate] + [total logic] + [total inverter] + [total buffer] + [total tie]}]
puts [format "%-18s %7d" "standard cells" $standard]
puts [format "%-18s %7d" "less buffers, ties" [expr {$standard - [total buffer] - [total tie]}]]

# BY UNIT
puts ""
puts [format "%-28s %-22s %7s %6s %7s %9s %7s %5s %7s" instance module flops gates logic inverters buffers ties cells]
set rows {}
dict for {name module} $units {
  set row [list $name $module]
  set sum 0
  foreach group {flop gate logic inverter buffer tie} {
    set count 0
    if {[dict exists $counts [list $name $group]]} {
      set count [dict get $counts [list $name $group]]
    }
    lappend row $count
    incr sum $count
  }
  if {$sum} {
    lappend rows [concat $row $sum]
  }
}
foreach row [lsort -integer -decreasing -index end $rows] {
  puts [format "%-28s %-22s %7d %6d %7d %9d %7d %5d %7d" {*}$row]
}

# LARGEST REGISTERS
set limit 64
puts ""
puts "registers of $limit flops or more"
set list {}
dict for {key count} $registers {
  if {$count >= $limit} {
    lappend list [concat $key $count]
  }
}
foreach row [lsort -integer -decreasing -index 2 $list] {
  puts [format "%-14s %-48s %6d" {*}$row]
}
