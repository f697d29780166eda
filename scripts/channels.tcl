set limit 10.0
set top_build build/axim_lpm
if {[info exists ::env(TOP_BUILD)] && $::env(TOP_BUILD) ne ""} {
  set top_build $::env(TOP_BUILD)
}
set path $top_build/final.odb
if {![file exists $path]} {
  set path $top_build/4_place.odb
}
if {![file exists $path]} {
  puts "channels: FAIL the top has no final.odb or 4_place.odb in $top_build"
  exit 1
}
read_db $path
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
puts "channels: from $path"

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc judge {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "channels: $message"
  } else {
    puts "channels: FAIL $message"
    incr failures
  }
}

# partition instances, their outline and orientation
set places {
  u_lane0_west {north R0}
  u_lane0_east {north R0}
  u_lane1_west {south MX}
  u_lane1_east {south MX}
}
dict for {name place} $places {
  lassign $place row orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "lpm_partition"} {
    puts "channels: FAIL no lpm_partition instance $name"
    exit 1
  }
  set box [$inst getBBox]
  set boxes($name) $box
  judge {[$box getDX] == 2 * [$box getDY]} [format "%s outline %.3f x %.3f um, 2:1 with the long edge west-east" \
    $name [microns [$box getDX]] [microns [$box getDY]]]
  judge {[$inst getOrient] eq $orient} "$name placed [$inst getOrient] in the $row row, where it must be $orient"
}

# channel between west and east in each row
foreach lane {0 1} {
  set west $boxes(u_lane${lane}_west)
  set east $boxes(u_lane${lane}_east)
  set gap [microns [expr {[$east xMin] - [$west xMax]}]]
  judge {$gap > 0 && $gap <= $limit} [format "lane %d west-east channel %.3f um (limit %.0f um)" $lane $gap $limit]
  judge {[$west yMin] == [$east yMin]} "lane $lane partitions share one row"
}

# spine channel between the rows, which the spine edges of all four face
foreach side {west east} {
  set north $boxes(u_lane0_$side)
  set south $boxes(u_lane1_$side)
  set gap [microns [expr {[$north yMin] - [$south yMax]}]]
  judge {$gap > 0 && $gap <= $limit} [format "%s spine channel %.3f um (limit %.0f um)" $side $gap $limit]
  judge {[$north xMin] == [$south xMin]} "$side partitions stand in one column"
}

if {$failures} {
  puts "channels: $failures failures"
  exit 1
}
puts "channels: pass"
