source flow/common/libraries.tcl
read_libraries -vts {LVT SLVT} -corners {slow fast} -macros {fakeram7_256x32} \
  -blocks [list [list $::env(TOP_PARTITION_LEF) $::env(TOP_PARTITION_SLOW) $::env(TOP_PARTITION_FAST)]]
set eco_build $::env(ECO_BUILD)
read_db $eco_build/eco.odb
set_kit_dont_use
set ::clock_tree_built 1
read_sdc constraints/axim_lpm/func.sdc
set_propagated_clock [all_clocks]
set_kit_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7
read_spef -corner slow $eco_build/eco.spef
read_spef -corner fast $eco_build/eco.spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source eco/common.tcl
timing_summary extracted

# cells of 1.1, by the start database
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_DB)
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  set in_start([$inst getName]) 1
}

remove_fillers
global_route -start_incremental
take_start_state

# Only the change's own cells are sized here, and a cell of 1.1 keeps its
# size. The resizer stops on a buffer that it cannot put before a held pin
# (RSZ-3006), so this round sizes and swaps thresholds only.
set held {}
foreach inst [$block getInsts] {
  if {[info exists in_start([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
repair_timing -setup -setup_margin 20 -skip_gate_cloning -skip_buffering -skip_buffer_removal -verbose
foreach inst $held {
  $inst setDoNotTouch 0
}

# A threshold swap keeps the cell's outline and pins, so a cell of 1.1 may
# take one and keep its place and its wires.
repair_timing -setup -setup_margin 20 -sequence vt_swap -verbose
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 2 -verbose

# partition outputs at their budgets
# The per-context check holds the top to each output's minimum delay in both
# modes, which asks more than the view's own arc (E12 missed by 1.1 ps at
# u_lane1_west mnt_rsp_rd_data[3] in shift, with 27 ps of hold slack in the
# top). A second hold repair sees every output of the four copies at the
# earliest time that its budget allows, and the arcs go back after.
set budget_earliest {}
foreach file $::env(BUDGET_ARCS) {
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] port edge time
    if {![dict exists $budget_earliest $port $edge] || $time < [dict get $budget_earliest $port $edge]} {
      dict set budget_earliest $port $edge $time
    }
  }
  close $channel
}
set copies [get_cells -filter "ref_name == lpm_partition" *]
if {![llength $copies] || ![dict size $budget_earliest]} {
  puts "eco: no partition copies or no budget arcs"
  exit 1
}

# The top's early derate applies to an assigned arc too, so the arcs are
# scaled by the derate that one of them is seen to get.
proc assign_budget_arcs {scale} {
  global budget_earliest copies
  dict for {port edges} $budget_earliest {
    dict for {edge time} $edges {
      foreach copy $copies {
        sta::set_assigned_delay -cell -min -corner fast -$edge -from [get_pins [get_full_name $copy]/clk] \
          -to [get_pins [get_full_name $copy]/$port] [expr {$time / $scale}]
      }
    }
  }
}
assign_budget_arcs 1.0
set probe_copy [get_full_name [lindex $copies 0]]
set probe_port [lindex [dict keys $budget_earliest] 0]
set probe_edge [lindex [dict keys [dict get $budget_earliest $probe_port]] 0]
set scale [expr {([get_property [get_pins $probe_copy/$probe_port] arrival_min_$probe_edge]
  - [get_property [get_pins $probe_copy/clk] arrival_min_rise]) / [dict get $budget_earliest $probe_port $probe_edge]}]
puts [format "eco: partition outputs at their budgets, arcs scaled by %.3f" $scale]
assign_budget_arcs $scale
timing_summary "budgets before"
repair_timing -hold -hold_margin 2 -setup_margin 0 -max_buffer_percent 2 -verbose
timing_summary "budgets after"
sta::remove_delay_slew_annotations
legalize_changed
check_placement -verbose
global_connect
timing_summary repaired

set touched_count [route_changes repair]
count_against_start $touched_count
write_db $eco_build/repaired.odb
