# cells of one spare group, in their order along the row
set ::spare_cells {
  tie_lo TIELOx1_ASAP7_75t_L
  tie_hi TIEHIx1_ASAP7_75t_L
  inv_0 INVx2_ASAP7_75t_L
  inv_1 INVx2_ASAP7_75t_L
  buf_0 BUFx2_ASAP7_75t_L
  buf_1 BUFx2_ASAP7_75t_L
  nand2_0 NAND2x1_ASAP7_75t_L
  nand2_1 NAND2x1_ASAP7_75t_L
  nor2_0 NOR2x1_ASAP7_75t_L
  nor2_1 NOR2x1_ASAP7_75t_L
  aoi22_0 AOI22x1_ASAP7_75t_L
  oai22_0 OAI22x1_ASAP7_75t_L
  xor2_0 XOR2x1_ASAP7_75t_L
  ao22_0 AO22x1_ASAP7_75t_L
  flop_0 SDFHx1_ASAP7_75t_L
  flop_1 SDFHx1_ASAP7_75t_L
}

# One group about a centre given in um from the core's south-west corner,
# laid out in rows of at most width um. Each flop takes the clock net of the
# same index in clocks, and its scan input is left for the chains.
proc spare_group {name x y clocks scan_enable width} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]

  # rows of cells
  set rows {{}}
  set row_widths {0}
  foreach {cell master_name} $::spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare_group: no master $master_name"
    }
    set cell_width [$master getWidth]
    if {[lindex $row_widths end] > 0 && [lindex $row_widths end] + $cell_width > round($width * $dbu)} {
      lappend rows {}
      lappend row_widths 0
    }
    lset rows end [concat [lindex $rows end] [list [list $cell $master]]]
    lset row_widths end [expr {[lindex $row_widths end] + $cell_width}]
  }

  # placement about the centre, on the site grid and whole rows
  set centre_x [expr {[$core xMin] + round($x * $dbu)}]
  set centre_y [expr {[$core yMin] + round($y * $dbu)}]
  set first_row [expr {round(double($centre_y - [$core yMin]) / $row_height - [llength $rows] / 2.0)}]
  set first_row [expr {max(0, $first_row)}]
  set tie_net [odb::dbNet_create $block spare_${name}_tie_lo_net]
  set instances {}
  set flop_index 0
  for {set index 0} {$index < [llength $rows]} {incr index} {
    set left [expr {$centre_x - [lindex $row_widths $index] / 2}]
    set left [expr {[$core xMin] + $site_width * round(double($left - [$core xMin]) / $site_width)}]
    set bottom [expr {[$core yMin] + ($first_row + $index) * $row_height}]
    set orient R0
    foreach candidate [$block getRows] {
      if {[lindex [$candidate getOrigin] 1] == $bottom} {
        set orient [$candidate getOrient]
        break
      }
    }
    foreach entry [lindex $rows $index] {
      lassign $entry cell master
      set inst [odb::dbInst_create $block $master spare_${name}_$cell]
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus PLACED
      set left [expr {$left + [$master getWidth]}]
      lappend instances $inst

      # supplies by hand, since global_connect passes over dont_touch cells
      foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} {
          set supply [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
          if {$supply eq "NULL"} {
            error "spare_group: no supply net for [$inst getName]/[[$iterm getMTerm] getName]"
          }
          $iterm connect $supply
        }
      }
      switch -glob -- [$master getName] {
        TIELO* {
          [$inst findITerm L] connect $tie_net
        }
        TIEHI* {}
        SDF* {
          [$inst findITerm D] connect $tie_net
          [$inst findITerm SE] connect [$block findNet $scan_enable]
          [$inst findITerm CLK] connect [$block findNet [lindex $clocks $flop_index]]
          incr flop_index
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect $tie_net
            }
          }
        }
      }
      # Flops are left free until the clock tree is built, since the tree
      # builder stops on a dont_touch sink (ODB-0370).
      if {![string match SDF* [$master getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1
  return $instances
}

# groups from a list of {name x y clocks}
proc place_spare_groups {groups scan_enable width} {
  set count 0
  foreach group $groups {
    lassign $group name x y clocks
    incr count [llength [spare_group $name $x $y $clocks $scan_enable $width]]
  }
  puts "spares: [llength $groups] groups of [expr {[llength $::spare_cells] / 2}] cells, $count cells"
}

# spare flops held once the tree is built
proc hold_spare_flops {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  puts "spares: $count flops set dont_touch"
}
