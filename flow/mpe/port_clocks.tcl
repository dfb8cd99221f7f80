# The register roots are balanced on placement wires at the tree stage, and the routed clock
# wires move their means apart. Each root's group of port registers is shifted here by
# threshold swaps of whole levels of its tree, which keep every wire: the buffers ahead of the
# root that serve it alone, the root, and the levels below it. A swap is kept only if the
# widest distance of a port register from the mean shrinks.
set port_roots {clk_bus_west clk_bus_east clk_edge_inputs clk_node_inputs clk_register_root}
set port_window 46.9
set balance_margin 12.0

# port registers of clk, by their instance names
set skipped_ports {clk ring_clk rst_n ring_rst_n scan_en test_mode}
set inputs {}
set outputs {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $skipped_ports || [string match scan_* $name] || [string match ring_* $name]} {
    continue
  }
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
# A search frees the path ends of the one before, so each is read before the next.
set port_registers [dict create]
foreach {side ports count} [list -from $inputs 1 -to $outputs 64] {
  foreach path [find_timing_paths $side $ports -path_delay max -group_path_count 100000 -endpoint_path_count $count] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell ne "" && [string match SDFH* [get_property $cell ref_name]]} {
        dict set port_registers [get_full_name $cell] 1
      }
    }
  }
}

# each root's levels: its own buffers upstream, itself, then the buffers below it by depth
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
proc root_levels {block root} {
  set inst [$block findInst $root]
  set upstream {}
  set net [[$inst findITerm A] getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set upstream [linsert $upstream 0 [list $driver]]
    set net [[$driver findITerm A] getNet]
  }
  set levels [concat $upstream [list [list $inst]]]
  set registers {}
  set current [list $inst]
  while {[llength $current]} {
    set next {}
    foreach buffer $current {
      foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match SDFH* $master]} {
          lappend registers [$load getName]
        } elseif {[string match BUF* $master]} {
          lappend next $load
        }
      }
    }
    if {[llength $next]} {
      lappend levels $next
    }
    set current $next
  }
  return [list $levels $registers]
}

set group_pins [dict create]
set group_levels [dict create]
foreach root $port_roots {
  lassign [root_levels $block $root] levels registers
  set pins {}
  foreach name $registers {
    if {[dict exists $port_registers [string map {\\ {}} $name]]} {
      lappend pins [get_pins $name/CLK]
    }
  }
  if {[llength $pins]} {
    dict set group_pins $root $pins
    dict set group_levels $root $levels
  }
}

# widest distance from the mean at SS, where the routed spread is widest, and each group's
# mean distance
proc port_spread {group_pins} {
  set times [dict create]
  set all {}
  dict for {root pins} $group_pins {
    set values [lmap pin $pins {get_property $pin arrival_max_rise}]
    dict set times $root $values
    lappend all {*}$values
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set widest 0.0
  set offsets [dict create]
  dict for {root values} $times {
    foreach value $values {
      set widest [expr {max($widest, abs($value - $mean))}]
    }
    dict set offsets $root [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
  }
  return [list $widest $offsets]
}

proc swap_level {level tag} {
  set swapped {}
  foreach inst $level {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF\w+)_ASAP7_75t_(L|R|SL)$} $master -> base old]} {
      continue
    }
    if {$old ne $tag && [get_lib_cells -quiet */${base}_ASAP7_75t_$tag] ne ""} {
      lappend swapped [$inst getName] $master
      replace_cell [$inst getName] ${base}_ASAP7_75t_$tag
    }
  }
  return $swapped
}

lassign [port_spread $group_pins] widest offsets
set balance_lines [list [format "port clocks before: widest %.1f ps, %d registers" $widest \
  [tcl::mathop::+ {*}[lmap {root pins} $group_pins {llength $pins}]]]]
puts [lindex $balance_lines 0]
set used [dict create]
for {set step 0} {$step < 16 && $widest > $port_window - $balance_margin} {incr step} {
  # the group farthest from the mean moves toward it, one level at a time from the root's
  # own upstream buffers, and a move that widens the spread is taken back
  set order [lsort -real -decreasing -index 1 [lmap {root offset} $offsets {list $root [expr {abs($offset)}]}]]
  set moved 0
  foreach entry $order {
    set root [lindex $entry 0]
    set tag [expr {[dict get $offsets $root] > 0 ? "SL" : "R"}]
    set levels [dict get $group_levels $root]
    for {set index 0} {$index < [llength $levels]} {incr index} {
      if {[dict exists $used "$root $index"]} {
        continue
      }
      dict set used "$root $index" 1
      set swapped [swap_level [lindex $levels $index] $tag]
      if {![llength $swapped]} {
        continue
      }
      lassign [port_spread $group_pins] after after_offsets
      if {$after < $widest} {
        lappend balance_lines [format "port clocks step %d: %s level %d to %s (%d cells), widest %.1f ps" \
          $step $root $index $tag [expr {[llength $swapped] / 2}] $after]
        puts [lindex $balance_lines end]
        set widest $after
        set offsets $after_offsets
        set moved 1
        break
      }
      foreach {name master} $swapped {
        replace_cell $name $master
      }
    }
    if {$moved} {
      break
    }
  }
  if {!$moved} {
    break
  }
}
# the swaps are timed incrementally, and the result on wires read again
read_wires
# the port budgets against the moved clocks, for the swaps that follow
lappend balance_lines {*}[tighten_port_references]
lassign [port_spread $group_pins] widest offsets
lappend balance_lines [format "port clocks after: widest %.1f ps, %s" $widest \
  [join [lmap {root offset} $offsets {format "%s %+.1f" $root $offset}] ", "]]
puts [join $balance_lines \n]
