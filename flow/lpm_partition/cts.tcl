source flow/common/libraries.tcl
source flow/common/macro_clock.tcl
source flow/common/port_clock.tcl
source flow/lpm_partition/reports.tcl
read_libraries -vts {LVT SLVT} -corners {slow fast} -macros {fakeram_256x64}
read_db build/lpm_partition/4_place.odb
set_kit_dont_use
read_sdc constraints/lpm_partition/func.sdc
set_kit_wire_rc
set_routing_layers -signal M2-M6 -clock M4-M6

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average of 51 ohm/um.
set_wire_rc -clock -layer M5

# clock tree
set detached [detach_macro_clocks clk]
# The H-tree stops splitting once a branch has fewer than 15 leaves. With
# the builder's own clustering the register tree had 27 or 28 leaves, so one
# level, and each branch buffer drove half the block (P12). Clusters of at most
# 12 give the 413 register-tree sinks over 30 leaves and a second level.
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 50 -repair_clock_nets

# clock repeaters
# The clock net repair leaves a repeater where it splits the net, which put
# one at the foot of the west edge driving leaves up to its top, and their
# port registers 60 ps late (P9). Each goes to the centroid of its driver and
# its loads.
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm Y]
  if {![string match wire* [$inst getName]] || $output eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set points {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend points [[$iterm getInst] getLocation]
    }
  }
  set x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points]))}]
  puts [format "clock repeater: %s to the centroid of %d pins" [$inst getName] [llength $points]]
  $inst setLocation $x $y
}
regroup_clock_tree clk 25
attach_stray_loads 50
puts "cts: [attach_branch_registers] registers moved from branch nets to leaves"
hang_macro_clocks $detached clk
detailed_placement

# Port budgets count from the mean clock arrival, which the tree has now set.
set ::clock_tree_built 1
read_sdc constraints/lpm_partition/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers at the ports are held within 12 ps of the mean, well inside the
# sign-off window of 30 ps, since the routed clock nets move them a little.
for {set round 0} {$round < 3 && [delay_early_port_leaves 12] > 0} {incr round} {
  detailed_placement
  estimate_parasitics -placement
}
write_db build/lpm_partition/5_1_tree.odb
report_stage_timing 5_1_tree

# timing repair
# The hold margin covers the few picoseconds that flat timing loses against
# the partition alone. Scan hops between gated branches, and the SRAM inputs
# with their 50 ps of hold, take most of the hold buffers: about 3,800, near
# the cap of 20 % that the first layout used, so the cap is 30 %. At a 14 ps
# margin the repair needed more than 4,150 and stopped (RSZ-0060).
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 8 -setup_margin 0 -max_buffer_percent 30 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db build/lpm_partition/5_cts.odb

report_stage_timing 5_cts
