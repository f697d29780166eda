source flow/common/libraries.tcl
source flow/common/scan_swap.tcl
read_libraries -vts {LVT SLVT} -corners {slow} -macros {fakeram7_256x32} \
  -blocks [list [list $::env(TOP_PARTITION_LEF) $::env(TOP_PARTITION_SLOW) $::env(TOP_PARTITION_FAST)]]

read_verilog build/axim_lpm/synth.v
link_design axim_lpm
set_kit_dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# scan flops
set swapped [scan_swap scan_en]
puts "floorplan: $swapped flops replaced by scan flops"

# own cells
# Flops keep their unit's name after flattening and the gates do not, so each
# group's share of the area is taken as its share of the flops: the ingress
# units, the formatters, and the units at spine height (register file,
# command engine, allocator and maintenance master).
set cell_area 0.0
set cell_count 0
set flops 0
foreach group {ingress formatter spine} {
  set group_flops($group) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  incr cell_count
  if {[string match SDF* [$master getName]]} {
    incr flops
    switch -glob -- [$inst getName] {
      u_ingress* {incr group_flops(ingress)}
      u_formatter* {incr group_flops(formatter)}
      default {incr group_flops(spine)}
    }
  }
}
foreach group {ingress formatter spine} {
  set group_area($group) [expr {$cell_area * $group_flops($group) / $flops}]
  puts [format "floorplan: %s units, %d flops, about %.1f um2" $group $group_flops($group) $group_area($group)]
}
puts [format "floorplan: %d own cells of %.1f um2" $cell_count $cell_area]

# macros by query
set partitions {}
foreach name {u_lane0_west u_lane0_east u_lane1_west u_lane1_east} {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne "lpm_partition"} {
    error "floorplan: no lpm_partition instance $name"
  }
  dict set partitions $name $inst
}
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend memories $inst
  }
}
if {[llength $memories] != 1} {
  error "floorplan: [llength $memories] free-map SRAMs, expected one"
}
set memory [lindex $memories 0]
set partition_master [$db findMaster lpm_partition]
set partition_width [microns [$partition_master getWidth]]
set partition_height [microns [$partition_master getHeight]]
set memory_width [microns [[$memory getMaster] getWidth]]
set memory_height [microns [[$memory getMaster] getHeight]]

# outline
# Two rows of partitions about the spine, each row a west and an east
# partition, with a strip of own logic at either end. The units at spine
# height and the free-map SRAM with its keep-out fill a band of the west
# strip one partition high, centred on the spine, at 50 % utilization, since
# the clock tree, the hold buffers and the spine repeaters come later. The
# ingress units take the rest of the strip. The east strip holds the
# formatters at the same utilization and is at least four scan flops wide.
# Strip widths and the west partitions' origin are multiples of 0.432 um
# (eight sites, nine M5 tracks).
set grid 0.432
set row 0.27
set margin 2.16
set spine 10.0
set channel 8.0
set halo 1.08
# The units at spine height grew to 777.6 um2 with ERROR_SOURCE, which at
# 50 % would widen the strip to 19.87 um. At 51 % it keeps the 19.44 um, and
# so the outline, of release 1.1.
set strip_utilization 0.51
set memory_area [expr {($memory_width + $halo) * ($memory_height + 2 * $halo)}]
set strip_height [expr {2 * $partition_height + $spine}]
set west_strip [expr {$grid * ceil(($group_area(spine) / $strip_utilization + $memory_area) \
  / $partition_height / $grid)}]
set east_strip [expr {$grid * ceil(max($group_area(formatter) / $strip_utilization / $strip_height, 4 * 1.35) \
  / $grid)}]
set ingress_utilization [expr {$group_area(ingress) / ($west_strip * ($strip_height - $partition_height))}]
puts [format "floorplan: partition %.3f x %.3f um, free-map SRAM %.3f x %.3f um" \
  $partition_width $partition_height $memory_width $memory_height]
puts [format "floorplan: west strip (%.1f / %.2f + %.1f) um2 / %.3f um = %.3f um, ingress at %.0f %%" \
  $group_area(spine) $strip_utilization $memory_area $partition_height $west_strip \
  [expr {100 * $ingress_utilization}]]
puts [format "floorplan: east strip max(%.1f / %.2f / %.3f, 4 x 1.35) um = %.3f um" \
  $group_area(formatter) $strip_utilization $strip_height $east_strip]

# The east partitions' origin is also on the 0.432 um grid, so the channel is
# the multiple of it nearest 8 um less the partition's own fraction. The south
# row is one row inside the core and the north row's origin is rounded down to
# the M6 pitch, so the spine stays within 10 um wherever place_macro moves the
# mirrored row onto its tracks.
set core_x0 $margin
set core_y0 $margin
set west_x [expr {$core_x0 + $west_strip}]
set east_x [expr {$west_x + $grid * round(($partition_width + $channel) / $grid)}]
set core_x1 [expr {$core_x0 + $grid * ceil(($east_x + $partition_width + $east_strip - $core_x0) / $grid)}]
set south_y [expr {$core_y0 + $row}]
set north_y [expr {0.064 * floor(($south_y + $partition_height + $spine - 0.064) / 0.064)}]
set core_y1 [expr {$core_y0 + $row * ceil(($north_y + $partition_height + $row - $core_y0) / $row)}]
set die_width [expr {$core_x1 + $margin}]
set die_height [expr {$core_y1 + $margin}]
puts [format "floorplan: width %.2f + %.3f + %.3f + %.3f + %.3f + %.3f + %.2f = %.3f um" $margin $west_strip \
  $partition_width [expr {$east_x - $west_x - $partition_width}] $partition_width \
  [expr {$core_x1 - $east_x - $partition_width}] $margin $die_width]
puts [format "floorplan: height %.2f + %.2f + %.3f + %.3f + %.3f + %.2f + %.2f = %.3f um" $margin $row \
  $partition_height [expr {$north_y - $south_y - $partition_height}] $partition_height \
  [expr {$core_y1 - $north_y - $partition_height}] $margin $die_height]

initialize_floorplan -site asap7sc7p5t -die_area "0 0 $die_width $die_height" \
  -core_area "$core_x0 $core_y0 $core_x1 $core_y1"
source $platform_dir/openRoad/make_tracks.tcl

# partitions
# Lane 0 is the north row in R0, lane 1 the south row mirrored (MX), so both
# rows have their spine edge on the spine. place_macro moves each to the
# nearest spot with its pins on the tracks.
foreach {name x y orient} [list \
    u_lane0_west $west_x $north_y R0 \
    u_lane0_east $east_x $north_y R0 \
    u_lane1_west $west_x $south_y MX \
    u_lane1_east $east_x $south_y MX] {
  place_macro -macro_name $name -location "$x $y" -orientation $orient
  [dict get $partitions $name] setPlacementStatus FIRM
}
foreach name [dict keys $partitions] {
  set box [[dict get $partitions $name] getBBox]
  dict set boxes $name [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  puts [format "floorplan: %s %s at %.3f %.3f" $name [[dict get $partitions $name] getOrient] \
    [microns [$box xMin]] [microns [$box yMin]]]
}
lassign [dict get $boxes u_lane0_west] north_west_x0 north_y0 north_west_x1 north_y1
lassign [dict get $boxes u_lane0_east] north_east_x0 - north_east_x1 -
lassign [dict get $boxes u_lane1_west] south_west_x0 south_y0 south_west_x1 south_y1
lassign [dict get $boxes u_lane1_east] south_east_x0 - south_east_x1 -
set spine_width [expr {$north_y0 - $south_y1}]
set channel_width [expr {min($north_east_x0 - $north_west_x1, $south_east_x0 - $south_west_x1)}]
puts [format "floorplan: spine channel %.3f um, west-east channel %.3f um" $spine_width $channel_width]
if {$spine_width > 10.0 || $channel_width > 10.0} {
  error "floorplan: a channel is wider than 10 um"
}

# free-map SRAM
# At the west edge of the core with its top on the spine, mirrored (MY) so its
# pins face east to the allocator. The spine mouth and the register interface
# pins above it stay clear.
place_macro -macro_name [$memory getName] -location "$core_x0 [expr {$south_y1 - $memory_height}]" \
  -orientation MY
$memory setPlacementStatus FIRM
set box [$memory getBBox]
set memory_y0 [microns [$box yMin]]
set memory_y1 [microns [$box yMax]]
puts [format "floorplan: %s %s at %.3f %.3f" [$memory getName] [$memory getOrient] \
  [microns [$box xMin]] $memory_y0]

# channels
# Soft blockages keep the bulk of the logic out of the channels, which stay
# free for the spine bus and the lane state. Buffers and the OR of the read
# data may still go there.
foreach region [list \
    [list $north_west_x0 $south_y1 $north_east_x1 $north_y0] \
    [list $north_west_x1 $north_y0 $north_east_x0 $north_y1] \
    [list $south_west_x1 $south_y0 $south_east_x0 $south_y1]] {
  create_blockage -region $region -soft
}

source flow/axim_lpm/pins.tcl

# taps
# Rows stop 1.08 um short of every macro, with an end cap. Rows narrower than
# 2.16 um, such as the one between the SRAM and the partition, are dropped.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 2.16

report_design_area
write_db build/axim_lpm/2_floorplan.odb
