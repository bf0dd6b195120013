# SLVT share of each level
# Usage: tclsh scripts/slvt_share.tcl [-tile NETLIST] [-top NETLIST] [-levels {sfu_tile sfu_top}] [-limit PERCENT]

source [file join [file dirname [info script]] netlist.tcl]
set check slvt-share

set options [dict create -tile build/sfu_tile/5_place.v -top build/sfu_top/5_place.v -levels {sfu_tile sfu_top} \
  -limit 35]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    fail $check "unknown option $name"
  }
  dict set options $name $value
}
set limit [dict get $options -limit]

# Count the standard cells of the level's own module: tap, fill and decap cells are left out, and so are macros
# and hardened blocks, whose names carry no threshold suffix.
set failures 0
set figures {}
puts [format "%s: %-9s %8s %8s %8s %8s %7s" $check level cells LVT RVT SLVT share]
foreach level [dict get $options -levels] {
  set netlist [dict get $options [expr {$level eq "sfu_tile" ? "-tile" : "-top"}]]
  set modules [read_netlist $check $netlist]
  if {![dict exists $modules $level]} {
    fail $check "$netlist holds no module $level"
  }
  set counts {L 0 R 0 SL 0}
  dict for {name instance} [dict get $modules $level instances] {
    set master [lindex $instance 0]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> threshold]} {
      dict incr counts $threshold
    }
  }
  set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
  if {$total == 0} {
    fail $check "$netlist has no standard cells in $level"
  }
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  puts [format "%s: %-9s %8d %8d %8d %8d %6.3f%%" $check $level $total [dict get $counts L] [dict get $counts R] \
    [dict get $counts SL] $share]
  lappend figures [format "%s %.2f%%" $level $share]
  if {$share > $limit} {
    incr failures
    puts [format "%s: %s is over the limit of %s%% (%s)" $check $level $limit $netlist]
  }
}

if {$failures > 0} {
  puts "$check: FAIL ([join $figures {, }], limit $limit% for each level)"
  exit 1
}
puts "$check: PASS ([join $figures {, }], limit $limit% for each level)"
