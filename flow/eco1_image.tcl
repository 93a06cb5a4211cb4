source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_final"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# CHANGED AREA
# The cells that the patch added, from its cell list, with 25 um around them.
set file [open $build_dir/reports/6_patch_cells.txt]
set added {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^added (\S+) } $line -> name]} { lappend added $name }
}
close $file
set boxes [lmap name $added {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "added cell $name is not in $stage" }
    $inst getBBox
}]
if {![llength $boxes]} { error "no added cell listed in 6_patch_cells.txt" }
set margin 25.0
set area [list \
    [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]] - $margin}] \
    [expr {[ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]] - $margin}] \
    [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]] + $margin}] \
    [expr {[ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]] + $margin}]]
puts "changed area [join [lmap value $area { format %.1f $value }] { }] um"

proc save_picture {} {
    global build_dir stage area added
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Misc/Highlight selected" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $added { select -type Inst -name [string map {\\ \\\\ [ \\[ ] \\]} $name] -highlight 0 }
    set width [expr {[lindex $area 2] - [lindex $area 0]}]
    save_image -area $area -resolution [expr {max(0.05, $width / 2400.0)}] $build_dir/reports/${stage}_patch.png
}

# The picture needs the viewer, which runs offscreen without a display.
set ::env(QT_QPA_PLATFORM) offscreen
gui::show save_picture false
