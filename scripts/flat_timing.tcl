source scripts/flat_design.tcl

set reports $flat/$mode.$corner.rpt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -digits 1 > $reports
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 >> $reports

set failures 0
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  if {$worst eq "" || ![string is double -strict $worst]} {
    stop "no $check slack at $corner in $mode"
  }
  set verdict [expr {$worst >= 0 ? "met" : "FAIL"}]
  puts [format "flat_timing: %-5s %-5s %-5s worst %8.1f ps, total %10.1f ps %s" $mode $corner $check $worst $total $verdict]
  if {$worst < 0} {
    incr failures
  }
}
puts "flat_timing: paths in $reports"

# worst paths of each copy: inside it, into it and out of it
set copy_reports $flat/$mode.$corner.copies.rpt
file delete $copy_reports
foreach copy $copies {
  set cells [get_cells $copy/*]
  set inputs [get_pins $copy/* -filter "direction == input"]
  set outputs [get_pins $copy/* -filter "direction == output"]
  set line [format "flat_timing: %-5s %-5s %-12s" $mode $corner $copy]
  foreach {check side} {setup max hold min} {
    foreach {place selection} [list inside [list -from $cells -to $cells] in [list -through $inputs] \
                                 out [list -through $outputs]] {
      set paths [find_timing_paths -path_delay $side {*}$selection]
      if {![llength $paths]} {
        stop "no $check path $place $copy at $corner in $mode"
      }
      append line [format " %s %s %7.1f" $check $place [get_property [lindex $paths 0] slack]]
      set channel [open $copy_reports a]
      puts $channel "$copy, $check, $place"
      close $channel
      report_checks -path_delay $side {*}$selection -format full_clock_expanded -digits 1 >> $copy_reports
    }
  }
  puts $line
}
puts "flat_timing: paths of each copy in $copy_reports"

if {$::flat_degraded ne ""} {
  puts "flat_timing: FAIL $mode $corner ran without parasitics, so it is no check of the layout"
  exit 1
}
if {$failures} {
  exit 1
}
puts "flat_timing: $mode $corner pass"
