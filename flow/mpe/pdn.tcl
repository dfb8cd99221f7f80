source flow/common.tcl
source flow/lib.tcl
source flow/mpe/setup.tcl
set_thread_count 8

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# every instance, tiles and srams included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Rows in the spine, channels, bands and edge columns take M1 rails and M2 followpins, tied
# up to M6 by M5 straps. M6 and M7 straps cover the whole block, and M8 and M9 carry the feed
# from the bumps, whose sites lie on one M9 strap of each rail in every 50 um. Most of the drop
# lies along M7 and M8, so each rail has an M7 strap every 5.4 um and four 2.0 um straps in
# every 50 um on M8 and on M9. The drop run feeds each tile at the middle of its M5 pins, up to
# 5.4 um along a 0.12 um strap from the nearest M6 pair, and the two tile rows' middles lie
# 4.6 um apart in the pairs' 10.8 um pitch, so the pairs stand 2.3 um from each. Over the
# spine's macros M6 carries the west-east routes, which leaves no room for a finer pitch.
define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.89
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 4.0
# 2.0 um is the widest strap that the kit allows on M8 and M9. The last M8 strap ends 0.58 um
# below the north edge, so that the M7 landings of its vias keep the layer's 40 nm end-to-end
# spacing from the node-update pins on M7.
foreach offset {9.5 15.75 22.0 28.25} {
  add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $offset
  add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 23.0 -pitch 50.0 -offset $offset
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen's default V6 and V8 arrays break the via spacing rules, so both get a cut pitch
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles: their M5 straps are their supply pins, met by the M6 straps
define_pdn_grid -name tiles -macro -cells $tile_master -grid_over_boundary
add_pdn_connect -grid tiles -layers {M5 M6}

# srams: M4 supply rails across the array, under M5 straps of their own
define_pdn_grid -name srams -macro -cells $sram_masters -grid_over_boundary
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

# The M7 straps end 80 nm inside the north edge, and the node-update pins on M7 start 11 nm
# above that, inside the layer's 40 nm end-to-end spacing. Each strap end within 0.15 um of
# an edge is drawn back to 0.13 um from it.
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set top_limit [expr {[$die yMax] - [dbu $block 0.13]}]
set bottom_limit [expr {[$die yMin] + [dbu $block 0.13]}]
set trimmed 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      set y0 [$box yMin]
      set y1 [$box yMax]
      if {$y1 <= [$die yMax] - [dbu $block 0.15] && $y0 >= [$die yMin] + [dbu $block 0.15]} {
        continue
      }
      set x0 [$box xMin]
      set x1 [$box xMax]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $m7 $x0 [expr {max($y0, $bottom_limit)}] $x1 [expr {min($y1, $top_limit)}] $type
      incr trimmed
    }
  }
}
puts "pdn: $trimmed M7 strap ends drawn back from the die edge"

check_power_grid -net VDD
check_power_grid -net VSS
require_supplies $block

write_db $build_dir/pdn.odb
