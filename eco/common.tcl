proc timing_summary {stage} {
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, %d setup and %d hold endpoints failing" \
    $stage [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  puts "eco: $line"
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

# cells, places and connections of the start
proc take_start_state {} {
  global block master_before location_before pins_before
  foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
    set location_before([$inst getName]) [$inst getLocation]
  }
  foreach net [$block getNets] {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Cells of the start keep their size while the change is repaired.
proc hold_start_cells {hold} {
  global block master_before held_cells
  if {!$hold} {
    foreach inst $held_cells {
      $inst setDoNotTouch 0
    }
    return
  }
  set held_cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
        && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held_cells $inst
    }
  }
}

proc legalize_changed {} {
  global block master_before
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc flavor_of {master} {
  return [regsub {_ASAP7_75t_(L|SL|R)$} $master {}]
}

# Nets whose pins changed, or that run over a new or moved cell, lose their
# wires and are routed again, every other net keeping its wire. The rows are
# filled again after.
proc route_changes {stage} {
  global block eco_build master_before location_before pins_before
  # nets to route again
  # A cell that only changed threshold keeps its wires, since the flavors of a
  # cell differ in the threshold layer alone.
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists location_before($name)] || $location_before($name) ne [$inst getLocation]
        || [flavor_of $master_before($name)] ne [flavor_of [[$inst getMaster] getName]]} {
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
  # Wires on M1 or V1 that cross a new or moved cell would short its pins,
  # so those nets are routed again too. An M2 wire does so only over a cell
  # with M2 shapes of its own (flops, clock gates and a few wide gates), and
  # over any other it stays, as it would over a placed cell before routing.
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows {}
  foreach inst $moved {
    set master [$inst getMaster]
    set m2_shapes 0
    foreach shape [$master getObstructions] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq "M2"} {
        set m2_shapes 1
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] eq "M2"} {
            set m2_shapes 1
          }
        }
      }
    }
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $height}]} {$row * $height < [$box yMax]} {incr row} {
      dict lappend rows $row [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $m2_shapes]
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
            lassign $area x0 y0 x1 y1 m2_shapes
            if {$layer eq "M2" && !$m2_shapes} {
              continue
            }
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
  puts [format "eco: %d cells new, resized or moved, %d nets ending on a pin at a grid line, %d nets to route (%d wires removed)" \
    [llength $moved] $grid_ends [dict size $touched] $destroyed]
  global_route -end_incremental -resistance_aware -congestion_report_file $eco_build/reports/${stage}_congestion.rpt

  # route the touched nets, every other net keeping its wire
  # Should a pin that the change left alone have no access point for its old
  # wire, the router stops on it (DRT-1231): that net then loses its wire as
  # well, and the router starts again.
  set restarts 0
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $eco_build/reports/${stage}_drc.rpt -drc_report_iter_step 5 -verbose 1} message]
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

  # fill the rows again
  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  check_placement -verbose
  global_connect
  return [dict size $touched]
}

# cells and nets against the start, fill aside
proc count_against_start {touched_count} {
  global block master_before location_before
  set added_cells 0
  set resized_cells 0
  set moved_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      continue
    }
    if {![info exists master_before($name)]} {
      incr added_cells
    } elseif {$master_before($name) ne [[$inst getMaster] getName]} {
      incr resized_cells
    } elseif {$location_before($name) ne [$inst getLocation]} {
      incr moved_cells
    }
  }
  set removed_cells 0
  foreach name [array names master_before] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed_cells
    }
  }
  puts [format "eco: against the start, %d cells added, %d removed, %d resized, %d moved, %d nets routed again" \
    $added_cells $removed_cells $resized_cells $moved_cells $touched_count]
}
