source flow/common/libraries.tcl
source flow/common/macro_clock.tcl
source flow/common/port_clock.tcl
source flow/axim_lpm/clocks.tcl
source flow/axim_lpm/reports.tcl
read_libraries -vts {LVT SLVT} -corners {slow fast} -macros {fakeram7_256x32} \
  -blocks [list [list $::env(TOP_PARTITION_LEF) $::env(TOP_PARTITION_SLOW) $::env(TOP_PARTITION_FAST)]]
read_db build/axim_lpm/4_place.odb
set_kit_dont_use
read_sdc constraints/axim_lpm/func.sdc
set_kit_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# register trees
# The partitions and the free-map SRAM come off the clock first, or the tree
# builder gives them a macro tree of its own.
set detached [detach_macro_clocks clk]
set memory_clock {}
set partition_clocks {}
foreach pair $detached {
  if {[[[[lindex $pair 0] getInst] getMaster] getName] eq "lpm_partition"} {
    lappend partition_clocks [lindex $pair 0]
  } else {
    lappend memory_clock $pair
  }
}
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets
hang_memory_clock $memory_clock clk
registers_off_branches
set_propagated_clock [all_clocks]
estimate_parasitics -placement
equalize_leaves clk BUFx12f_ASAP7_75t_L 10 8

# partition clock pins
lassign [feed_partitions $partition_clocks clk BUFx12f_ASAP7_75t_L 60.0] west_driver east_driver
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# balance
# The west pair is held back to the east pair, then the partitions' flops,
# which sit the view's latency after their pins, and both register trees to
# the latest of them. Delays are built of the tree's own buffer, so that they
# scale with it between the corners.
set delay_cell BUFx12f_ASAP7_75t_L
set west_pins [get_pins {u_lane0_west/clk u_lane1_west/clk}]
set east_pins [get_pins {u_lane0_east/clk u_lane1_east/clk}]
set added [hold_back $west_driver $delay_cell $west_pins [mean_pin_arrival $east_pins max] 4]
puts "cts: west partition clock held back by $added buffers"
set latency [view_clock_latency $::env(TOP_PARTITION_SLOW) max]
balance_clocks $latency $delay_cell 4
detailed_placement

# Port budgets count from the mean clock arrival, which the tree has now set.
set ::clock_tree_built 1
read_sdc constraints/axim_lpm/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers at the ports are held within 12 ps of the mean, well inside the
# sign-off window of 30 ps, since the routed clock nets move them a little.
for {set round 0} {$round < 3 && [delay_early_port_leaves 12] > 0} {incr round} {
  detailed_placement
  estimate_parasitics -placement
}
write_db build/axim_lpm/5_1_tree.odb
report_stage_timing 5_1_tree

# Setup only: hold is repaired at global route, on the routed clock nets. On
# placement parasitics the key registers read about 20 ps later at FF than
# they are, which cost 1,128 hold buffers and 11 ps of setup.
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db build/axim_lpm/5_cts.odb

report_stage_timing 5_cts
