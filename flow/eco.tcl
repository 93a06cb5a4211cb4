source [file join [file dirname [info script]] setup.tcl]

proc stage_figures {stage} {
    global build_dir
    set figures [dict create]
    set file [open $build_dir/reports/$stage.txt]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(\S+)\s+(\S.*)$} $line -> name value]} { dict set figures $name $value }
    }
    close $file
    return $figures
}

# Hold above the repair's margin of 0.03 ns counts as met, so that a setup repair that moves a met
# hold slack by a few picoseconds is not dropped for it.
proc judged_figures {figures} {
    foreach name {setup_wns_slow_ns setup_tns_slow_ns hold_wns_fast_ns hold_tns_fast_ns slew_violations capacitance_violations} {
        if {![dict exists $figures $name]} { error "no $name in the stage report" }
    }
    return [list \
        [expr {round(1000 * [dict get $figures setup_wns_slow_ns])}] \
        [expr {round(1000 * [dict get $figures setup_tns_slow_ns])}] \
        [expr {round(1000 * min([dict get $figures hold_wns_fast_ns], 0.03))}] \
        [expr {round(1000 * [dict get $figures hold_tns_fast_ns])}] \
        [expr {-[dict get $figures slew_violations] - [dict get $figures capacitance_violations]}]]
}

# ROUNDS
# Each round runs in a session of its own on the database and extraction that the round before it
# kept. A round whose setup at the slow corner, hold at the fast corner or electrical misses come
# out worse on its new extraction is dropped, and the rounds stop at the first that gains nothing.
set flow_dir [file normalize [file dirname [info script]]]
set threads [sta::thread_count]
set current 6_route
set current_figures {}
set kept_rounds 0
set rerouted 0
set violations 0
for {set round 1} {$round <= 3} {incr round} {
    set output 6_eco_$round
    set ::env(ECO_INPUT) $current
    set ::env(ECO_OUTPUT) $output
    if {[catch {exec openroad -no_init -no_splash -threads $threads -exit $flow_dir/eco_round.tcl >@ stdout 2>@ stderr} message]} {
        puts "round $round dropped: its session failed ($message)"
        break
    }
    if {$round == 1} {
        file copy -force $build_dir/reports/${output}_before.txt $build_dir/reports/6_eco_before.txt
        set current_figures [stage_figures ${output}_before]
    }
    set figures [stage_figures $output]
    if {![dict get $figures changed_cells] && ![dict get $figures rerouted_nets]} {
        puts "round $round changed nothing"
        break
    }
    if {[dict get $figures router_violations] || [dict get $figures unrouted_nets]} {
        puts "round $round dropped: [dict get $figures router_violations] routing violations, [dict get $figures unrouted_nets] unrouted nets"
        break
    }
    if {![dict exists $figures open_nets]} {
        puts "round $round dropped: no count of open nets in its report"
        break
    }
    if {[dict get $figures open_nets]} {
        puts "round $round dropped: [dict get $figures open_nets] nets open after the detailed route, listed in ${output}_open_nets.rpt"
        break
    }
    set worse 0
    set better 0
    foreach new [judged_figures $figures] old [judged_figures $current_figures] {
        if {$new < $old} { set worse 1 }
        if {$new > $old} { set better 1 }
    }
    puts [format "round %d: setup %.3f ns, TNS %.3f ns, hold %.3f ns, %d slew and %d capacitance misses, %d s" $round \
        [dict get $figures setup_wns_slow_ns] [dict get $figures setup_tns_slow_ns] [dict get $figures hold_wns_fast_ns] \
        [dict get $figures slew_violations] [dict get $figures capacitance_violations] [dict get $figures seconds]]
    if {$worse} {
        puts "round $round dropped: a figure came out worse"
        break
    }
    if {!$better} {
        puts "round $round dropped: it gains nothing"
        break
    }
    set current $output
    set current_figures $figures
    incr kept_rounds
    incr rerouted [dict get $figures rerouted_nets]
    set violations [dict get $figures router_violations]
    set misses [expr {[dict get $figures setup_wns_slow_ns] < 0 || [dict get $figures hold_wns_fast_ns] < 0 \
        || [dict get $figures slew_violations] || [dict get $figures capacitance_violations]}]
    if {!$misses} break
}

# FINAL DATABASE
file copy -force $build_dir/$current.odb $build_dir/6_final.odb
foreach corner {slow fast} { file copy -force $build_dir/${current}_$corner.spef $build_dir/6_final_$corner.spef }
foreach report {drc antennas} {
    set file $build_dir/reports/${current}_$report.rpt
    if {[file exists $file]} { file copy -force $file $build_dir/reports/6_final_$report.rpt }
}

set ::clock_tree_built 1
open_stage 6_final.odb
set block [ord::get_db_block]
foreach corner {slow fast} { read_spef -corner $corner $build_dir/6_final_$corner.spef }
write_def $build_dir/6_final.def

set antenna_nets [check_antennas -report_file $build_dir/reports/6_final_antennas.rpt]
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

source $flow_dir/open_nets.tcl
set open_nets [spef_open_nets $build_dir/6_final_slow.spef [net_pin_counts $block]]
set file [open $build_dir/reports/6_final_open_nets.rpt w]
puts $file [join $open_nets "\n"]
close $file

# TIMING ON EXTRACTED PARASITICS
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/6_final.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    >> $build_dir/reports/6_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/6_final.rpt
report_stage 6_final [dict create source $current kept_rounds $kept_rounds rerouted_nets $rerouted \
    router_violations $violations antenna_nets $antenna_nets unrouted_nets $unrouted open_nets [llength $open_nets] \
    slew_violations [sta::max_slew_violation_count] capacitance_violations [sta::max_capacitance_violation_count] \
    parasitics "extracted, corner-scaled"]
if {$unrouted} { error "$unrouted nets are left unrouted" }
if {[llength $open_nets]} { error "[llength $open_nets] nets are left open" }
if {$violations} { error "$violations routing violations are left" }
