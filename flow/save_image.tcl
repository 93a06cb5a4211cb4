source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place_detail"}]
read_db $build_dir/$stage.odb

proc save_pictures {} {
    global build_dir stage
    set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
    set resolution [expr {$width / 2400.0}]
    gui::fit

    # placement, with the supply straps hidden
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution $resolution $build_dir/reports/$stage.png

    # supply grid
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    save_image -resolution $resolution $build_dir/reports/${stage}_supply.png
}

# The picture needs the viewer, which runs offscreen without a display.
set ::env(QT_QPA_PLATFORM) offscreen
gui::show save_pictures false
