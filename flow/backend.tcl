# slow and fast corners in one session, so that repair sees setup at one and hold at the other
proc read_corners {corners} {
  define_corners {*}$corners
  source $::platform_dir/liberty_suppressions.tcl
  foreach corner $corners {
    set paths $::liberty($corner)
    if {[info exists ::macro_liberty($corner)]} {
      lappend paths {*}$::macro_liberty($corner)
    }
    foreach path $paths {
      read_liberty -corner $corner $path
    }
    # The min view must come after the normal one, which would otherwise replace it for hold.
    if {[info exists ::tile_liberty_min($corner)]} {
      read_liberty -corner $corner -min $::tile_liberty_min($corner)
    }
  }
}

# the scene commands answer in seconds
proc slack_lines {corners} {
  set lines {}
  foreach corner $corners {
    set scene [sta::find_scene $corner]
    foreach {check min_max} {setup max hold min} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $min_max]}]
      set total [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $min_max]}]
      lappend lines "${check}_wns_ps_$corner [format %.1f $worst]"
      lappend lines "${check}_tns_ps_$corner [format %.1f $total]"
    }
  }
  return $lines
}

# Double spacing at the default width on the nets that drive only clock buffers and gates.
# Wider wires break the M2 and M4 rule that shapes be plain rectangles.
proc assign_trunk_rule {block layers leaf_pattern} {
  set tech [ord::get_db_tech]
  set widths {}
  set spacings {}
  foreach name $layers {
    set layer [$tech findLayer $name]
    lappend widths $name [microns $block [$layer getWidth]]
    lappend spacings $name [expr {2 * [microns $block [$layer getSpacing]]}]
  }
  create_ndr -name clock_trunk -width $widths -spacing $spacings
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[llength $sinks] && ![llength [lsearch -all -inline -regexp $sinks $leaf_pattern]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr count
    }
  }
  return $count
}

proc write_tree_reports {block report_dir lines} {
  set timing_report $report_dir/cts_timing.rpt
  tee -quiet -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1}
  tee -quiet -append -file $timing_report {report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1}
  tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  set buffers 0
  set hold_buffers 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match clkbuf* $name]} {
      incr buffers
    } elseif {[regexp {^hold[0-9]+$} $name]} {
      incr hold_buffers
    }
  }
  write_summary $report_dir/cts.txt [concat $lines [list \
    "clock_buffers $buffers" \
    "hold_buffers $hold_buffers" \
    "cell_area_um2 [format %.1f [master_area $block [logic_cells $block]]]" \
    "utilization_pct [format %.1f [expr {100.0 * [master_area $block [standard_cells $block]] / [core_area $block]}]]" \
  ]]
}

# The detailed placer keeps every cell but a region's own out of it, so new buffers that
# lie inside a fenced region join its group. A region at the core's edge reaches out to the
# die's, since repair puts a port's buffers at its pin.
proc join_regions {block} {
  set core [$block getCoreArea]
  set die [$block getDieArea]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set box [lindex [$region getBoundaries] 0]
    set x0 [expr {[$box xMin] <= [$core xMin] ? [$die xMin] : [$box xMin]}]
    set y0 [expr {[$box yMin] <= [$core yMin] ? [$die yMin] : [$box yMin]}]
    set x1 [expr {[$box xMax] >= [$core xMax] ? [$die xMax] : [$box xMax]}]
    set y1 [expr {[$box yMax] >= [$core yMax] ? [$die yMax] : [$box yMax]}]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
      }
    }
  }
}

# each cell's place and master, to find what repair changes
proc cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Only new and resized cells move: the rest is locked while they are legalized. Hold buffers
# on the top's routes over the tiles land up to 43 um from the nearest row.
proc legalize_changed {block places_before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
        && [dict get $places_before $name] eq [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  join_regions $block
  detailed_placement -max_displacement {2000 400}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# clock pins must see a sharp edge (60 ps at TT), so a clock buffer whose sinks see more than
# 65 ps at SS is made the largest. Wire resistance rules a spread net, so its sinks are also
# split into clusters no wider than 40 um, and each cluster away from the buffer gets a clone
# of it at its centre. The drivers are found before global routing turns incremental, which
# leaves no parasitics to time with.
proc slow_clock_drivers {{limit 65}} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max_rise] > $limit} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] == 1} {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
      }
    }
  }
  return [dict keys $drivers]
}
proc sink_clusters {sinks span} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set dx [expr {[lindex $xs end] - [lindex $xs 0]}]
  set dy [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] < 2 || max($dx, $dy) <= $span} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [sink_clusters [lrange $sorted 0 [expr {$cut - 1}]] $span] \
    [sink_clusters [lrange $sorted $cut end] $span]]
}
proc centre {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}
proc clone_clock_driver {block name span} {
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
  set clusters [sink_clusters $sinks [expr {$span * [$block getDefUnits]}]]
  if {[llength $clusters] < 2} {
    return 0
  }
  lassign [$inst getLocation] driver_x driver_y
  set nearest 0
  set nearest_distance inf
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    lassign [centre [lindex $clusters $index]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  set clones 0
  for {set index 0} {$index < [llength $clusters]} {incr index} {
    if {$index == $nearest} {
      continue
    }
    set cluster [lindex $clusters $index]
    set suffix 0
    while {[$block findInst ${name}_clone$suffix] ne "NULL"} {
      incr suffix
    }
    set clone [odb::dbInst_create $block [$inst getMaster] ${name}_clone$suffix]
    set net [odb::dbNet_create $block ${name}_clone${suffix}_net]
    $net setSigType CLOCK
    [$clone findITerm A] connect $in_net
    [$clone findITerm Y] connect $net
    foreach sink $cluster {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[centre $cluster]
    $clone setPlacementStatus PLACED
    incr clones
  }
  return $clones
}
proc repair_clock_slew {block drivers {span 40}} {
  set resized 0
  set cloned 0
  foreach name $drivers {
    set driver [get_cells $name]
    if {![string match BUFx* [get_property $driver ref_name]]} {
      continue
    }
    if {[get_property $driver ref_name] ne "BUFx24_ASAP7_75t_L"} {
      replace_cell $driver BUFx24_ASAP7_75t_L
      incr resized
    }
    incr cloned [clone_clock_driver $block $name $span]
  }
  return [list $resized $cloned]
}

# hold repair leaves a few endpoints short in every round (RSZ-0064), so each endpoint still
# short gets hold buffers of its own at its pin, one at a time: an HB4xp67 (about 73 ps at SS)
# while its setup has 100 ps of room, else an HB1xp67 (about 31 ps at SS and 12 ps at FF at the
# top's u_feeder.in_valid_reg/D) while it has 45 ps. An input path with 88 ps of setup room and
# 10 ps short of hold at FF otherwise kept its miss.
proc patch_hold {margin prefix} {
  set patched 0
  set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1]
  set names [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]
  foreach name $names {
    for {set step 0} {$step < 8} {incr step} {
      set pin [get_pins $name]
      set room [get_property $pin slack_max]
      if {[get_property $pin slack_min] >= $margin || $room < 45} {
        break
      }
      set cell [expr {$room >= 100 ? "HB4xp67_ASAP7_75t_R" : "HB1xp67_ASAP7_75t_R"}]
      set buffer $prefix$patched
      insert_buffer -buffer_cell $cell -load_pins [list $pin] -buffer_name $buffer -net_name ${buffer}_net
      incr patched
    }
  }
  return $patched
}

# Constraints once the clock tree stands: the port budgets follow the tree, and the test
# controls stay free so that shift paths get hold repair. scan_en is held low in function mode
# and changes only between shift and capture at 10 ns, so its setup at 938 ps is not a path.
# Its hold stays.
proc read_tree_constraints {} {
  set ::clock_tree_built 1
  read_constraints $::sdc_func
  foreach port $::test_controls {
    unset_case_analysis [get_ports $port]
  }
  set_propagated_clock [all_clocks]
  set_false_path -setup -from [get_ports $::test_controls]

  # The tile's views put its outputs about 10 ps later at FF than flat timing of the same
  # layout does, so the top repairs hold against tile arcs derated 10% early instead of 5%.
  if {[info exists ::tile_master]} {
    set_timing_derate -early 0.90 -cell_delay [get_cells -filter "ref_name == $::tile_master"]
  }
}

# signal and clock layers, and the global router's derating of each layer's tracks
proc set_route_layers {} {
  set_routing_layers -signal $::min_layer-$::max_layer -clock $::clock_layers
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# Sign-off times each corner in a session of its own, where at_mean_arrival names the port
# register nearest that corner's mean. With SS and FF loaded together it names one register for
# both, which can stand tens of ps from either mean, so the flow then times the ports against
# other budgets than sign-off does. Each referenced port delay is given again with -add_delay
# (which keeps the worse of two values on one reference), moved by the reference's distance
# from the SS mean for setup and from the FF mean for hold. The flow then times no port more
# leniently than sign-off would, at the corners where sign-off judges each check.
proc tighten_port_references {} {
  set path $::build_dir/report/port_references.sdc
  write_sdc -no_timestamp $path
  set offsets [dict create]
  set given 0
  foreach line [split [file_text $path] \n] {
    if {![regexp {^set_(input|output)_delay } $line -> kind] || ![string match "* -reference_pin *" $line]} {
      continue
    }
    if {![regexp {^(set_\S+) (-?[\d.]+) (-clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] .*)$} \
        $line -> command value tail clock side reference]} {
      error "tighten_port_references: unparsed line in $path: $line"
    }
    set key [list $clock $reference]
    if {![dict exists $offsets $key]} {
      lassign [::clock_arrival::measure $clock] - - means
      set pin [get_pins $reference]
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      set distance {}
      foreach corner {SS FF} {
        if {![dict exists $means $corner] || ![dict exists $rising $clock $corner]} {
          error "tighten_port_references: no $corner arrival at $reference for $clock"
        }
        dict set distance $corner [sta::time_sta_ui [expr {[dict get $rising $clock $corner] - [dict get $means $corner]}]]
      }
      dict set offsets $key $distance
    }
    set distance [dict get $offsets $key [expr {$side eq "max" ? "SS" : "FF"}]]
    # an input is timed from the reference's arrival, an output's requirement counts from it
    set moved [expr {$kind eq "input" ? $value - $distance : $value + $distance}]
    eval $command [format %.4f $moved] $tail
    incr given
  }
  set lines [list "port delays given again $given"]
  dict for {key distance} $offsets {
    lassign $key clock reference
    lappend lines [format "%s reference %s: %+.1f ps from the SS mean, %+.1f ps from the FF mean" \
      $clock $reference [dict get $distance SS] [dict get $distance FF]]
  }
  return $lines
}
