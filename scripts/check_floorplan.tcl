read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc check {condition message} {
  global failures
  if {![uplevel 1 [list expr $condition]]} {
    lappend failures $message
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# outline
set row_height [expr {round(0.27 * $dbu)}]
check {[$die dx] == 2 * [$die dy]} "die is [microns [$die dx]] x [microns [$die dy]] um, not 2:1"
check {[$core dx] == 2 * [$core dy]} "core is [microns [$core dx]] x [microns [$core dy]] um, not 2:1"
check {[$core dy] % $row_height == 0} "core height [microns [$core dy]] um is not a whole number of rows"

# utilization as OpenROAD counts it, held to 54 % within one point from the first placement on
# The spare groups are counted apart, as the outline was set without them.
set area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight]}]
  set area [expr {$area + $cell_area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $cell_area}]
  }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set utilization [expr {100.0 * ($area - $spare_area) / $core_area}]
set spare_utilization [expr {100.0 * $spare_area / $core_area}]
check {abs($utilization - 54.0) <= 1.0} [format "utilization %.2f %% without spares is not 54 %% within 1 point" $utilization]

# stage memories
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {g_stage\\?\[(\d+)\\?\].*u_bank(\d)} [$inst getName] -> stage bank]} {
      lappend failures "macro [$inst getName] belongs to no stage"
      continue
    }
    dict set macros $stage $bank $inst
  }
}
set stages [dict size $macros]
check {$stages > 0} "no stage memories"
set column_width [expr {double([$core dx]) / max($stages, 1)}]
for {set stage 0} {$stage < $stages} {incr stage} {
  check {[dict exists $macros $stage 0] && [dict exists $macros $stage 1]} "stage $stage has no pair of SRAMs"
  if {![dict exists $macros $stage 0] || ![dict exists $macros $stage 1]} {
    continue
  }
  set upper [[dict get $macros $stage 0] getBBox]
  set lower [[dict get $macros $stage 1] getBBox]
  foreach bank {0 1} {
    set inst [dict get $macros $stage $bank]
    check {[$inst getOrient] eq "R0"} "[$inst getName] is [$inst getOrient], not R0"
  }
  check {[$upper xMin] == [$lower xMin]} "stage $stage SRAMs are not in one column"
  check {[$upper yMax] <= [$core yMax] && [$core yMax] - [$upper yMax] < $row_height} \
    "stage $stage upper SRAM is not against the north edge"
  set gap [expr {[$upper yMin] - [$lower yMax]}]
  check {$gap >= $row_height && $gap < 2 * $row_height} "stage $stage SRAMs are [microns $gap] um apart, not one row"
  set column_end [expr {[$core xMin] + ($stage + 1) * $column_width}]
  check {[$upper xMax] <= $column_end + 1 && $column_end - [$upper xMax] < 0.1 * $dbu} \
    "stage $stage SRAMs do not close column $stage at [microns $column_end] um"
}

# keep-outs: a blockage over each SRAM and its halo
set halo_x [expr {round(1.08 * $dbu)}]
set halo_y [expr {round(0.54 * $dbu)}]
set keepouts {}
dict for {stage banks} $macros {
  dict for {bank inst} $banks {
    set box [$inst getBBox]
    set keepout [list [expr {max([$box xMin] - $halo_x, [$core xMin])}] [expr {max([$box yMin] - $halo_y, [$core yMin])}] \
      [expr {min([$box xMax] + $halo_x, [$core xMax])}] [expr {min([$box yMax] + $halo_y, [$core yMax])}]]
    lappend keepouts $keepout
    set covered 0
    foreach blockage [$block getBlockages] {
      set extent [$blockage getBBox]
      if {[$extent xMin] <= [lindex $keepout 0] && [$extent yMin] <= [lindex $keepout 1] &&
          [$extent xMax] >= [lindex $keepout 2] && [$extent yMax] >= [lindex $keepout 3]} {
        set covered 1
      }
    }
    check {$covered} "[$inst getName] has no placement blockage over its halo"
  }
}
# Rows stop at the keep-outs, so no legal placement puts a cell there.
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend failures "row [$row getName] runs into an SRAM keep-out"
    }
  }
}

# pins
proc pin_box {bterm} {
  set boxes [[lindex [$bterm getBPins] 0] getBoxes]
  return [lindex $boxes 0]
}
set lane_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend failures "pin $name is not placed"
    continue
  }
  set box [pin_box $bterm]
  if {[string match lane_in_* $name]} {
    incr lane_count
    check {[$box xMin] == [$die xMin]} "lane pin $name is not on the west edge"
    set partner [$block findBTerm [string map {lane_in_ lane_out_} $name]]
    if {$partner eq "NULL"} {
      lappend failures "lane pin $name has no lane_out_ partner"
      continue
    }
    set partner_box [pin_box $partner]
    check {[$partner_box xMax] == [$die xMax]} "lane pin [$partner getName] is not on the east edge"
    check {[$partner_box yMin] == [$box yMin] && [$partner_box yMax] == [$box yMax]} \
      "lane pin [$partner getName] is not level with $name"
  } elseif {[string match lane_out_* $name]} {
    check {[$block findBTerm [string map {lane_out_ lane_in_} $name]] ne "NULL"} "lane pin $name has no lane_in_ partner"
  } elseif {[regexp {^(mnt_req_|mnt_rsp_|scan_|clk$|rst_n$)} $name]} {
    check {[$box yMin] == [$die yMin]} "spine pin $name is not on the south edge"
    check {[$box xMax] < [$die xMin] + [$die dx] / 3} "spine pin $name is not in the west third of the south edge"
  } else {
    lappend failures "pin $name belongs to no interface"
  }
}
check {$lane_count > 0} "no lane pins"

# routing layers
proc box_layer {box} {
  if {![$box isVia]} {
    return [$box getTechLayer]
  }
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [$via getTopLayer]
}
set tech [[ord::get_db] getTech]
set top [[$tech findLayer M6] getRoutingLevel]
check {[$block getMaxRoutingLayer] == $top} "routing stops at level [$block getMaxRoutingLayer], not M6"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [box_layer $box]
      check {[$layer getRoutingLevel] <= $top} "pin [$bterm getName] is on [$layer getName], above M6"
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [box_layer $wire]
      if {[$layer getRoutingLevel] > $top} {
        lappend failures "supply net [$net getName] has wires on [$layer getName], above M6"
        break
      }
    }
  }
}

# scan chains: every flop a scan flop on the enable, each in one of four chains
proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc loads_beyond_repeaters {net} {
  set loads {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}
proc source_beyond_repeaters {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    lappend failures "flop [$inst getName] is not a scan flop"
  } elseif {[string match SDF* $name]} {
    dict set flops [$inst getName] 0
    set enable [[$inst findITerm SE] getNet]
    check {$enable ne "NULL" && [source_beyond_repeaters $enable] eq "scan_en"} "[$inst getName]/SE is not on scan_en"
  }
}
set lengths {}
for {set chain 0} {$chain < 4} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend failures "scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {1} {
    set next {}
    set ends 0
    foreach load [loads_beyond_repeaters $net] {
      lassign $load kind object
      if {$kind eq "port"} {
        if {[$object getName] eq "scan_out\[$chain\]"} {
          incr ends
        }
      } elseif {[[$object getMTerm] getName] eq "SI"} {
        lappend next [$object getInst]
      }
    }
    if {[llength $next] == 0 && $ends == 1} {
      break
    }
    if {[llength $next] != 1} {
      lappend failures "chain $chain branches or breaks after $length flops"
      break
    }
    set flop [lindex $next 0]
    if {![dict exists $flops [$flop getName]] || [dict get $flops [$flop getName]]} {
      lappend failures "chain $chain reaches [$flop getName] twice or off the scan flops"
      break
    }
    dict set flops [$flop getName] 1
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  lappend lengths $length
}
dict for {name stitched} $flops {
  if {!$stitched} {
    lappend failures "scan flop $name is in no chain"
  }
}

# verdict
puts [format "check_floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.2f %% and %.2f %% of spares, %d stages, chains of %s flops" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]] $utilization $spare_utilization $stages $lengths]
foreach failure [lrange $failures 0 49] {
  puts "check_floorplan: FAIL $failure"
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: pass"
