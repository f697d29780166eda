source flow/common/libraries.tcl
source flow/common/scan_stitch.tcl
source flow/common/buffer_tree.tcl
source flow/common/spares.tcl
source flow/axim_lpm/spare_groups.tcl
read_libraries -vts {LVT SLVT} -corners {slow} -macros {fakeram7_256x32} \
  -blocks [list [list $::env(TOP_PARTITION_LEF) $::env(TOP_PARTITION_SLOW) $::env(TOP_PARTITION_FAST)]]
read_db build/axim_lpm/3_pdn.odb
set_kit_dont_use
set_kit_wire_rc
read_sdc constraints/axim_lpm/func.sdc

# routing layers
# Signals may use M2-M7, clocks M4-M7. M8 and M9 carry the supply mesh.
set_routing_layers -signal M2-M7 -clock M4-M7

# global placement
# A first pass without the pins places the logic, the pins then follow it
# within their edge regions, and a second pass settles the logic to them.
set density 0.6
global_placement -skip_io -density $density
source flow/axim_lpm/pins.tcl

# spare groups
# They join the scan enable tree and the chains below. They are held fixed
# through the timing-driven pass, which would scatter cells with no timing,
# and legalized with the rest.
place_spare_groups [top_spare_groups] scan_en 4.4
proc spare_status {status} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setPlacementStatus $status
    }
  }
}
spare_status FIRM

# scan enable
# The top's own flops get a fanout tree by location, built before the
# timing-driven pass, which would string their buffers one after another
# across the die. The partitions' pins get a branch of their own, driven
# from the port next to the tree, which the repair below spaces along the
# spine.
set block [ord::get_db_block]
set enable [[$block findBTerm scan_en] getNet]
set branch [odb::dbNet_create $block scan_en_partitions_net]
foreach iterm [$enable getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "lpm_partition"} {
    $iterm disconnect
    $iterm connect $branch
  }
}
puts "place: scan_en tree of [buffer_tree scan_en {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {16 4}] buffers"
set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] scan_en_partitions]
[$driver findITerm A] connect $enable
[$driver findITerm Y] connect $branch
set port_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$driver setLocation [$port_box xMax] [$port_box yMin]
$driver setPlacementStatus PLACED
global_placement -density $density -timing_driven -routability_driven
spare_status PLACED

# reset registers
# The core reset register goes to the rst_n port, and each partition's reset
# register, with the inverter after its QN output, to that partition's rst_n
# pin, just outside its spine edge beyond the macro halo. Legalization then
# moves them no more than a few sites.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "place: net [$net getName] has no driver"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_rows 4
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "lpm_partition"} {
    continue
  }
  set pin [$partition findITerm rst_n]
  set chain [list [driver_of [$pin getNet]]]
  while {[regexp {^(INV|BUF)} [[[lindex $chain end] getMaster] getName]]} {
    lappend chain [driver_of [[[lindex $chain end] findITerm A] getNet]]
  }
  if {![string match SDF* [[[lindex $chain end] getMaster] getName]]} {
    error "place: [$partition getName]/rst_n is driven by [[lindex $chain end] getName], not a register"
  }
  set pin_box [$pin getBBox]
  set box [$partition getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
    set y [expr {[$box yMin] - ($halo_rows + 1) * $row_height}]
  } else {
    set y [expr {[$box yMax] + $halo_rows * $row_height}]
  }
  foreach inst $chain {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  puts [format "place: %s beside %s/rst_n at %.3f %.3f" [[lindex $chain end] getName] [$partition getName] \
    [expr {double($x) / [$block getDbUnitsPerMicron]}] [expr {double($y) / [$block getDbUnitsPerMicron]}]]
}
set port_box [[lindex [[$block findBTerm rst_n] getBPins] 0] getBBox]
set core_register {}
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    lappend core_register [$iterm getInst]
  }
}
if {[llength $core_register] != 1} {
  error "place: rst_n reaches [llength $core_register] registers, not one"
}
[lindex $core_register 0] setLocation [$port_box xMax] [$port_box yMin]
[lindex $core_register 0] setPlacementStatus PLACED

# scan chains
# Three chains in the core domain and one in the register domain, stitched by
# location. The partitions' chains pass through the top in the RTL. The core
# chains share the west strip by height, and the one through the middle, next
# to the spine, also takes the formatters' flops, so that only it crosses to
# the east strip and back. The flops of a domain are looked up through the
# timer, whose names carry no escapes.
proc domain_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}
set east_edge 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lpm_partition"} {
    set east_edge [expr {max($east_edge, [[$inst getBBox] xMax])}]
  }
}
set core_flops [domain_flops clk]
set west_flops {}
set east_flops {}
foreach inst $core_flops {
  set box [$inst getBBox]
  if {[$box xMin] > $east_edge} {
    lappend east_flops $inst
  } else {
    lappend west_flops [list $inst [expr {[$box yMin] + [$box yMax]}]]
  }
}
set west_flops [lmap entry [lsort -integer -index 1 $west_flops] {lindex $entry 0}]
set middle_count [expr {max(0, [llength $core_flops] / 3 - [llength $east_flops])}]
set south_count [expr {([llength $west_flops] - $middle_count) / 2}]
set south_flops [lrange $west_flops 0 [expr {$south_count - 1}]]
set middle_flops [lrange $west_flops $south_count [expr {$south_count + $middle_count - 1}]]
set north_flops [lrange $west_flops [expr {$south_count + $middle_count}] end]
set lengths [scan_stitch $north_flops {{scan_in[16] scan_out[16]}}]
lappend lengths {*}[scan_stitch [concat $middle_flops $east_flops] {{scan_in[17] scan_out[17]}}]
lappend lengths {*}[scan_stitch $south_flops {{scan_in[18] scan_out[18]}}]
lappend lengths {*}[scan_stitch [domain_flops reg_clk] {{scan_in[19] scan_out[19]}}]
puts "place: chains 16 to 19 of $lengths flops, [llength $east_flops] of them in the east strip"

# port buffers
# Every input port that switches gets a buffer of its own at the pin, after the
# chains are stitched to their ports (sign-off's port_buffers found 40 AXI
# inputs meeting logic directly in T8). Clock inputs, and inputs held by case
# analysis, are left out by the command. Every output gets one too: in T10 the
# chains' last flops and the partitions' scan_out pins drove nine scan_out
# ports directly.
buffer_ports -inputs
buffer_ports -outputs


# legal placement, electrical and setup repair
# The top has nets of 200 um and more along the spine and across the
# partitions, which the repair otherwise leaves on one driver as long as the
# slew limit holds. In C3 one scan_in net ran 394 ps on one wire to an east
# partition, over the port's budget, and OR inputs of the read data were
# still over the slew limit after routing. Repeaters go in every 100 um.
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length 100
repair_timing -setup
repair_design -max_wire_length 100
detailed_placement
check_placement -verbose
report_design_area

# timing at SS, ideal clocks
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -group_path_count 10 -endpoint_path_count 1 -format end

proc report_interface {title args} {
  puts "place: $title"
  report_checks {*}$args -group_path_count 3 -fields {slew cap fanout} -format full_clock
}
report_interface "key lanes to ingress" -from [get_ports {key0_* key1_*}]
report_interface "ingress to the west partitions" -to [get_pins u_lane*_west/lane_in_*]
report_interface "lane state across the west-east channel" -through [get_pins u_lane*_west/lane_out_*] \
  -to [get_pins u_lane*_east/lane_in_*]
report_interface "east partitions to the formatters" -through [get_pins u_lane*_east/lane_out_*]
report_interface "results to the east edge" -to [get_ports {res0_* res1_*}]
report_interface "maintenance requests along the spine" -to [get_pins u_lane*/mnt_req_*]
report_interface "maintenance responses along the spine" -through [get_pins u_lane*/mnt_rsp_*]
report_interface "reset and scan into the partitions" -to [get_pins {u_lane*/rst_n u_lane*/scan_en u_lane*/scan_in*}]
report_interface "reg_clk to clk" -from [get_clocks reg_clk] -to [get_clocks clk]
report_interface "clk to reg_clk" -from [get_clocks clk] -to [get_clocks reg_clk]
puts "place: hold, worst paths"
report_checks -path_delay min -group_path_count 5 -format full_clock

write_db build/axim_lpm/4_place.odb
