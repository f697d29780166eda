set period 10000

# scan shift clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# stage memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# shift mode holds the test enable at 1
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
if {![info exists ::timing_model]} {
  # Left out of timing models, which would count the driver into every arc.
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# lane state
set_input_delay {*}$outside -max 190 [get_ports lane_in_*]
set_input_delay {*}$outside -min 0 [get_ports lane_in_*]
set_output_delay {*}$outside -max 271 [get_ports lane_out_*]
# The registers that capture these outputs, in the east copies and the top,
# are clocked after this partition's reference, so a negative minimum.
set_output_delay {*}$outside -min -44 [get_ports lane_out_*]

# maintenance bus
set_input_delay {*}$outside -max 462 [get_ports mnt_req_*]
set_input_delay {*}$outside -min 0 [get_ports mnt_req_*]
set_output_delay {*}$outside -max 460 [get_ports mnt_rsp_*]
set_output_delay {*}$outside -min -63 [get_ports mnt_rsp_*]

# core reset
set_input_delay {*}$outside -max 175 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan ports
# In this mode the top gives its scan ports 2000 ps outside, and the scan_in
# and scan_out figures include it. scan_en is held by case analysis here, and
# keeps its functional delay.
set_input_delay {*}$outside -max 496 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 2272 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2375 [get_ports scan_out*]
set_output_delay {*}$outside -min -14 [get_ports scan_out*]
