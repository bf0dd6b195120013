# Flat pool in OpenSTA

# Report progress with the seconds since the session began, and stop the session on an error. The calling script
# then finds no figures and fails.
set started [clock seconds]

proc progress {message} {
  global tag started
  puts [format "%s: %s (%d s)" $tag $message [expr {[clock seconds] - $started}]]
}

proc stop {message} {
  global tag
  puts "$tag: ERROR $message"
  exit 1
}

# Read the kit's Liberty of one process corner (SS, TT or FF). The SRAM has one view for every corner.
proc read_pool_liberty {process} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set lib_dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
  suppress_msg 1212 1111
  foreach vt {LVT RVT SLVT} {
    dict for {group date} $lib_dates {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_${date}.lib.gz
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty $platform/lib/NLDM/fakeram_256x64.lib
}

# Link the top with the tile's own netlist, which defines sfu_tile for all eight copies, and return the copies.
proc link_pool {tile_netlist top_netlist} {
  read_verilog $tile_netlist
  read_verilog $top_netlist
  if {![link_design sfu_top]} {
    stop "link of sfu_top failed"
  }
  set tiles [lsort [lmap cell [get_cells -filter "ref_name == sfu_tile" *] {get_full_name $cell}]]
  progress "linked sfu_top with [llength $tiles] tiles: $tiles"
  if {[llength $tiles] != 8} {
    stop "sfu_top holds [llength $tiles] sfu_tile instances, not 8"
  }
  set tile_cells [llength [get_cells [lindex $tiles 0]/*]]
  if {$tile_cells < 1000} {
    stop "$tile_netlist gives sfu_tile only $tile_cells cells"
  }
  progress "each tile holds $tile_cells cells"
  return $tiles
}

# Read the top's parasitics once and the tile's once for each copy.
proc read_pool_parasitics {top_spef tile_spef tiles} {
  progress "reading $top_spef"
  read_spef $top_spef
  foreach tile $tiles {
    progress "reading $tile_spef for $tile"
    read_spef -path $tile $tile_spef
  }
}
