# Picture of a routed database without its supply grid and fill, as the top's finish stage draws it
# usage: LAYOUT_DATABASE=FILE.odb LAYOUT_PICTURE=FILE.png xvfb-run -a openroad -no_init -no_splash -gui -exit scripts/layout_picture.tcl
set database $::env(LAYOUT_DATABASE)
set picture $::env(LAYOUT_PICTURE)
if {![gui::enabled]} {
  error "layout_picture.tcl needs the GUI (openroad -gui under xvfb-run)"
}
read_db $database

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width 1000 $picture
