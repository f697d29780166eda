source flow/common/libraries.tcl
read_libraries -vts {LVT SLVT} -corners {slow} -macros {fakeram7_256x32} \
  -blocks [list [list $::env(TOP_PARTITION_LEF) $::env(TOP_PARTITION_SLOW) $::env(TOP_PARTITION_SLOW)]]
read_verilog $::env(SYNTH)
link_design axim_lpm
write_db $::env(SYNTH_DB)
