source [file join [file dirname [info script]] .. flow setup.tcl]

# Picture of the cells along one SRAM's pin edge, without wires, the SRAM pin diodes highlighted.
foreach name {AREA OUTPUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
read_db $build_dir/6_final.odb

proc save_picture {} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Blockages/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    set diodes [select -type Inst -name sram_diode_* -highlight 0]
    if {!$diodes} { error "no sram_diode_* cell" }
    save_image -area $::env(AREA) -width 2400 $::env(OUTPUT)
}

set ::env(QT_QPA_PLATFORM) offscreen
gui::show save_picture false
