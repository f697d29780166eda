set level $::env(LEVEL)
source flow/$level/spare_groups.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set flops_held $::env(FLOPS_HELD)
set failures {}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# the driver behind buffers and inverters: a port's name, or the cell
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc driver_beyond_repeaters {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {![is_repeater $driver]} {
      return [list cell $driver]
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
}
proc source_beyond_repeaters {net} {
  lassign [driver_beyond_repeaters $net] kind object
  return [expr {$kind eq "port" ? $object : ""}]
}

# plan of the specification, Spare cells
set group_mix {
  TIELOx1_ASAP7_75t_L 1 TIEHIx1_ASAP7_75t_L 1 INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 2
  NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1
  XOR2x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1 SDFHx1_ASAP7_75t_L 2
}
set group_count [dict get {lpm_partition 42 axim_lpm 28} $level]
set centre_tolerance 3.0
set reach 19.6

# spare cells by group
set groups [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_(tie_lo|tie_hi|[a-z0-9]+_\d+)$} [$inst getName] -> group]} {
    continue
  }
  dict lappend groups $group $inst
}
set plan [dict create]
foreach entry [[dict get {lpm_partition partition_spare_groups axim_lpm top_spare_groups} $level]] {
  lassign $entry name x y clocks
  dict set plan $name [list $x $y $clocks]
}
if {[dict size $plan] != $group_count} {
  lappend failures "the flow plans [dict size $plan] groups, the specification $group_count"
}
dict for {group insts} $groups {
  if {![dict exists $plan $group]} {
    lappend failures "group $group is not in the plan"
    dict unset groups $group
  }
}

set centres {}
set cell_total 0
set resized {}
dict for {group entry} $plan {
  lassign $entry plan_x plan_y clocks
  if {![dict exists $groups $group]} {
    lappend failures "group $group is missing"
    continue
  }
  set insts [dict get $groups $group]
  incr cell_total [llength $insts]

  # mix
  # A repair may size a spare flop up where it drives a long scan hop.
  set mix [dict create]
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFHx(\d)_ASAP7_75t_L$} $master -> size] && $size != 1} {
      lappend resized "[$inst getName] $master"
      set master SDFHx1_ASAP7_75t_L
    }
    dict incr mix $master
  }
  dict for {master count} $group_mix {
    set found [expr {[dict exists $mix $master] ? [dict get $mix $master] : 0}]
    if {$found != $count} {
      lappend failures "group $group has $found $master, not $count"
    }
  }
  if {[llength $insts] != [tcl::mathop::+ {*}[dict values $group_mix]]} {
    lappend failures "group $group has [llength $insts] cells"
  }

  # place
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]]}]
    set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]]}]
    if {![$inst isPlaced]} {
      lappend failures "[$inst getName] is not placed"
    }
  }
  set centre_x [expr {$sum_x / [llength $insts]}]
  set centre_y [expr {$sum_y / [llength $insts]}]
  lappend centres [list $centre_x $centre_y]
  set offset [expr {abs($centre_x - $plan_x) + abs($centre_y - $plan_y)}]
  if {$offset > $centre_tolerance} {
    lappend failures [format "group %s is centred at %.2f %.2f um, %.2f um from its plan" $group $centre_x $centre_y $offset]
  }

  # ties, outputs, clocks, dont_touch
  set tie ""
  foreach inst $insts {
    if {[string match TIELO* [[$inst getMaster] getName]]} {
      set tie [[$inst findITerm L] getNet]
    }
  }
  if {$tie eq "" || $tie eq "NULL" || ![$tie isDoNotTouch]} {
    lappend failures "group $group has no dont_touch tie-low net"
  }
  set flop_index 0
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        if {[string match SDF* $master] || [string match TIELO* $master]} {
          continue
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
          lappend failures "$name/$pin drives a load"
        }
      } elseif {[$iterm isInputSignal]} {
        if {[string match SDF* $master] && $pin ne "D"} {
          continue
        }
        if {$net eq "NULL" || $net ne $tie} {
          lappend failures "$name/$pin is not on its group's tie-low cell"
        }
      }
    }
    foreach supply {VDD VSS} {
      set pin [$inst findITerm $supply]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL" || [[$pin getNet] getName] ne $supply} {
        lappend failures "$name/$supply is not on $supply"
      }
    }
    if {[string match SDF* $master]} {
      set clock [lindex $clocks $flop_index]
      incr flop_index
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net eq "NULL" || [source_beyond_repeaters $clock_net] ne $clock} {
        lappend failures "$name/CLK is not on $clock"
      }
      if {[$inst isDoNotTouch] != $flops_held} {
        lappend failures "$name dont_touch is [$inst isDoNotTouch], not $flops_held"
      }
    } elseif {![$inst isDoNotTouch]} {
      lappend failures "$name is not dont_touch"
    }
  }
}

# spread
# Every site of the logic, outside macros and their keep-outs, within reach of
# a group centre. The top's channels get no groups.
set macro_boxes {}
set partition_west ""
set partition_east ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [microns [expr {[$box xMin] - [$core xMin]}]] [microns [expr {[$box yMin] - [$core yMin]}]] \
      [microns [expr {[$box xMax] - [$core xMin]}]] [microns [expr {[$box yMax] - [$core yMin]}]]]
    if {[[$inst getMaster] getName] eq "lpm_partition"} {
      set west [microns [expr {[$box xMin] - [$core xMin]}]]
      set east [microns [expr {[$box xMax] - [$core xMin]}]]
      set partition_west [expr {$partition_west eq "" ? $west : min($partition_west, $west)}]
      set partition_east [expr {$partition_east eq "" ? $east : max($partition_east, $east)}]
    }
  }
}
set worst 0.0
set worst_point {}
set keep_out 1.08
for {set x 0.5} {$x < [microns [$core dx]]} {set x [expr {$x + 1.0}]} {
  if {$partition_west ne "" && $x > $partition_west && $x < $partition_east} {
    continue
  }
  for {set y 0.5} {$y < [microns [$core dy]]} {set y [expr {$y + 1.0}]} {
    set covered 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 - $keep_out && $x < $x1 + $keep_out && $y > $y0 - $keep_out && $y < $y1 + $keep_out} {
        set covered 1
        break
      }
    }
    if {$covered} {
      continue
    }
    set nearest 1e9
    foreach centre $centres {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      set nearest [expr {min($nearest, $distance)}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_point [list $x $y]
    }
  }
}
if {$worst > $reach} {
  lappend failures [format "the point %.1f %.1f um is %.1f um from the nearest group, over %.1f um" \
    {*}$worst_point $worst $reach]
}

# scan chains
# Each spare flop's scan input comes from a flop or a scan input port.
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  set source ""
  set from_flop 0
  if {$net ne "NULL"} {
    lassign [driver_beyond_repeaters $net] kind object
    if {$kind eq "port"} {
      set source $object
    } elseif {$kind eq "cell" && [regexp {^(SDF|lpm_partition)} [[$object getMaster] getName]]} {
      set from_flop 1
    }
  }
  if {!$from_flop && ![string match scan_in* $source]} {
    lappend failures "[$inst getName]/SI is in no chain"
  }
  set enable [[$inst findITerm SE] getNet]
  if {$enable eq "NULL" || [source_beyond_repeaters $enable] ne "scan_en"} {
    lappend failures "[$inst getName]/SE is not on scan_en"
  }
}

# verdict
puts [format "check_spares: %s, %d groups of %d planned, %d cells, farthest logic point %.1f um from a group (limit %.1f)" \
  $level [dict size $groups] $group_count $cell_total $worst $reach]
foreach flop $resized {
  puts "check_spares: flop sized up by a repair: $flop"
}
foreach failure [lrange $failures 0 49] {
  puts "check_spares: FAIL $failure"
}
if {[llength $failures]} {
  puts "check_spares: [llength $failures] failures"
  exit 1
}
puts "check_spares: pass"
