# Huaraz-SFU top flow settings

# netlist
set design sfu_top
set tile_views $::env(SFU_TILE_VIEWS)
set macro_lefs [list $platform/lef/fakeram_256x64.lef $tile_views/sfu_tile.lef]
set macro_libs [dict create \
  slow [list $platform/lib/NLDM/fakeram_256x64.lib $tile_views/sfu_tile_slow.lib] \
  typical [list $platform/lib/NLDM/fakeram_256x64.lib $tile_views/sfu_tile_typical.lib] \
  fast [list $platform/lib/NLDM/fakeram_256x64.lib $tile_views/sfu_tile_fast.lib]]

# floorplan: two rows of four tiles around the spine
# The spine carries every east-west wire of the top: about 2,600 cross its centre, against about 3,850 tracks on M2,
# M4 and M6 at a height of 70.2 um. The channels between tiles carry no wires and hold no cells, so they are narrowed
# from 8.1 to 4.05 um, and the height saved within the outline's goal of 99,000 um2 goes to the spine (81.0 um, 300
# rows, about 4,450 tracks).
set tile_width 104.004
set tile_height 68.04
set tile_columns 4
set channel_width 4.05
set spine_height 81.0
set die_margin 4.05
set die_width [expr {$tile_columns * $tile_width + ($tile_columns - 1) * $channel_width + 2 * $die_margin}]
set die_height [expr {2 * $tile_height + $spine_height + 2 * $die_margin}]
set north_tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set south_tiles {u_tile4 u_tile5 u_tile6 u_tile7}

# SRAMs upright near the spine's ends, pins facing the centre, so that they leave the centre's east-west wiring alone
set sram_gap 12.0
set sram_end_margin 40.0
set macro_halo 2.0

# AXI4-Lite slave at the spine's west end
set axi_region_width 30.0

# pins
set core_pin_layer M7
set pin_length 0.4
set tap_distance 25

# power grid
set m7_strap_pitch 10.8
set m8_strap_pitch 21.6
set m9_strap_pitch 21.6

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# placement
# The top's cells cover about a quarter of the spine beside the SRAMs (6,700 of 27,800 um2 after placement). A target
# of 0.40 spreads them over most of its length, where 0.60 packed the logic into the centre and left detailed routing
# thousands of violations there.
set place_density 0.40
# Keep a site free on each side of every cell, so that detailed routing has room for pin access where the logic is dense.
set place_padding 1

# scan: chains 32 to 39 on core_clk, and one of its own on cfg_clk
set scan_chains {}
for {set chain 32} {$chain < 40} {incr chain} {
  lappend scan_chains [list core_clk "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
lappend scan_chains {cfg_clk scan_cfg_in scan_cfg_out}
