# Layout picture of a level from its DEF, in OpenROAD's viewer
#   openroad -gui -exit scripts/layout_picture.tcl  (DEF, PNG and LEVEL from the environment)

source flow/lib/platform.tcl

foreach file [concat [tech_lef] [cell_lefs] [macro_lefs [concat $part_macros $top_macros]]] {
  read_lef $file
}
foreach file [split [expr {[info exists ::env(EXTRA_LEF)] ? $::env(EXTRA_LEF) : ""}] :] {
  if {$file ne ""} {
    read_lef $file
  }
}
read_def $::env(DEF)

gui::set_display_controls "*" visible true
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit
save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.1}] $::env(PNG)
