source flow/common.tcl
source flow/lib.tcl
source flow/mpe/setup.tcl
set_thread_count 8

read_db $build_dir/pdn.odb
read_liberty_corner SS
read_liberty $tile_place_liberty
foreach path $sram_liberty {
  read_liberty $path
}
set block [ord::get_db_block]

read_constraints $sdc_func
require_constrained
source $platform_dir/setRC.tcl
set_dont_use $dont_use_place

# Flops keep their synthesized cell through placement. A flop's resize re-extracts its clock,
# scan-enable and scan-input nets, 8,000 pins each, and stalls repair for hours. Buffers
# drive the long wires instead.
set_dont_use {SDFH*}
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer

# Repair leaves a net under case analysis alone, and scan_en would stay one 8,000-pin net.
# scan_en and test_mode are therefore free in this stage, and held again for the reports.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# one buffer at each port
buffer_ports -inputs -outputs -buffer_cell [lindex $port_buffer 0]
repair_tie_fanout [join [lrange $tie_low 0 1] /]
repair_tie_fanout [join [lrange $tie_high 0 1] /]

# the bus port buffers join the registers in their edge columns
foreach {name prefix} {bus_west bcast_in bus_east bcast_out} {
  set group [$block findGroup $name]
  foreach bterm [$block getBTerms] {
    if {![string match "$prefix\\\[*" [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
      }
    }
  }
}

# A first pass without the pins places the logic from the macros and the bus pins alone.
global_placement -skip_io -density $place_density

# The south and north pins then take the edge positions nearest their logic, within spans
# at the centre: the edge stream west of the clock pins and the ring and test pins east
# of them, the node-update port on the north edge.
set die [$block getDieArea]
set centre_x [microns $block [expr {([$die xMin] + [$die xMax]) / 2}]]
proc span {side centre from to} {
  return [format {%s:%.3f-%.3f} $side [expr {$centre + $from}] [expr {$centre + $to}]]
}
set edge_pins [get_ports {edge_valid edge_data[*] edge_ready}]
set clock_pins [get_ports {clk rst_n ring_clk ring_rst_n}]
set ring_pins [get_ports {ring_in_valid ring_in_data[*] ring_out_valid ring_out_data[*]}]
set test_pins [get_ports {scan_en test_mode scan_in[*] scan_out[*]}]
set node_pins [get_ports {node_*}]
set_io_pin_constraint -pin_names $edge_pins -region [span bottom $centre_x {*}$edge_pin_span]
set_io_pin_constraint -pin_names $clock_pins -region [span bottom $centre_x -6 6]
set_io_pin_constraint -pin_names $ring_pins -region [span bottom $centre_x 6 40]
set_io_pin_constraint -pin_names $test_pins -region [span bottom $centre_x 40 60]
set_io_pin_constraint -pin_names $node_pins -region [span top $centre_x {*}$node_pin_span]
place_pins -hor_layers $pin_layer_side -ver_layers $pin_layers_south_north

global_placement -skip_initial_place -timing_driven -density $place_density

estimate_parasitics -placement
repair_design

# The detailed placer keeps every cell but a region's own out of it, so the repair buffers
# that global placement left in an edge column join its group.
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
    }
  }
}

# Repair buffers on the wires from the pin bands to the spine land over a tile row, up to
# 43 um from the nearest row, beyond the legalizer's default reach.
global_connect
detailed_placement -max_displacement {2000 400}
optimize_mirroring
check_placement -verbose
require_supplies $block

estimate_parasitics -placement
write_db $build_dir/place.odb

# reports, in function mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set report_dir $build_dir/report
set timing_report $report_dir/place_timing.rpt
tee -quiet -file $timing_report {report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $timing_report {report_checks -path_delay min -group_path_count 5 -digits 1}
tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

# Crossbar runs, between the registers at each tile edge and those at each bank, all inside
# u_gather and u_scatter. The worst of them join a west tile to an east bank.
proc inst_centre {block pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  return [list [microns $block [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns $block [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set lines [list "unit slack_ps arrival_ps run_um startpoint endpoint"]
set crossbar_report $report_dir/place_crossbar.rpt
close [open $crossbar_report w]
foreach unit {u_gather u_scatter} {
  set registers [get_cells -filter "ref_name =~ SDFH*" "$unit.*"]
  set ends [find_timing_paths -from $registers -to $registers -path_delay max \
    -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "place: no timed path inside $unit"
  }
  foreach end $ends {
    # a path's pins run from its endpoint back to the clock port
    set start [lindex [[$end path] pins] end-1]
    lassign [inst_centre $block $start] x0 y0
    lassign [inst_centre $block [$end pin]] x1 y1
    lappend lines [format {%s %.1f %.1f %.0f %s %s} $unit [sta::time_sta_ui [$end slack]] \
      [sta::time_sta_ui [$end data_arrival_time]] [expr {abs($x1 - $x0) + abs($y1 - $y0)}] \
      [get_full_name $start] [get_full_name [$end pin]]]
  }
  tee -quiet -append -file $crossbar_report [list report_checks -from $registers -to $registers \
    -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1]
}
write_summary $report_dir/place_crossbar.txt $lines

lassign [slvt_share $block] cells slvt slvt_pct
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set free_area [expr {[core_area $block] - [master_area $block $macros]}]
write_summary $report_dir/place.txt [list \
  "corner SS" \
  "wns_ps [format %.1f [sta::worst_slack -max]]" \
  "tns_ps [format %.1f [sta::total_negative_slack -max]]" \
  "cells $cells" \
  "planned_cells $planned_cells" \
  "cell_area_um2 [format %.1f [master_area $block [logic_cells $block]]]" \
  "utilization_outside_macros_pct [format %.1f [expr {100.0 * [master_area $block [standard_cells $block]] / $free_area}]]" \
  "slvt_cells $slvt" \
  "slvt_share_pct [format %.1f $slvt_pct]" \
]
