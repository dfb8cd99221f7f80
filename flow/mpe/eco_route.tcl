# every signal net is routed again along the new guides, since routing only the changed nets
# can stop on a pin without an access point on a net that the repair did not touch (DRT-1231),
# and its first passes visit the whole die all the same

# repair_design weighs a net by its own estimate of the wire (the platform's 0.17 fF/um), and
# some of the top's routed nets carry three times that, so repair_design leaves nets that break
# the limit on their extracted wires (runs/mpe_m17.rst, "top slew after the ECO"). A signal net that
# still breaks the slew limit on its extracted wires gets a repeater half way from its driver to
# the centre of its farther pins, and the repeater drives those pins. Returns the repeaters
# added, the nets left as they were (a port's or a clock pin's), and the names not found.
proc repeat_slow_nets {block report} {
  tee -quiet -file $report {report_check_types -max_slew -violators -digits 1}
  set nets [dict create]
  set unmatched 0
  foreach line [split [file_text $report] "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line - name]} {
      continue
    }
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
      incr unmatched
      continue
    }
    dict set nets [get_full_name [get_nets -of_objects $pin]] 1
  }
  set repeaters 0
  set left 0
  dict for {name -} $nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getFirstOutput] eq "NULL"} {
      incr left
      continue
    }
    lassign [[$net getFirstOutput] getAvgXY] - driver_x driver_y
    set sinks {}
    set clocked 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set clocked [expr {$clocked || [$iterm isClocked]}]
        lassign [$iterm getAvgXY] - x y
        lappend sinks [list $iterm $x $y [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      }
    }
    if {$clocked || $sinks eq {}} {
      incr left
      continue
    }
    set reach [lindex [lsort -integer -index 3 $sinks] end 3]
    set far {}
    foreach sink $sinks {
      if {[lindex $sink 3] * 2 >= $reach} {
        lappend far $sink
      }
    }
    lassign [centre $far] far_x far_y
    set location [list [microns $block [expr {($driver_x + $far_x) / 2}]] [microns $block [expr {($driver_y + $far_y) / 2}]]]
    set pins [lmap sink $far {get_pins [string map {[ \\[ ] \\]} "[[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]"]}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net [string map {[ \\[ ] \\]} $name] -load_pins $pins -location $location \
      -buffer_name slew_repeat$repeaters -net_name slew_repeat${repeaters}_net
    incr repeaters
  }
  return [list $repeaters $left $unmatched]
}

set reference_lines [tighten_port_references]
set tightened [slack_lines {SS FF}]
set clock_resized 0
set clock_cloned 0
set enables_split 0
set hold_patched 0
global_route -start_incremental

# clock leaves that still see a slow edge on the extracted wires, and crowded scan enables
lassign [repair_clock_slew $block $slow_drivers] clock_resized clock_cloned
foreach name $slow_enables {
  incr enables_split [split_crowded_net $block $name 32]
}

# slew and capacitance with a margin of 10%, since the reroute moves each net's slew by a few
# percent. The hold buffers are barred until the hold repair, or repair_design takes the weak
# ones for repeaters on long wires. The nets that repair makes are timed without wires until
# they are routed (EST-0027), so it sizes their drivers for the pins alone: the two weakest
# buffers stay barred for the rest of the ECO, since a BUFx2 added this way can meet the full
# load of a long wire after the reroute.
set_dont_use [get_lib_cells {*/BUFx2_ASAP7_75t_* */BUFx3_ASAP7_75t_*}]
set hold_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]
set_dont_use $hold_cells
repair_design -slew_margin 10 -cap_margin 10
lassign [repeat_slow_nets $block $report_dir/eco_slew.rpt] slew_repeaters slew_nets_left slew_pins_unmatched
if {[sta::worst_slack -max] < 0} {
  repair_timing -setup -repair_tns 100
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set hold_patched [patch_hold $hold_margin hold_patch]

legalize_changed $block $places_before

set pins_after [net_pins $block]
set places_after [cell_places $block]
set moved 0
dict for {name place} $places_after {
  if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
    incr moved
  }
}
set changed_nets 0
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    incr changed_nets
  }
}
set nets_renamed [rename_clashing_nets $block]

global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/eco_congestion.rpt
set routed_all 0
set route_seconds 0
if {$changed_nets > 0 || $moved > 0} {
  destroy_signal_wires $block
  # the detailed route stage's thread count on this level (ROUTE_THREADS_mpe in flow/backend.mk)
  set_thread_count 14
  set start [clock seconds]
  detailed_route -output_drc $report_dir/eco_drc.rpt -verbose 1
  set route_seconds [expr {[clock seconds] - $start}]
  set_thread_count 8
  set routed_all 1
}
set violations 0
if {[file exists $report_dir/eco_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [file_text $report_dir/eco_drc.rpt]]
}
if {$violations > 0} {
  error "eco: $violations routing violations after the reroute ($report_dir/eco_drc.rpt)"
}
global_connect

write_db $build_dir/eco.odb

write_summary $report_dir/eco.txt [concat [list "before the ECO, extracted"] $before $reference_lines \
  [list "with the port delays given again"] $tightened [list \
  "clock_drivers_resized $clock_resized" "clock_drivers_cloned $clock_cloned" \
  "enable_buffers_added $enables_split" "slew_repeaters $slew_repeaters" \
  "slew_nets_left $slew_nets_left" "slew_pins_unmatched $slew_pins_unmatched" "hold_buffers_patched $hold_patched" \
  "moved_cells $moved" "changed_nets $changed_nets" "all_nets_routed $routed_all" \
  "detailed route $route_seconds s" "drc_violations $violations" \
  "nets_renamed $nets_renamed" "cells [llength [logic_cells $block]]"]]
