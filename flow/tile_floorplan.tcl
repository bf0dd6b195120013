# Tile floorplan

source flow/common.tcl
source flow/scan.tcl

# netlist
read_kit_lefs
read_kit_libs slow
read_verilog $work/1_synth.v
link_design $design
set_flow_dont_use

# outline
set core_x1 [expr {$die_width - $core_margin}]
set core_y1 [expr {$die_height - $core_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_x1 $core_y1] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Give each tie cell its own load, since synthesis leaves one for the whole tile.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  lassign [split $tie /] cell pin
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# Place the pins on the north edge, which faces the spine in both rows, in dispatch-bus order: scan at the west
# end, lanes 0 and 1, select and stall, the clock at the middle, results, lanes 2 and 3. Layers alternate from the
# clock outwards, M5 on even steps and M3 on odd ones.
set west_pins {}
foreach pin {scan_in scan_out} {
  for {set bit 0} {$bit < $chain_count} {incr bit} {
    lappend west_pins "$pin\[$bit\]"
  }
}
lappend west_pins scan_en
for {set bit 0} {$bit < 278} {incr bit} {
  lappend west_pins "disp_data\[$bit\]"
}
lappend west_pins {disp_sel[0]} {disp_sel[1]} {disp_sel[2]} stall rst_n

set east_pins {slot_free res_valid {res_core[0]} {res_core[1]} {res_core[2]}}
for {set bit 0} {$bit < 42} {incr bit} {
  lappend east_pins "res_data\[$bit\]"
}
for {set bit 278} {$bit < 556} {incr bit} {
  lappend east_pins "disp_data\[$bit\]"
}

set centre [expr {$die_width / 2}]
set most [expr {max([llength $west_pins], [llength $east_pins])}]
set pitch [expr {floor(($centre - $pin_edge_margin) / $most * 1000) / 1000}]
set track_offsets {M3 0.009 M5 0.012}
set track_pitches {M3 0.036 M5 0.048}
set pin_widths {M3 0.018 M5 0.024}

proc place_edge_pin {name step} {
  global centre pitch die_height pin_length track_offsets track_pitches pin_widths
  set layer [expr {$step % 2 ? "M3" : "M5"}]
  set offset [dict get $track_offsets $layer]
  set track [dict get $track_pitches $layer]
  set x [expr {$centre + $step * $pitch}]
  set x [expr {$offset + round(($x - $offset) / $track) * $track}]
  set y [expr {$die_height - $pin_length / 2}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] \
    -pin_size [list [dict get $pin_widths $layer] $pin_length] -force_to_die_boundary
}

place_edge_pin core_clk 0
set step 0
foreach pin [lreverse $west_pins] {
  incr step -1
  place_edge_pin $pin $step
}
set step 0
foreach pin $east_pins {
  incr step
  place_edge_pin $pin $step
}
puts "pins: [expr {[llength $west_pins] + [llength $east_pins] + 1}] on the north edge at a pitch of $pitch um"

# taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# Start from LVT where synthesis chose SLVT, so that only the repair after placement brings SLVT back, on the
# paths that need it. Synthesis alone leaves about half of the cells SLVT, against a limit of 35%.
swap_threshold SL L

# scan flip-flops
swap_scan_flops

write_db $work/2_floorplan.odb
