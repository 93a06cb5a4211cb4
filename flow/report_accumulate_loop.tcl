source [file join [file dirname [info script]] setup.tcl]

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "3_place_detail.odb"}]
set pattern [expr {[info exists ::env(ACCUMULATOR_PATTERN)] ? $::env(ACCUMULATOR_PATTERN) : {^u_accum\.gen_entry.*\.value_(re|im)\[}}]

# PARASITICS
# The routed database is timed on the views' extracted parasitics, one file for each corner, with
# the tree's clocks. Earlier stages use the estimate of their own stage.
if {$database eq "6_final.odb"} {
    set ::clock_tree_built 1
    open_stage $database
    foreach corner {slow fast} {
        set spef $build_dir/views/tansy_dpd_$corner.spef
        if {![file exists $spef]} { error "$spef does not exist; make views first" }
        read_spef -corner $corner $spef
    }
    set parasitics "extracted"
} elseif {[regexp {^(4_cts|5_global_route)} $database]} {
    set ::clock_tree_built 1
    open_stage $database
    estimate_parasitics [expr {[string match 5_* $database] ? "-global_routing" : "-placement"}]
    set parasitics "estimated"
} else {
    open_stage $database
    estimate_parasitics -placement
    set parasitics "estimated, ideal clocks"
}

# ENTRY REGISTERS
set entries {}
foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} { lappend entries $cell }
}
if {![llength $entries]} { error "no register matches $pattern" }
puts "accumulator entry registers: [llength $entries]"

# WORST LOOP PATHS
# From an entry's clock pin, through entry select, the adder and the write-back, to an entry:
# setup at the slow corner and hold at the fast one. The loop has no exception, so a negative
# slack at either corner fails the report.
set report $build_dir/reports/accumulate_loop_[file rootname $database].rpt
set file [open $report w]
puts $file "database $database, parasitics $parasitics"
close $file
set failed 0
foreach {corner delay name} {slow max setup fast min hold} {
    set ends [find_timing_paths -from $entries -to $entries -path_delay $delay -corner $corner -group_path_count 1]
    if {![llength $ends]} { error "no timed $name path from an accumulator entry to an accumulator entry" }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    puts "$name from [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
    puts [format "accumulate_loop_%s_slack_%s_ns %.3f" $name $corner $slack]
    report_checks -from $entries -to $entries -path_delay $delay -corner $corner -format full_clock_expanded \
        -fields {slew cap fanout} >> $report
    if {$slack < 0} { incr failed }
}
puts "report in $report"
if {$failed} { error "the accumulate loop misses at $failed of 2 corners" }
