source flow/common/libraries.tcl
source flow/common/spares.tcl
source flow/common/port_clock.tcl
source flow/lpm_partition/reports.tcl
read_libraries -vts {LVT SLVT} -corners {slow fast} -macros {fakeram_256x64}
read_db build/lpm_partition/7_eco.odb
set ::clock_tree_built 1
read_sdc constraints/lpm_partition/func.sdc
set_propagated_clock [all_clocks]

# Nets named like an instance stop Verilog readers: the scan enable tree and
# the macro clock buffers give both one name, so the nets take a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
  }
}

# Every row is filled, in the threshold of the cells beside each gap. Decap
# cells are left out, since after routing they can come too close to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
# Spare flops are held only now. The tree builder stops on a dont_touch
# sink (ODB-0370), and the hold repair on a dont_touch load (RSZ-3009).
hold_spare_flops
write_db build/lpm_partition/final.odb
write_def build/lpm_partition/final.def

# extracted parasitics, once the database is written, since extraction drops the router's patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/lpm_partition/final.spef
read_spef -corner slow build/lpm_partition/final.spef
read_spef -corner fast build/lpm_partition/final.spef
report_stage_timing 8_final
