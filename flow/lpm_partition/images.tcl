set image $::env(IMAGE)
read_db [dict get {
  floorplan build/lpm_partition/3_pdn.odb
  placement build/lpm_partition/4_place.odb
  route build/lpm_partition/final.odb
  spares build/lpm_partition/final.odb
} $image]
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

# floorplan: SRAM columns, keep-outs, pins and the straps; placement and routing without the grid
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
if {$image eq "floorplan"} {
  gui::set_display_controls "Layers/M1" visible false
  gui::set_display_controls "Layers/M2" visible false
} elseif {$image eq "spares"} {
  # spare groups over the placed cells, without wires
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -name spare_* -type Inst -highlight 0
} else {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
}
save_image -area $area -resolution 0.4 build/lpm_partition/$image.png
