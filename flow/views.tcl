source flow/common.tcl
source flow/lib.tcl
source flow/$::env(LEVEL)/setup.tcl
set_thread_count 4

# One corner a session: with several loaded, each view gets the slow clock-to-output.
set corner $::env(CORNER)
set suffix [string tolower $corner]

# Views of the placed block let the top start its floorplan, and those of the routed block,
# with its extracted wires, replace them for the top's clock tree and routing.
set source $::env(VIEW_SOURCE)
set view_dir [dict get {place early final .} $source]
file mkdir $build_dir/$view_dir
read_db $build_dir/$source.odb
read_liberty_corner $corner
if {[info exists macro_liberty($corner)]} {
  foreach path $macro_liberty($corner) {
    read_liberty $path
  }
}

# write_timing_model folds the clock port's driving cell into every arc, so the views are
# written from a copy of the functional constraints without set_driving_cell. scan_en is
# left free, as is test_mode, so that the models keep their arcs for shift mode.
set sdc_views $build_dir/$view_dir/views_func.sdc
set text [file_text $sdc_func]
set removed [regsub -all -line {^\s*set_driving_cell\M.*$} $text {} text]
if {!$removed} {
  error "views: no set_driving_cell line in $sdc_func"
}
set channel [open $sdc_views w]
puts -nonewline $channel $text
close $channel
if {$source eq "final"} {
  set ::clock_tree_built 1
}
read_constraints $sdc_views
foreach port [get_ports -quiet {scan_en test_mode}] {
  unset_case_analysis $port
}

if {$source eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final.spef
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

set liberty_path $build_dir/$view_dir/${design}_$suffix.lib
write_timing_model -library_name ${design}_$suffix -cell_name $design $liberty_path

# min view
# The top takes the clock-to-output arcs for hold as well, and write_timing_model writes the
# latest arrival. Each arc is lowered to the earliest, both measured as write_timing_model does:
# without derates and port loads, which it sets aside, and from registers alone. min_liberty.py
# fails unless the latest matches the written arc.
unset_timing_derate
set_load 0 [all_outputs]
sta::worst_slack_cmd max
set lines {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  set times [dict create]
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        # The launching clock edge is known only from the tag: index, scene, transition and
        # side, clock, edge. Input delays launch the paths marked input.
        set tag [$path tag]
        if {[string match "* unclocked *" $tag] || [string match "* input *" $tag]} {
          continue
        }
        if {![regexp {^\d+ \S+ [v^](?:min|max) (\S+) ([v^]) } $tag -> clock mark]} {
          error "views: unparsed tag at $name: $tag"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set time [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        set key [list $clock $edge $transition $side]
        if {[dict exists $times $key]} {
          set time [tcl::mathfunc::$side $time [dict get $times $key]]
        }
        dict set times $key $time
      }
      $paths finish
    }
  }
  dict for {key latest} $times {
    lassign $key clock edge transition side
    if {$side eq "min"} {
      continue
    }
    if {![dict exists $times [list $clock $edge $transition min]]} {
      error "views: $name has a latest arrival from $clock $edge but no earliest"
    }
    set earliest [dict get $times [list $clock $edge $transition min]]
    lappend lines [format "%s %s %s %s %.3f %.3f" $name $clock $edge $transition $earliest $latest]
  }
}
set arrivals_path $build_dir/$view_dir/${design}_${suffix}_arrivals.txt
set channel [open $arrivals_path w]
puts $channel [join $lines "\n"]
close $channel
puts [exec python3 scripts/min_liberty.py $liberty_path $arrivals_path \
  $build_dir/$view_dir/${design}_${suffix}_min.lib ${design}_${suffix}_min]

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$view_dir/$design.lef
}
