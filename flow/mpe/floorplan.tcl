source flow/common.tcl
source flow/lib.tcl
source flow/mpe/setup.tcl
set_thread_count 8

read_kit SS
read_lef $tile_lef
foreach path $sram_lefs {
  read_lef $path
}
read_verilog $build_dir/synth.v
link_design $design
set db [ord::get_db]
set block [ord::get_db_block]

source scripts/scan_swap.tcl

# The netlist keeps hierarchical names with escaped brackets (g_tile\[0\].u_tile).
proc macro_inst {block name master} {
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "floorplan: no instance $name"
  }
  if {[[$inst getMaster] getName] ne $master} {
    error "floorplan: $name is a [[$inst getMaster] getName], expected $master"
  }
  return $inst
}

proc master_size {db name} {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "floorplan: no LEF for $name"
  }
  set block [ord::get_db_block]
  return [list [microns $block [$master getWidth]] [microns $block [$master getHeight]]]
}

# block outline from the tile's abstract and the message bank
lassign [master_size $db $tile_master] tile_width tile_height
lassign [master_size $db fakeram_256x128] bank_width message_height
lassign [master_size $db fakeram_256x64] queue_width queue_height
lassign [master_size $db fakeram7_128x64] coeff_width coeff_height
if {$queue_width != $bank_width || 2 * $queue_height != $message_height} {
  error "floorplan: a queue and a feature bank no longer stack to a message bank"
}

set spine_height [snap [expr {$message_height + 2 * $spine_band}] $row_height]
set core_width [snap [expr {2 * $edge_column + 4 * $tile_width + 3 * $tile_channel}] $site_width]
set core_height [snap [expr {2 * $pin_band + 2 * $tile_height + $spine_height}] $row_height]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Tiles stand in two rows of four, g_tile[t] in column t%4 from the west and row t/4 from
# the south. The north row is mirrored so that both rows face the spine with their ports.
set south_y [expr {$core_y0 + $pin_band}]
set spine_y0 [expr {$south_y + $tile_height}]
set spine_y1 [expr {$spine_y0 + $spine_height}]
set north_y $spine_y1
for {set column 0} {$column < 4} {incr column} {
  set column_x0($column) [expr {$core_x0 + $edge_column + $column * ($tile_width + $tile_channel)}]
  set column_x1($column) [expr {$column_x0($column) + $tile_width}]
}
set placed_macros {}
for {set tile 0} {$tile < 8} {incr tile} {
  set inst [macro_inst $block "g_tile\[$tile\].u_tile" $tile_master]
  set x $column_x0([expr {$tile % 4}])
  if {$tile < 4} {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation MX
  }
  lappend placed_macros $inst
}

# Spine. Column k holds the banks and queues of tiles k and k+4 as two facing pairs, each
# pair mirrored about a shared pin channel (the fakeram pins are all on its west edge).
# The message pair sits at the outer end of the column, and the feature and queue pair on
# its inner side, with the queues toward the feeder at the centre. Each stack has the south
# tile's memory at the bottom and the north tile's on top, so every queue is next to the
# tile that reads it.
# the fakeram's rd_out[0] lies on M4 0.048 um above its lower edge, and M4 keeps 0.072 um
# from a wide shape such as the obstruction of the macro below, so the upper macro of a stack
# stands one row higher
set stack_y0 [snap [expr {$spine_y0 + ($spine_height - $message_height) / 2}] $row_height]
set stack_y1 [expr {$stack_y0 + $queue_height + $row_height}]
set group_width [expr {4 * $bank_width + 2 * $pin_channel + $pair_gap}]
set pair_width [expr {2 * $bank_width + $pin_channel}]

proc place_stack {block x orientation lower upper} {
  global stack_y0 stack_y1 placed_macros
  lassign $lower name master
  set inst [macro_inst $block $name $master]
  place_macro -macro_name [$inst getName] -location [list $x $stack_y0] -orientation $orientation
  lappend placed_macros $inst
  if {$upper ne ""} {
    lassign $upper name master
    set inst [macro_inst $block $name $master]
    place_macro -macro_name [$inst getName] -location [list $x $stack_y1] -orientation $orientation
    lappend placed_macros $inst
  }
}

for {set column 0} {$column < 4} {incr column} {
  set north [expr {$column + 4}]
  set messages_south [list "g_message\[$column\].u_sram.u_macro" fakeram_256x128]
  set messages_north [list "g_message\[$north\].u_sram.u_macro" fakeram_256x128]
  set features_south [list "g_feature\[$column\].u_sram.u_macro" fakeram_256x64]
  set features_north [list "g_feature\[$north\].u_sram.u_macro" fakeram_256x64]
  set queue_south [list "g_queue\[$column\].u_queue.u_sram.u_macro" fakeram_256x64]
  set queue_north [list "g_queue\[$north\].u_queue.u_sram.u_macro" fakeram_256x64]
  if {$column < 2} {
    set x [snap [expr {$column_x0($column) + $macro_inset}] $site_width]
    place_stack $block $x MY $messages_south {}
    place_stack $block [expr {$x + $bank_width + $pin_channel}] R0 $messages_north {}
    set x [expr {$x + $pair_width + $pair_gap}]
    place_stack $block $x MY $features_south $features_north
    place_stack $block [expr {$x + $bank_width + $pin_channel}] R0 $queue_south $queue_north
  } else {
    set x [snap [expr {$column_x1($column) - $macro_inset - $group_width}] $site_width]
    place_stack $block $x MY $queue_south $queue_north
    place_stack $block [expr {$x + $bank_width + $pin_channel}] R0 $features_south $features_north
    set x [expr {$x + $pair_width + $pair_gap}]
    place_stack $block $x MY $messages_south {}
    place_stack $block [expr {$x + $bank_width + $pin_channel}] R0 $messages_north {}
  }
}

# The coefficient store broadcasts to all eight tiles, so it stands at the spine centre
# between the feeder and the control, with its pins toward the west half.
set centre_x [expr {($core_x0 + $core_x1) / 2.0}]
set centre_y [expr {($spine_y0 + $spine_y1) / 2.0}]
set inst [macro_inst $block u_coeff_store.u_sram.u_macro fakeram7_128x64]
place_macro -macro_name [$inst getName] \
  -location [list [snap [expr {$centre_x - $coeff_width / 2}] $site_width] [snap [expr {$centre_y - $coeff_height / 2}] $row_height]] \
  -orientation R0
lappend placed_macros $inst

foreach inst $placed_macros {
  $inst setPlacementStatus FIRM
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $placed_macros]} {
  error "floorplan: placed [llength $placed_macros] of $macro_count macros"
}

# macros on the manufacturing grid, their signal pins on the top's tracks, no overlaps
set grid [[$db getTech] getManufacturingGrid]
set off_track 0
foreach inst $placed_macros {
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set tracks [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      lassign [$tracks getGridPatternY 0] first count step
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [$tracks getGridPatternX 0] first count step
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {($centre - $first) % $step} {
      incr off_track
    }
  }
}
if {$off_track} {
  error "floorplan: $off_track macro pins are off track"
}
for {set i 0} {$i < [llength $placed_macros]} {incr i} {
  set box [[lindex $placed_macros $i] getBBox]
  foreach other [lrange $placed_macros [expr {$i + 1}] end] {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [[lindex $placed_macros $i] getName] overlaps [$other getName]"
    }
  }
}

# rows end a halo short of every macro, with taps at both ends
lassign $macro_halo halo_x halo_y
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# The position-bus registers stay in the edge columns, each bit between its pin and the
# tile pin it feeds. The port and repair buffers of the column join the registers later.
proc edge_region {block name box insts} {
  lassign $box x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [dbu $block $x0] [dbu $block $y0] [dbu $block $x1] [dbu $block $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
}

set west_column [list $core_x0 $core_y0 [expr {$core_x0 + $edge_column}] $core_y1]
set east_column [list [expr {$core_x1 - $edge_column}] $core_y0 $core_x1 $core_y1]
set bus_west [insts_under $block u_bcast_west]
set bus_east [insts_under $block u_bcast_east]
if {![llength $bus_west] || ![llength $bus_east]} {
  error "floorplan: no cells under u_bcast_west or u_bcast_east"
}
edge_region $block bus_west $west_column $bus_west
edge_region $block bus_east $east_column $bus_east

# the edge-stream and node-update input registers stand in the pin band beside their pins,
# since an input's budget leaves no room for the wire to the spine
proc input_registers {block pattern} {
  set registers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp $pattern [$bterm getName]]} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        lappend registers $inst
      }
    }
  }
  return [lsort -unique $registers]
}
set edge_inputs [input_registers $block {^edge_(valid|data)}]
set node_inputs [input_registers $block {^node_}]
if {[llength $edge_inputs] < 64 || [llength $node_inputs] < 140} {
  error "floorplan: [llength $edge_inputs] edge-stream and [llength $node_inputs] node-port input registers"
}
lassign $edge_pin_span from to
edge_region $block edge_inputs [list [expr {$centre_x + $from}] $core_y0 [expr {$centre_x + $to}] $south_y] $edge_inputs
lassign $node_pin_span from to
edge_region $block node_inputs [list [expr {$centre_x + $from}] [expr {$core_y1 - $pin_band}] [expr {$centre_x + $to}] $core_y1] $node_inputs

# Bus pins sit on the M4 track of the tile pin they feed: bits 255:0 level with the south
# row and 511:256 with the north row, in on the west edge and out on the east edge.
set bus_width [llength [get_ports {bcast_in[*]}]]
set half [expr {$bus_width / 2}]
set pin_size {0.240 0.024}
for {set bit 0} {$bit < $bus_width} {incr bit} {
  set tile_bit [expr {$bit % $half}]
  set row [expr {$bit / $half}]
  set west [macro_inst $block "g_tile\[[expr {4 * $row}]\].u_tile" $tile_master]
  set east [macro_inst $block "g_tile\[[expr {4 * $row + 3}]\].u_tile" $tile_master]
  set box [[$west findITerm "bcast_in\[$tile_bit\]"] getBBox]
  set y [microns $block [expr {([$box yMin] + [$box yMax]) / 2}]]
  place_pin -pin_name "bcast_in\[$bit\]" -layer $pin_layer_side -location [list 0 $y] \
    -pin_size $pin_size -force_to_die_boundary
  set box [[$east findITerm "bcast_out\[$tile_bit\]"] getBBox]
  set y [microns $block [expr {([$box yMin] + [$box yMax]) / 2}]]
  place_pin -pin_name "bcast_out\[$bit\]" -layer $pin_layer_side -location [list $die_width $y] \
    -pin_size $pin_size -force_to_die_boundary
}

# the pin placer of a later stage leaves fixed pins alone
foreach bterm [$block getBTerms] {
  if {[string match {bcast_*} [$bterm getName]]} {
    foreach bpin [$bterm getBPins] {
      $bpin setPlacementStatus LOCKED
    }
  }
}

write_db $build_dir/floorplan.odb

# report
set lines [list \
  "cells [llength [standard_cells $block]]" \
  "die_um [format {%.3f x %.3f} $die_width $die_height]" \
  "core_um [format {%.3f x %.3f} $core_width $core_height]" \
  "tile_um [format {%.3f x %.3f} $tile_width $tile_height]" \
  "spine_um [format {%.3f %.3f} $spine_y0 $spine_y1]" \
  "tile_channel_um $tile_channel" \
  "edge_column_um $edge_column" \
  "input_registers_edge [llength $edge_inputs]" \
  "input_registers_node [llength $node_inputs]" \
]
foreach inst $placed_macros {
  set box [$inst getBBox]
  lappend lines [format {macro %s %s %s %.3f %.3f %.3f %.3f} [string map {\\ {}} [$inst getName]] \
    [[$inst getMaster] getName] [$inst getOrient] [microns $block [$box xMin]] [microns $block [$box yMin]] \
    [microns $block [$box xMax]] [microns $block [$box yMax]]]
}
write_summary $build_dir/report/floorplan.txt $lines
