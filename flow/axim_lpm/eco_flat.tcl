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

# Each path is charged to the top's pin nearest its endpoint with the slack
# that the repair must add to, less any extra that its port needs.
set worst {}
proc charge {pins slack extra} {
  global worst
  set endpoint [lindex $pins end]
  set home [copy_of $endpoint]
  set crossing -1
  for {set index [expr {[llength $pins] - 1}]} {$index >= 0} {incr index -1} {
    if {[copy_of [lindex $pins $index]] ne $home} {
      set crossing $index
      break
    }
  }
  if {$home eq "top"} {
    set pin $endpoint
  } elseif {$crossing >= 0} {
    set inner [get_pins [lindex $pins [expr {$crossing + 1}]]]
    set pin [get_full_name [get_nets -of_objects $inner]]
  } else {
    return 0
  }
  set charged [expr {$slack - $extra}]
  if {![dict exists $worst $pin] || $charged < [lindex [dict get $worst $pin] 0]} {
    dict set worst $pin [list $charged $endpoint]
  }
  return 1
}
proc path_pins {path} {
  set pins {}
  foreach point [get_property $path points] {
    lappend pins [get_full_name [get_property $point pin]]
  }
  return $pins
}

set paths 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 4 \
                -slack_max $margin -sort_by_slack] {
  set pins [path_pins $path]
  set home [copy_of [lindex $pins end]]
  set crossing 0
  foreach pin $pins {
    if {[copy_of $pin] ne $home} {
      set crossing 1
    }
  }
  # A key or register input counts its delay from a register inside a
  # partition, so flat timing reads its hold apart from the top's own view
  # even though no pin of the path is a partition's (C7: -2.0 ps at FF on
  # key0_addr[63]). Such a path is charged to its endpoint too.
  set start [lindex $pins 0]
  if {!$crossing && ($home ne "top" || [get_ports -quiet $start] eq ""
                     || [get_property [get_ports $start] direction] ne "input")} {
    continue
  }
  incr paths [charge $pins [get_property $path slack] 0.0]
}

# outputs below their hold minimum in the per-context check
# An output's figure there rises one for one with the hold slack of the
# worst path out of the port, because both count from the same required
# time at its driver. Every path out of a port that is short of its minimum
# plus a margin is therefore charged to reach the worst path's slack plus
# the shortfall, and the charge is written as its slack less the extra over
# the hold margin. C7 read mnt_rsp_* of the west copies down to -74.6 ps
# against -63 ps with 22 ps or more of flat hold slack on those paths.
set budget_margin 5.0
set table $flat/port_budgets.$mode.$corner.tsv
if {![file readable $table]} {
  stop "no $table: the per-context check must run first"
}
set channel [open $table]
set header [gets $channel]
if {$header ne "copy\tport\tdirection\tgroup\toutside\tinside\tbudget"} {
  stop "unparsed header of $table"
}
set shortfalls {}
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 7} {
    stop "unparsed line of $table: $line"
  }
  lassign $fields copy port direction group outside inside budget
  if {$direction eq "output" && $outside < $budget + $budget_margin} {
    dict set shortfalls $copy $port [expr {$budget + $budget_margin - $outside}]
  }
}
close $channel

set short_ports 0
set short_paths 0
foreach copy [dict keys $shortfalls] {
  foreach hierarchical [get_pins $copy/*] {
    set port [get_property $hierarchical lib_pin_name]
    if {![dict exists $shortfalls $copy $port]} {
      continue
    }
    set found [find_timing_paths -path_delay min -through $hierarchical -group_path_count 10000 \
                 -endpoint_path_count 4 -sort_by_slack]
    if {![llength $found]} {
      stop "$copy/$port is short of its minimum but has no hold path"
    }
    set target [expr {[get_property [lindex $found 0] slack] + [dict get $shortfalls $copy $port]}]
    set extra [expr {max(0.0, $target - $margin)}]
    incr short_ports
    foreach path $found {
      set slack [get_property $path slack]
      if {$slack < $target} {
        incr short_paths [charge [path_pins $path] $slack $extra]
      }
    }
  }
}
if {$short_ports != [tcl::mathop::+ 0 {*}[lmap copy [dict keys $shortfalls] {dict size [dict get $shortfalls $copy]}]]} {
  stop "some ports of $table are no pins of their copy"
}

# inputs over their setup budget in the per-context check
# An input's outside figure is the arrival at its first pin inside, so the
# top's path to the partition pin must get faster by the excess. Each such
# pin is listed with the excess over the budget less a margin, and the ECO
# sizes the top's buffers on that path. C8 read scan_en of both east copies
# at 505.5 and 502.4 ps against 496 ps with 20 ps to spare inside.
set setup_margin 10.0
set table $flat/port_budgets.$mode.slow.tsv
if {![file readable $table]} {
  stop "no $table: the per-context check at SS must run first"
}
set channel [open $table]
if {[gets $channel] ne "copy\tport\tdirection\tgroup\toutside\tinside\tbudget"} {
  stop "unparsed header of $table"
}
set late {}
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 7} {
    stop "unparsed line of $table: $line"
  }
  lassign $fields copy port direction group outside inside budget
  set excess [expr {$outside - $budget + $setup_margin}]
  if {$excess <= 0} {
    continue
  }
  if {$direction eq "input"} {
    dict set late $copy/$port $excess
  } else {
    puts [format "eco_flat: %s/%s, an output, is %.1f ps over its setup budget less the margin, which the ECO does not repair" \
      $copy $port $excess]
  }
}
close $channel

file mkdir build/axim_lpm/eco
set channel [open build/axim_lpm/eco/flat_hold_$mode.tsv w]
dict for {pin entry} $worst {
  lassign $entry slack endpoint
  puts $channel [format "%s\t%.2f\t%s" $pin $slack $endpoint]
}
close $channel
set channel [open build/axim_lpm/eco/flat_setup_$mode.tsv w]
dict for {pin excess} $late {
  puts $channel [format "%s\t%.2f" $pin $excess]
}
close $channel
puts [format "eco_flat: %s, %d partition inputs over their setup budget less %.0f ps" $mode [dict size $late] $setup_margin]
puts [format "eco_flat: %s %s, %d boundary paths under %.0f ps of hold slack and %d paths out of %d outputs short of their minimum, at %d pins of the top; worst hold slack %.1f ps" \
  $mode $corner $paths $margin $short_paths $short_ports [dict size $worst] [worst_slack -min]]
