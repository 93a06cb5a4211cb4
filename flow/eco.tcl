source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage 6_route.odb
set_thread_count 8
set block [ord::get_db_block]
foreach corner {slow fast} { read_spef -corner $corner $build_dir/6_route_$corner.spef }
report_stage 6_eco_before

# On run r1 an ECO round mended hold but took the worst setup path from -0.507 to -0.853 ns, with
# every stage of the path slower, which its 119 rerouted nets do not explain. The round therefore
# runs only for hold, slew or capacitance misses, and repairs no setup. Fanout is left out of the trigger, since the timer counts the
# antenna diodes that sign-off leaves aside.
set hold_slack [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "before the ECO: hold %.3f ns, %d slew or capacitance misses" $hold_slack $electrical]
set repair [expr {$hold_slack < 0 || $electrical > 0}]

set rerouted 0
if {$repair} {
    # CONNECTIONS BEFORE THE REPAIR
    # Each net's pins and the places of their cells, to find the nets whose wires the repair breaks.
    proc net_signatures {} {
        global block
        set signatures [dict create]
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set pins {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
            }
            dict set signatures [$net getName] [lsort $pins]
        }
        return $signatures
    }
    set before [net_signatures]
    set masters [dict create]
    foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

    # REPAIR ON EXTRACTED PARASITICS
    # Slew and capacitance, then hold at both corners, with the routed wires' parasitics. New
    # and resized cells are legalized with the fill taken out; the other cells are locked meanwhile, so
    # that they stay where they are.
    remove_fillers
    global_route -start_incremental
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -hold -hold_margin 0.03

    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $masters $name]} continue
        if {[dict get $masters $name] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }

    # The wires of every net whose pins changed or moved are taken out and routed again.
    set after [net_signatures]
    dict for {name pins} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr rerouted
    }
    puts "$rerouted nets to route again"
    global_route -end_incremental -congestion_report_file $build_dir/reports/6_eco_congestion.rpt

    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set route_arguments [list -output_drc $build_dir/reports/6_final_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1]
    detailed_route {*}$route_arguments

    # ANTENNAS AND FILL
    set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    for {set round 1} {$round <= 3} {incr round} {
        set antenna_nets [check_antennas -report_file $build_dir/reports/6_final_antennas.rpt]
        if {!$antenna_nets} break
        puts "antenna round $round: $antenna_nets nets"
        repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
        detailed_route {*}$route_arguments
    }
    set antenna_nets [check_antennas -report_file $build_dir/reports/6_final_antennas.rpt]
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
    set violations [drt::detailed_route_num_drvs]
} else {
    # The routed database stands as it is; its router violations were counted at detailed routing.
    set violations 0
    set antenna_nets [check_antennas -report_file $build_dir/reports/6_final_antennas.rpt]
}

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage 6_final
write_def $build_dir/6_final.def

# TIMING ON EXTRACTED PARASITICS
extract_corners $build_dir/6_final
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/6_final.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    >> $build_dir/reports/6_final.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/6_final.rpt
report_stage 6_final [dict create rerouted_nets $rerouted router_violations $violations \
    antenna_nets $antenna_nets unrouted_nets $unrouted parasitics "extracted, corner-scaled"]
if {$unrouted} { error "$unrouted nets are left unrouted" }
if {$violations} { error "$violations routing violations are left" }
