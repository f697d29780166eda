# flops on the scan flop masters, optionally only those of one clock
proc scan_flops {{clock ""}} {
  set block [ord::get_db_block]
  set flops {}
  if {$clock eq ""} {
    foreach inst [$block getInsts] {
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
  } else {
    foreach cell [all_registers -clock $clock -edge_triggered] {
      set inst [$block findInst [get_full_name $cell]]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
  }
  return $flops
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# a net that now drives nothing goes, with its tie cell or buffer and whatever fed only that
proc remove_unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] || ![regexp {^(TIE|BUF|INV|HB)} [$master getName]]} {
      return
    }
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [[$pin getNet] getName]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  # by name, since handles sort by address
  set block [ord::get_db_block]
  foreach input [lsort -unique $inputs] {
    remove_unloaded [$block findNet $input]
  }
}

# One chain for each {scan_in scan_out} pair, in bands of equal count from south
# to north. A chain runs east through the lower half of its band and back west
# through the upper half. SDFH has only QN, so the data inverts at every flop.
proc scan_stitch {flops chains} {
  set block [ord::get_db_block]
  set entries {}
  foreach inst $flops {
    set box [$inst getBBox]
    lappend entries [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set entries [lsort -integer -index 2 $entries]
  set total [llength $entries]
  set count [llength $chains]

  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set band [lrange $entries [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat \
      [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]] \
      [lsort -integer -decreasing -index 1 [lrange $band $half end]]]
    lassign [lindex $chains $chain] in_port out_port

    set previous [port_net $block $in_port]
    foreach entry $order {
      set inst [lindex $entry 0]
      set scan_input [$inst findITerm SI]
      if {[$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
      }
      $scan_input connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # the port's old driver, tie cell and buffer in the netlist, goes
    set bterm [$block findBTerm $out_port]
    set old [$bterm getNet]
    $bterm disconnect
    $bterm connect $previous
    remove_unloaded $old
    lappend lengths [llength $order]
  }
  return $lengths
}
