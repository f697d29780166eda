source flow/common/libraries.tcl
set corner $::env(VIEW_CORNER)
set partition_lib $::env(PARTITION_LIB)
read_libraries -vts {LVT SLVT} -corners [list $corner] -macros {fakeram7_256x32} \
  -blocks [list [list $::env(PARTITION_LEF) $partition_lib $partition_lib]]
read_db $::env(DATABASE)

# The model would count a port driver into every arc, and the top's
# constraints drive every input, so they are read here without
# set_driving_cell.
set source [open $::env(SDC) r]
set kept {}
set dropped 0
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell\s} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
close $source
foreach line $kept {
  if {![regexp {^\s*#} $line] && [string match *set_driving_cell* $line]} {
    error "liberty: set_driving_cell left in $::env(SDC) in a form this filter does not take"
  }
}
file mkdir [file dirname $::env(MODEL_SDC)]
set model_sdc [open $::env(MODEL_SDC) w]
puts -nonewline $model_sdc [join $kept \n]
close $model_sdc
puts "liberty: $dropped set_driving_cell lines left out of $::env(SDC)"

set timing_model 1
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set model_liberty [file dirname $::env(MODEL_SDC)]/axim_lpm_${corner}_model.lib
write_timing_model -library_name axim_lpm_$corner -cell_name axim_lpm $model_liberty

# clock tree paths
# write_timing_model picks the earliest and latest sink of each clock by its
# arrival plus the clock tree path of the sink's own view, but writes only the
# arrival, so the partitions' own trees were left out. the arcs are rewritten
# with the whole latency, without derating as the model writer counts it.
unset_timing_derate

proc clock_tree_latency {clock} {
  sta::with_output_to_variable report \
    "report_clock_latency -clock \[get_clocks {$clock}\] -include_internal_latency -digits 5"
  set latency {}
  set edge ""
  foreach line [split $report \n] {
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      if {$from ne $to} {
        error "liberty: clock $clock reaches a register inverted ($line), which the rewrite does not take"
      }
      set edge $from
    } elseif {[regexp {^\s*(\S+)\s+(\S+) source latency$} $line -> early late]} {
      set source [list $early $late]
    } elseif {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
      if {![info exists source]} {
        error "liberty: no source latency for clock $clock before its total"
      }
      dict set latency $edge min [expr {$early - [lindex $source 0]}]
      dict set latency $edge max [expr {$late - [lindex $source 1]}]
      set edge ""
      unset source
    }
  }
  foreach edge {rise fall} {
    foreach side {min max} {
      if {![dict exists $latency $edge $side]} {
        error "liberty: report_clock_latency gave no $side $edge latency for clock $clock"
      }
    }
  }
  return $latency
}

set latencies {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || [get_ports -quiet [get_full_name $sources]] eq ""} {
    error "liberty: clock $name does not come from one port"
  }
  dict set latencies [get_full_name $sources] [clock_tree_latency $name]
}

set model [open $model_liberty r]
set lines [split [read $model] \n]
close $model
set pin ""
set sense ""
set side ""
set edge ""
set rewritten {}
set index 0
foreach line $lines {
  if {[regexp {^\s*(pin|timing)\(} $line]} {
    set sense ""
    set side ""
    set edge ""
  }
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {^\s*timing_sense : (\S+);} $line -> sense
  regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge
  if {[regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line -> side]} {
    if {$sense ne "positive_unate" || ![dict exists $latencies $pin]} {
      error "liberty: $side clock tree path of pin $pin ($sense) is not one the rewrite takes"
    }
  }
  if {$side ne "" && $edge ne "" && [regexp {^(\s*values\(")([^",]+)("\);)$} $line -> head written tail]} {
    set value [dict get $latencies $pin $edge $side]
    lset lines $index [format {%s%.5f%s} $head $value $tail]
    dict lappend rewritten $pin "$side $edge $written -> [format %.1f $value]"
    set edge ""
  }
  incr index
}
dict for {pin latency} $latencies {
  if {![dict exists $rewritten $pin] || [llength [dict get $rewritten $pin]] != 4} {
    error "liberty: pin $pin has not exactly four clock tree path values to rewrite"
  }
  puts "liberty: $pin clock tree path [join [dict get $rewritten $pin] {, }]"
}
set liberty [open $::env(LIBERTY) w]
puts -nonewline $liberty [join $lines \n]
close $liberty
