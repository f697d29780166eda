source flow/common/libraries.tcl
source flow/common/scan_stitch.tcl
source flow/common/buffer_tree.tcl
source flow/common/spares.tcl
source flow/lpm_partition/spare_groups.tcl
read_libraries -vts {LVT SLVT} -corners {slow fast} -macros {fakeram_256x64}
read_db build/lpm_partition/3_pdn.odb
set_kit_dont_use
read_sdc constraints/lpm_partition/func.sdc
set_kit_wire_rc

# routing layers
# Signals stay on M2-M6, the partition's own layers, and clocks on M4-M6.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# The test enable reaches every flop, and gets its own tree once they are
# placed. Until then it is held, or its unbuffered paths would steer the placer.
set_dont_touch [get_nets scan_en]
set_case_analysis 0 [get_ports scan_en]
global_placement -timing_driven -routability_driven -density 0.6
unset_case_analysis [get_ports scan_en]
unset_dont_touch [get_nets scan_en]

# spare groups
# They go in after the placer, which would scatter cells with no timing, and
# before the scan enable tree and the chains, which take their flops.
place_spare_groups [partition_spare_groups] scan_en 7.6

# Budget revision 2 leaves scan_en 366 ps inside, against the 400 ps that the
# tree of fanout 4 above the leaves took. A fanout of 8 saves a level. The
# clock gates check their enable at their own clock, which reaches them about
# 150 ps before the flops, so their SE pins join the tree two levels up.
puts "global_place: scan_en tree of [buffer_tree scan_en {BUFx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L} {16 8} {ICG* 2}] buffers"
report_design_area

# scan chains
set chains {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend chains [list scan_in\[$chain\] scan_out\[$chain\]]
}
set lengths [scan_stitch [scan_flops] $chains]
puts "global_place: scan chains of $lengths flops"
global_connect

write_db build/lpm_partition/4_1_global.odb
