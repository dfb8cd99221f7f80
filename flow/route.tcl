source flow/common.tcl
source flow/lib.tcl
source flow/$::env(LEVEL)/setup.tcl

# Detailed routing along the guides that the global-route stage (groute.tcl) stored in its
# database, which it writes only from no overflow and setup nearly met. A stage of its own,
# so that a detailed route that is cut short restarts from the global routes. The thread count
# is the command line's (flow/backend.mk).
read_db $build_dir/groute.odb
set report_dir $build_dir/report

set start [clock seconds]
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 5 -verbose 1
set detail_seconds [expr {[clock seconds] - $start}]

write_db $build_dir/route.odb

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set violations [regexp -all -line {^\s*violation type:} [file_text $report_dir/route_drc.rpt]]
}
write_summary $report_dir/route.txt [concat [split [string trim [file_text $report_dir/groute.txt]] \n] [list \
  "detailed route $detail_seconds s" \
  "drc_violations $violations" \
]]
