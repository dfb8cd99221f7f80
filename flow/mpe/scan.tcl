source flow/common.tcl
source flow/lib.tcl
source flow/scan.tcl
source flow/mpe/setup.tcl
set_thread_count 8

read_db $build_dir/place.odb
read_liberty_corner SS
read_liberty $tile_place_liberty
foreach path $sram_liberty {
  read_liberty $path
}
set block [ord::get_db_block]

read_constraints $sdc_func
source $platform_dir/setRC.tcl
set_dont_use $dont_use_place
set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
foreach port $test_controls {
  unset_case_analysis [get_ports $port]
}

# Flops keep their cell here too, since resizing one re-extracts its 8,000-pin clock and
# scan-enable nets.
set_dont_use {SDFH*}

# flops by clock domain
set flops [scan_flops $block]
set compute {}
set ring {}
foreach item $flops {
  set root [clock_root [lindex $item 3]]
  switch -- $root {
    clk {
      lappend compute $item
    }
    ring_clk {
      lappend ring $item
    }
    default {
      error "scan: [[lindex $item 0] getName] is clocked from '$root'"
    }
  }
}

# Each compute chain enters its tile from scan_in[k] and leaves it at the scan_out pin of
# the same tile chain. Returns the tile, its chain, the exit pin and the buffers on the way.
proc tile_exit {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set buffers {}
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "scan: scan_in\[$index\] fans out to [llength $loads] pins"
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [[$load getMTerm] getName]
      if {![regexp {^scan_in\[([0-9]+)\]$} $pin -> tile_chain]} {
        error "scan: scan_in\[$index\] reaches [$inst getName]/$pin"
      }
      return [list $inst $tile_chain [$inst findITerm "scan_out\[$tile_chain\]"] $buffers]
    }
    if {![string match BUF* [$master getName]]} {
      error "scan: scan_in\[$index\] reaches [$inst getName] before a tile"
    }
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
  }
  error "scan: scan_in\[$index\] reaches no tile"
}

set compute_chains 16
set rows [dict create]
for {set index 0} {$index < $compute_chains} {incr index} {
  lassign [tile_exit $block $index] tile tile_chain exit buffers
  lassign [box_centre $block [$exit getBBox]] x y
  set exit_of($index) [list $x $y $tile $tile_chain $exit $buffers]
  dict lappend rows [format %.1f $y] [list $index $x]
}

# function mode times each scan input and output of the compute chains at the edge stream's
# budget, and an SI pin is timed whatever scan_en holds, so a run from a scan pin to a far
# tile or flop misses setup. Each compute chain therefore starts and ends on flops reserved
# beside the scan pins, and enters its tile through a second flop beside the tile's scan
# input, so that the long runs are from flop to flop. The buffers that placement put on the
# run from the pin to the tile go, and the pin gets a buffer of its own as chain 16 does.
set asynchronous_ports {rst_n ring_rst_n}

proc nearest_flops {items count x y asynchronous_ports} {
  set found {}
  foreach candidate [lsort -real -index 0 [lmap item $items {list [distance $item $x $y] $item}]] {
    set item [lindex $candidate 1]
    if {![samples_foreign [lindex $item 0] clk $asynchronous_ports]} {
      lappend found $item
    }
    if {[llength $found] == $count} {
      return $found
    }
  }
  error "scan: fewer than $count flops to reserve near $x $y"
}

proc without {items removed} {
  return [lmap item $items {
    if {$item in $removed} {
      continue
    }
    set item
  }]
}

proc ports_centre {block direction count} {
  set x 0.0
  set y 0.0
  for {set index 0} {$index < $count} {incr index} {
    lassign [port_centre $block "$direction\[$index\]"] port_x port_y
    set x [expr {$x + $port_x / $count}]
    set y [expr {$y + $port_y / $count}]
  }
  return [list $x $y]
}

set last_flops [nearest_flops $compute $compute_chains {*}[ports_centre $block scan_out $compute_chains] $asynchronous_ports]
set compute [without $compute $last_flops]
set first_flops [nearest_flops $compute $compute_chains {*}[ports_centre $block scan_in $compute_chains] $asynchronous_ports]
set compute [without $compute $first_flops]

# The other compute flops are cut at equal counts into a band for each row of tile exits,
# south row first, and each band into strips from west to east, one for each exit of the
# row taken in the same order.
set by_height [lsort -real -index 2 $compute]
set count [llength $compute]
set slot 0
foreach row_y [lsort -real [dict keys $rows]] {
  set row [lsort -real -index 1 [dict get $rows $row_y]]
  set band_start [expr {$slot * $count / $compute_chains}]
  set band_end [expr {($slot + [llength $row]) * $count / $compute_chains}]
  set band [lsort -real -index 1 [lrange $by_height $band_start [expr {$band_end - 1}]]]
  foreach entry $row {
    set start [expr {$slot * $count / $compute_chains - $band_start}]
    set end [expr {($slot + 1) * $count / $compute_chains - $band_start - 1}]
    set share([lindex $entry 0]) [lrange $band $start $end]
    incr slot
  }
}

# stitch
set tie_net [release_scan_tie $block]
set chain_lines {}
set total_length 0.0
for {set index 0} {$index < $compute_chains} {incr index} {
  lassign $exit_of($index) x y tile tile_chain exit buffers

  # entry, from the pin's new buffer through two flops to the tile's scan input
  set tile_input [$tile findITerm "scan_in\[$tile_chain\]"]
  $tile_input disconnect
  set buffer_nets [lmap buffer $buffers {[$buffer findITerm Y] getNet}]
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }
  foreach net $buffer_nets {
    odb::dbNet_destroy $net
  }
  lassign [scan_input $block $index] entry_net port_x port_y
  lassign [box_centre $block [$tile_input getBBox]] tile_x tile_y
  set second [nearest_flops $share($index) 1 $tile_x $tile_y $asynchronous_ports]
  set share($index) [without $share($index) $second]
  set entry [concat [list [lindex $first_flops $index]] $second]
  lassign [join_flops $block $entry_net $port_x $port_y $entry] entry_net from_x from_y entry_length
  $tile_input connect $entry_net
  set entry_length [expr {$entry_length + abs($tile_x - $from_x) + abs($tile_y - $from_y)}]

  # from the tile's exit through the share
  set previous [$exit getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "tile_scan_out_$index"]
    $exit connect $previous
  }
  set last [lindex $last_flops $index]
  set order [concat [chain_order $share($index) $x $y [lrange $last 1 2]] [list $last]]
  set length [expr {$entry_length + [stitch_chain $block $index $previous $x $y $order]}]
  set total_length [expr {$total_length + $length}]
  lappend chain_lines [chain_line $index [concat $entry $order] $length "tile [$tile getName] tile_chain $tile_chain"]
}

# chain 16 holds the ring domain
set ring_chain $compute_chains
lassign [scan_input $block $ring_chain] previous x y
set output [port_centre $block "scan_out\[$ring_chain\]"]
set order [clear_chain_end [chain_order $ring $x $y $output] $asynchronous_ports]
set length [stitch_chain $block $ring_chain $previous $x $y $order]
set total_length [expr {$total_length + $length}]
lappend chain_lines [chain_line $ring_chain $order $length]
remove_scan_tie $block $tie_net

# Repair buffers on the long chain nets can land over a tile, as far as half its height
# from the nearest free row, and the legalizer must be allowed to move them that far.
set tile_height [microns $block [[[lindex $exit_of(0) 2] getMaster] getHeight]]
set reach [expr {int(ceil($tile_height / 2.0)) + 5}]
finish_scan $block $build_dir $chain_lines [llength $flops] $total_length [list -max_displacement $reach]
