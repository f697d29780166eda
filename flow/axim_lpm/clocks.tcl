# The partitions' flops and the top's own flops share one clock arrival. Each
# partition's clock pin is fed early by the latency that its timing view
# states, and the top's trees are held back to meet it.

# latency inside a hardened block, from its view's clock tree path arc
proc view_clock_latency {lib_file side} {
  set channel [open $lib_file r]
  set text [read $channel]
  close $channel
  set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)}]
  if {![regexp $pattern $text -> value]} {
    error "view_clock_latency: no ${side}_clock_tree_path in $lib_file"
  }
  return $value
}

# clock pins of the flops of one clock, macros and clock gates left out
proc domain_clock_pins {clock} {
  set pins {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    if {[regexp {^S?DFF|^SDF} [get_property [get_property $cell liberty_cell] name]]} {
      lappend pins [get_pins -of_objects $cell -filter "is_clock"]
    }
  }
  return $pins
}

proc instance_terms {inst} {
  set input NULL
  set output NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  return [list $input $output]
}

proc new_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [lindex [instance_terms $buffer] 1] connect $net
  return $buffer
}

# One buffer more in front of an instance's input pin, placed at the
# instance, which delays everything below it.
proc delay_input {inst master} {
  lassign [instance_terms $inst] input
  set name [$inst getName]_delay
  set index 0
  while {[[ord::get_db_block] findInst ${name}_$index] ne "NULL"} {
    incr index
  }
  lassign [$inst getLocation] x y
  set pin [sta::find_pin [$inst getName]/[[$input getMTerm] getName]]
  insert_buffer -buffer_cell $master -load_pins $pin \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name ${name}_$index \
    -net_name ${name}_${index}_net
  [[lindex [instance_terms $inst] 0] getNet] setSigType CLOCK
}

# The partitions' clock pins hang on a trunk of their own along the spine,
# from a buffer at the clock port to one driver for the west pair and one for
# the east pair. The west driver is later delayed to the east one.
proc feed_partitions {pins port master spacing} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $master]
  set centres {}
  foreach iterm $pins {
    set box [$iterm getBBox]
    lappend centres [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set centres [lsort -integer -index 1 $centres]
  set spine_y [expr {([lindex $centres 0 2] + [lindex $centres 1 2]) / 2}]
  set west_x [expr {([lindex $centres 0 1] + [lindex $centres 1 1]) / 2}]
  set east_x [expr {([lindex $centres 2 1] + [lindex $centres 3 1]) / 2}]

  set port_net [[$block findBTerm $port] getNet]
  set port_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set root [new_clock_buffer $master partition_clock_root [expr {[$port_box xMax] + 2000}] \
    [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  [lindex [instance_terms $root] 0] connect $port_net
  set trunk [[lindex [instance_terms $root] 1] getNet]

  set west [new_clock_buffer $master partition_clock_west $west_x $spine_y]
  [lindex [instance_terms $west] 0] connect $trunk
  foreach entry [lrange $centres 0 1] {
    [lindex $entry 0] connect [[lindex [instance_terms $west] 1] getNet]
  }

  set step [expr {int($spacing * [$block getDbUnitsPerMicron])}]
  set count [expr {int(ceil(double($east_x - $west_x) / $step)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$west_x + ($east_x - $west_x) * $index / ($count + 1)}]
    set repeater [new_clock_buffer $master partition_clock_trunk_$index $x $spine_y]
    [lindex [instance_terms $repeater] 0] connect $trunk
    set trunk [[lindex [instance_terms $repeater] 1] getNet]
  }
  set east [new_clock_buffer $master partition_clock_east $east_x $spine_y]
  [lindex [instance_terms $east] 0] connect $trunk
  foreach entry [lrange $centres 2 3] {
    [lindex $entry 0] connect [[lindex [instance_terms $east] 1] getNet]
  }
  return [list $west $east]
}

proc mean_pin_arrival {pins side} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# parasitics that the balancing procedures estimate with
set ::clock_estimate -placement

# The number of buffers that would bring the pins to the target, where no
# estimate can follow each insertion. On routed nets insert_buffer stops the
# tool (SIGFPE), so the counts are taken first and the buffers go in on
# placement parasitics.
proc count_delays {pins target step} {
  return [expr {max(0, int(round(($target - [mean_pin_arrival $pins max]) / $step)))}]
}

# Delays the instance by buffers in front of it until the pins behind it
# arrive no earlier than target less the tolerance at the slow corner.
proc hold_back {inst master pins target tolerance} {
  set count 0
  while {[mean_pin_arrival $pins max] < $target - $tolerance} {
    delay_input $inst $master
    estimate_parasitics $::clock_estimate
    incr count
    if {$count > 40} {
      error "hold_back: [$inst getName] still early after $count buffers"
    }
  }
  return $count
}

# The free-map SRAM's clock pin gets a buffer of its own beside the nearest
# leaf buffer of the register tree, fed from that leaf's input. The tree
# builder's dummy loads, whose outputs are open, are no leaves.
proc hang_memory_clock {pairs port} {
  set leaves {}
  foreach buffer [tree_buffers $port] {
    lassign [instance_terms $buffer] input output
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal] && [regexp {^S?DFF|^SDF} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves $buffer
        break
      }
    }
  }
  set index 0
  foreach pair $pairs {
    set iterm [lindex $pair 0]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    if {$nearest eq ""} {
      error "hang_memory_clock: no leaf buffer under $port"
    }
    set buffer [new_clock_buffer [$nearest getMaster] memory_clock_$index \
      [expr {$x + [[$nearest getMaster] getWidth]}] $y]
    [lindex [instance_terms $buffer] 0] connect [[lindex [instance_terms $nearest] 0] getNet]
    $iterm connect [[lindex [instance_terms $buffer] 1] getNet]
    puts [format "cts: %s/%s from memory_clock_%d beside %s, %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $index [$nearest getName] [ord::dbu_to_microns $best]]
    incr index
  }
}

# The tree builder leaves the top's flops spread over about 100 ps, with some
# registers at the ports late among them. Every leaf whose flops are early
# against the latest leaf at a port gets one more buffer after its driver,
# round by round, which narrows the spread from below. The target stays that
# of the first round, since a buffer can take a leaf past it.
# A register that the tree builder leaves on a net that also feeds clock
# buffers sits at the end of a branch wire. In C7 u_ingress0.lane_valid hung
# on a branch net from the spine to the north-west leaves, about 100 um of
# wire, and read 167 ps of clock slew at TT. Each such register moves to the
# nearest leaf, a buffer that drives registers only, and the leaves are
# balanced after.
proc registers_off_branches {} {
  set leaves {}
  set branch_registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {![string match BUF* [[$inst getMaster] getName]] || $output eq "NULL" || [$output getNet] eq "NULL"
        || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    set registers {}
    set buffers 0
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      if {[is_register_clock $iterm]} {
        lappend registers $iterm
      } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        incr buffers
      }
    }
    if {[llength $registers] && !$buffers} {
      lappend leaves $inst
    } elseif {$buffers} {
      lappend branch_registers {*}$registers
    }
  }
  foreach iterm $branch_registers {
    set register [$iterm getInst]
    lassign [$register getLocation] x y
    set nearest ""
    foreach leaf $leaves {
      if {[lindex [clock_source $leaf] 0] ne [lindex [clock_source [[[$iterm getNet] getFirstOutput] getInst]] 0]} {
        continue
      }
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $leaf
        set best $distance
      }
    }
    if {$nearest eq ""} {
      continue
    }
    $iterm disconnect
    $iterm connect [[$nearest findITerm Y] getNet]
    puts [format "cts: %s off a branch net, now on %s at %.1f um" [$register getName] [$nearest getName] \
      [ord::dbu_to_microns $best]]
  }
}

proc equalize_leaves {clock master tolerance rounds} {
  set ports {}
  foreach pin [port_registers] {
    dict set ports [get_full_name $pin] 1
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set groups {}
    foreach pin [domain_clock_pins $clock] {
      set net [get_nets -of_objects $pin]
      dict lappend groups [get_full_name $net] $pin
    }
    if {$round == 0} {
      set target -1e9
      dict for {net pins} $groups {
        foreach pin $pins {
          if {[dict exists $ports [get_full_name $pin]]} {
            set target [expr {max($target, [mean_pin_arrival $pins max])}]
            break
          }
        }
      }
    }
    set early {}
    dict for {net pins} $groups {
      if {[mean_pin_arrival $pins max] < $target - $tolerance} {
        lappend early $net
      }
    }
    puts [format "cts: %s round %d, %d of %d leaves early against %.1f ps" $clock $round [llength $early] \
      [dict size $groups] $target]
    if {![llength $early]} {
      break
    }
    foreach net_name $early {
      set net [get_nets $net_name]
      set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]]
      lassign [$driver getLocation] x y
      set index 0
      while {[[ord::get_db_block] findInst leaf_delay_$index] ne "NULL"} {
        incr index
      }
      insert_buffer -buffer_cell $master -net $net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name leaf_delay_$index -net_name leaf_delay_${index}_net
    }
    estimate_parasitics $::clock_estimate
  }
}

# The top's two trees and the partitions' flops are held back to the latest
# of the three at the slow corner. A tree is delayed at the buffer on its
# port's net, the partitions at their west and east drivers.
proc balance_clocks {latency master tolerance {step 0}} {
  set block [ord::get_db_block]
  set west_pins [get_pins {u_lane0_west/clk u_lane1_west/clk}]
  set east_pins [get_pins {u_lane0_east/clk u_lane1_east/clk}]
  set partitions [expr {[mean_pin_arrival [get_pins u_lane*/clk] max] + $latency}]
  set target $partitions
  foreach clock {clk reg_clk} {
    set means($clock) [mean_pin_arrival [domain_clock_pins $clock] max]
    set target [expr {max($target, $means($clock))}]
  }
  puts [format "balance: clk %.1f, reg_clk %.1f and partition flops %.1f ps, all to %.1f ps" \
    $means(clk) $means(reg_clk) $partitions $target]

  # roots and the arrivals they must reach
  set roots [list [$block findInst partition_clock_west] $west_pins [expr {$target - $latency}] \
    [$block findInst partition_clock_east] $east_pins [expr {$target - $latency}]]
  foreach clock {clk reg_clk} {
    foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
      set inst [$iterm getInst]
      if {![string match partition_clock* [$inst getName]]} {
        lappend roots $inst [domain_clock_pins $clock] $target
      }
    }
  }

  if {$step > 0} {
    set counts {}
    foreach {inst pins goal} $roots {
      lappend counts $inst [count_delays $pins $goal $step]
    }
    estimate_parasitics -placement
    foreach {inst count} $counts {
      for {set index 0} {$index < $count} {incr index} {
        delay_input $inst $master
      }
      puts "balance: [$inst getName] held back by $count buffers"
    }
  } else {
    foreach {inst pins goal} $roots {
      puts "balance: [$inst getName] held back by [hold_back $inst $master $pins $goal $tolerance] buffers"
    }
  }
}
