# Cell count by unit of a hierarchical netlist
# Usage: tclsh flow/unit_cells.tcl NETLIST TOP

lassign $argv netlist top
set file [open $netlist]
set text [read $file]
close $file

# Count the kit cells of each module. Synthesis names each module TYPE$TOP.PATH after its instance.
set cells {}
set flops {}
set module ""
foreach line [split $text \n] {
  if {[regexp {^module \\?([^\s(]+)} $line -> module]} {
    dict set cells $module 0
    dict set flops $module 0
  } elseif {[regexp {^  (\S+_ASAP7_75t_\S+) } $line -> cell]} {
    dict incr cells $module
    if {[regexp {^(DFF|SDF)} $cell]} {
      dict incr flops $module
    }
  }
}

# Add each module to the unit that holds it: the instance directly under the top.
set units {}
dict for {module count} $cells {
  if {$module eq $top} {
    set unit "$top (own logic)"
  } elseif {[regexp "^(\[^\$\]+)\\\$$top\\.(.*)$" $module -> type path]} {
    set unit $type
    set best ""
    dict for {other unused} $cells {
      if {[regexp "^(\[^\$\]+)\\\$$top\\.(.*)$" $other -> other_type other_path]
          && [string first "$other_path." "$path."] == 0
          && ($best eq "" || [string length $other_path] < [string length $best])} {
        set best $other_path
        set unit $other_type
      }
    }
  } else {
    continue
  }
  if {![dict exists $units $unit]} {
    dict set units $unit {cells 0 flops 0}
  }
  dict set units $unit cells [expr {[dict get $units $unit cells] + $count}]
  dict set units $unit flops [expr {[dict get $units $unit flops] + [dict get $flops $module]}]
}

set total 0
set total_flops 0
puts [format "%-28s %8s %8s" unit cells flops]
foreach unit [lsort [dict keys $units]] {
  set count [dict get $units $unit cells]
  set flop_count [dict get $units $unit flops]
  puts [format "%-28s %8d %8d" $unit $count $flop_count]
  incr total $count
  incr total_flops $flop_count
}
puts [format "%-28s %8d %8d" total $total $total_flops]
