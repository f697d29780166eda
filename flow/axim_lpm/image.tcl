set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "placement"}]
read_db [dict get {
  placement build/axim_lpm/4_place.odb
  route build/axim_lpm/final.odb
  spares build/axim_lpm/final.odb
} $image]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

if {$image eq "placement"} {
  # placement by unit, without the supply mesh that would hide it
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  set color 0
  foreach pattern {u_ingress* u_formatter* u_mnt_master* u_cmd_engine* u_allocator* u_axil_regs*} {
    select -name $pattern -type Inst -highlight $color
    incr color
  }
} elseif {$image eq "spares"} {
  # spare groups over the placed cells, without wires
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  select -name spare_* -type Inst -highlight 0
} else {
  # signal routing, without the supply mesh and the fill
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}
save_image -area $area -width 900 build/axim_lpm/$image.png
if {![file exists build/axim_lpm/$image.png]} {
  error "image: no picture written"
}
