source flow/common.tcl
source flow/lib.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/backend.tcl
set_thread_count 8

read_db $build_dir/cts.odb
read_corners {SS FF}
set block [ord::get_db_block]

read_tree_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_place
set report_dir $build_dir/report

set_route_layers

# Clock leaves with a slow edge are split before routing, so that the extracted wires on
# which the ECO repairs hold include the clones.
estimate_parasitics -placement
lassign [repair_clock_slew $block [slow_clock_drivers]] clock_resized clock_cloned
if {$clock_resized || $clock_cloned} {
  detailed_placement
  check_placement -verbose
}
# the wire estimate is made again after the edits, or the next one stops on EST-0104
estimate_parasitics -placement

# The router's congestion report file can be missing where gcells overflow, so the overflow
# is read from the total of its own table, which a full global route prints with -verbose.
proc routed_overflow {args} {
  tee -variable log [list global_route -allow_congestion -verbose {*}$args]
  set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ / +\d+ / +(\d+)\s*$} $log]
  if {![llength $totals]} {
    error "groute: no overflow total in the router's report"
  }
  return [lindex $totals end]
}

# An incremental route prints no table, so its report file is read, one marker a gcell.
proc overflow_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  return [regexp -all -line {^\s*violation type:} [file_text $path]]
}

set start [clock seconds]
set congestion_report $report_dir/route_congestion.rpt
file delete $congestion_report
set overflow [routed_overflow -congestion_report_file $congestion_report]
set global_seconds [expr {[clock seconds] - $start}]
estimate_parasitics -global_routing
set global_slack [slack_lines {SS FF}]

# repair once more on the global routes' wires, on the tile only. Each repeater makes the
# router recount the overflow of every gcell, which takes over 20 minutes a net on the top.
set die [$block getDieArea]
set die_um2 [expr {[microns $block [$die dx]] * [microns $block [$die dy]]}]
set repair_here [expr {$die_um2 < 50000}]
set setup_floor [expr {$repair_here ? -20 : -150}]
set repaired 0
if {$repair_here && $overflow eq "0" && ([sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0)} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin 6
  detailed_placement
  check_placement -verbose
  file delete $report_dir/route_congestion_repair.rpt
  global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/route_congestion_repair.rpt
  set overflow [overflow_markers $report_dir/route_congestion_repair.rpt]
  estimate_parasitics -global_routing
  set repaired 1
}

# above 50,000 um2 the repair runs in up to three rounds, each timed on the last route's wires
# with placement estimates for the nets that it makes, and the whole die is routed again once
# the changed cells are legal. An ECO round there costs a detailed route of the whole die, so
# most of the repair is done here and detailed routing may start from -150 ps.
set reroute_seconds 0
set round_lines {}
set rounds 0
set hold_patched 0
while {!$repair_here && $rounds < 3 && $overflow eq "0" && ([sta::worst_slack -max] < 0 || [sta::worst_slack -min] < 0)} {
  incr rounds
  set places_before [cell_places $block]
  est::set_parasitics_src placement
  # extracted slews run up to a third above those on the global routes' wires at SS, so slew
  # is repaired to 70% of the limit
  repair_design -slew_margin 30 -cap_margin 10
  if {[sta::worst_slack -max] < 0} {
    repair_timing -setup -repair_tns 100
  }
  unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
  repair_timing -hold -hold_margin 8
  incr hold_patched [patch_hold 8 route_hold${rounds}_]
  legalize_changed $block $places_before

  set start [clock seconds]
  set congestion_report $report_dir/route_congestion_repair$rounds.rpt
  file delete $congestion_report
  set overflow [routed_overflow -congestion_report_file $congestion_report]
  incr reroute_seconds [expr {[clock seconds] - $start}]
  estimate_parasitics -global_routing
  set repaired 1
  lappend round_lines "round $rounds: global route [expr {[clock seconds] - $start}] s, overflow_gcells $overflow" \
    {*}[slack_lines {SS FF}]
}
set repaired_slack [slack_lines {SS FF}]
write_db $build_dir/groute.odb

set lines [concat \
  [list "global route on $min_layer-$max_layer, $global_seconds s" "overflow_gcells $overflow"] \
  $global_slack \
  [list "clock_drivers_resized $clock_resized" "clock_drivers_cloned $clock_cloned" \
  "repair after global route $repaired" "repair rounds $rounds" "hold buffers patched $hold_patched" \
  "global routes after repair $reroute_seconds s"] $round_lines $repaired_slack]
write_summary $report_dir/groute.txt $lines

# detailed routing only from a clean global route with setup nearly met
set worst_setup [expr {1e12 * [sta::worst_slack_scene [sta::find_scene SS] max]}]
if {$overflow ne "0" || $worst_setup < $setup_floor} {
  puts "route: overflow $overflow, setup $worst_setup ps at SS; no detailed route"
  exit 1
}
