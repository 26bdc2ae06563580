source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/Metal5" visible true
gui::set_display_controls "Layers/TopMetal1" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/names" visible true
# The first image of a session is never written in the offscreen viewer, so a throw-away one is drawn first.
set picture [file normalize $::env(PICTURE_PNG)]
catch {save_image -resolution 4 $picture.first.png}
file delete -force $picture.first.png
set die [[ord::get_db_block] getDieArea]
set scale [[ord::get_db_block] getDefUnits]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($scale)}}]
gui::fit
save_image -area $area -resolution 1.5 $picture
exit
