source [file join [file dirname [info script]] setup.tcl]

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "3_place_detail.odb"}]
set pattern [expr {[info exists ::env(ACCUMULATOR_PATTERN)] ? $::env(ACCUMULATOR_PATTERN) : {^u_accum\.gen_entry.*\.value_(re|im)\[}}]

open_stage $database
estimate_parasitics -placement

# ENTRY REGISTERS
set entries {}
foreach cell [all_registers -cells] {
    if {[regexp $pattern [get_full_name $cell]]} { lappend entries $cell }
}
if {![llength $entries]} { error "no register matches $pattern" }
puts "accumulator entry registers: [llength $entries]"

# WORST LOOP PATH
# From an entry's clock pin, through entry select, the adder and the write-back, to an entry.
set ends [find_timing_paths -from $entries -to $entries -path_delay max -corner slow -group_path_count 1]
if {![llength $ends]} { error "no timed path from an accumulator entry to an accumulator entry" }
set end [lindex $ends 0]
set slack [get_property $end slack]
set startpoint [get_full_name [get_property $end startpoint]]
set endpoint [get_full_name [get_property $end endpoint]]

set report $build_dir/reports/accumulate_loop.rpt
report_checks -from $entries -to $entries -path_delay max -corner slow -format full_clock_expanded \
    -fields {slew cap fanout} > $report
puts "from $startpoint to $endpoint"
puts [format "accumulate_loop_setup_slack_ns %.3f" $slack]
