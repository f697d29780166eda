read_db build/axim_lpm/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# columns by query
set core_x0 [microns [[$block getCoreArea] xMin]]
set core_x1 [microns [[$block getCoreArea] xMax]]
set partition_x {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "lpm_partition"} {
    lappend partition_x [microns [[$inst getBBox] xMin]]
    lappend partition_tops [[$inst getBBox] yMax]
    lappend partition_bottoms [[$inst getBBox] yMin]
    set partition_width [microns [$master getWidth]]
  } elseif {[$master getName] eq "fakeram7_256x32"} {
    set memory_box [$inst getBBox]
  }
}
lassign [lsort -real -unique $partition_x] west_x east_x
set memory_x [expr {([microns [$memory_box xMin]] + [microns [$memory_box xMax]]) / 2}]
set beside_memory_x [expr {([microns [$memory_box xMax]] + $west_x) / 2}]
set channel_x [expr {($west_x + $partition_width + $east_x) / 2}]
set east_strip_x [expr {($east_x + $partition_width + $core_x1) / 2}]

# core grid
# Rails on M1 and M2 in the strips and channels, M7 straps down to them and to
# the partitions' M6 supply pins, and an M8 and M9 mesh above, whose M9 straps
# are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M7 straps over the partitions
# Every SRAM column of the partition is fed from directly above: VDD straps
# over the outer M5 pairs that cross its SRAMs and a VSS strap over the middle
# one, so that the SRAM current drops from M7 to M5 where it lands instead of
# running along M6. The logic west of each SRAM column gets one pair, over the
# M5 pairs on either side of its centre. Both are found in the partition's own
# database, and R0 and MX keep x, so every copy is fed at the same local points.
set partition_db [odb::dbDatabase_create]
odb::read_db $partition_db build/lpm_partition/final.odb
set partition_block [[$partition_db getChip] getBlock]
if {[$partition_block getDbUnitsPerMicron] != $dbu} {
  error "pdn: the partition's database has other units"
}
set partition_x0 [microns [[$partition_block getDieArea] xMin]]
set sram_columns {}
foreach inst [$partition_block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    lappend sram_columns [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
  }
}
set sram_columns [lsort -unique -real -index 0 $sram_columns]

set m5_x {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$partition_block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        dict lappend m5_x $net_name [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
  }
}
set power_x [lsort -real -unique [dict get $m5_x VDD]]
set m5_pitch [expr {[lindex $power_x 1] - [lindex $power_x 0]}]
set m5_pairs {}
foreach ground [lsort -real -unique [dict get $m5_x VSS]] {
  foreach power $power_x {
    if {abs($power - $ground) < $m5_pitch / 4} {
      lappend m5_pairs [list $ground $power]
    }
  }
}

proc pairs_within {x0 x1} {
  global m5_pairs
  set found {}
  foreach pair $m5_pairs {
    if {[tcl::mathfunc::min {*}$pair] > $x0 && [tcl::mathfunc::max {*}$pair] < $x1} {
      lappend found $pair
    }
  }
  return $found
}

set strap_width 0.544
set partition_straps {VDD {} VSS {}}
set logic_x0 [microns [[$partition_block getCoreArea] xMin]]
foreach column $sram_columns {
  lassign $column sram_x0 sram_x1
  set over_sram [pairs_within $sram_x0 $sram_x1]
  if {[llength $over_sram] < 3} {
    error "pdn: [llength $over_sram] M5 pairs over the SRAM column at $sram_x0"
  }
  dict lappend partition_straps VDD [lindex $over_sram 0 1] [lindex $over_sram end 1]
  dict lappend partition_straps VSS [lindex $over_sram [expr {[llength $over_sram] / 2}] 0]

  set centre [expr {($logic_x0 + $sram_x0) / 2}]
  set west {}
  set east {}
  foreach pair [pairs_within $logic_x0 $sram_x0] {
    if {[lindex $pair 1] < $centre} {
      set west $pair
    } elseif {$east eq ""} {
      set east $pair
    }
  }
  if {$west eq "" || $east eq ""} {
    error "pdn: no M5 pair on one side of the logic centre at $centre"
  }
  dict lappend partition_straps VSS [lindex $west 0]
  dict lappend partition_straps VDD [lindex $east 1]
  set logic_x0 $sram_x1
}
odb::dbDatabase_destroy $partition_db

# a single strap's offset places its centre
foreach x [list $west_x $east_x] {
  foreach net_name {VDD VSS} {
    foreach local_x [dict get $partition_straps $net_name] {
      add_pdn_stripe -grid core -layer M7 -width $strap_width -nets $net_name -pitch $partition_width \
        -offset [expr {$x + $local_x - $partition_x0 - $core_x0}] -number_of_straps 1
    }
  }
}
foreach net_name {VDD VSS} {
  puts [format "pdn: %s M7 straps at %s um from each partition's origin" $net_name \
    [join [lmap local_x [lsort -real [dict get $partition_straps $net_name]] {format %.3f [expr {$local_x - $partition_x0}]}] ", "]]
}

# M7 pairs down the strips and the channel
# One pair runs down the middle of the east strip and of the west-east
# channel, whose rows the partitions' straps miss, and two down the west
# strip: one over the SRAM and one over the rows beside it.
set strap_spacing 1.456
set pair [expr {2 * $strap_width + $strap_spacing}]
set strap_pitch 20.0
foreach x [list $memory_x $beside_memory_x $channel_x $east_strip_x] {
  add_pdn_stripe -grid core -layer M7 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$x - $pair / 2 - $core_x0}] -number_of_straps 1
}
puts [format "pdn: M7 pairs at %.3f, %.3f, %.3f and %.3f um" [expr {$memory_x - $pair / 2}] \
  [expr {$beside_memory_x - $pair / 2}] [expr {$channel_x - $pair / 2}] [expr {$east_strip_x - $pair / 2}]]

# VSS straps across the spine
# Over a partition VSS has 12 M7 straps to VDD's 18, so along the spine its
# stacks stand up to 21.6 um apart, and two clock buffers on one VSS rail in
# such a gap took most of the top's drop share. Every VSS gap wider than the
# widest VDD gap gets a VSS strap across the spine, over the partition's VSS
# M5 strap nearest its middle that is clear of the VDD straps, since no spine
# pin of the partition lies over its M5 straps.
set power_local [lsort -real [dict get $partition_straps VDD]]
set ground_local [lsort -real [dict get $partition_straps VSS]]
set widest_power 0.0
foreach west [lrange $power_local 0 end-1] east [lrange $power_local 1 end] {
  set widest_power [expr {max($widest_power, $east - $west)}]
}
set spine_local {}
foreach west [lrange $ground_local 0 end-1] east [lrange $ground_local 1 end] {
  if {round(($east - $west - $widest_power) * $dbu) <= 0} {
    continue
  }
  set middle [expr {($west + $east) / 2}]
  set best {}
  foreach x [lsort -real -unique [dict get $m5_x VSS]] {
    if {$x <= $west || $x >= $east} {
      continue
    }
    set clear 1
    foreach power $power_local {
      if {abs($power - $x) < $strap_width + $strap_spacing} {
        set clear 0
      }
    }
    if {$clear && ($best eq "" || abs($x - $middle) < abs($best - $middle))} {
      set best $x
    }
  }
  if {$best eq ""} {
    error "pdn: no VSS M5 strap clear of VDD between [expr {$west - $partition_x0}] and [expr {$east - $partition_x0}] um"
  }
  lappend spine_local $best
}

# Each is a full-height strap of the core grid, cut to the spine by M7
# blockages over both rows, which go again once the grid is built. Its stacks
# are then pdngen's own, with the M5 and M6 fill between the via levels that
# copied stacks lacked (the deck's M5 and M6 bend rule).
set spine_y0 [tcl::mathfunc::min {*}$partition_tops]
set spine_y1 [tcl::mathfunc::max {*}$partition_bottoms]
set die [$block getDieArea]
set m7 [[ord::get_db_tech] findLayer M7]
set half [expr {round($strap_width * $dbu / 2)}]
set spine_blockages {}
foreach x [list $west_x $east_x] {
  foreach local_x $spine_local {
    set centre [expr {$x + $local_x - $partition_x0}]
    add_pdn_stripe -grid core -layer M7 -width $strap_width -nets VSS -pitch $partition_width \
      -offset [expr {$centre - $core_x0}] -number_of_straps 1
    set centre [expr {round($centre * $dbu)}]
    lappend spine_blockages \
      [odb::dbObstruction_create $block $m7 [expr {$centre - $half}] [$die yMin] [expr {$centre + $half}] $spine_y0] \
      [odb::dbObstruction_create $block $m7 [expr {$centre - $half}] $spine_y1 [expr {$centre + $half}] [$die yMax]]
  }
}
puts [format "pdn: VSS straps across the spine at %s um from each partition's origin" \
  [join [lmap local_x $spine_local {format %.3f [expr {$local_x - $partition_x0}]}] ", "]]

# Mesh straps at the deck's maximum width and 8 um apart a net. With 1.6 um
# straps every 10 um, most of the top's drop share was spent in the mesh
# around each bump.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
# V6 cuts at the default pitch break the V6 spacing rule, and V8 cuts the GDS
# check, so both are spread
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions
define_pdn_grid -name partitions -macro -cells lpm_partition -voltage_domains CORE
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}

# free-map SRAM
# M5 straps join its M4 supply pins, and M6 straps carry them up to the M7 pair
# above it.
define_pdn_grid -name memory -macro -cells fakeram7_256x32 -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid memory -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid memory -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
add_pdn_connect -grid memory -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen
foreach blockage $spine_blockages {
  odb::dbObstruction_destroy $blockage
}

# stacks along the spine
set spine_x0 [expr {round($west_x * $dbu)}]
set spine_x1 [expr {round(($east_x + $partition_width) * $dbu)}]
foreach net_name {VDD VSS} {
  set stacks {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      if {[[[$box getBlockVia] getBottomLayer] getName] ne "M2"} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y > $spine_y0 && $y < $spine_y1 && $x >= $spine_x0 && $x <= $spine_x1} {
        lappend stacks $x
      }
    }
  }
  set stacks [lsort -integer -unique $stacks]
  set widest 0
  set widest_x 0
  foreach west [lrange $stacks 0 end-1] east [lrange $stacks 1 end] {
    if {$east - $west > $widest} {
      set widest [expr {$east - $west}]
      set widest_x $west
    }
  }
  dict set spine_gap $net_name $widest
  puts [format "pdn: %s %d stack columns along the spine, widest gap %.3f um from x = %.3f um" \
    $net_name [llength $stacks] [microns $widest] [microns $widest_x]]
}
if {[dict get $spine_gap VSS] > [dict get $spine_gap VDD]} {
  error "pdn: VSS stacks along the spine stand further apart than VDD's"
}

check_power_grid -net VDD
check_power_grid -net VSS

# rails beside macros
# check_power_grid passes a rail segment that no strap reaches, so every M2
# rail must carry a via up.
foreach net_name {VDD VSS} {
  set vias {}
  set rails {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set row [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[$box isVia]} {
        if {[[$box getBlockVia] getName] ne "" && [string match VIA23* [[$box getBlockVia] getName]]} {
          dict lappend vias $row [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      } elseif {[[$box getTechLayer] getName] eq "M2"} {
        lappend rails [list $row [$box xMin] [$box xMax]]
      }
    }
  }
  set floating 0
  foreach rail $rails {
    lassign $rail row x0 x1
    set reached 0
    if {[dict exists $vias $row]} {
      foreach x [dict get $vias $row] {
        if {$x >= $x0 && $x <= $x1} {
          set reached 1
          break
        }
      }
    }
    if {!$reached} {
      incr floating
    }
  }
  puts "pdn: $net_name [llength $rails] M2 rails, $floating without a via up"
  if {$floating > 0} {
    error "pdn: $floating $net_name rails reach no strap"
  }
}

# keep-outs under the via stacks
source flow/axim_lpm/stack_keepouts.tcl

write_db build/axim_lpm/3_pdn.odb
