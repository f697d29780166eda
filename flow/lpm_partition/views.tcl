source flow/common/libraries.tcl
set corner $::env(VIEW_CORNER)
read_libraries -vts {LVT SLVT} -corners [list $corner] -macros {fakeram_256x64}
read_db $::env(DATABASE)

# The model leaves out the port drivers, which would count into every arc,
# and keeps the clock latency of the tree, which the top balances against.
set timing_model 1
set ::clock_tree_built 1
read_sdc constraints/lpm_partition/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set views $::env(VIEWS)
file mkdir $views/model
set model $views/model/lpm_partition_$corner.lib
write_timing_model -library_name lpm_partition_$corner -cell_name lpm_partition $model
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/lpm_partition.lef
}

# arcs to rewrite
# write_timing_model sets the derates aside while it times, and gives each
# output its latest path, so its fast view is later than the earliest path
# and its hold checks are short. Every clocked arc is timed again below with
# the derates of the constraints.
set clock [lindex [all_clocks] 0]
set clock_port [get_full_name [get_property $clock sources]]
if {[llength [all_clocks]] != 1 || [llength [all_registers -fall_clock $clock]] != 0} {
  error "views: the rewrite takes one clock and rising-edge registers only"
}

set channel [open $model r]
set lines [split [read $channel] \n]
close $channel
if {![regexp {capacitive_load_unit \(1,fF\)} [join $lines \n]]} {
  error "views: $model does not give loads in fF"
}
set outputs {}
set checks {}
set pin_loads {}
set pin ""
set related ""
set type ""
set table ""
set index {}
set line_number 0
foreach line $lines {
  if {[regexp {^\s*(bus|pin|timing)\(} $line]} {
    set related ""
    set type ""
    set table ""
  }
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  if {$pin ne "" && [regexp {^\s*capacitance : (\S+);} $line -> load]} {
    dict set pin_loads $pin $load
  }
  regexp {^\s*related_pin : "([^"]+)";} $line -> related
  regexp {^\s*timing_type : (\S+);} $line -> type
  regexp {^\s*cell_(rise|fall)\(} $line -> table
  regexp {^\s*(rise|fall)_constraint\(} $line -> table
  if {$table ne "" && [regexp {^\s*index_1\("([^"]+)"\);} $line -> list]} {
    set index [split [string map {" " ""} $list] ,]
  }
  if {$table ne "" && [regexp {^\s*values\("([^"]+)"\);} $line]} {
    if {$related eq $clock_port} {
      switch -glob -- $type {
        rising_edge {
          if {[llength $index] == 0} {
            error "views: clock-to-output arc of pin $pin has no load axis"
          }
          dict set outputs $pin $table [list $line_number $index]
        }
        setup_rising - hold_rising {
          dict set checks $pin $type $table $line_number
        }
        default {
          error "views: $type arc of pin $pin is not one the rewrite takes"
        }
      }
    }
    set table ""
    set index {}
  }
  incr line_number
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![dict exists $outputs $name rise] || ![dict exists $outputs $name fall] ||
      ![dict exists $pin_loads $name]} {
    error "views: output $name has no clock-to-output arc or capacitance in $model"
  }
}

proc rewrite {line_number values} {
  global lines
  if {![regexp {^(\s*values\(")([^"]+)("\);)$} [lindex $lines $line_number] -> head written tail]} {
    error "views: line [expr {$line_number + 1}] of the model is not a values line"
  }
  lset lines $line_number $head[join $values ,]$tail
  set moves {}
  foreach value $values old [split [string map {" " ""} $written] ,] {
    lappend moves [expr {$value - $old}]
  }
  return $moves
}

proc report_moves {label moves} {
  global corner
  puts [format "views: %s, %s moved by %.1f to %.1f ps" $corner $label \
    [tcl::mathfunc::min {*}$moves] [tcl::mathfunc::max {*}$moves]]
}

# input checks
# Each input switches at the clock edge at the port. The uncertainty is left
# out, as the top adds its own.
set_clock_uncertainty 0 $clock
set_input_delay 0 -clock $clock [all_inputs -no_clocks]
set period [get_property $clock period]
set moves {}
dict for {name types} $checks {
  dict for {type edges} $types {
    set side [expr {$type eq "setup_rising" ? "max" : "min"}]
    dict for {edge line_number} $edges {
      set path [find_timing_paths -path_delay $side -${edge}_from [get_ports $name]]
      if {$path eq ""} {
        error "views: no $side path from $edge at $name"
      }
      set slack [get_property $path slack]
      set margin [expr {$side eq "max" ? $period - $slack : -$slack}]
      lappend moves {*}[rewrite $line_number [list [format %.5f $margin]]]
    }
  }
}
report_moves "[dict size $checks] inputs, setup and hold arcs" $moves

# clock-to-output arcs
# The earliest path goes into the fast view and the latest into the others.
# The model states each output's own net as its pin capacitance, and the top
# adds that to its load, so a table load stands for that much less outside
# the port. A table load below the port's own is never reached, and its
# value keeps the model's slope from the port's own load.
set side [expr {$corner eq "fast" ? "min" : "max"}]
set_false_path -from [all_inputs -no_clocks]
set loads {}
dict for {name tables} $outputs {
  dict for {edge table} $tables {
    lappend loads {*}[lindex $table 1]
  }
}
set arrivals {}
foreach load [lsort -unique -real $loads] {
  dict for {name tables} $outputs {
    set_load [expr {max(0.0, $load - [dict get $pin_loads $name])}] [get_ports $name]
  }

  # a load set after the parasitics is timed wrongly until they are read again
  read_spef $::env(SPEF)
  foreach edge {rise fall} {
    set paths [find_timing_paths -path_delay $side -${edge}_to [all_outputs] \
      -group_path_count [expr {2 * [dict size $outputs]}] -endpoint_path_count 1]
    foreach path $paths {
      set point [lindex [get_property $path points] end]
      dict set arrivals [get_full_name [get_property $point pin]] $edge $load [get_property $point arrival]
    }
  }
}

proc table_value {index values load} {
  set last [expr {[llength $index] - 2}]
  for {set lower 0} {$lower < $last && $load > [lindex $index [expr {$lower + 1}]]} {incr lower} {}
  lassign [lrange $index $lower [expr {$lower + 1}]] x0 x1
  lassign [lrange $values $lower [expr {$lower + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set moves {}
dict for {name tables} $outputs {
  set own [dict get $pin_loads $name]
  dict for {edge table} $tables {
    lassign $table line_number index
    regexp {values\("([^"]+)"\)} [lindex $lines $line_number] -> written
    set written [split [string map {" " ""} $written] ,]
    set values {}
    foreach load $index old $written {
      if {![dict exists $arrivals $name $edge $load]} {
        error "views: no $side $edge path to $name at $load fF"
      }
      set value [dict get $arrivals $name $edge $load]
      if {$load < $own} {
        set value [expr {$value + $old - [table_value $index $written $own]}]
      }
      lappend values [format %.5f $value]
    }
    lappend moves {*}[rewrite $line_number $values]
  }
}
report_moves "[dict size $outputs] outputs, clock-to-output arcs from $side paths" $moves

set liberty [open $views/lpm_partition_$corner.lib w]
puts -nonewline $liberty [join $lines \n]
close $liberty
