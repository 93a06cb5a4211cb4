# WIRE RESTORATION
# The detailed router rips up and relays nets that the patch did not touch wherever it repairs a
# violation near them (run e2: 968 untouched nets relaid in the ECO route, about 200 more in the
# timing round). This stage gives those nets release 1.0's wires back wherever that is clean.
# Every net whose pins, cells, cell places and ports are as in release 1.0 gets its release wire.
# Then, pass by pass, the router's design rule check runs on the whole layout, and each restored
# net that a violation names gets the router's wire back, until no violation is left. A net whose
# pins changed keeps the router's wire, so no connection is made from an old wire. Nothing is
# routed here, and the stage fails if the check still finds violations after ten passes.
#
# RESTORE_STAGE names the database to restore in place (6_route or 6_final). Its extraction, DEF,
# antenna and open-net checks and stage report are written again from the restored database.
source [file join [file dirname [info script]] setup.tcl]

set flow_dir [file normalize [file dirname [info script]]]
set threads [sta::thread_count]
set stage $::env(RESTORE_STAGE)
if {$stage ni {6_route 6_final}} { error "RESTORE_STAGE is $stage, not 6_route or 6_final" }
if {![info exists ::env(RELEASE_DATABASE)] || ![file exists $::env(RELEASE_DATABASE)]} {
    error "RELEASE_DATABASE does not name release 1.0's final database"
}
set started [clock seconds]

proc read_result {path} {
    set file [open $path]
    set result [read $file]
    close $file
    return $result
}

proc run_pass {mode input output} {
    global flow_dir threads
    set ::env(RESTORE_MODE) $mode
    set ::env(RESTORE_INPUT) $input
    set ::env(RESTORE_OUTPUT) $output
    exec openroad -no_init -no_splash -threads $threads -exit $flow_dir/eco1_restore_pass.tcl >@ stdout 2>@ stderr
}

# The router's database stays beside the passes, which take wires back from it.
set routed ${stage}_routed
file copy -force $build_dir/$stage.odb $build_dir/$routed.odb
set ::env(RESTORE_ROUTED) $routed
set previous_figures [dict create]
set file [open $build_dir/reports/$stage.txt]
foreach line [split [read $file] "\n"] {
    if {[regexp {^(\S+)\s+(\S.*)$} $line -> name value]} { dict set previous_figures $name $value }
}
close $file
if {[file exists $build_dir/reports/$stage.rpt]} {
    file copy -force $build_dir/reports/$stage.rpt $build_dir/reports/${stage}_routed.rpt
}
file copy -force $build_dir/reports/$stage.txt $build_dir/reports/${stage}_routed.txt

run_pass init $routed ${stage}_restore_0
set initial [read_result $build_dir/${stage}_restore_0.result]
set lines [list "pass 0: [dict get $initial wires_differing] nets with another wire than in release 1.0,\
[dict get $initial restored] of them restored"]
set current ${stage}_restore_0
set passes 0
set reverted 0
set clean 0
for {set pass 1} {$pass <= 10} {incr pass} {
    set next ${stage}_restore_$pass
    run_pass pass $current $next
    set result [read_result $build_dir/$next.result]
    lappend lines "pass $pass: [dict get $result markers] violations, [dict get $result reverted] nets back to the router's wire,\
[dict get $result restored] restored"
    file delete $build_dir/$current.odb
    set current $next
    set passes $pass
    incr reverted [dict get $result reverted]
    if {![dict get $result markers]} {
        set clean 1
        break
    }
}
set file [open $build_dir/reports/${stage}_restore.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
if {!$clean} { error "the restored wires of $stage still break the design rules after ten passes" }
set restored [dict get $result restored]
file rename -force $build_dir/$current.odb $build_dir/$stage.odb
file rename -force $build_dir/$current.restored $build_dir/reports/${stage}_restored_nets.txt
foreach path [glob -nocomplain $build_dir/${stage}_restore_*.result $build_dir/${stage}_restore_*.restored] { file delete $path }
file delete $build_dir/$routed.odb

# RESTORED DATABASE
# The DEF, from which the GDS is streamed, is written before the extraction, which drops the
# router's patches from the database in memory: written after it, run e3's DEF had 207 of the
# patches' rectangles against 145,178, and the GDS broke the minimum area rules of Metal2 to
# Metal4 at 87,086 places.
set ::clock_tree_built 1
open_stage $stage.odb
set block [ord::get_db_block]
if {$stage eq "6_final"} { write_def $build_dir/6_final.def }
extract_corners $build_dir/$stage

set antenna_nets [check_antennas -report_file $build_dir/reports/${stage}_antennas.rpt]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
source $flow_dir/open_nets.tcl
set open_nets [spef_open_nets $build_dir/${stage}_slow.spef [net_pin_counts $block]]
set file [open $build_dir/reports/${stage}_open_nets.rpt w]
puts $file [join $open_nets "\n"]
close $file

report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/$stage.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    >> $build_dir/reports/$stage.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/$stage.rpt

# The stage's report keeps the figures of the stage before restoration that restoration does not
# change, and gives the checks again on the restored database.
set figures [dict create]
set own {stage clocks setup_wns_slow_ns setup_tns_slow_ns accumulate_loop_slow_ns hold_wns_fast_ns hold_tns_fast_ns
    cells cell_area_um2 antenna_nets unrouted_nets open_nets slew_violations capacitance_violations seconds}
dict for {name value} $previous_figures {
    if {$name ni $own} { dict set figures $name $value }
}
dict set figures antenna_nets $antenna_nets
dict set figures unrouted_nets $unrouted
dict set figures open_nets [llength $open_nets]
dict set figures slew_violations [sta::max_slew_violation_count]
dict set figures capacitance_violations [sta::max_capacitance_violation_count]
dict set figures restored_nets $restored
dict set figures restore_passes $passes
dict set figures restore_violations 0
dict set figures seconds [expr {[clock seconds] - $started}]
report_stage $stage $figures
if {$unrouted} { error "$unrouted nets are left unrouted" }
if {[llength $open_nets]} { error "[llength $open_nets] nets are left open, listed in ${stage}_open_nets.rpt" }
if {$antenna_nets} { error "$antenna_nets nets break the antenna rule after restoration" }
