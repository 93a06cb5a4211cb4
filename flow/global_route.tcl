source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
open_stage 4_cts.odb
set block [ord::get_db_block]

# LAYERS
# Signals and clocks route on Metal2 to Metal5; the detailed router reaches the cell pins on Metal1.
# The reserves below leave Metal2 for pin access and local wires, which halved the detailed
# routing time against a flat reserve on this kit.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# GLOBAL ROUTE
# The router runs on with congestion so that the overflow can be reported; the stage then stops on
# any overflow, since the detailed router cannot finish from there.
pin_access
utl::teeStringBegin
global_route -congestion_iterations 100 -allow_congestion -verbose \
    -congestion_report_file $build_dir/reports/5_global_route_congestion.rpt
set messages [utl::teeStringEnd]
set overflow ""
foreach line [split $messages "\n"] {
    if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
        set overflow $total
    }
}
if {$overflow eq ""} { error "no overflow total found in the global router's report" }
estimate_parasitics -global_routing

if {$overflow > 0} {
    report_stage 5_global_route [dict create overflow $overflow]
    save_stage 5_global_route_overflow
    error "global route overflows on $overflow edges; see $build_dir/reports/5_global_route_congestion.rpt"
}
report_stage 5_global_route_before_repair [dict create overflow $overflow]

# REPAIR ON ROUTED WIRES
# Slew and capacitance, then setup and hold, with the global routes' parasitics. Each round's changes
# are rerouted incrementally, and the router stops the stage if they overflow.
# In run r1 an SRAM data pin read 0.653 ns of slew on the extracted layout against its limit of
# 0.595 ns, after a repair here with 10% to spare; the margin is now 25%.
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_global_route_congestion.rpt
estimate_parasitics -global_routing

# The routed wires are shorter than the global routes' estimate: in run r1, fast-corner hold went
# from +0.050 ns here to -0.019 ns on the extracted layout, so hold is repaired with 0.15 ns to
# spare.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone"
repair_timing -hold -hold_margin 0.15
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_global_route_congestion.rpt
estimate_parasitics -global_routing

# SRAM PIN DIODES
# Placed after the repairs, so that no repair buffers a net for the diodes' load.
source $flow_dir/sram_diodes.tcl
global_route -start_incremental
set sram_diodes [add_sram_diodes]
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/5_global_route_congestion.rpt
estimate_parasitics -global_routing

# ANTENNAS
# Diodes where a net's antenna ratio comes within 30% of the rule, so that the detailed router's
# own wire order leaves a margin.
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
utl::redirectStringBegin
set antenna_nets [check_antennas]
utl::redirectStringEnd

# FILL
# Plain fill cells, no decap, placed before detailed routing so that the router sees them.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# REPORTS
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    > $build_dir/reports/5_global_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/5_global_route.rpt
report_stage 5_global_route [dict create overflow $overflow sram_diodes $sram_diodes antenna_nets_after_repair $antenna_nets]

save_stage 5_global_route
