source scripts/flat_design.tcl
if {$::flat_degraded ne ""} {
  stop "the ECO needs the extracted parasitics of both levels"
}

# Hold paths that cross a partition's edge, below the top's hold margin. A
# delay can go into the top only, so each path is charged to the top's pin
# nearest its endpoint: the endpoint itself when it is the top's, else the
# partition pin through which the path last enters the endpoint's copy.
set margin 25.0
proc copy_of {name} {
  set head [lindex [split $name /] 0]
  if {$head in $::copies && [string first / $name] > 0} {
    return $head
  }
  return top
}

set worst {}
set paths 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 4 \
                -slack_max $margin -sort_by_slack] {
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  set endpoint [lindex $pins end]
  set home [copy_of $endpoint]
  set crossing -1
  for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
    if {[copy_of [lindex $pins $index]] ne $home} {
      set crossing $index
      break
    }
  }
  # A key or register input counts its delay from a register inside a
  # partition, so flat timing reads its hold apart from the top's own view
  # even though no pin of the path is a partition's (C7: -2.0 ps at FF on
  # key0_addr[63]). Such a path is charged to its endpoint too.
  set start [lindex $pins 0]
  if {$crossing < 0 && ($home ne "top" || [get_ports -quiet $start] eq ""
                        || [get_property [get_ports $start] direction] ne "input")} {
    continue
  }
  if {$home eq "top"} {
    set pin $endpoint
  } else {
    set inner [get_pins [lindex $pins [expr {$crossing + 1}]]]
    set pin [get_full_name [get_nets -of_objects $inner]]
  }
  set slack [get_property $path slack]
  incr paths
  if {![dict exists $worst $pin] || $slack < [lindex [dict get $worst $pin] 0]} {
    dict set worst $pin [list $slack $endpoint]
  }
}

file mkdir build/axim_lpm/eco
set channel [open build/axim_lpm/eco/flat_hold_$mode.tsv w]
dict for {pin entry} $worst {
  lassign $entry slack endpoint
  puts $channel [format "%s\t%.2f\t%s" $pin $slack $endpoint]
}
close $channel
puts [format "eco_flat: %s %s, %d boundary paths under %.0f ps of hold slack, at %d pins of the top; worst hold slack %.1f ps" \
  $mode $corner $paths $margin [dict size $worst] [worst_slack -min]]
