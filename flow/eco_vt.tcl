source flow/common.tcl
source flow/lib.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/backend.tcl
set_thread_count 8

# Setup misses left after the ECO's reroute are mended by threshold swaps alone. The ASAP7
# flavours of a cell share one outline and one set of pin shapes, so a swap keeps every
# wire, and the routed database needs no new routing.
read_db $build_dir/eco.odb
read_corners {SS FF}
set block [ord::get_db_block]
set report_dir $build_dir/report

set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco.spef
}
set before [slack_lines {SS FF}]
lassign [slvt_share $block] cells slvt_before

# after replace_cell the timer's incremental update can misread a scene's worst slack badly,
# so the wires are read again after each round of swaps and each round starts from exact figures
proc read_wires {} {
  foreach corner {SS FF} {
    read_spef -corner $corner $::build_dir/eco.spef
  }
}

# ps past zero that each endpoint is given at SS
set setup_margin 3

# the top's port registers first, since their clocks move the paths that the swaps below mend
set balance_lines {}
if {$design eq "mpe"} {
  source flow/mpe/port_clocks.tcl
} else {
  set balance_lines [tighten_port_references]
}

proc scene_worst {corner min_max} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $min_max]}]
}

# the faster flavour of a data cell, or nothing: flops, clock gates, clock-net drivers,
# barred sizes and cells already SLVT stay
proc faster_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base tag]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|TAPCELL|FILLER|DECAP|TIE)} $base] || [string match *xp* $base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set faster ${base}_ASAP7_75t_SL
  if {[get_lib_cells -quiet */$faster] eq ""} {
    return ""
  }
  return $faster
}

# instances on the data part of the paths that end below the margin at SS
proc path_insts {min_max slack_limit} {
  set names [dict create]
  set ends [find_timing_paths -path_delay $min_max -scenes [expr {$min_max eq "max" ? "SS" : "FF"}] \
    -group_path_count 2000 -endpoint_path_count 1 -slack_max $slack_limit]
  foreach end $ends {
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst ne ""} {
        dict set names [get_full_name $inst] 1
      }
    }
  }
  return [dict keys $names]
}

set swapped [dict create]
set rounds 0
while {$rounds < 12 && [scene_worst SS max] < $setup_margin} {
  incr rounds
  set count 0
  foreach name [path_insts max $setup_margin] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $swapped $name]} {
      continue
    }
    set faster [faster_master $inst]
    if {$faster ne ""} {
      dict set swapped $name [[$inst getMaster] getName]
      replace_cell $name $faster
      incr count
    }
  }
  if {$count == 0} {
    break
  }
  read_wires
  puts "eco_vt: round $rounds swapped $count cells, setup [format %.1f [scene_worst SS max]] ps at SS"
}

# A swap that opens a hold miss at FF is taken back.
set restored 0
if {[scene_worst FF min] < 0} {
  foreach name [path_insts min 0] {
    if {[dict exists $swapped $name]} {
      replace_cell $name [dict get $swapped $name]
      dict unset swapped $name
      incr restored
    }
  }
  read_wires
}

# hold misses at FF that the reroute leaves are mended the same way, by slower flavours on
# their paths (SLVT to LVT, LVT to RVT), launching flops included, wherever setup at SS keeps
# 30 ps. Sign-off times one corner a session and may budget a port from another register than
# the one this session's mean arrival picks, which costs up to about 9 ps, so hold is mended
# to 10 ps.
set hold_margin 10
set setup_reserve 30
proc slower_master {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} $name -> base tag]} {
    return ""
  }
  if {[regexp {^(ICG|DHL|DLL|TAPCELL|FILLER|DECAP|TIE)} $base]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return ""
    }
  }
  set slower ${base}_ASAP7_75t_[dict get {SL L L R} $tag]
  if {[get_lib_cells -quiet */$slower] eq ""} {
    return ""
  }
  return $slower
}
proc setup_room {inst} {
  set room inf
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack ne "" && $slack < $room} {
        set room $slack
      }
    }
  }
  return $room
}

# sign-off reads each input's budget from the register that the mean arrival picks at FF
# alone, which can put an input 8 ps below this session's figure, so paths from the inputs
# are mended to 18 ps
set input_hold_margin 18
proc input_hold_worst {} {
  set worst inf
  foreach end [find_timing_paths -from [all_inputs] -path_delay min -scenes FF -group_path_count 1] {
    set worst [expr {min($worst, [get_property $end slack])}]
  }
  return $worst
}
set slowed [dict create]
set hold_rounds 0
while {$hold_rounds < 8 && ([scene_worst FF min] < $hold_margin || [input_hold_worst] < $input_hold_margin)} {
  incr hold_rounds
  set count 0
  set names [dict create]
  foreach {from limit} [list {} $hold_margin [all_inputs] $input_hold_margin] {
    set ends [expr {$from eq "" ?
      [find_timing_paths -path_delay min -scenes FF -group_path_count 2000 -endpoint_path_count 1 -slack_max $limit] :
      [find_timing_paths -from $from -path_delay min -scenes FF -group_path_count 2000 -endpoint_path_count 1 -slack_max $limit]}]
    foreach end $ends {
      foreach point [lrange [get_property $end points] 0 end-1] {
        dict set names [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]] 1
      }
    }
  }
  # each cell's setup room is read before any swap of the round, from exact figures
  set choices {}
  foreach name [dict keys $names] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $slowed $name]} {
      continue
    }
    set slower [slower_master $inst]
    if {$slower ne "" && [setup_room $inst] > $setup_reserve} {
      lappend choices $name $slower
    }
  }
  foreach {name slower} $choices {
    dict set slowed $name [[[$block findInst $name] getMaster] getName]
    replace_cell $name $slower
    incr count
  }
  if {$count == 0} {
    break
  }
  read_wires
  puts "eco_vt: hold round $hold_rounds slowed $count cells, hold [format %.1f [scene_worst FF min]] ps at FF, setup [format %.1f [scene_worst SS max]] ps at SS"
}

write_db $build_dir/eco_vt.odb

set swap_lines {}
dict for {name master} [dict merge $swapped $slowed] {
  lappend swap_lines "$name $master -> [[[$block findInst $name] getMaster] getName]"
}
set path $report_dir/eco_vt_swaps.txt
set channel [open $path w]
puts $channel [join $swap_lines \n]
close $channel

lassign [slvt_share $block] cells slvt_after share
write_summary $report_dir/eco_vt.txt [concat [list "before the swaps, extracted"] $before $balance_lines [list \
  "after the swaps, same wires" {*}[slack_lines {SS FF}] \
  "rounds $rounds" "swapped_cells [dict size $swapped]" "restored_for_hold $restored" \
  "hold_rounds $hold_rounds" "slowed_cells [dict size $slowed]" \
  "slvt_cells_before $slvt_before" "slvt_cells_after $slvt_after" "slvt_share_pct [format %.1f $share]"]]
