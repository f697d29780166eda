source flow/common/libraries.tcl
source flow/common/port_clock.tcl
source flow/axim_lpm/clocks.tcl
source flow/axim_lpm/reports.tcl
read_libraries -vts {LVT SLVT} -corners {slow fast} -macros {fakeram7_256x32} \
  -blocks [list [list $::env(TOP_PARTITION_LEF) $::env(TOP_PARTITION_SLOW) $::env(TOP_PARTITION_FAST)]]
read_db build/axim_lpm/5_cts.odb
set_kit_dont_use
set ::clock_tree_built 1
read_sdc constraints/axim_lpm/func.sdc
set_propagated_clock [all_clocks]
set_kit_wire_rc

# routing layers, as at placement
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# The long spine and strip nets are kept off the thin lower layers where they
# are critical.
pin_access
global_route -resistance_aware -congestion_report_file build/axim_lpm/reports/6_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# Both trees and the partitions are balanced again on the routed clock nets,
# which the router keeps on the upper layers. Each delay buffer is counted at
# 17 ps, as measured on the tree's root chains at the slow corner. The
# buffers go in outside incremental routing, and the whole design is routed
# again after them.
balance_clocks [view_clock_latency $::env(TOP_PARTITION_SLOW) max] BUFx12f_ASAP7_75t_L 4 17.0
detailed_placement
global_route -resistance_aware -congestion_report_file build/axim_lpm/reports/6_grt_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 6_grt_before_repair

# Repair on the routed parasitics, then a whole new route. Incremental routing
# stopped on an edge usage underflow (GRT-0228) during the repair.
# Sign-off on the extracted layout (T8) read setup 34 ps, hold 18 ps and slew
# up to 38 % worse than this repair's estimate left them, on the long spine
# nets, so the margins cover those gaps. A second electrical pass takes the
# nets of the hold buffers.
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 100
repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 25 -setup_margin 0 -max_buffer_percent 60 -verbose

# In C3 the hold repair stalled for 2,000 iterations on one key input, then
# kept 807 of its 3,073 buffers and stopped 29 ps short of the margin, so a
# second call takes up what the first left.
repair_timing -hold -hold_margin 25 -setup_margin 0 -max_buffer_percent 60 -verbose
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 100
detailed_placement
check_placement -verbose
global_connect
global_route -resistance_aware -congestion_report_file build/axim_lpm/reports/6_grt_congestion_repair.rpt -verbose

# ASAP7 has no antenna rules, so there is nothing to repair
check_antennas

estimate_parasitics -global_routing
write_db build/axim_lpm/6_grt.odb
report_stage_timing 6_grt
