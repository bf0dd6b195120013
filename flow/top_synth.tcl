# Top synthesis hook

# Drop the tile's parameters from its black-box instances. The front end writes every local parameter of the
# tile's source onto them, which the netlist reader then refuses, and the hardened tile has none to set.
set source_file [open $::env(SFU_TILE_SOURCE)]
set source [read $source_file]
close $source_file
foreach {match name} [regexp -all -inline {(?:localparam|parameter)\s+(?:\w+\s+)*?(\w+)\s*=} $source] {
  setparam -unset $name t:sfu_tile
}
