source [file join [file dirname [info script]] setup.tcl]

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "6_final.odb"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 20}]
set stage [file rootname [file tail $database]]

# SLOW CORNER ALONE
# One corner in the session, as sign-off times it, so that no arrival mixes the corners.
foreach library [dict get $corner_libraries slow] { read_liberty $library }
read_db [file join $build_dir $database]
set ::clock_tree_built 1
read_sdc $project_dir/constraints/tansy_dpd_func.sdc
source $platform_dir/setRC.tcl
set_operating_conditions -analysis_type on_chip_variation
if {$spef ne ""} {
    read_spef [file join $build_dir $spef]
    set parasitics "extracted, $spef"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from global routes"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# PATHS
proc path_lines {end} {
    utl::redirectStringBegin
    sta::set_report_path_format full_clock_expanded
    sta::set_report_path_digits 4
    sta::report_path_end $end
    split [utl::redirectStringEnd] "\n"
}

# Report line of a pin, the first one at or after line $from, as {line time}.
proc pin_time {lines pin from} {
    for {set i $from} {$i < [llength $lines]} {incr i} {
        set words [regexp -all -inline {\S+} [lindex $lines $i]]
        set mark [lsearch -regexp $words {^[\^v]$}]
        if {$mark > 0 && [lindex $words $mark+1] eq $pin} { return [list $i [lindex $words $mark-1]] }
    }
    error "no report line for $pin"
}

# Setup checks between registers and into clock gates. Paths under set_max_delay
# -ignore_clock_latency and paths to ports have no capture clock pin, and are left out.
set ends {}
foreach end [find_timing_paths -path_delay max -group_path_count [expr {10 * $path_count}] -sort_by_slack] {
    if {[$end is_path_delay] || [$end is_output_delay] || [$end check_role] ni {setup "clock gating setup"}} continue
    if {[llength $ends] < $path_count} { lappend ends $end }
}
if {[llength $ends] < $path_count} { error "[llength $ends] setup paths between clock pins, $path_count asked for" }
set rows {}
foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set lines [path_lines $end]
    set crpr ""
    set edge_time ""
    set arrival_line [lsearch -regexp $lines {data arrival time$}]
    foreach line [lrange $lines $arrival_line end] {
        if {$edge_time eq ""} { regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)$} $line -> edge_time }
        regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism$} $line -> crpr
    }
    if {$arrival_line < 0 || $edge_time eq ""} { error "no capture clock edge in the path to $endpoint" }
    if {$crpr eq ""} { error "no clock reconvergence pessimism line in the path to $endpoint" }

    # launch and capture clock pins, and the last pin the two clock paths share
    set launch_pins [$end path]
    set launch_pins [lreverse [$launch_pins pins]]
    set capture_pins [lreverse [[$end target_clk_path] pins]]
    set start [get_property $end startpoint]
    set at [lsearch -exact $launch_pins $start]
    set launch_pin [expr {[sta::is_clock $start] ? $start : [lindex $launch_pins $at-1]}]
    if {$at < 0 || ![sta::is_clock $launch_pin]} { error "no launch clock pin ahead of [get_full_name $start]" }
    set capture_pin [lindex $capture_pins end]
    set launch_clock_pins [lrange $launch_pins 0 [lsearch -exact $launch_pins $launch_pin]]
    set common ""
    set shared 0
    foreach a $launch_clock_pins b $capture_pins {
        if {$a ne $b} break
        set common $a
        incr shared
    }
    if {$common eq ""} { error "the clock paths to [get_full_name $launch_pin] and [get_full_name $capture_pin] share no pin" }
    set launch_cells [expr {([llength $launch_clock_pins] - $shared) / 2}]
    set capture_cells [expr {([llength $capture_pins] - $shared) / 2}]

    lassign [pin_time $lines [get_full_name $launch_pin] 0] at launch_late
    lassign [pin_time $lines [get_full_name $capture_pin] $arrival_line] at capture_time
    set capture_early [expr {$capture_time - $edge_time}]
    dict set rows $endpoint [list [get_property $end slack] \
        [get_full_name $launch_pin] [get_full_name $capture_pin] [get_full_name $common] \
        $launch_late $capture_early $crpr $launch_cells $capture_cells]
}

# NOMINAL ARRIVALS
# The same clock pins without derates give the skew that the tree has of itself; what the timed
# skew adds to it, after the credit for the shared part, is what OCV costs the path.
unset_timing_derate
set table {}
dict for {endpoint row} $rows {
    lassign $row slack launch_pin capture_pin common launch_late capture_early crpr launch_cells capture_cells
    set launch_nominal [get_property [get_pins $launch_pin] arrival_max_rise]
    set capture_nominal [get_property [get_pins $capture_pin] arrival_max_rise]
    set timed [expr {$launch_late - $capture_early - $crpr}]
    set nominal [expr {$launch_nominal - $capture_nominal}]
    lappend table [list $endpoint $slack $launch_late $capture_early $crpr $timed $nominal [expr {$timed - $nominal}] \
        $launch_cells $capture_cells $common $launch_pin]
}

# TABLE
set report $build_dir/reports/${stage}_clock_pessimism.txt
set file [open $report w]
set header "CLOCK PATH PESSIMISM ($stage, slow corner, func, parasitics $parasitics)\n"
append header "launch: late arrival at the launch clock pin; capture: early arrival at the capture clock pin, from its edge\n"
append header "skew: launch - capture - crpr; nominal: the same without derates; ocv: skew - nominal\n"
append header "cells: clock cells below the last shared pin, launch/capture\n\n"
append header [format "%8s %7s %7s %6s %7s %7s %6s %5s  %-34s %s" slack launch capture crpr skew nominal ocv cells "last shared pin" endpoint]
puts $file $header
puts $header
set costs {}
foreach entry $table {
    lassign $entry endpoint slack launch_late capture_early crpr timed nominal cost launch_cells capture_cells common
    lappend costs $cost
    set line [format "%8.3f %7.3f %7.3f %6.3f %7.3f %7.3f %6.3f %5s  %-34s %s" $slack $launch_late $capture_early \
        $crpr $timed $nominal $cost $launch_cells/$capture_cells $common $endpoint]
    puts $file $line
    puts $line
}
set summary [format "\n%d paths, ocv mean %.3f max %.3f ns" [llength $costs] \
    [expr {[tcl::mathop::+ {*}$costs] / [llength $costs]}] [tcl::mathfunc::max {*}$costs]]
puts $file $summary
puts $summary
close $file
puts "report in $report"
