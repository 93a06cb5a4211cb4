source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage 6_patch.odb
set block [ord::get_db_block]
set started [clock seconds]

set placements [dict create]
foreach inst [$block getInsts] { dict set placements [$inst getName] [list [$inst getLocation] [$inst getOrient]] }

# WIDE WIRES
# The detailed router cuts a wide wire that it reads back from the database when it rips the net
# up in one region (the clock trunk in run r4's first ECO round). The wires of every net whose rule
# widens a routing layer are taken out before each detailed route and laid again from their guides.
set tech [[ord::get_db] getTech]
set wide_nets {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} continue
    foreach layer [$tech getLayers] {
        if {[$layer getRoutingLevel] == 0} continue
        set layer_rule [$rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer_rule getWidth] > [$layer getWidth]} {
            lappend wide_nets $net
            break
        }
    }
}
puts "[llength $wide_nets] nets with a wide rule to route again"

proc route_details {} {
    global wide_nets route_arguments
    foreach net $wide_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    detailed_route {*}$route_arguments
}

# DETAILED ROUTE
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_arguments [list -output_drc $build_dir/reports/6_route_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1]
route_details

# ANTENNAS AND FILL
# Rerouted long nets can break the antenna rule again, so diodes and a new route are repeated until
# the check is clean, five rounds at most. Fill goes in after the last route.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_rounds 0
for {set round 1} {$round <= 5} {incr round} {
    set antenna_nets [check_antennas -report_file $build_dir/reports/6_route_antennas.rpt]
    if {!$antenna_nets} break
    puts "antenna round $round: $antenna_nets nets"
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    route_details
    incr antenna_rounds
}
set antenna_nets [check_antennas -report_file $build_dir/reports/6_route_antennas.rpt]
filler_placement $fill_cells
global_connect
check_placement -verbose
set violations [drt::detailed_route_num_drvs]

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placements $name] && [dict get $placements $name] ne [list [$inst getLocation] [$inst getOrient]]} {
        lappend moved $name
    }
}
if {[llength $moved]} { error "[llength $moved] cells moved in the antenna repair, such as [lindex $moved 0]" }

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

# ROUTED DATABASE
# Written before extraction, which drops the router's patches. The ECO rounds start from it.
save_stage 6_route
extract_corners $build_dir/6_route

source $flow_dir/open_nets.tcl
set open_nets [spef_open_nets $build_dir/6_route_slow.spef [net_pin_counts $block]]
set file [open $build_dir/reports/6_route_open_nets.rpt w]
puts $file [join $open_nets "\n"]
close $file

report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/6_route.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    >> $build_dir/reports/6_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/6_route.rpt
report_stage 6_route [dict create router_violations $violations antenna_nets $antenna_nets \
    antenna_rounds $antenna_rounds unrouted_nets $unrouted open_nets [llength $open_nets] \
    slew_violations [sta::max_slew_violation_count] capacitance_violations [sta::max_capacitance_violation_count] \
    seconds [expr {[clock seconds] - $started}] parasitics "extracted, corner-scaled"]
if {$unrouted} { error "$unrouted nets are left unrouted" }
if {[llength $open_nets]} { error "[llength $open_nets] nets are left open, listed in 6_route_open_nets.rpt" }
if {$violations} { error "$violations routing violations are left" }
