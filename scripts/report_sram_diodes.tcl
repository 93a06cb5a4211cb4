source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join $flow_dir sram_diodes.tcl]

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "6_final.odb"}]
if {![file exists [file join $build_dir $database]]} { error "[file join $build_dir $database] does not exist" }
set ::clock_tree_built 1
open_stage $database
set block [ord::get_db_block]

# NEAREST DIODE OF EACH PIN
# Distance from each pin that add_sram_diodes covers to the nearest sg13g2_antennanp on its net,
# in um, centre to centre and Manhattan. A pin with no diode on its net counts as missing.
set distances [dict create input {} output {}]
set missing {}
foreach iterm [sram_diode_pins $block] {
    set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "input" : "output"}]
    lassign [pin_center $iterm] x y
    set nearest ""
    foreach other [[$iterm getNet] getITerms] {
        if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
        lassign [pin_center $other] diode_x diode_y
        set distance [ord::dbu_to_microns [expr {abs($diode_x - $x) + abs($diode_y - $y)}]]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest eq ""} {
        lappend missing "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        continue
    }
    dict lappend distances $kind $nearest
}

set diodes 0
foreach inst [$block getInsts] {
    if {[string match sram_diode_* [$inst getName]]} { incr diodes }
}
puts "$diodes sram_diode_* cells"
foreach {kind label} {input "SRAM inputs" output "gates on SRAM outputs"} {
    set sorted [lsort -real [dict get $distances $kind]]
    set count [llength $sorted]
    if {!$count} {
        puts "$label: none"
        continue
    }
    puts [format "%s: %d pins, nearest diode %.1f um at least, %.1f median, %.1f at most" $label $count \
        [lindex $sorted 0] [lindex $sorted [expr {$count / 2}]] [lindex $sorted end]]
}
puts "[llength $missing] pins without a diode on their net"
foreach pin $missing { puts "  $pin" }
if {[llength $missing]} { exit 1 }
