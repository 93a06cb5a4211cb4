# ONE PASS OF THE WIRE RESTORATION (see eco1_restore.tcl)
# RESTORE_MODE init: every net whose pins and cells are as in release 1.0 but whose wire is not gets
# release 1.0's wire back. RESTORE_MODE pass: the router's design rule check runs on the whole
# layout; each restored net that a violation names gets the router's wire back. The router's
# checker reads the database once a session, so each pass is a session of its own.
source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
set started [clock seconds]
set mode $::env(RESTORE_MODE)
set input $::env(RESTORE_INPUT)
set output $::env(RESTORE_OUTPUT)
open_stage $input.odb
set block [ord::get_db_block]

proc same_wire {a b} {
    if {$a eq "NULL" || $b eq "NULL"} { return [expr {$a eq "NULL" && $b eq "NULL"}] }
    set count [$a length]
    if {$count != [$b length]} { return 0 }
    for {set index 0} {$index < $count} {incr index} {
        if {[$a getOpcode $index] != [$b getOpcode $index] || [$a getData $index] != [$b getData $index]} { return 0 }
    }
    return 1
}

# A net's pins: each cell pin with its cell's master, place and orientation, and each port.
proc pin_signature {net} {
    set pins [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
    }]
    set ports [lmap bterm [$net getBTerms] { $bterm getName }]
    return [list [lsort $pins] [lsort $ports]]
}

proc copy_wire {net source_block} {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    set source [[$source_block findNet [$net getName]] getWire]
    if {$source eq "NULL"} return
    set wire [odb::dbWire_create $net]
    $wire append $source
}

proc open_block {path} {
    if {![file exists $path]} { error "$path does not exist" }
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    return [[$database getChip] getBlock]
}

set result [dict create]
if {$mode eq "init"} {
    set release_block [open_block $::env(RELEASE_DATABASE)]
    set restored {}
    set differing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set old [$release_block findNet [$net getName]]
        if {$old eq "NULL" || [same_wire [$net getWire] [$old getWire]]} continue
        incr differing
        if {[pin_signature $net] ne [pin_signature $old]} continue
        copy_wire $net $release_block
        lappend restored [$net getName]
    }
    dict set result wires_differing $differing
    dict set result restored [llength $restored]
    puts "init: $differing nets of release 1.0 have another wire, [llength $restored] of them with the same pins are restored"
} elseif {$mode eq "pass"} {
    set file [open $build_dir/$input.restored]
    set restored [lsearch -all -inline -not [split [read $file] "\n"] ""]
    close $file
    set report $build_dir/reports/${input}_drc.rpt
    drt::check_drc -output_file $report
    set is_restored [dict create]
    foreach name $restored { dict set is_restored $name 1 }
    set markers 0
    set involved [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[string match "violation type:*" [string trim $line]]} { incr markers }
        # The report's names keep their escapes, so the line is split on spaces, not read as a list.
        if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[regexp {^net:(.+)$} $source -> name] && [dict exists $is_restored $name]} { dict set involved $name 1 }
            }
        }
    }
    close $file
    if {$markers && ![dict size $involved]} {
        error "$markers violations in $report, none of them on a restored net"
    }
    if {[dict size $involved]} {
        set routed_block [open_block $build_dir/$::env(RESTORE_ROUTED).odb]
        foreach name [dict keys $involved] { copy_wire [$block findNet $name] $routed_block }
        set restored [lmap name $restored { expr {[dict exists $involved $name] ? [continue] : $name} }]
    }
    dict set result markers $markers
    dict set result reverted [dict size $involved]
    dict set result restored [llength $restored]
    puts "pass on $input: $markers violations, [dict size $involved] restored nets in them get the router's wire back, [llength $restored] stay restored"
} else {
    error "RESTORE_MODE is $mode, not init or pass"
}

write_db $build_dir/$output.odb
set file [open $build_dir/$output.restored w]
puts $file [join $restored "\n"]
close $file
dict set result seconds [expr {[clock seconds] - $started}]
set file [open $build_dir/$output.result w]
puts $file $result
close $file
