source flow/common.tcl
source flow/lib.tcl
source flow/$::env(LEVEL)/setup.tcl
source flow/backend.tcl
set_thread_count 8

read_db $build_dir/eco_vt.odb
read_corners {SS FF}
set block [ord::get_db_block]
set report_dir $build_dir/report

set ::clock_tree_built 1
read_constraints $sdc_func
set_propagated_clock [all_clocks]

# Fill in every threshold flavour, since a filler must match the implant of its neighbours.
filler_placement [lmap tag $vt_tags {format FILLER*_ASAP7_75t_%s $tag}]
global_connect
check_placement -verbose

# Extraction drops the router's patches from the database in memory, so the database and
# the DEF are written first.
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
write_def $build_dir/final.def

# parasitics, one rule set for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final.spef
}
# the port delays against each corner's own mean, as sign-off times them
set reference_lines [tighten_port_references]

set timing_report $report_dir/final_timing.rpt
tee -quiet -file $timing_report {report_checks -path_delay max -scenes SS -group_path_count 10 -fields {slew cap fanout} -digits 1}
tee -quiet -append -file $timing_report {report_checks -path_delay min -scenes FF -group_path_count 10 -digits 1}
tee -quiet -append -file $timing_report {report_check_types -max_slew -max_capacitance -max_fanout -violators}

set placed {}
foreach inst [standard_cells $block] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    lappend placed $inst
  }
}
write_summary $report_dir/final.txt [concat [slack_lines {SS FF}] $reference_lines [list \
  "cells [llength [logic_cells $block]]" \
  "cell_area_um2 [format %.1f [master_area $block [logic_cells $block]]]" \
  "utilization_pct [format %.1f [expr {100.0 * [master_area $block $placed] / [core_area $block]}]]" \
]]
