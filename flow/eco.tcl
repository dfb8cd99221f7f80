source flow/common.tcl
source flow/lib.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/backend.tcl
set_thread_count 8

read_db $build_dir/route.odb
read_corners {SS FF}
set block [ord::get_db_block]
set report_dir $build_dir/report

read_tree_constraints
source $platform_dir/setRC.tcl
set_dont_use $dont_use_place
set_route_layers

# The kit's hold buffers do the work of three plain buffers in hold repair. The router's
# incremental mode gives every new net its wire, so repair_design times them with it.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# wires of the routed database, extracted in a session of their own
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/route.spef
}
set before [slack_lines {SS FF}]

# each net's pins, to find what repair changes
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# repair does not split a net whose driver is already the largest buffer, so a buffer whose
# SE pins see more than 250 ps gets a clone for every 32 of them, each at the centre of its share
proc slow_enable_drivers {limit} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical */SE] {
    if {[get_property $pin slew_max_rise] > $limit || [get_property $pin slew_max_fall] > $limit} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] == 1 && [string match BUFx* [get_property [get_cells -of_objects $driver] ref_name]]} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  return [dict keys $drivers]
}
proc split_crowded_net {block name max_sinks} {
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set sinks {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set shares [expr {([llength $sinks] + $max_sinks - 1) / $max_sinks}]
  if {$shares < 2} {
    return 0
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set size [expr {([llength $sorted] + $shares - 1) / $shares}]
  lassign [$inst getLocation] driver_x driver_y
  set nearest 0
  set nearest_distance inf
  for {set share 0} {$share < $shares} {incr share} {
    lassign [centre [lrange $sorted [expr {$share * $size}] [expr {($share + 1) * $size - 1}]]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $nearest_distance} {
      set nearest $share
      set nearest_distance $distance
    }
  }
  set clones 0
  for {set share 0} {$share < $shares} {incr share} {
    if {$share == $nearest} {
      continue
    }
    set group [lrange $sorted [expr {$share * $size}] [expr {($share + 1) * $size - 1}]]
    set clone [odb::dbInst_create $block [$inst getMaster] ${name}_split$share]
    set net [odb::dbNet_create $block ${name}_split${share}_net]
    [$clone findITerm A] connect $in_net
    [$clone findITerm Y] connect $net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    $clone setLocation {*}[centre $group]
    $clone setPlacementStatus PLACED
    incr clones
  }
  return $clones
}

# Slew and capacitance are repaired on the extracted wires, hold 8 ps past zero at both
# corners, since flat timing at the top takes a few ps of the tile's hold, and setup only
# where it fails.
set hold_margin 8
set pins_before [net_pins $block]
set places_before [cell_places $block]
set slow_drivers [slow_clock_drivers]
set slow_enables [slow_enable_drivers 250]

# a net named after an instance gives SPEF nodes such as clk_tile_root:65, which the reader
# takes for pins of that instance and drops (STA-1652), so such a net takes the suffix _net
# before it is routed
proc rename_clashing_nets {block} {
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      if {[$block findNet ${name}_net] ne "NULL"} {
        error "eco: ${name}_net exists"
      }
      $net rename ${name}_net
      incr renamed
    }
  }
  return $renamed
}
proc destroy_signal_wires {block} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  return $count
}

# The top's die takes an ECO script of its own, which routes only the nets that it changes.
if {$design eq "mpe"} {
  source flow/mpe/eco_route.tcl
  exit
}

set clock_resized 0
set clock_cloned 0
set enables_split 0
set hold_patched 0
set reference_lines [tighten_port_references]
set tightened [slack_lines {SS FF}]
# The changed nets are rerouted within the standing global routes.
global_route -start_incremental

# Clock leaves that still see a slow edge on the extracted wires
lassign [repair_clock_slew $block $slow_drivers] clock_resized clock_cloned

# scan-enable nets near the slew limit
foreach name $slow_enables {
  incr enables_split [split_crowded_net $block $name 32]
}

# the nets that repair makes are timed without wires (EST-0027) until they are routed, and the
# threshold swaps after extraction mend what that hides. Placement estimates for them stop
# setup repair within incremental routes (GRT-0703). The reroute moves each net's slew by a
# few percent, so slew and capacitance are repaired with a margin of 10%.
repair_design -slew_margin 10 -cap_margin 10
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100
}
repair_timing -hold -hold_margin $hold_margin
set hold_patched [patch_hold $hold_margin hold_patch]

legalize_changed $block $places_before

# a net whose pins changed or moved is routed again
set pins_after [net_pins $block]
set places_after [cell_places $block]
set moved [dict create]
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    dict set moved $name 1
  }
}
set nets_renamed [rename_clashing_nets $block]

set rerouted 0
foreach net [$block getNets] {
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
# routing only the changed nets can stop on a pin without an access point on a net that the
# repair did not touch (DRT-1231), so every signal net is routed again along the new guides.
# Where the repair changed nothing, the routed wires stand.
set routed_all 0
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
if {$rerouted > 0 || [dict size $moved] > 0} {
  destroy_signal_wires $block
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  set routed_all 1
}
global_connect

write_db $build_dir/eco.odb

set lines [concat [list "before the ECO, extracted"] $before $reference_lines \
  [list "with the port delays given again"] $tightened [list \
  "clock_drivers_resized $clock_resized" "clock_drivers_cloned $clock_cloned" "enable_buffers_added $enables_split" "hold_buffers_patched $hold_patched" "moved_cells [dict size $moved]" "rerouted_nets $rerouted" "all_nets_routed $routed_all" "nets_renamed $nets_renamed" "cells [llength [logic_cells $block]]"]]
write_summary $report_dir/eco.txt $lines
