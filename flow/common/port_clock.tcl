# Registers at the ports must be clocked near the mean arrival of every
# register, since the port budgets count from that mean.

# clock pins of the registers that a port reaches through buffers and inverters only
proc port_registers {} {
  set block [ord::get_db_block]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk scan_en}} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          if {[$bterm getIoType] eq "INPUT" && ![$iterm isInputSignal]} {
            continue
          }
          if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
            continue
          }
          if {[regexp {^(BUF|INV)} $master]} {
            foreach other [$inst getITerms] {
              if {[$other getSigType] eq "SIGNAL" && $other ne $iterm} {
                lappend next [$other getNet]
              }
            }
          } elseif {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
            lappend pins [$inst getName]/CLK
          }
        }
      }
      set nets $next
    }
  }
  # sorted by name: handles sort by address, which differs from run to run
  return [lmap name [lsort -unique $pins] {sta::find_pin $name}]
}

# clock pins of every register
proc register_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^S?DFF|^SDF} [[$inst getMaster] getName]]} {
      lappend pins [sta::find_pin [$inst getName]/CLK]
    }
  }
  return $pins
}

proc mean_arrival {pins side} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# A clock buffer goes in front of each leaf buffer whose port registers are
# on average more than limit early at the slow corner. Each call adds at most
# one a leaf, since the new nets have no parasitics until the next estimate.
# The new buffers are placed but not legal.
proc delay_early_port_leaves {limit} {
  set block [ord::get_db_block]
  set registers [register_clock_pins]
  set mean [mean_arrival $registers max]
  set leaves {}
  foreach pin [port_registers] {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend leaves [[$iterm getInst] getName] $pin
      }
    }
  }

  set early {}
  dict for {name pins} $leaves {
    set offset [expr {[mean_arrival $pins max] - $mean}]
    if {$offset < -$limit} {
      lappend early [list $name [llength $pins] $offset]
    }
  }

  foreach entry $early {
    lassign $entry name count offset
    set leaf [$block findInst $name]
    set index 0
    while {[$block findInst port_clock_$index] ne "NULL"} {
      incr index
    }
    lassign [$leaf getLocation] x y
    insert_buffer -buffer_cell [[$leaf getMaster] getName] -net [get_nets -of_objects [sta::find_pin $name/A]] \
      -load_pins [sta::find_pin $name/A] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name port_clock_$index -net_name port_clock_${index}_net
    [[$leaf findITerm A] getNet] setSigType CLOCK
    puts [format "port clock: %s, %d port registers %+.1f ps from the mean, delayed by port_clock_%d" \
      $name $count $offset $index]
  }
  return [llength $early]
}

# first cell above a clock buffer that is not a buffer (or the clock port's
# net), and the number of buffers between
proc clock_source {inst} {
  set depth 0
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [list [$net getName] $depth]
    }
    set inst [$driver getInst]
    incr depth
  }
  return [list [$inst getName] $depth]
}

proc is_register_clock {iterm} {
  return [expr {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]}]
}

# clock buffers that drive a register (level leaf) or one of the given leaves
# (level branch), keyed by source and depth
proc clock_drivers {level {leaves {}}} {
  set drivers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
        || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {$level eq "leaf" && [is_register_clock $iterm] || $level eq "branch" && [dict exists $leaves [$iterm getInst]]} {
        dict lappend drivers [clock_source $inst] $inst
        break
      }
    }
  }
  return $drivers
}

# The tree builder shares the leaves out between branch buffers by count, and
# its clustering can leave a register far from its leaf. P12 had west-edge
# leaves on the east branch, up to 98 um away, and their port registers came
# out 40 ps late. A leaf or register farther than limit from its driver moves
# to the nearest driver with the same source and depth, so that no path gains
# a buffer.
proc attach_stray_loads {limit} {
  set leaves {}
  dict for {source drivers} [clock_drivers leaf] {
    foreach leaf $drivers {
      dict set leaves $leaf $source
    }
  }
  set limit [ord::microns_to_dbu $limit]
  foreach level {branch leaf} {
    set moves {}
    dict for {source candidates} [clock_drivers $level $leaves] {
      foreach driver $candidates {
        lassign [$driver getLocation] driver_x driver_y
        foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
          set load [$iterm getInst]
          if {[$iterm isOutputSignal]
              || $level eq "leaf" && ![is_register_clock $iterm]
              || $level eq "branch" && ![dict exists $leaves $load]} {
            continue
          }
          lassign [$load getLocation] x y
          set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
          if {$distance <= $limit} {
            continue
          }
          set nearest $driver
          set best $distance
          foreach other $candidates {
            lassign [$other getLocation] other_x other_y
            set other_distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
            if {$other_distance < $best} {
              set nearest $other
              set best $other_distance
            }
          }
          if {$nearest ne $driver} {
            lappend moves [list $iterm $nearest]
          }
          puts [format "stray clock load: %s %.1f um from %s, now on %s at %.1f um" [$load getName] \
            [ord::dbu_to_microns $distance] [$driver getName] [$nearest getName] [ord::dbu_to_microns $best]]
        }
      }
    }
    foreach move $moves {
      lassign $move iterm nearest
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
    }
  }
}

# A register that the tree builder left on a branch net, beside clock
# buffers, is a buffer short of every other register and may hang far from
# its driver (P21: in_handle[2] at the west edge on a branch 225.7 um away,
# 74 ps of port skew). It moves to the nearest leaf of the same root.
proc attach_branch_registers {} {
  set leaves {}
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
        || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    set registers {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      } elseif {[is_register_clock $iterm]} {
        lappend registers $iterm
      }
    }
    set root [lindex [clock_source $inst] 0]
    if {$buffers == 0} {
      dict lappend leaves $root $inst
    } elseif {[llength $registers]} {
      dict lappend branches $root $registers
    }
  }
  set moved 0
  dict for {root lists} $branches {
    if {![dict exists $leaves $root]} {
      continue
    }
    foreach iterm [concat {*}$lists] {
      lassign [[$iterm getInst] getLocation] x y
      set nearest ""
      set best 0
      foreach leaf [dict get $leaves $root] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
          set nearest $leaf
          set best $distance
        }
      }
      puts [format "branch register: %s now on %s at %.1f um" [[$iterm getInst] getName] [$nearest getName] \
        [ord::dbu_to_microns $best]]
      $iterm disconnect
      $iterm connect [[$nearest findITerm Y] getNet]
      incr moved
    }
  }
  return $moved
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc centroid {points} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double([llength $points])}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double([llength $points])}]
  return [list [expr {round($x)}] [expr {round($y)}]]
}

# Lloyd's k-means from the given seeds: the index of the nearest seed for
# each point, and the seeds moved to the centroids of their points
proc share_out {points seeds} {
  for {set round 0} {$round < 20} {incr round} {
    set groups [lrepeat [llength $seeds] {}]
    set choice {}
    foreach point $points {
      set distances [lmap seed $seeds {distance $point $seed}]
      set index [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]
      lappend choice $index
      lset groups $index [concat [lindex $groups $index] [list $point]]
    }
    set seeds [lmap group $groups seed $seeds {expr {[llength $group] ? [centroid $group] : $seed}}]
  }
  return [list $choice $seeds]
}

# The tree builder places the upper levels of the register tree from its own
# H-tree and shares the loads out by count. On this floorplan, whose logic
# lies in the channels between SRAM columns, that left branch buffers driving
# loads up to 150 um away. Under the clock port, the loads of each level are
# shared out again by place (k-means, seeded with the loads farthest apart),
# and each driver goes to the centroid of its loads. Leaves come first, and
# where a leaf would still be more than limit from its branch buffer, another
# branch buffer is added there. Then the level above is shared out the same
# way.
proc regroup_clock_tree {port limit} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set limit [ord::microns_to_dbu $limit]
  set added 0
  set loads {}
  dict for {source drivers} [clock_drivers leaf] {
    foreach leaf $drivers {
      dict set loads $leaf $source
    }
  }
  while {[llength $loads]} {
    set next {}
    dict for {source drivers} [clock_drivers branch $loads] {
      if {[lindex $source 0] ne [$root getName]} {
        continue
      }
      set members {}
      foreach driver $drivers {
        foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
          if {[$iterm isInputSignal] && [dict exists $loads [$iterm getInst]]} {
            lappend members $iterm
          }
        }
      }
      set points [lmap iterm $members {[$iterm getInst] getLocation}]
      if {[llength $drivers] < 2 && $limit == 0 || [llength $points] < [llength $drivers]} {
        foreach driver $drivers {
          dict set next $driver $source
        }
        continue
      }

      set middle [centroid $points]
      set seeds [list [lindex [lsort -integer -decreasing -index 0 [lmap point $points {list [distance $point $middle] $point}]] 0 1]]
      while {[llength $seeds] < [llength $drivers]} {
        set far {}
        foreach point $points {
          lappend far [list [tcl::mathfunc::min {*}[lmap seed $seeds {distance $point $seed}]] $point]
        }
        lappend seeds [lindex [lsort -integer -decreasing -index 0 $far] 0 1]
      }
      lassign [share_out $points $seeds] choice seeds
      while {$limit > 0} {
        set worst 0
        foreach point $points index $choice {
          if {[distance $point [lindex $seeds $index]] > $worst} {
            set worst [distance $point [lindex $seeds $index]]
            set farthest $point
          }
        }
        if {$worst <= $limit || [llength $drivers] >= [llength $points]} {
          break
        }
        set model [lindex $drivers 0]
        set name clock_branch_$added
        set driver [odb::dbInst_create $block [$model getMaster] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$driver findITerm A] connect [[$model findITerm A] getNet]
        [$driver findITerm Y] connect $net
        lappend drivers $driver
        incr added
        lassign [share_out $points [concat $seeds [list $farthest]]] choice seeds
      }

      set index 0
      foreach driver $drivers seed $seeds {
        set group {}
        foreach point $points owner $choice {
          if {$owner == $index} {
            lappend group $point
          }
        }
        incr index
        $driver setLocation {*}$seed
        $driver setPlacementStatus PLACED

        # the tree builder's dummy loads go with their driver
        foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
          set load [$iterm getInst]
          set output [$load findITerm Y]
          if {[$iterm isInputSignal] && ![dict exists $loads $load] && $output ne "NULL" && [$output getNet] eq "NULL"} {
            $load setLocation {*}$seed
          }
        }
        dict set next $driver $source
        if {![llength $group]} {
          continue
        }
        set reach [tcl::mathfunc::max {*}[lmap point $group {distance $point $seed}]]
        puts [format "clock branch: %s to (%.1f, %.1f), %d loads, farthest %.1f um" [$driver getName] \
          [ord::dbu_to_microns [lindex $seed 0]] [ord::dbu_to_microns [lindex $seed 1]] [llength $group] \
          [ord::dbu_to_microns $reach]]
      }
      foreach iterm $members index $choice {
        set net [[[lindex $drivers $index] findITerm Y] getNet]
        if {[$iterm getNet] ne $net} {
          $iterm disconnect
          $iterm connect $net
        }
      }
    }
    set loads $next
    set limit 0
  }
}
