source flow/common/libraries.tcl
read_libraries -vts {LVT SLVT} -corners {slow fast} -macros {fakeram_256x64}
read_db build/lpm_partition/4_1_global.odb
set_kit_dont_use
read_sdc constraints/lpm_partition/func.sdc
set_kit_wire_rc
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# A buffer at every port, so that the top sees one known driver and load.
buffer_ports
repair_design
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db build/lpm_partition/4_place.odb

# reports
# Clocks are still ideal: setup is read at the slow corner, hold at the fast one.
file mkdir build/lpm_partition/reports
set report build/lpm_partition/reports/4_place.rpt
file delete $report
report_design_area
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

# address, read and evaluate cycles of the stages
report_checks -path_delay max -scenes slow -to [get_pins {*u_ram/addr_in* *u_ram/ce_in}] -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -scenes slow -from [get_pins *u_ram/clk] -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay max -scenes slow -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# cell counts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create cells 0 buffers 0 inverters 0 flops 0 slvt 0 taps 0 spares 0 area 0.0 spare_area 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict set counts area [expr {[dict get $counts area] + $area}]
  if {[$master isBlock]} {
    continue
  }
  # spares are counted apart
  if {[string match spare_* [$inst getName]]} {
    dict incr counts spares
    dict set counts spare_area [expr {[dict get $counts spare_area] + $area}]
    continue
  }
  if {[string match TAPCELL* $name]} {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if {[string match BUF* $name] || [string match HB* $name]} {
    dict incr counts buffers
  }
  if {[string match INV* $name]} {
    dict incr counts inverters
  }
  if {[string match SDF* $name]} {
    dict incr counts flops
  }
  if {[string match *_SL $name]} {
    dict incr counts slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
dict with counts {
  set line [format "place: %d cells (taps and spares aside), %d buffers, %d inverters, %d scan flops, %d SLVT (%.1f %%), %d taps, %d spare cells, utilization %.2f %% (%.2f %% without spares)" \
    $cells $buffers $inverters $flops $slvt [expr {100.0 * $slvt / $cells}] $taps $spares [expr {100.0 * $area / $core_area}] \
    [expr {100.0 * ($area - $spare_area) / $core_area}]]
}
puts $line
set channel [open $report a]
puts $channel $line
close $channel
