set eco_build $::env(ECO_BUILD)
read_db $eco_build/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the changed area: the new cells with 20 um around them
set x0 1e18
set y0 1e18
set x1 -1e18
set y1 -1e18
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match eco_* $name] && ![string match u_cmd_engine.error_* $name]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
  incr count
}
if {!$count} {
  error "image: no cell of the change found"
}
set margin [expr {20.0 * $dbu}]
set area [list [expr {($x0 - $margin) / $dbu}] [expr {($y0 - $margin) / $dbu}] \
  [expr {($x1 + $margin) / $dbu}] [expr {($y1 + $margin) / $dbu}]]

# new cells highlighted, over the signal routing without the supply mesh and the fill
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -name eco_* -type Inst -highlight 0
select -name u_cmd_engine.error_* -type Inst -highlight 1
save_image -area $area -width 700 $eco_build/eco_area.png
if {![file exists $eco_build/eco_area.png]} {
  error "image: no picture written"
}
puts "image: $count cells of the change in [join $area { }] um"
