# Power of one testbench window at the typical corner
# Run by scripts/power_ratio.tcl: sta -threads N -exit scripts/power_ratio_sta.tcl, settings in POWER_* variables

set run $::env(POWER_RUN)
set tile_netlist $::env(POWER_TILE_NETLIST)
set top_netlist $::env(POWER_TOP_NETLIST)
set tile_spef $::env(POWER_TILE_SPEF)
set top_spef $::env(POWER_TOP_SPEF)
set activity $::env(POWER_VCD)
set scope $::env(POWER_SCOPE)
set tag "power-ratio: $run"
source [file join [file dirname [info script]] pool_sta.tcl]

# typical Liberty, and the pool linked with its parasitics
foreach file [list $tile_netlist $top_netlist $tile_spef $top_spef $activity] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
read_pool_liberty TT
set tiles [link_pool $tile_netlist $top_netlist]
read_pool_parasitics $top_spef $tile_spef $tiles
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no count of unannotated drivers in report_parasitic_annotation"
}
progress "linked, parasitics of the top and [llength $tiles] tiles read, $unannotated drivers without parasitics"

# functional constraints, clocks propagated
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/sfu_top.sdc
set_propagated_clock [all_clocks]
progress "constraints read"

# activity of the window
read_vcd -scope $scope $activity
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
progress "activity read from $activity"

# design power, and the SRAMs on their own
sta::redirect_string_begin
report_power -digits 6
set report [sta::redirect_string_end]
puts $report
if {![regexp -line {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
  stop "no Total line in report_power"
}
if {![regexp -line {^Clock\s+\S+\s+\S+\s+\S+\s+(\S+)} $report -> clock_total]} {
  stop "no Clock line in report_power"
}
set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
if {[llength $srams] == 0} {
  stop "no fakeram_256x64 instance"
}
sta::redirect_string_begin
report_power -instances $srams -digits 6
set sram_report [sta::redirect_string_end]
puts $sram_report
set sram_liberty 0.0
set sram_count 0
foreach line [split $sram_report \n] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> a b c d name] && [string is double $d]} {
    set sram_liberty [expr {$sram_liberty + $d}]
    incr sram_count
  }
}
if {$sram_count != [llength $srams]} {
  stop "read the power of $sram_count SRAMs, expected [llength $srams]"
}

# chip-enable duty of each SRAM in the window
set duties {}
foreach sram $srams {
  set pin [get_pins [get_full_name $sram]/ce_in]
  set duty [lindex [get_property $pin activity] 1]
  if {![string is double -strict $duty]} {
    stop "no activity on [get_full_name $pin]"
  }
  lappend duties $duty
}

puts [format "%s: total %.6f W, clock network %.6f W, SRAMs by Liberty %.6f W over %d, SRAM chip-enable duty %s" \
  $tag $total $clock_total $sram_liberty $sram_count [join [lmap duty $duties {format %.3f $duty}] /]]
progress "session end"
