source flow/common.tcl
source flow/lib.tcl
source flow/mpe/setup.tcl
source flow/backend.tcl
set_thread_count 8

read_db $build_dir/scan.odb
read_corners {SS FF}
set block [ord::get_db_block]

read_constraints $sdc_func
foreach port $test_controls {
  unset_case_analysis [get_ports $port]
}
source $platform_dir/setRC.tcl
set_dont_use $dont_use_place
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
set_wire_rc -clock -layer M5

# The tree builder would put the srams on the tiles' macro tree, well ahead of the registers
# that they talk to. Their clock pins leave the net here and join the register trees below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $sram_masters} {
    set iterm [$inst findITerm clk]
    lappend sram_pins [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
if {[llength $sram_pins] != 25} {
  error "cts: found [llength $sram_pins] srams, expected 25"
}

# the tree builder's own macro tree spreads the tiles' eight clock pins widely, so they get a
# buffered H of their own from the middle of their pins. A root stands between the two halves,
# a buffer between each half's two columns, and one between each column's two tiles, whose
# pins face each other across the spine.
set clock_net [[$block findBTerm clk] getNet]
proc pin_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}
proc midpoint {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
proc clock_buffer {block name master point input_net} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $point x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  # A net named as an instance gives SPEF nodes (name:index) that a reader takes for that
  # instance's pins, so the net takes a suffix.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

set tile_pins {}
for {set tile 0} {$tile < 8} {incr tile} {
  set iterm [[$block findInst [string map {[ \\[ ] \\]} "g_tile\[$tile\].u_tile"]] findITerm clk]
  lappend tile_pins $iterm
  $iterm disconnect
}
set root_net [clock_buffer $block clk_tile_root BUFx24_ASAP7_75t_L \
  [midpoint [lmap iterm $tile_pins {pin_centre $iterm}]] $clock_net]
foreach half {0 1} {
  set columns [list [expr {2 * $half}] [expr {2 * $half + 1}]]
  set half_pins [concat {*}[lmap column $columns {list [lindex $tile_pins $column] [lindex $tile_pins [expr {$column + 4}]]}]]
  set half_net [clock_buffer $block clk_tile_half$half BUFx24_ASAP7_75t_L \
    [midpoint [lmap iterm $half_pins {pin_centre $iterm}]] $root_net]
  foreach column $columns {
    set column_pins [list [lindex $tile_pins $column] [lindex $tile_pins [expr {$column + 4}]]]
    set column_net [clock_buffer $block clk_tile_column$column BUFx12_ASAP7_75t_L \
      [midpoint [lmap iterm $column_pins {pin_centre $iterm}]] $half_net]
    foreach iterm $column_pins {
      $iterm connect $column_net
    }
  }
}

# The registers hang from roots of their own, one for each bus edge column, one for the input
# registers in each pin band and one for the rest, each at the middle of its registers, so
# that each tree covers a compact area and all can be set to one mean arrival below.
proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set register_roots {}
foreach {root group_name} {clk_bus_west bus_west clk_bus_east bus_east clk_edge_inputs edge_inputs clk_node_inputs node_inputs clk_register_root {}} {
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] in {clk_tile_root clk_bus_west clk_bus_east clk_edge_inputs clk_node_inputs clk_register_root}} {
      continue
    }
    set group [$inst getGroup]
    if {$group_name eq "" || ($group ne "NULL" && [$group getName] eq $group_name)} {
      lappend sinks $iterm
    }
  }
  if {![llength $sinks]} {
    error "cts: no registers for $root"
  }
  set net [clock_buffer $block $root BUFx24_ASAP7_75t_L \
    [midpoint [lmap iterm $sinks {inst_centre [$iterm getInst]}]] $clock_net]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lappend register_roots $root $net
}
# each bus column is a band 12 um wide along the die's full height, 512 registers in a line.
# The tree builder's third-level buffers there each feed about ten leaves along 60 um of the
# column and spread its registers widely, so each column gets a tree of its own. The
# registers are halved along the column down to 16 a leaf, each leaf buffer stands at the
# middle of its registers, and each buffer above stands halfway between the two that it
# drives, so that every register sees the same number of buffers and both branches of every
# buffer have one length of wire.
proc bisection_plan {sinks leaf_size} {
  if {[llength $sinks] <= $leaf_size} {
    return [list [centre $sinks] $sinks {}]
  }
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  set first [bisection_plan [lrange $sorted 0 [expr {$half - 1}]] $leaf_size]
  set second [bisection_plan [lrange $sorted $half end] $leaf_size]
  lassign [lindex $first 0] x0 y0
  lassign [lindex $second 0] x1 y1
  return [list [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] {} [list $first $second]]
}
proc bisection_build {block name net plan} {
  lassign $plan point sinks children
  foreach sink $sinks {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $net
  }
  set buffers 0
  set part 0
  lassign $point x0 y0
  set span [dbu $block 45]
  foreach child $children {
    # a branch longer than 45 um gets evenly spaced repeaters, the same on both branches, since
    # repair_clock_nets may buffer only one of two equal branches
    lassign [lindex $child 0] x1 y1
    set segments [expr {max(1, int(ceil(double(abs($x1 - $x0) + abs($y1 - $y0)) / $span)))}]
    set feed $net
    for {set index 1} {$index < $segments} {incr index} {
      set share [expr {double($index) / $segments}]
      set feed [clock_buffer $block ${name}_${part}_repeater$index BUFx12_ASAP7_75t_L \
        [list [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]] $feed]
      incr buffers
    }
    set child_net [clock_buffer $block ${name}_$part BUFx12_ASAP7_75t_L [lindex $child 0] $feed]
    incr buffers [expr {1 + [bisection_build $block ${name}_$part $child_net $child]}]
    incr part
  }
  return $buffers
}
set column_buffers 0
set tree_roots {}
foreach {root net} $register_roots {
  if {$root ni {clk_bus_west clk_bus_east}} {
    lappend tree_roots $root $net
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set plan [bisection_plan $sinks 16]
  [$block findInst $root] setLocation {*}[lindex $plan 0]
  incr column_buffers [bisection_build $block $root $net $plan]
}

set ring_net [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis -clk_nets [concat [lmap {root net} $tree_roots {$net getName}] [$ring_net getName]] \
  -root_buf BUFx24_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 \
  -dont_use_dummy_load -apply_ndr none

# Each sram gets a buffer of its own at its clock pin, fed from the net that feeds the
# nearest leaf buffer, so that it sees the clock with the registers around it.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$driver ne "" && $registers && [string match clkbuf_leaf* [$driver getName]]} {
    lappend leaves [list [[$driver findITerm A] getNet] {*}[inst_centre $driver]]
  }
}
set index 0
foreach entry $sram_pins {
  lassign $entry iterm original
  lassign [pin_centre $iterm] x y
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $iterm connect [clock_buffer $block clk_sram$index BUFx12_ASAP7_75t_L [list $x $y] $best]
  incr index
}
# the tree builder sets its buffers at the tree's branch points, which can lie where the
# legalizer's default reach finds no free site (DPL-0036 on the H-tree buffer
# clkbuf_3_3__f_clk_edge_inputs_net once the feeder's logic changed)
join_regions $block
detailed_placement -max_displacement {2000 400}
estimate_parasitics -placement
# clock wires are split at 100 um, since a shorter split fills the trunks with small buffers
# that add to their delay and to the registers' spread. A leaf can still reach a far register,
# so a leaf driver whose clock pins see more than 55 ps at SS is made a BUFx24 and cloned for
# each 40 um cluster of them.
repair_clock_nets -max_wire_length 100
set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [repair_clock_slew $block [slow_clock_drivers 55]] leaf_drivers_resized leaf_drivers_cloned

# The tree builder can give a leaf one register far from the others, whose slew the placement
# estimate understates, so every leaf whose registers spread over more than 25 um is split
# into clusters, each with a clone of the driver. Such a register can lie beyond a macro from
# its leaf, and its wire then runs round the macro.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_leaf* [[$iterm getInst] getName]]} {
      incr leaf_drivers_cloned [clone_clock_driver $block [[$iterm getInst] getName] 25]
    }
  }
}
estimate_parasitics -placement

# Each group of registers should see the clock at one mean time: the tiles' at their pin
# arrival plus their own mean insertion from the tile's clock report, the top's at their
# pins. Buffers go ahead of the earliest group's root until every group lies within one
# buffer's delay of the latest.
proc report_value {path pattern} {
  if {![regexp -line $pattern [file_text $path] -> value]} {
    error "cts: no match for '$pattern' in $path"
  }
  return $value
}
# the tile's insertion is the latest register arrival of its routed SS view, since the tree
# stage's estimate on placement wires runs about 50 ps above the routed tile's mean
set tile_insertion [report_value $tile_liberty(SS) {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([\d.]+)"\)}]
proc sinks_below {net} {
  set pins {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master]} {
        lappend pins [get_pins "[$inst getName]/CLK"]
      } elseif {[string match mpe_tile $master]} {
        lappend pins [get_pins "[$inst getName]/clk"]
      } elseif {![string match fakeram* $master]} {
        set output [lsearch -inline -all -not [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? [$term getNet] : ""}}] {}]
        lappend queue {*}[lsearch -all -inline -not $output NULL]
      }
    }
  }
  return $pins
}
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}
set groups [dict create]
foreach {root net} [concat $register_roots [list clk_tile_root [[[$block findInst clk_tile_root] findITerm Y] getNet]]] {
  dict set groups $root [sinks_below $net]
}
# the west bus column only takes the bus in and the east column only drives it out, so the
# west one is set 10 ps early and the east one 10 ps late, which eases the hold of both port
# paths. Larger offsets leave the other port registers too little of their 46.9 ps window.
set group_offsets {clk_bus_west -10 clk_bus_east 10 clk_edge_inputs 0 clk_node_inputs 0 clk_register_root 0 clk_tile_root 0}
proc group_means {groups tile_insertion offsets} {
  set means [dict create]
  dict for {root pins} $groups {
    set mean [expr {[mean_arrival $pins] - [dict get $offsets $root]}]
    if {$root eq "clk_tile_root"} {
      set mean [expr {$mean + $tile_insertion}]
    }
    dict set means $root $mean
  }
  return $means
}
# every group is brought to the latest group's mean at the start, within half a buffer's
# delay. A group behind it by more than half a buffer gets the run of buffers nearest to its
# gap, sized by the delay that each buffer has added to that group so far, so that no step
# overshoots the target by a whole buffer.
set balance_lines {}
set buffers 0
set buffer_delay [dict create]
set target [tcl::mathfunc::max {*}[dict values [group_means $groups $tile_insertion $group_offsets]]]
for {set step 0} {$step < 24} {incr step} {
  set means [group_means $groups $tile_insertion $group_offsets]
  lappend balance_lines "balance step $step: [join [lmap {root mean} $means {format {%s %.1f} $root $mean}] {, }] ps"
  set early_root ""
  set early_gap 0
  dict for {root mean} $means {
    set delay [expr {[dict exists $buffer_delay $root] ? [dict get $buffer_delay $root] : 25.0}]
    set gap [expr {$target - $mean}]
    if {$gap > $delay / 2 && $gap > $early_gap} {
      set early_root $root
      set early_gap $gap
    }
  }
  if {$early_root eq ""} {
    break
  }
  set early_mean [dict get $means $early_root]
  set delay [expr {[dict exists $buffer_delay $early_root] ? [dict get $buffer_delay $early_root] : 25.0}]
  set count [expr {max(1, int(round($early_gap / $delay)))}]
  set root_inst [$block findInst $early_root]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net [[[$root_inst findITerm A] getNet] getName] \
      -load_pins [list [get_pins $early_root/A]] -location [lmap value [$root_inst getLocation] {microns $block $value}] \
      -buffer_name clk_delay$buffers -net_name clk_delay${buffers}_net
    incr buffers
  }
  estimate_parasitics -placement
  set added [expr {[dict get [group_means $groups $tile_insertion $group_offsets] $early_root] - $early_mean}]
  if {$added > 0} {
    dict set buffer_delay $early_root [expr {$added / $count}]
  }
}
set tree_slack [slack_lines {SS FF}]

# Port budgets follow the tree, so the constraints are read again now that it stands.
read_tree_constraints
estimate_parasitics -placement
puts [join [tighten_port_references] \n]
set budget_slack [slack_lines {SS FF}]

# The srams' inputs need about 50 ps of hold at every corner, and flat timing at the tile
# boundary takes a few ps back, so hold is repaired 6 ps past zero. The kit's hold buffers
# are freed for it, since each does the work of three plain buffers.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 6
join_regions $block

# hold buffers can land beyond the legalizer's default reach of a free row (DPL-0036), so the
# reach is widened, and buffers over a tile are listed
set tile_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    lappend tile_insts $inst
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![$inst isFixed]} {
    lassign [$inst getLocation] x y
    foreach macro $tile_insts {
      set box [$macro getBBox]
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        puts "cts: [$inst getName] stands over [$macro getName]"
      }
    }
  }
}
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_connect
require_supplies $block
estimate_parasitics -placement

set trunk_nets [assign_trunk_rule $block {M2 M3 M4 M5 M6 M7} {^(SDFH|fakeram)}]
write_db $build_dir/cts.odb

write_tree_reports $block $build_dir/report [concat $balance_lines \
  [list "after the tree, before repair"] $tree_slack \
  [list "budgets read again"] $budget_slack \
  [list "after repair"] [slack_lines {SS FF}] \
  [list "trunk_nets_with_rule $trunk_nets" "bus_column_buffers $column_buffers" "leaf_drivers_resized $leaf_drivers_resized" "leaf_drivers_cloned $leaf_drivers_cloned"]]
