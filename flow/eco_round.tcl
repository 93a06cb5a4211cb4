source [file join [file dirname [info script]] setup.tcl]

set input $::env(ECO_INPUT)
set output $::env(ECO_OUTPUT)
set started [clock seconds]
set ::clock_tree_built 1
open_stage $input.odb
set block [ord::get_db_block]
foreach corner {slow fast} { read_spef -corner $corner $build_dir/${input}_$corner.spef }

proc electrical_figures {} {
    return [dict create \
        slew_violations [sta::max_slew_violation_count] \
        capacitance_violations [sta::max_capacitance_violation_count]]
}

report_stage ${output}_before [electrical_figures]
set misses [expr {[sta::worst_slack -corner slow -max] < 0 || [sta::worst_slack -corner fast -min] < 0 \
    || [sta::max_slew_violation_count] || [sta::max_capacitance_violation_count]}]
if {!$misses} {
    report_stage $output [dict create changed_cells 0 rerouted_nets 0 seconds [expr {[clock seconds] - $started}]]
    exit
}

# WIRE PARASITICS OF CHANGED NETS
# The resizer estimates the parasitics of every net it changes from the global routes, and a net
# that it changes without an estimate loses its extracted parasitics and is timed with no wire at
# all. Run r3's repair inserted a sg13g2_buf_1 that it timed at 0.36 ns on 0 pF of wire; extracted,
# the stage took 1.01 ns. So every net is first estimated from the global routes and then
# annotated again from the extraction, which only the changed nets lose.
# On r3 the estimate gave about twice the extracted wire capacitance of short nets, and 0.8 of it
# on nets of 50 to 200 fF, which carry the long stages that setup repair works on. The layers'
# capacitance is scaled per corner by the ratio of extracted to estimated totals over the nets
# of 50 fF and more, so that short new nets come out high rather than long ones low. Their
# resistance stays as the platform gives it.
proc wire_capacitances {nets corner} {
    set scene [sta::find_scene $corner]
    set min_max [expr {$corner eq "slow" ? "max" : "min"}]
    return [lmap net $nets { $net wire_capacitance $scene $min_max }]
}

proc long_net_totals {capacitances estimated} {
    set total 0.0
    foreach capacitance $capacitances estimate $estimated {
        if {$estimate >= 50e-15} { set total [expr {$total + $capacitance}] }
    }
    return $total
}

set routed_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} { error "net [$net getName] has no timing net" }
    lappend routed_nets $sta_net
}
foreach corner {slow fast} { dict set extracted $corner [wire_capacitances $routed_nets $corner] }

remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} { dict set estimated $corner [wire_capacitances $routed_nets $corner] }

set selection [dict get $estimated slow]
foreach corner {slow fast} {
    set estimated_total [long_net_totals [dict get $estimated $corner] $selection]
    if {$estimated_total <= 0.0} { error "no net of 50 fF or more in the estimate" }
    dict set scale $corner [expr {[long_net_totals [dict get $extracted $corner] $selection] / $estimated_total}]
}
puts [format "extracted over estimated wire capacitance, nets of 50 fF and more: %.3f slow, %.3f fast" \
    [dict get $scale slow] [dict get $scale fast]]

set file [open $platform_dir/setRC.tcl]
set platform_rc [read $file]
close $file
set scaled_layers 0
foreach line [split $platform_rc "\n"] {
    if {![regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} continue
    foreach corner {slow fast} {
        set_layer_rc -corner $corner -layer $layer -resistance $resistance \
            -capacitance [expr {$capacitance * [dict get $scale $corner]}]
    }
    incr scaled_layers
}
if {!$scaled_layers} { error "no set_layer_rc line found in $platform_dir/setRC.tcl" }

estimate_parasitics -global_routing
foreach corner {slow fast} {
    set scaled [long_net_totals [wire_capacitances $routed_nets $corner] $selection]
    puts [format "scaled estimate over extracted, nets of 50 fF and more, %s: %.3f" $corner \
        [expr {$scaled / [long_net_totals [dict get $extracted $corner] $selection]}]]
}
foreach corner {slow fast} { read_spef -corner $corner $build_dir/${input}_$corner.spef }

# CONNECTIONS BEFORE THE REPAIR
# Each net's pins with their cells' masters and places, to find the nets whose wires the repair
# breaks. A resized cell keeps its origin, but its pins move.
proc net_signatures {} {
    global block
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }

# REPAIR
# The timer counts an antenna diode as a load, and sign-off does not. A net that is over the
# kit's fanout limit of 8 only by its diodes is held while repair_design runs, since run r3's
# repair buffered four such nets, one of them on the solver's gain path.
set held_nets {}
foreach net [$block getNets] {
    set loads 0
    set diodes 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] in {POWER GROUND}} continue
        incr loads
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { incr diodes }
    }
    if {$diodes && $loads > 8 && $loads - $diodes <= 8 && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
puts "[llength $held_nets] nets over the fanout limit only by antenna diodes"
repair_design -slew_margin 10 -cap_margin 10
foreach net $held_nets { $net setDoNotTouch 0 }

# repair_design leaves the SRAM data pins that one register drives in all four banks of a capture
# (5 over the limit on r3's extraction). Each SRAM input whose slew is within 20% of the macro's limit of
# 0.5952 ns at the slow corner gets a buffer of its own at the pin.
set macro_buffers 0
foreach inst [get_cells -filter "ref_name == $sram_master" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
        if {[get_property $pin slew_max] < 0.8 * 0.5952} continue
        set iterm [sta::sta_to_db_pin $pin]
        set box [$iterm getBBox]
        set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin -location $location \
            -buffer_name macro_input_buffer -net_name macro_input
        incr macro_buffers
    }
}
puts "$macro_buffers SRAM inputs buffered at the pin"

# A buffer at an SRAM pin leaves the pin on a new net, which gets a diode of its own.
source $flow_dir/sram_diodes.tcl
set sram_diodes [add_sram_diodes]

repair_timing -setup -setup_margin 0.0 -repair_tns 100
repair_timing -hold -hold_margin 0.03
report_stage ${output}_repaired [dict merge [electrical_figures] [dict create parasitics "extracted, changed nets estimated"]]

# LEGALIZATION OF CHANGED CELLS
# The other cells are locked meanwhile, so that they stay where they are.
set locked {}
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr changed_cells
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ROUTING OF CHANGED NETS
# The wires of every net whose pins changed or moved are taken out and routed again.
set after [net_signatures]
set rerouted 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
puts "$changed_cells cells changed, $rerouted nets to route again"
if {!$changed_cells && !$rerouted} {
    report_stage $output [dict create changed_cells 0 rerouted_nets 0 \
        seconds [expr {[clock seconds] - $started}]]
    exit
}
global_route -end_incremental -congestion_report_file $build_dir/reports/${output}_congestion.rpt

# WIDE WIRES
# The detailed router cuts a wide wire that it reads back from the database when it rips the net
# up in one region. In run r4's round 1 the Metal3 trunk of clock_branch_1_852_1_out lost its 315 um
# run from x = 943 um to 1260 um, and clk and six more nets of the clock_trunk rule came out open
# with no routing violation counted. So before each detailed route the wires of every net whose
# rule widens a routing layer are taken out, and the router lays them again from their guides.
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

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_arguments [list -output_drc $build_dir/reports/${output}_drc.rpt -droute_end_iter 64 -or_seed 42 -verbose 1]
route_details

# ANTENNAS AND FILL
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
for {set round 1} {$round <= 3} {incr round} {
    set antenna_nets [check_antennas -report_file $build_dir/reports/${output}_antennas.rpt]
    if {!$antenna_nets} break
    puts "antenna round $round: $antenna_nets nets"
    repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 10
    route_details
}
set antenna_nets [check_antennas -report_file $build_dir/reports/${output}_antennas.rpt]
filler_placement $fill_cells
global_connect
check_placement -verbose
set violations [drt::detailed_route_num_drvs]

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}

# ROUND DATABASE
# Written before extraction, which drops the router's patches.
save_stage $output
extract_corners $build_dir/$output

# OPEN NETS
source $flow_dir/open_nets.tcl
set open_nets [spef_open_nets $build_dir/${output}_slow.spef [net_pin_counts $block]]
set file [open $build_dir/reports/${output}_open_nets.rpt w]
puts $file [join $open_nets "\n"]
close $file

report_stage $output [dict merge [electrical_figures] [dict create changed_cells $changed_cells \
    rerouted_nets $rerouted wide_nets [llength $wide_nets] router_violations $violations \
    sram_diodes $sram_diodes antenna_nets $antenna_nets unrouted_nets $unrouted open_nets [llength $open_nets] \
    seconds [expr {[clock seconds] - $started}] parasitics "extracted, corner-scaled"]]
