source flow/common/libraries.tcl

# partition at FF, as its fast view is written
# The view is written without the port drivers and from an ideal edge at the
# clock pin, so the times here count from that pin as the view's arcs do.
suppress_msg 1212
read_libraries -vts {LVT SLVT} -corners fast -macros {fakeram_256x64}
read_db $::env(PARTITION_DB)
set timing_model 1
set ::clock_tree_built 1
read_sdc constraints/lpm_partition/$::env(MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(PARTITION_SPEF)

# hold requirement that each output's minimum delay sets at the port
set ports [lsort -dictionary [lmap port [all_outputs] {get_full_name $port}]]
set required {}
foreach edge {rise fall} {
  set paths [find_timing_paths -path_delay min -${edge}_to [all_outputs] \
    -group_path_count [expr {2 * [llength $ports]}] -endpoint_path_count 1]
  foreach path $paths {
    set port [get_full_name [get_property $path endpoint]]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    dict set required $port $edge [expr {$arrival - [get_property $path slack]}]
  }
}

# The constraints count the minimum delays from the register that the timer
# picks, and the per-context check counts them from the register nearest the
# mean early arrival of the copy's flops. The times below are moved to the
# check's register, since the top is held to that check.
set chosen [array names ::clock_arrival::chosen clk,*]
if {[llength $chosen] != 1} {
  puts "budget_arcs: no reference register of the constraints on clk"
  exit 1
}
set timer_reference [get_property [get_pins [sta::get_full_name $::clock_arrival::chosen([lindex $chosen 0])]] \
  arrival_min_rise]
set registers {}
dict for {pin corners} [dict get [::clock_arrival::latencies {fakeram_256x64}] clk] {
  lappend registers [list $pin [sta::time_sta_ui [lindex [dict values $corners] 0]]]
}
set mean [expr {[tcl::mathop::+ {*}[lmap register $registers {lindex $register 1}]] / [llength $registers]}]
set nearest [lindex [lsort -real -index 0 [lmap register $registers {
  list [expr {abs([lindex $register 1] - $mean)}] [lindex $register 0]
}]] 0 1]
set check_reference [get_property $nearest arrival_min_rise]
puts [format "budget_arcs: %s, reference of the constraints %s at %.1f ps, of the check %s at %.1f ps" \
  $::env(MODE) [lindex $chosen 0] $timer_reference [get_full_name $nearest] $check_reference]

# earliest time that the budget lets each output change, from the clock pin
set table [open $::env(BUDGET_ARCS) w]
set timed 0
foreach port $ports {
  if {![dict exists $required $port]} {
    continue
  }
  dict for {edge time} [dict get $required $port] {
    puts $table [format "%s\t%s\t%.2f" $port $edge [expr {$time - $timer_reference + $check_reference}]]
  }
  incr timed
}
close $table
puts [format "budget_arcs: %s, %d of %d outputs with a hold requirement" $::env(MODE) $timed [llength $ports]]
if {$timed == 0} {
  exit 1
}
