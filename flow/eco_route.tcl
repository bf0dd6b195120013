# Placement and routing of an ECO's changes on a routed level, shared by the ECO rounds that add or resize cells.
# Each procedure reads the round's name from $eco and writes its reports under $work.

source flow/route_check.tcl

# Legalize the cells named in the dict changed_cells, and no other.
proc eco_place {changed_cells} {
  set block [ord::get_db_block]
  # Lock every cell that the repair left alone, so that legalization moves only new and resized cells.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route the nets named in the dict touched, to no violations, and stop on any net left without wires.
proc eco_route {touched} {
  global work eco level
  set block [ord::get_db_block]
  # Strip the wires of every changed net, and route globally every net left without wires. On a routed level the
  # global router routes only those nets and leaves the routed ones as they are: on the withdrawn ECO database of the
  # routed top it routed exactly its 70 nets without wires, in 10 s. Before, the incremental router was started after
  # the repairs, in a session that had not routed globally; it rerouted no net ("rerouting 0 nets"), the detailed
  # router then routed only the changed nets that still had their old guides, and the 70 nets of the 70 new buffers
  # stayed without wires: extraction timed them as bare pins, which showed hold at FF at -18.4 ps and setup at SS
  # at -17.7 ps on a database with open nets.
  set stripped 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }

  # the level's own global-route reserve, as its global-route stage sets it
  set reserve [dict get {
    sfu_top {M2-M4 0.30 M5-M6 0.25 M7 0.10}
    sfu_tile {M2-M5 0.25}
  } $level]
  foreach {layers adjustment} $reserve {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  global_route -allow_congestion -resistance_aware -verbose -congestion_report_file $work/reports/${eco}_congestion.rpt

  # Stop unless every net without wires has guides, since the detailed router leaves a net without guides unrouted
  # and says nothing.
  set unrouted [open_nets]
  set unguided 0
  foreach net $unrouted {
    if {[llength [$net getGuides]] == 0} {
      if {[incr unguided] <= 10} {
        puts "flow: eco net [$net getName] has neither wires nor guides"
      }
    }
  }
  puts "flow: eco rerouting [dict size $touched] changed nets ($stripped stripped), [llength $unrouted] nets without\
  wires, $unguided of them without guides"
  if {$unguided > 0} {
    error "global route left $unguided nets without guides"
  }

  # Route the changed nets in detail, to no violations. The router can stop on a pin without an access point
  # (DRT-1231) of a net that the ECO did not touch: strip that net's wires too and route again.
  set attempt 1
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $work/reports/${eco}_drc.rpt -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_log]
    if {$pins eq {} || $attempt == 3} {
      error "detailed route failed: $message"
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set owner [string range $pin 0 [expr {$split - 1}]]
      set term [string range $pin [expr {$split + 1}] end]
      set inst [$block findInst $owner]
      if {$inst ne "NULL"} {
        set net [[$inst findITerm $term] getNet]
      } else {
        set net [[$block findBTerm $term] getNet]
      }
      if {$net eq "NULL"} {
        error "detailed route failed: $pin has no access point and no net"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      puts "flow: eco stripped [$net getName] for $pin, which had no access point"
    }
    incr attempt
  }
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_log]
  if {$counts eq {}} {
    error "the detailed router reported no violation count"
  }
  set violations [lindex $counts end]
  puts "flow: eco detailed route left $violations violations"
  if {$violations > 0} {
    error "detailed route ended with $violations violations ($work/reports/${eco}_drc.rpt)"
  }

  check_open_nets "the ECO's detailed route"

  check_antennas -report_file $work/reports/${eco}_antennas.rpt
}

# Swap masters in the database file odb, in a session of its own that has only read it, and stop if a net loses its
# wires. The swaps are pairs of instance and master names. A session that has extracted its database has dropped the
# router's patches from it, and the repair's own swaps dropped the wires of 132 nets of the routed top.
proc eco_apply_swaps {odb swaps tag} {
  global work eco
  set names [list @odb@ $odb @swaps@ [list $swaps] @tag@ $tag]
  set failed [catch {exec openroad -no_init -exit -log $work/logs/${eco}_$tag.log << [string map $names {
    source flow/common.tcl
    source flow/route_check.tcl
    read_db @odb@
    set db [ord::get_db]
    set block [ord::get_db_block]
    # A script read on standard input goes on after an error, so a name that is not found stops it by exit.
    foreach {name master} @swaps@ {
      set inst [$block findInst $name]
      set twin [$db findMaster $master]
      if {$inst eq "NULL" || $twin eq "NULL"} {
        puts "flow: eco swap: no cell $name or no master $master in @odb@"
        exit 1
      }
      $inst swapMaster $twin
    }
    if {[catch {check_open_nets "the swaps in place (@tag@)"} message]} {
      puts $message
      exit 1
    }
    write_db @odb@
  }] > /dev/null 2>@1} message]
  if {$failed} {
    error "the swaps in place ($tag) failed ($work/logs/${eco}_$tag.log) $message"
  }
  puts "flow: eco applied [expr {[llength $swaps] / 2}] swaps in place ($tag) to $odb"
}
