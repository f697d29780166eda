# The register file's command gate reads rst_n itself, next to the core reset
# register at the west edge. The register needs hold delay and the gate has no
# setup to spare, and in T13 and E4 the hold buffers of the register and of
# the CMD word's data pins sat on the gate's path (-6.7 and -17.0 ps). The
# register therefore gets a branch of its own, and the nets of the gate's
# setup paths take no hold buffer.

# input buffer output net of the reset port
proc reset_port_net {} {
  set input_buffer [get_cells -of_objects [get_pins -of_objects [get_nets rst_n] -filter "direction == input"]]
  if {[llength $input_buffer] != 1} {
    error "reset_gate: rst_n drives [llength $input_buffer] cells, not one input buffer"
  }
  return [get_nets -of_objects [get_pins -of_objects $input_buffer -filter "direction == output"]]
}

# registers on the port's net get a buffer of their own
proc split_reset_register {} {
  set net [reset_port_net]
  set registers {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set master [get_property [get_property [get_cells -of_objects $pin] liberty_cell] name]
    if {[regexp {^S?DFF|^SDF} $master]} {
      lappend registers $pin
    }
  }
  if {![llength $registers]} {
    return
  }
  set box [[sta::sta_to_db_pin [lindex $registers 0]] getBBox]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net $net -load_pins $registers \
    -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
    -buffer_name reset_register_branch -net_name reset_register_branch_net
  puts "reset_gate: [llength $registers] registers on a branch of their own"
}

# nets of the setup paths from the port into the register clock's registers
proc reset_gate_nets {} {
  set nets [dict create]
  foreach path [find_timing_paths -from [get_ports rst_n] -to [get_clocks reg_clk] -path_delay max \
                  -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_full_name $pin] eq "rst_n"} {
        set net [get_nets rst_n]
      } elseif {[get_property $pin direction] eq "output"} {
        set net [get_nets -of_objects $pin]
      } else {
        continue
      }
      dict set nets [get_full_name $net] $net
    }
  }
  if {![dict size $nets]} {
    error "reset_gate: no setup path from rst_n into reg_clk"
  }
  return [dict values $nets]
}

proc hold_repair_off_gate {args} {
  set nets [reset_gate_nets]
  puts "reset_gate: [llength $nets] nets of the gate kept from hold repair"
  set_dont_touch $nets
  repair_timing -hold {*}$args
  unset_dont_touch $nets
}
