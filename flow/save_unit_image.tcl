source [file join [file dirname [info script]] setup.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "3_place_detail"}]
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# CELLS AND NETS
# One line per instance with its box in microns, and one per signal net with its driver and its
# loads. Supply nets are left out. The picture script assigns the cells to units from these.
set cells $build_dir/reports/${stage}_cells.txt
set file [open $cells w]
set die [$block getDieArea]
puts $file [join [list die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] "\t"]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : ([$master isFiller] ? "filler" : "cell")}]
    set box [$inst getBBox]
    puts $file [join [list inst [$inst getName] [$master getName] $kind \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] "\t"]
}

foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [[$iterm getInst] getName]
        } else {
            lappend loads [[$iterm getInst] getName]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { lappend drivers "port:[$bterm getName]" } else { lappend loads "port:[$bterm getName]" }
    }
    puts $file [join [list net [$net getName] [join $drivers " "] [join $loads " "]] "\t"]
}
close $file

# PICTURE
set image $build_dir/reports/${stage}_units.png
exec klayout -b -r $project_dir/flow/save_unit_image.py -rd cells=$cells -rd image=$image \
    -rd table=$build_dir/reports/${stage}_units.txt >@ stdout 2>@ stderr
