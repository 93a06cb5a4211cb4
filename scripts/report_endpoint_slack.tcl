source [file join [file dirname [info script]] .. flow setup.tcl]

# DATABASE AND PARASITICS
# PARASITICS is global_route for the global routes' estimate, or the prefix of a pair of corner
# SPEF files (PREFIX_slow.spef, PREFIX_fast.spef). WIRE_RC names the estimate's wire RC script.
foreach name {DATABASE PARASITICS OUTPUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
if {[info exists ::env(WIRE_RC)]} { set wire_rc_script $::env(WIRE_RC) }
if {![file exists $::env(DATABASE)]} { error "$::env(DATABASE) does not exist" }

set ::clock_tree_built 1
open_stage [file normalize $::env(DATABASE)]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }

if {$::env(PARASITICS) eq "global_route"} {
    # The estimate is made from the guides kept in the database. Routing again would move them.
    estimate_parasitics -global_routing
} else {
    foreach corner {slow fast} {
        set spef $::env(PARASITICS)_$corner.spef
        if {![file exists $spef]} { error "$spef does not exist" }
        read_spef -corner $corner $spef
    }
}

# ENDPOINT SLACK
# Every setup endpoint at the slow corner, with the worst path to it.
set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {![llength $paths]} { error "no setup path found" }
set file [open $::env(OUTPUT) w]
puts $file "endpoint\tslack_ns\tarrival_ns\tstartpoint"
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set startpoint [get_full_name [get_property $path startpoint]]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    puts $file [format "%s\t%.4f\t%.4f\t%s" $endpoint [get_property $path slack] $arrival $startpoint]
}
close $file
puts [format "%d endpoints, worst setup slack %.3f ns at the slow corner, written to %s" \
    [llength $paths] [sta::worst_slack -corner slow -max] $::env(OUTPUT)]
