# usage: sta -no_init -exit scripts/flat_timing.tcl, with the FLAT_* variables of flow/checks.mk
source flow/common.tcl
source flow/lib.tcl
source flow/mpe/setup.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set out_dir [setting FLAT_OUT build/flat]
set no_parasitics [setting FLAT_NO_PARASITICS 0]
file mkdir $out_dir

# each mode and corner in a session of its own
if {![info exists ::env(FLAT_MODE)]} {
  set modes [setting FLAT_MODES {func shift}]
  set corners [setting FLAT_CORNERS {SS FF}]
  set figures {}
  set reasons {}
  foreach mode $modes {
    foreach corner $corners {
      set name ${mode}_[string tolower $corner]
      file delete $out_dir/$name.result
      set ::env(FLAT_MODE) $mode
      set ::env(FLAT_CORNER) $corner
      puts "flat timing: $mode mode at $corner, log in $out_dir/$name.log"
      catch {exec sta -no_init -no_splash -threads 4 -exit [info script] >& $out_dir/$name.log}
      set line ""
      if {[file exists $out_dir/$name.result]} {
        set channel [open $out_dir/$name.result]
        set line [string trim [read $channel]]
        close $channel
      }
      if {![regexp {^(\S+) (\S+) (PASS|FAIL) setup (\S+) hold (\S+)(?:; (.*))?$} $line -> - - verdict setup hold reason]} {
        set verdict FAIL
        set setup n/a
        set hold n/a
        set reason "the session stopped, see $out_dir/$name.log"
      }
      puts "  $verdict: setup $setup ps, hold $hold ps[expr {$reason eq "" ? "" : "; $reason"}]"
      lappend figures "$mode $corner setup $setup hold $hold"
      if {$verdict ne "PASS"} {
        lappend reasons {*}[split [string map {"; " \n} $reason] \n]
      }
    }
  }
  if {$modes ne {func shift} || $corners ne {SS FF}} {
    lappend reasons "not every mode and corner was timed"
  }
  set verdict [expr {[llength $reasons] ? "FAIL" : "PASS"}]
  set line "flat timing $verdict: [join $figures {, }] (ps)[expr {[llength $reasons] ? "; [join [lsort -unique $reasons] {; }]" : ""}]"
  set channel [open $out_dir/summary.txt w]
  puts $channel $line
  close $channel
  puts $line
  exit [expr {$verdict ne "PASS"}]
}

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set name ${mode}_[string tolower $corner]
set report_path $out_dir/$name.txt
set result_path $out_dir/$name.result
set report [list "Flat timing of mpe with its eight tiles, $mode mode, $corner corner" ""]

proc note {line} {
  lappend ::report $line
  puts $line
}

proc finish {setup hold reasons} {
  set verdict [expr {[llength $reasons] ? "FAIL" : "PASS"}]
  set line "$::mode $::corner $verdict setup $setup hold $hold[expr {[llength $reasons] ? "; [join $reasons {; }]" : ""}]"
  note ""
  note "result: $line"
  set channel [open $::report_path w]
  puts $channel [join $::report \n]
  close $channel
  set channel [open $::result_path w]
  puts $channel $line
  close $channel
  exit [expr {$verdict ne "PASS"}]
}

proc give_up {reason {log ""}} {
  foreach line [lrange [split [string trim $log] \n] 0 19] {
    note "  $line"
  }
  finish n/a n/a [list $reason]
}

# A command that prints a warning or an error stops the session.
proc quiet {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    give_up "$what failed: $message" $log
  }
  if {[regexp -line {^(Warning|Error)\M.*$} $log line]} {
    give_up "$what: $line" $log
  }
  return $log
}

proc captured {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set log [sta::redirect_string_end]
  if {$failed} {
    give_up "[lindex $command 0] failed: $message" $log
  }
  return $log
}

# The tile's parasitics go on each copy. A flat layout's SPEF may name its divider |, because
# slashes are then part of names, so the timer's own divider follows the file while it reads.
proc read_parasitics {path args} {
  set channel [open $path]
  set divider /
  while {[gets $channel line] >= 0 && ![string match {\*NAME_MAP*} $line] && ![string match {\*D_NET*} $line]} {
    regexp {^\*DIVIDER\s+(\S)} $line -> divider
  }
  close $channel
  sta::set_path_divider $divider
  quiet "reading $path $args" [list read_spef {*}$args $path]
  sta::set_path_divider /
}

# inputs
set top_netlist [setting FLAT_TOP_NETLIST build/signoff/mpe/layout/final.v]
set tile_netlist [setting FLAT_TILE_NETLIST build/signoff/mpe_tile/layout/final.v]
set top_spef [setting FLAT_TOP_SPEF_DIR build/signoff/mpe/parasitics]/$corner.spef
set tile_spef [setting FLAT_TILE_SPEF_DIR build/signoff/mpe_tile/parasitics]/$corner.spef
set sdc constraints/mpe.$mode.sdc
set inputs [list $top_netlist $tile_netlist $sdc]
if {!$no_parasitics} {
  lappend inputs $top_spef $tile_spef
}
foreach path $inputs {
  if {![file isfile $path]} {
    give_up "no file $path"
  }
}
note "top netlist:   $top_netlist"
note "tile netlist:  $tile_netlist"
note "constraints:   $sdc"
if {$no_parasitics} {
  note "parasitics:    none (no parasitics), clocks ideal"
} else {
  note "parasitics:    $top_spef, and $tile_spef on each tile, clocks propagated"
}

# liberty
# A clock gate whose SE is held at 1 (shift mode) passes no rising edge in OpenSTA, because the
# condition on its falling-only arc then disables the default arc. The sequential files are read
# from copies without that condition, so that the registers behind the gates are timed.
suppress_msg 1212
set liberty_dir $out_dir/liberty
file mkdir $liberty_dir
foreach path [concat $liberty($corner) $sram_liberty] {
  if {[file extension $path] eq ".lib"} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      set path $liberty_dir/[file tail $path]
      set channel [open $path w]
      puts -nonewline $channel $text
      close $channel
    }
  }
  read_liberty $path
}

# netlists
quiet "reading $tile_netlist" [list read_verilog $tile_netlist]
quiet "reading $top_netlist" [list read_verilog $top_netlist]
quiet "linking mpe" {link_design mpe}

set tiles [get_cells -quiet -filter "ref_name == $tile_master" *]
if {[llength $tiles] != 8} {
  give_up "the top holds [llength $tiles] instances of $tile_master, not 8"
}
set tile_prefixes {}
set tile_cells {}
foreach tile $tiles {
  set path [get_full_name $tile]
  if {![get_property $tile is_hierarchical]} {
    give_up "$path is not linked to the tile netlist"
  }
  lappend tile_prefixes $path/
  lappend tile_cells [llength [get_cells -quiet $path/*]]
}
if {[lindex [lsort -integer $tile_cells] 0] == 0 || [llength [lsort -unique $tile_cells]] != 1} {
  give_up "the tiles hold [join $tile_cells {, }] cells"
}
note "instances:     [lindex $tile_cells 0] in each tile, [llength [get_cells -hierarchical *]] in all"

# parasitics
if {!$no_parasitics} {
  read_parasitics $top_spef
  foreach tile $tiles {
    read_parasitics $tile_spef -path [get_full_name $tile]
  }

  # A port or pin that drives nothing has no wire to extract, so it counts only when loaded.
  set log [quiet "parasitic annotation" {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers\.\n((?: [^\n]*\n)*)} $log -> unannotated listed]} {
    give_up "parasitic annotation: no count of unannotated drivers" $log
  }
  set partial 0
  regexp {Found (\d+) partially unannotated drivers} $log -> partial
  set loaded {}
  set unloaded 0
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set driver [get_ports -quiet $name]
    if {$driver eq ""} {
      set driver [get_pins -quiet [string map {\\ {}} $name]]
    }
    if {$unannotated > 1000 || $driver eq "" || [llength [get_fanout -from $driver -pin_levels 1]] > 1} {
      lappend loaded $name
    } else {
      incr unloaded
    }
  }
  if {[llength $loaded] != $unannotated - $unloaded} {
    give_up "parasitic annotation: $unannotated unannotated drivers, [expr {[llength $loaded] + $unloaded}] listed" $log
  }
  if {[llength $loaded] || $partial} {
    give_up "[llength $loaded] loaded nets without parasitics and $partial with some pins unannotated" $log
  }
  note "annotation:    every loaded net (drivers without a load, left out: $unloaded)"
  set ::clock_tree_built 1
}

# constraints
# The top's sign-off counts its port budgets from the mean clock arrival at its own registers,
# since the tiles are blocks there. Flat, the tiles' registers would join that mean and move
# every top port's budget, so the copy read here leaves them out.
proc in_tile {pin} {
  set name [get_full_name $pin]
  foreach prefix $::tile_prefixes {
    if {[string equal -length [string length $prefix] $prefix $name]} {
      return 1
    }
  }
  return 0
}
set helper "source /opt/signoff/sdc.tcl"
set text [file_text $sdc]
set at [string first $helper $text]
if {$at < 0} {
  give_up "no line '$helper' in $sdc"
}
set at [expr {$at + [string length $helper]}]
set patch {
rename ::clock_arrival::latencies ::clock_arrival::all_latencies
proc ::clock_arrival::latencies {{skip {}}} {
  set found {}
  dict for {clock pins} [::clock_arrival::all_latencies $skip] {
    dict for {pin corners} $pins {
      if {![in_tile $pin]} {
        dict set found $clock $pin $corners
      }
    }
  }
  return $found
}}
set text [string range $text 0 [expr {$at - 1}]]$patch[string range $text $at end]
set flat_sdc $out_dir/[file rootname [file tail [info script]]]_$mode.sdc
set channel [open $flat_sdc w]
puts -nonewline $channel $text
close $channel
note "port budgets:  from the top's own registers ($flat_sdc)"
quiet "reading $sdc" [list read_sdc $flat_sdc]
set_operating_conditions -analysis_type on_chip_variation
if {!$no_parasitics} {
  set_propagated_clock [all_clocks]

  # The SDC's arrival queries built reduced wire models before its port loads were set, and
  # those models are kept until the parasitics are read again.
  read_parasitics $top_spef
  foreach tile $tiles {
    read_parasitics $tile_spef -path [get_full_name $tile]
  }
}
set log [quiet "check_setup" {check_setup -verbose}]
if {[string trim $log] ne ""} {
  give_up "check_setup is not clean" $log
}

# worst slack of the whole block
proc worst_ends {args} {
  return [find_timing_paths {*}$args -sort_by_slack -group_path_count 10 -endpoint_path_count 1]
}

proc slack_ps {path_end} {
  return [format %.1f [get_property $path_end slack]]
}

# one full path, with the hierarchical pins where it crosses a tile's boundary
proc path_text {path_end} {
  sta::set_report_path_format full_clock_expanded
  sta::set_report_path_fields 0 1 0 1 1 1 0 0
  sta::set_report_path_digits 1
  return [split [string trimright [captured [list sta::report_path_end $path_end]]] \n]
}

proc end_line {path_end} {
  return [format "%9s  %s -> %s" [slack_ps $path_end] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
}

set worst {}
set block_details {}
foreach delay {max min} {
  set ends [worst_ends -path_delay $delay]
  if {![llength $ends]} {
    give_up "no timed path for $delay delay"
  }
  dict set worst $delay [slack_ps [lindex $ends 0]]
  lappend block_details "" "whole block, [dict get {max setup min hold} $delay], worst endpoints:"
  foreach path_end [lrange $ends 0 9] {
    lappend block_details [end_line $path_end]
  }
}
note ""
note "worst setup slack   [dict get $worst max] ps"
note "worst hold slack    [dict get $worst min] ps"
note [string trim [captured {report_tns -digits 1}]]

# paths across the tile boundary
set top_registers {}
set tile_registers {}
foreach cell [all_registers -cells] {
  set inside 0
  foreach prefix $tile_prefixes {
    if {[string equal -length [string length $prefix] $prefix [get_full_name $cell]]} {
      set inside 1
      break
    }
  }
  if {$inside} {
    lappend tile_registers $cell
  } else {
    lappend top_registers $cell
  }
}
set tile_inputs [get_pins -of_objects $tiles -filter "direction == input"]
set tile_outputs [get_pins -of_objects $tiles -filter "direction == output"]

# Two -through lists cannot both match one wire, and a bus bit runs from one tile straight into
# the next, so paths between tiles are found from the tiles' registers instead.
set crossings [list \
  "top to tile" [list -from [concat [all_inputs] $top_registers] -through $tile_inputs] \
  "tile to top" [list -through $tile_outputs -to [concat [all_outputs] $top_registers]] \
  "tile to tile" [list -from $tile_registers -through $tile_inputs] \
]

note ""
note [format "%-14s %10s %10s" "crossing" "setup ps" "hold ps"]
set details $block_details
foreach {crossing options} $crossings {
  set row {}
  foreach delay {max min} {
    set ends [worst_ends {*}$options -path_delay $delay]
    if {![llength $ends]} {
      give_up "no timed path from $crossing for $delay delay"
    }
    lappend row [slack_ps [lindex $ends 0]]
    lappend details "" "$crossing, [dict get {max setup min hold} $delay], worst endpoints:"
    foreach path_end [lrange $ends 0 9] {
      lappend details [end_line $path_end]
    }
    lappend details "" {*}[path_text [lindex $ends 0]]
  }
  note [format "%-14s %10s %10s" $crossing {*}$row]
}
foreach line $details {
  lappend report $line
}

# verdict
set reasons {}
if {[dict get $worst max] < 0} {
  lappend reasons "negative setup slack"
}
if {[dict get $worst min] < 0} {
  lappend reasons "negative hold slack"
}
if {$no_parasitics} {
  lappend reasons "no parasitics"
}
finish [dict get $worst max] [dict get $worst min] $reasons
