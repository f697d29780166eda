# A fanout tree for a placed net of thousands of loads, such as a scan enable.
# repair_design strings such a net's buffers along its Steiner tree, one after
# another, which costs over a nanosecond across a partition. Here the loads are
# halved along the longer side until each group is small enough, and a buffer
# at each group's centre drives it, level by level up to the driver. Masters
# and fanouts are given from the leaves up, the last of each serving every
# higher level. Loads of the master pattern in held join the tree at the level
# given with it. The buffers are placed but not legal.
proc buffer_tree {net_name masters fanouts {held {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "buffer_tree: no net $net_name"
  }

  set loads {}
  set late {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[llength $held] && [string match [lindex $held 0] [[[$iterm getInst] getMaster] getName]]} {
      lappend late [list $iterm {*}[iterm_centre $iterm]]
    } else {
      lappend loads [list $iterm {*}[iterm_centre $iterm]]
    }
  }

  set level 0
  set counts {}
  while {1} {
    if {[llength $held] && $level == [lindex $held 1]} {
      set loads [concat $loads $late]
    }
    set fanout [lindex $fanouts [expr {min($level, [llength $fanouts] - 1)}]]
    if {[llength $loads] <= $fanout} {
      break
    }
    set master [$db findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set input [lindex [buffer_ports_of $master] 0]
    set output [lindex [buffer_ports_of $master] 1]
    set next {}
    set index 0
    foreach group [split_loads $loads $fanout] {
      set name ${net_name}_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      set x 0
      set y 0
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $branch
        incr x [lindex $load 1]
        incr y [lindex $load 2]
      }
      set x [expr {$x / [llength $group] - [$master getWidth] / 2}]
      set y [expr {$y / [llength $group] - [$master getHeight] / 2}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm $output] connect $branch
      [$buffer findITerm $input] connect $net
      lappend next [list [$buffer findITerm $input] {*}[iterm_centre [$buffer findITerm $input]]]
      incr index
    }
    lappend counts $index
    set loads $next
    incr level
  }
  return $counts
}

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc buffer_ports_of {master} {
  set ports {}
  foreach direction {INPUT OUTPUT} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
        lappend ports [$mterm getName]
      }
    }
  }
  return $ports
}

# halves of equal count along the longer side, until no group exceeds the fanout
proc split_loads {loads fanout} {
  if {[llength $loads] <= $fanout} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_loads [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
    [split_loads [lrange $sorted $half end] $fanout]]
}
