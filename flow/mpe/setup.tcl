set design mpe
set build_dir build/mpe
set sdc_func constraints/mpe.func.sdc
set sdc_shift constraints/mpe.shift.sdc

# synthesis
set clock_period 938
set abc_delay_target 900
set hard_blocks {mpe_tile}
set planned_cells 18000

# Hardened tile. Every stage reads the views of the routed tile. MPE_TILE_ABSTRACT=early gives
# floorplan, placement and scan those of the placed tile, with the same outline and pins, so that
# CI reaches the top's floorplan without routing the tile.
set tile_master mpe_tile
set tile_view_dir build/mpe_tile
if {[info exists ::env(MPE_TILE_ABSTRACT)] && $::env(MPE_TILE_ABSTRACT) eq "early"} {
  set tile_view_dir build/mpe_tile/early
}
set tile_lef $tile_view_dir/mpe_tile.lef
set tile_place_liberty $tile_view_dir/mpe_tile_ss.lib
foreach corner {SS TT FF} {
  set tile_liberty($corner) build/mpe_tile/mpe_tile_[string tolower $corner].lib
  set tile_liberty_min($corner) build/mpe_tile/mpe_tile_[string tolower $corner]_min.lib
}

# srams, typical views only
set sram_masters {fakeram_256x64 fakeram_256x128 fakeram7_128x64}
set sram_lefs {}
set sram_liberty {}
foreach master $sram_masters {
  lappend sram_lefs $lef_dir/$master.lef
  lappend sram_liberty $lib_dir/$master.lib
}
foreach corner {SS TT FF} {
  set macro_liberty($corner) [concat $tile_liberty($corner) $sram_liberty]
}

# outline
set edge_column 12.0
set tile_channel 10.0
# the rows above and below the spine's macros carry the routes that cross a macro column on
# M2 and M4, since over the SRAMs only M6 runs west to east. About 2,100 nets cross each inner
# macro column against 1,180 M6 tracks over the SRAMs, and narrower bands overflow.
set spine_band 20.0
set pin_band 4.05
# south and north pin spans, um from the die's centre
set edge_pin_span {-60 -6}
set node_pin_span {-80 80}
set core_margin 1.08

# spine macros
set pin_channel 10.0
set pair_gap 4.0
set macro_inset 4.0
set macro_halo {2.0 1.08}

# routing and supply layers
set min_layer M2
set max_layer M7
set tile_max_layer M5
set pin_layer_side M4
set pin_layers_south_north {M5 M7}

# placement
set place_density 0.55

# Test controls free while the flow repairs. test_mode stays low, since it only bypasses the
# reset synchronizers, whose paths are false for hold and loose in shift mode.
set test_controls {scan_en}

# Clocks run on M4 to M7, whose wires the tree's estimate assumed. M2 to M5 end at the tiles'
# edges, so the crossbar and bus runs over the tiles take M6 and M7.
set clock_layers M4-M7
# the crossing routes overflow M4 at the inner macro columns, and derating M4, M6 and M7 more
# sends them round over the tiles on M7 after many rounds of rip-up. M2 and M3 carry the pin
# access and keep 0.5 and 0.3, as on the tile.
set route_adjustments {M2 0.5 M3 0.3 M4 0.05 M5 0.1 M6 0 M7 0}

