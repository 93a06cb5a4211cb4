source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage 5_global_route.odb
set_thread_count 8

# DETAILED ROUTE
# Signals stay on Metal2 to Metal5, reaching the cell pins on Metal1. A fixed thread count and seed
# keep the result the same from run to run.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set drc_report $build_dir/reports/6_route_drc.rpt
set route_arguments [list -output_drc $drc_report -droute_end_iter 64 -or_seed 42 -verbose 1]
detailed_route {*}$route_arguments

save_stage 6_1_detail_route

# ANTENNAS
# Any antenna left by the router's own wire order gets a diode and a reroute, a few rounds at most.
# The fill leaves no room for a diode, so it is taken out for each round and placed again.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
for {set round 1} {$round <= 3} {incr round} {
    set antenna_nets [check_antennas -report_file $build_dir/reports/6_route_antennas.rpt]
    if {!$antenna_nets} break
    puts "antenna round $round: $antenna_nets nets"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    filler_placement $fill_cells
    check_placement -verbose
    detailed_route {*}$route_arguments
}
set antenna_nets [check_antennas -report_file $build_dir/reports/6_route_antennas.rpt]

global_connect
check_placement -verbose
set violations [drt::detailed_route_num_drvs]
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

# ROUTED DATABASE
# Written before extraction, which drops the router's patches. The ECO stage starts from it.
save_stage 6_route
extract_corners $build_dir/6_route
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/6_route.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    >> $build_dir/reports/6_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/6_route.rpt
report_stage 6_route [dict create router_violations $violations antenna_nets $antenna_nets \
    unrouted_nets $unrouted parasitics "extracted, corner-scaled"]
if {$unrouted} { error "$unrouted nets are left unrouted" }
