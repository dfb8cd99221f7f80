set design mpe_tile
set build_dir build/mpe_tile
set sdc_func constraints/mpe_tile.func.sdc

# synthesis
set abc_delay_target 900

# outline
# the tree, hold buffers and repair grow the cell area by about 10% after the scan netlist,
# so the core is sized for 12% growth at the target utilization
set utilization 0.58
set layout_growth 1.12
set aspect 2.0
set core_margin 1.08

# routing and supply layers
set min_layer M2
set max_layer M5
set pin_layer_north M3
set pin_layer_side M4

# test controls, free while the flow repairs
set test_controls {scan_en}

# Clocks run on M4 and M5, the layers that the tree's wire estimate assumed. M2 carries the
# followpin rails and most pin access, so it keeps the least of its capacity for through
# routes.
set clock_layers M4-M5
set route_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2}
