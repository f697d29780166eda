source flow/common/libraries.tcl
source flow/common/spares.tcl
source flow/common/port_clock.tcl
source flow/axim_lpm/clocks.tcl
source flow/axim_lpm/reports.tcl
read_libraries -vts {LVT SLVT} -corners {slow fast} -macros {fakeram7_256x32} \
  -blocks [list [list $::env(TOP_PARTITION_LEF) $::env(TOP_PARTITION_SLOW) $::env(TOP_PARTITION_FAST)]]
read_db build/axim_lpm/7_eco.odb
set_kit_dont_use
set ::clock_tree_built 1
read_sdc constraints/axim_lpm/func.sdc
set_propagated_clock [all_clocks]

# Nets named like an instance stop Verilog readers. The flow names inserted
# buffers' nets apart from the buffers; this catches any that still share one.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "final: $renamed nets renamed apart from an instance of the same name"

# Every row is filled. Decap cells are left out, since after routing they can
# come too close to the wires. The keep-outs under the supply via stacks go
# first: they are meant for cells with pins, and rows left open under them
# split the n-wells into pieces without a tap (1,078 in C3's sign-off).
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
# Spare flops are held only now. The tree builder stops on a dont_touch
# sink (ODB-0370), and the hold repair on a dont_touch load (RSZ-3009).
hold_spare_flops
write_db build/axim_lpm/final.odb
write_def build/axim_lpm/final.def

# extracted parasitics, once the database is written, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/axim_lpm/final.spef
read_spef -corner slow build/axim_lpm/final.spef
read_spef -corner fast build/axim_lpm/final.spef
report_stage_timing 8_final
