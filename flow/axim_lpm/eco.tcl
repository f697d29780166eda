source flow/common/libraries.tcl
source flow/common/port_clock.tcl
source flow/axim_lpm/clocks.tcl
source flow/axim_lpm/reports.tcl
read_libraries -vts {LVT SLVT} -corners {slow fast} -macros {fakeram7_256x32} \
  -blocks [list [list $::env(TOP_PARTITION_LEF) $::env(TOP_PARTITION_SLOW) $::env(TOP_PARTITION_FAST)]]
read_db build/axim_lpm/7_route.odb
set_kit_dont_use
set ::clock_tree_built 1
read_sdc constraints/axim_lpm/func.sdc
set_propagated_clock [all_clocks]
set_kit_wire_rc
set_routing_layers -signal M2-M7 -clock M4-M7

# routed parasitics, extracted from the same database in a session of its own
read_spef -corner slow build/axim_lpm/7_route.spef
read_spef -corner fast build/axim_lpm/7_route.spef
report_stage_timing 7_eco_before

# boundary hold from flat timing
# The partition's fast view takes its clock-to-output arcs from the late
# paths and reads hold at its pins better than flat timing does, so paths
# across a partition's edge are judged by their flat slack. Each is charged
# to a pin of the top, and the view's slack at that pin is kept to measure
# what the repair below adds there.
set hold_margin 25.0
set flat_slack {}
foreach mode {func shift} {
  set channel [open build/axim_lpm/eco/flat_hold_$mode.tsv]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line "\t"] name slack
    if {![dict exists $flat_slack $name] || $slack < [dict get $flat_slack $name]} {
      dict set flat_slack $name $slack
    }
  }
  close $channel
}
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    return 1e6
  }
  return $slack
}
dict for {name slack} $flat_slack {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco: FAIL flat timing names $name, which is no pin of the top"
    exit 1
  }
  set view_slack($name) [pin_slack $pin min]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# cells and connections before the repair
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
  set location_before([$inst getName]) [$inst getLocation]
}
foreach net [$block getNets] {
  set pins_before([$net getName]) [net_pins $net]
}

# repair, with the margins of the global-route stage
# New nets have no parasitics until the next extraction, so the repair
# counts them without wire (EST-0027).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin 30 -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 60 -verbose
repair_design -slew_margin 20 -cap_margin 10

# boundary pins still short of the margin by flat timing
# A delay in front of the pin adds the same at the top as in flat timing,
# so each buffer's effect is read from the view. A pin takes buffers while
# its setup slack at SS, about twice the hold gain, allows them.
set hold_buffers 0
set unmended {}
dict for {name slack} $flat_slack {
  set pin [get_pins $name]
  set gain [expr {[pin_slack $pin min] - $view_slack($name)}]
  set count 0
  while {$slack + $gain < $hold_margin} {
    set needed [expr {$hold_margin - $slack - $gain}]
    if {$count >= 8 || [pin_slack $pin max] < 2.0 * $needed} {
      lappend unmended [format "%s %.1f ps" $name [expr {$slack + $gain}]]
      break
    }
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set buffer eco_hold_$hold_buffers
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $pin] -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $buffer -net_name ${buffer}_net
    incr hold_buffers
    incr count
    set gain [expr {[pin_slack $pin min] - $view_slack($name)}]
  }
}
puts [format "eco: %d boundary pins under %.0f ps by flat timing, %d buffers added before them, %d short" \
  [dict size $flat_slack] $hold_margin $hold_buffers [llength $unmended]]
foreach line $unmended {
  puts "eco: short of the hold margin at $line by flat timing"
}

# partition inputs over their setup budget
# The per-context check counts an input's outside share up to the partition
# pin, whatever room the partition has inside, so the top's own path there
# must get faster by the listed excess. Its buffers are sized up one at a
# time, the slowest stage first, and a change stays only if the pin's
# arrival at SS drops, no hold slack goes under the margin and no new setup
# miss appears.
set late {}
foreach mode {func shift} {
  set channel [open build/axim_lpm/eco/flat_setup_$mode.tsv]
  foreach line [split [string trim [read $channel]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign [split $line "\t"] name excess
    if {![dict exists $late $name] || $excess > [dict get $late $name]} {
      dict set late $name $excess
    }
  }
  close $channel
}
proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $arrival] || ![string is double -strict $fall]} {
    puts "eco: FAIL no arrival at [get_full_name $pin]"
    exit 1
  }
  return [expr {max($arrival, $fall)}]
}
set stronger {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set sized 0
set still_late {}
dict for {name excess} $late {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    puts "eco: FAIL flat timing names $name, which is no pin of the top"
    exit 1
  }
  set start [pin_arrival $pin]
  set goal [expr {$start - $excess}]
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  set stages {}
  set previous ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && [get_ports -quiet [get_full_name $point_pin]] eq ""
        && [get_property $point_pin direction] eq "output"} {
      set cell [get_cells -of_objects $point_pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend stages [list [expr {$arrival - $previous}] $cell]
      }
    }
    set previous $arrival
  }
  foreach stage [lsort -real -decreasing -index 0 $stages] {
    set cell [lindex $stage 1]
    foreach master $stronger {
      if {[pin_arrival $pin] <= $goal} {
        break
      }
      set before [get_property $cell ref_name]
      set arrival_before [pin_arrival $pin]
      set hold_before [worst_slack -min]
      set setup_before [worst_slack -max]
      replace_cell $cell $master
      if {[pin_arrival $pin] >= $arrival_before
          || [worst_slack -min] < min($hold_before, $hold_margin)
          || [worst_slack -max] < min($setup_before, 0.0)} {
        replace_cell $cell $before
      } else {
        incr sized
      }
    }
  }
  set end [pin_arrival $pin]
  puts [format "eco: %s arrives at %.1f ps at SS, %.1f ps before sizing, to gain %.1f ps" \
    $name $end $start $excess]
  if {$end > $goal} {
    lappend still_late [format "%s %.1f ps" $name [expr {$end - $goal}]]
  }
}
puts [format "eco: %d partition inputs over their setup budget, %d buffers sized up, %d still late" \
  [dict size $late] $sized [llength $still_late]]
foreach line $still_late {
  puts "eco: still over the setup budget less its margin at $line"
}

# legalize new and resized cells only
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists master_before($name)] || $master_before($name) ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets to route again
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists location_before($name)] || $location_before($name) ne [$inst getLocation]
      || $master_before($name) ne [[$inst getMaster] getName]} {
    lappend moved $inst
  }
}

set touched {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![info exists pins_before($name)] || $pins_before($name) ne [net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# Wires that cross a new or moved cell on M2 and below would cover its
# pins, so those nets are routed again too.
set height [[[lindex [$block getRows] 0] getSite] getHeight]
set rows {}
foreach inst $moved {
  set box [$inst getBBox]
  for {set row [expr {[$box yMin] / $height}]} {$row * $height < [$box yMax]} {incr row} {
    dict lappend rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set segment [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  $paths begin [$net getWire]
  set covers 0
  while {!$covers && [$paths getNextPath $path]} {
    while {!$covers && [$paths getNextShape $segment]} {
      set shape [$segment cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layer [expr {$via eq "NULL" ? [[[$shape getVia] getBottomLayer] getName] : [[$via getBottomLayer] getName]}]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {M1 V1 M2}} {
        continue
      }
      for {set row [expr {[$shape yMin] / $height}]} {!$covers && $row * $height < [$shape yMax]} {incr row} {
        if {![dict exists $rows $row]} {
          continue
        }
        foreach area [dict get $rows $row] {
          lassign $area x0 y0 x1 y1
          if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
            set covers 1
            break
          }
        }
      }
    }
  }
  if {$covers} {
    dict set touched [$net getName] $net
  }
}

# Wires that end on a pin of their own net on a line of the routing grid.
# A router tile whose edge lies on that line holds the end of the wire but
# none of the pin's access points, and the router stops on that pin
# (DRT-1231, on untouched scan pins in runs E1 and E3). Those nets are
# routed again as well.
set grid [$block getGCellGrid]
foreach x [$grid getGridX] {
  set grid_x($x) 1
}
foreach y [$grid getGridY] {
  set grid_y($y) 1
}
set decoder [odb::dbWireDecoder]
set grid_ends 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set ends {}
  set layer NULL
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_VWIRE]} {
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA || $opcode == $odb::dbWireDecoder_VIA} {
      set via [expr {$opcode == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] x y
      if {[info exists grid_x($x)] || [info exists grid_y($y)]} {
        lappend ends $layer $x $y
      }
    }
  }
  if {![llength $ends]} {
    continue
  }
  set on_pin 0
  foreach iterm [$net getITerms] {
    foreach shape [$iterm getGeometries] {
      lassign $shape pin_layer box
      foreach {end_layer x y} $ends {
        if {$end_layer eq $pin_layer && $x >= [$box xMin] && $x <= [$box xMax]
            && $y >= [$box yMin] && $y <= [$box yMax]} {
          set on_pin 1
        }
      }
    }
  }
  if {$on_pin} {
    dict set touched [$net getName] $net
    incr grid_ends
  }
}

set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts [format "eco: %d cells new or resized, %d moved, %d nets ending on a pin at a grid line, %d nets to route (%d wires removed)" \
  [llength $changed] [llength $moved] $grid_ends [dict size $touched] $destroyed]
global_route -end_incremental -resistance_aware -congestion_report_file build/axim_lpm/reports/7_eco_congestion.rpt

# route the touched nets, every other net keeping its wire
# The router's first passes take up only nets without a wire, and its later
# ones move other nets only where they meet a marker. Should a pin that the
# repair left alone have no access point for its old wire, the router stops
# on it (DRT-1231): that net then loses its wire as well, and the router
# starts again.
set restarts 0
while {1} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc build/axim_lpm/reports/7_eco_drc.rpt -drc_report_iter_step 5 -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$restarts >= 3 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin]} {
    puts "eco: routing failed ($message)"
    exit 1
  }
  set separator [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
  set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
  odb::dbWire_destroy [$net getWire]
  puts "eco: [$net getName] loses its wire for a pin without access point, and routing starts again"
  incr restarts
}
write_db build/axim_lpm/7_eco.odb
