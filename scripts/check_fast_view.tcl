source flow/common/libraries.tcl

proc stop {message} {
  puts "check_fast_view: FAIL $message"
  exit 1
}

# inputs
foreach name {DATABASE SPEF LIBERTY REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach file [list $::env(DATABASE) {*}$::env(SPEF) $::env(LIBERTY)] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
set constraints constraints/lpm_partition/func.sdc
if {[info exists ::env(SDC)]} {
  set constraints $::env(SDC)
}

# partition at FF
# The view is written without the port drivers, so the partition is timed
# without them too, from an ideal edge at its clock pin.
suppress_msg 1212
read_libraries -vts {LVT SLVT} -corners fast -macros {fakeram_256x64}
read_db $::env(DATABASE)
set timing_model 1
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
foreach spef $::env(SPEF) {
  read_spef $spef
}

set clocks [all_clocks]
if {[llength $clocks] != 1} {
  stop "[llength $clocks] clocks in $constraints, where one is expected"
}
set clock_port [get_full_name [get_property [lindex $clocks 0] sources]]

# The view's clock-to-output arcs start at registers, so paths from the
# data inputs are left out.
set_false_path -from [all_inputs -no_clocks]

# earliest path to each output under the early derate
set ports {}
foreach port [all_outputs] {
  lappend ports [get_full_name $port]
}
set ports [lsort -dictionary $ports]
set earliest {}
set startpoints {}
foreach edge {rise fall} {
  set paths [find_timing_paths -path_delay min -${edge}_to [all_outputs] \
    -group_path_count [expr {2 * [llength $ports]}] -endpoint_path_count 1]
  foreach path $paths {
    set point [lindex [get_property $path points] end]
    set port [get_full_name [get_property $point pin]]
    dict set earliest $port $edge [get_property $point arrival]
    dict set startpoints $port $edge [get_full_name [get_property $path startpoint]]
  }
}

# clocked arcs of the view
set channel [open $::env(LIBERTY)]
set lines [split [read $channel] \n]
close $channel
set text [join $lines \n]
if {![regexp {time_unit\s*:\s*"1ps"} $text] || ![regexp {capacitive_load_unit\s*\(1,\s*fF\)} $text]} {
  stop "$::env(LIBERTY) is not in ps and fF"
}
set arcs {}
set pin_loads {}
set tree_paths {}
set unparsed {}
set cell ""
set pin ""
set depth 0
set timing_depth -1
set table ""
foreach line $lines {
  if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
    set pin ""
  }
  if {$cell eq "lpm_partition"} {
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
    }
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {$pin ne "" && $timing_depth < 0 && [regexp {^\s*capacitance\s*:\s*(\S+);} $line -> value]} {
      dict set pin_loads $pin $value
    }
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set timing_depth $depth
      set related ""
      set type ""
      set tables {}
    }
    regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
    regexp {^\s*timing_type\s*:\s*(\S+);} $line -> type
    if {[regexp {^\s*cell_(rise|fall)\s*\(} $line -> table]} {
      dict set tables $table index {}
    }
    if {$table ne ""} {
      if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> list]} {
        dict set tables $table index [split [string map {" " ""} $list] ,]
      }
      if {[regexp {^\s*values\("([^"]*)"\)} $line -> list]} {
        dict set tables $table values [split [string map {" " ""} $list] ,]
      }
    }
  }
  incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
  if {$table ne "" && $depth <= $timing_depth + 1} {
    set table ""
  }
  if {$timing_depth >= 0 && $depth <= $timing_depth} {
    set timing_depth -1
    if {$type in {min_clock_tree_path max_clock_tree_path}} {
      dict set tree_paths $pin $type $tables
    } elseif {$related eq $clock_port && [string match *_edge $type]} {
      if {$type ne "rising_edge"} {
        lappend unparsed "$pin ($type)"
        continue
      }
      foreach edge {rise fall} {
        if {![dict exists $tables $edge values]} {
          lappend unparsed "$pin (no cell_$edge)"
          continue
        }
        set index [dict get $tables $edge index]
        set values [dict get $tables $edge values]
        if {[llength $values] != max(1, [llength $index])} {
          lappend unparsed "$pin (cell_$edge: [llength $values] values on [llength $index] loads)"
          continue
        }
        foreach number [concat $index $values] {
          if {![string is double -strict $number]} {
            lappend unparsed "$pin (cell_$edge: $number)"
          }
        }
        dict set arcs $pin $edge [list $index $values]
      }
    }
  }
}
if {$unparsed ne ""} {
  stop "[llength $unparsed] arcs not read: [join [lrange $unparsed 0 9] {, }]"
}

# OpenSTA's clock-to-output arcs hold the partition's own tree already. The
# clock tree path arcs only repeat it for latency reports, and the top adds
# nothing of them to a path that starts in the partition.
foreach type {min_clock_tree_path max_clock_tree_path} {
  if {[dict exists $tree_paths $clock_port $type rise values]} {
    puts "check_fast_view: view states $type [dict get $tree_paths $clock_port $type rise values] ps (rise)"
  }
}

# view value at a load, extrapolated linearly beyond the table as the timer does
proc table_value {index values load} {
  if {[llength $index] <= 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  for {set lower 0} {$lower < $last && $load > [lindex $index [expr {$lower + 1}]]} {incr lower} {}
  set x0 [lindex $index $lower]
  set x1 [lindex $index [expr {$lower + 1}]]
  set y0 [lindex $values $lower]
  set y1 [lindex $values [expr {$lower + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# compare
set rows {}
set missing {}
foreach port $ports {
  if {![dict exists $arcs $port rise] || ![dict exists $arcs $port fall]} {
    lappend missing "$port (no clock-to-output arc in the view)"
    continue
  }
  if {![dict exists $earliest $port rise] || ![dict exists $earliest $port fall]} {
    lappend missing "$port (no path from $clock_port in the partition)"
    continue
  }
  # the top counts the view's own pin capacitance into the load, beside the
  # load that the constraints give the port
  set object [get_ports $port]
  set load [expr {([sta::port_ext_pin_cap $object max] + [sta::port_ext_wire_cap $object max]) / 1e-15}]
  if {[dict exists $pin_loads $port]} {
    if {![string is double -strict [dict get $pin_loads $port]]} {
      lappend missing "$port (capacitance [dict get $pin_loads $port])"
      continue
    }
    set load [expr {$load + [dict get $pin_loads $port]}]
  }
  set view {}
  set real {}
  foreach edge {rise fall} {
    lappend view [table_value {*}[dict get $arcs $port $edge] $load]
    lappend real [dict get $earliest $port $edge]
  }
  set view_min [tcl::mathfunc::min {*}$view]
  set real_min [tcl::mathfunc::min {*}$real]
  set start [dict get $startpoints $port [expr {[lindex $real 0] <= [lindex $real 1] ? "rise" : "fall"}]]
  lappend rows [list $port $load {*}$view $view_min {*}$real $real_min [expr {$view_min - $real_min}] $start]
}
if {$missing ne ""} {
  stop "[llength $missing] ports missing: [join [lrange $missing 0 9] {, }]"
}
if {$rows eq ""} {
  stop "no output ports"
}
set rows [lsort -real -decreasing -index 8 $rows]

# report
set tolerance 2.0
file mkdir [file dirname $::env(REPORT)]
set report [open $::env(REPORT) w]
puts $report [join {port load_ff view_rise_ps view_fall_ps view_ps earliest_rise_ps earliest_fall_ps
  earliest_ps view_minus_earliest_ps startpoint verdict} \t]
set late {}
foreach row $rows {
  set difference [lindex $row 8]
  set verdict pass
  if {$difference > $tolerance} {
    set verdict FAIL
    lappend late [format "%s %+.1f ps" [lindex $row 0] $difference]
  }
  set fields [list [lindex $row 0]]
  foreach value [lrange $row 1 8] {
    lappend fields [format %.2f $value]
  }
  puts $report [join [concat $fields [list [lindex $row 9] $verdict]] \t]
}
close $report

set worst [lindex $rows 0]
puts [format "check_fast_view: %d ports, worst view minus earliest %.1f ps at %s" \
  [llength $rows] [lindex $worst 8] [lindex $worst 0]]
if {$late ne ""} {
  puts [format "check_fast_view: FAIL %d ports later in the view than their earliest path by more than %.0f ps: %s" \
    [llength $late] $tolerance [join [lrange $late 0 4] {, }]]
  exit 1
}
puts "check_fast_view: pass"
