source [file join [file dirname [info script]] setup.tcl]
package require json

# RELEASE DATABASE
# Release 1.0's final database is only read. Every database of the ECO goes to its own build folder.
set release_database [file normalize $::env(RELEASE_DATABASE)]
set release_dir [file dirname $release_database]
if {[file normalize $build_dir] eq $release_dir} { error "$build_dir holds release 1.0's build" }
set ::clock_tree_built 1
open_stage $release_database
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]

set cone_file [expr {[info exists ::env(ECO_CONES)] ? $::env(ECO_CONES) : "$build_dir/eco1_cones.json"}]
set file [open $cone_file]
set cones [json::json2dict [read $file]]
close $file
puts "cones from $cone_file: [llength [dict get $cones registers]] registers,\
    [llength [dict get $cones sinks]] sinks, [llength [dict get $cones cells]] cells"
if {[dict exists $cones release_database] && [file normalize [dict get $cones release_database]] ne $release_database} {
    error "the cones were mapped on [dict get $cones release_database], not on $release_database"
}

# Database names escape the brackets of bus bits, the cone file may or may not.
proc database_name {name} {
    set plain [string map [list "\\\[" "\[" "\\\]" "\]"] $name]
    string map [list "\[" "\\\[" "\]" "\\\]"] $plain
}

proc find_instance {name} {
    global block
    set inst [$block findInst [database_name $name]]
    if {$inst eq "NULL"} { error "no instance $name in the database" }
    return $inst
}

proc find_master {name} {
    global db
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "no master $name" }
    return $master
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { return [centre [$iterm getInst]] }
    list $x $y
}

proc port_point {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Loads that count against the kit's fanout limit of 8. Sign-off does not count antenna diodes.
proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        incr count
    }
    return $count
}

# Clock gate or clock port that a clock pin hangs from, through buffers.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} { return [list port [[lindex [$net getBTerms] 0] getName]] }
        set source [driver $net]
        if {$source eq ""} break
        set inst [$source getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { return [list gate [$inst getName]] }
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return "none"
}

proc buffered_port_net {name} {
    global block
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    set inputs [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $inputs] != 1} { return $net }
    set buffer [[lindex $inputs 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} { return $net }
    return [[$buffer findITerm X] getNet]
}

# Each net's pins with their cells' masters and places, to find the nets whose wires change.
proc net_signatures {} {
    global block
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [lmap bterm [$net getBTerms] { $bterm getName }]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# INCREMENTAL ROUTING
# The global router follows every change from here on. Its layers and reserves are those of the
# global route stage.
remove_fillers
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -start_incremental

set before [net_signatures]
set placements [dict create]
foreach inst [$block getInsts] {
    dict set placements [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "[dict size $placements] cells and [dict size $before] nets in release 1.0's database, fill removed"

# NEW REGISTERS
# Each takes the scan master of its flop, as scan replacement gave every flop of release 1.0, and
# the RTL register's name, as release 1.0's flops have it.
set register_instances [dict create]
set new_flops {}
foreach register [dict get $cones registers] {
    set status [dict get $register status]
    if {$status eq "added"} {
        set name [database_name [dict get $register instance]]
        if {[$block findInst $name] ne "NULL"} { error "added register $name is in release 1.0" }
        set master [find_master [regsub {^sg13g2_df} [dict get $register master] sg13g2_sdf]]
        set inst [odb::dbInst_create $block $master $name]
        lappend new_flops [list $inst $register]
    } elseif {$status eq "changed"} {
        set inst [find_instance [dict get $register release_instance]]
        set clock [dict get $register clock]
        set expected [expr {[dict get $clock kind] eq "gated" ? [list gate [database_name [dict get $clock gate]]] : [list port [dict get $clock port]]}]
        set found [expr {[string match sg13g2_sdf* [[$inst getMaster] getName]] ? [clock_source [$inst findITerm CLK]] : $expected}]
        if {$found ne $expected} { error "changed register [$inst getName] hangs from $found, the ECO netlist clocks it from $expected" }
    } else {
        error "register [dict get $register name] has status $status"
    }
    dict set register_instances [dict get $register instance] $inst
    dict set register_instances [dict get $register name] $inst
}
puts "[llength $new_flops] registers added"

# CONE NETS
# A new net keeps its name from the cone file where the database has no net of that name.
set cone_nets [dict create]
set new_net_count 0
proc new_net {name} {
    global block new_net_count
    set name [database_name $name]
    if {[$block findNet $name] ne "NULL"} { set name eco1_net_[incr new_net_count] }
    odb::dbNet_create $block $name
}

proc cone_net {name} {
    global cones cone_nets block
    if {[dict exists $cone_nets $name]} { return [dict get $cone_nets $name] }
    if {![dict exists $cones nets $name]} { error "cone net $name is missing from the net table" }
    set entry [dict get $cones nets $name]
    switch -- [dict get $entry kind] {
        new {
            set net [new_net $name]
        }
        existing {
            set iterm [[find_instance [dict get $entry instance]] findITerm [dict get $entry pin]]
            if {$iterm eq "NULL"} { error "cone net $name: [dict get $entry instance] has no pin [dict get $entry pin]" }
            set net [$iterm getNet]
            if {$net eq "NULL"} { error "cone net $name: [dict get $entry instance]/[dict get $entry pin] is unconnected" }
        }
        port {
            set net [buffered_port_net [dict get $entry port]]
        }
        default {
            error "cone net $name of kind [dict get $entry kind] is not one net"
        }
    }
    dict set cone_nets $name $net
    return $net
}

# An added register's output net takes the register's name, as release 1.0's register outputs do.
foreach entry $new_flops {
    lassign $entry inst register
    if {![dict exists $register q_net]} { error "added register [dict get $register name] has no q_net" }
    set output [dict get $register q_net]
    if {![dict exists $cones nets $output]} { error "added register [dict get $register name] drives $output, which no cone reads" }
    set net [new_net [dict get $register name]]
    [$inst findITerm Q] connect $net
    dict set cone_nets $output $net
}

# CONNECTIONS
# A pin taken off its old net leaves that net's driver to the sweep. A constant gets a tie cell of
# its own beside the pin, as every tied pin of release 1.0 has.
set lost_loads {}
set ties {}
set tie_count 0
proc tie {value inst iterm} {
    global block ties tie_count
    set tie [odb::dbInst_create $block [find_master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]] eco1_tie_[incr tie_count]]
    set net [odb::dbNet_create $block eco1_tie_${tie_count}_out]
    [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
    $iterm connect $net
    lappend ties [list $tie $inst]
}

proc connect_pin {inst pin name} {
    global cones lost_loads
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} {
        lappend lost_loads [[$iterm getNet] getName]
        $iterm disconnect
    }
    if {![dict exists $cones nets $name]} { error "cone net $name is missing from the net table" }
    set entry [dict get $cones nets $name]
    if {[dict get $entry kind] eq "constant"} {
        tie [dict get $entry value] $inst $iterm
    } else {
        $iterm connect [cone_net $name]
    }
}

set cells {}
foreach cell [dict get $cones cells] {
    set name [dict get $cell name]
    if {![string match eco1_* $name] || [$block findInst $name] ne "NULL"} { error "cell name $name is not new" }
    set inst [odb::dbInst_create $block [find_master [dict get $cell master]] $name]
    dict for {pin net} [dict get $cell pins] { connect_pin $inst $pin $net }
    lappend cells $inst
}

# A flop without a reset has its reset pin tied high, as in release 1.0.
foreach entry $new_flops {
    lassign $entry inst register
    if {[dict get $register reset] eq "null"} { tie 1 $inst [$inst findITerm RESET_B] }
}

# SINKS
# Every flop's D is a sink, listed or not. A port sink is the input of the port's buffer.
proc sink_field {sink field} {
    expr {[dict exists $sink $field] ? [dict get $sink $field] : ""}
}
set sinks [dict get $cones sinks]
foreach register [dict get $cones registers] {
    if {![string match sg13g2_sdf* [[[dict get $register_instances [dict get $register name]] getMaster] getName]]} continue
    set names [lmap field {instance name release_instance} { database_name [dict get $register $field] }]
    set listed 0
    foreach sink $sinks {
        if {[database_name [sink_field $sink instance]] ni $names || [sink_field $sink pin] ne "D"} continue
        if {[dict get $sink net] ne [dict get $register d_net]} { error "register [dict get $register name]: sink net and d_net differ" }
        set listed 1
    }
    if {!$listed} { lappend sinks [dict create instance [dict get $register instance] pin D net [dict get $register d_net]] }
}

set sink_pins 0
foreach sink $sinks {
    set name [expr {[dict exists $sink port] ? [dict get $sink port] : [dict get $sink instance]}]
    if {[dict exists $register_instances $name]} {
        connect_pin [dict get $register_instances $name] [dict get $sink pin] [dict get $sink net]
    } elseif {[$block findInst [database_name $name]] ne "NULL"} {
        connect_pin [find_instance $name] [dict get $sink pin] [dict get $sink net]
    } elseif {[$block findBTerm $name] ne "NULL"} {
        set buffer [driver [[$block findBTerm $name] getNet]]
        if {$buffer eq "" || ![string match sg13g2_buf_* [[[$buffer getInst] getMaster] getName]]} {
            error "output port $name has no port buffer"
        }
        connect_pin [$buffer getInst] A [dict get $sink net]
    } else {
        error "sink $name is neither a cell nor a port"
    }
    incr sink_pins
}
puts "$sink_pins sink pins connected to their cones"

# SWEEP
# Old cells whose outputs drive nothing are removed, back from the nets that lost a load, until
# each cone meets a cell with other loads. Registers, clock gates, the clock tree, port buffers,
# macros and cells other than logic stay. A net left with antenna diodes only loses them too.
set clock_nets [dict create]
set frontier [list [[$block findBTerm clk] getNet] [[$block findBTerm fab_clk] getNet]]
while {[llength $frontier]} {
    set frontier [lassign $frontier net]
    if {[dict exists $clock_nets [$net getName]]} continue
    dict set clock_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output [expr {[regexp {^sg13g2_(buf|inv)_} $master] ? ([string match *inv* $master] ? "Y" : "X") : \
            ([string match sg13g2_*lgcp* $master] ? "GCLK" : "")}]
        if {$output eq "" || [[$inst findITerm $output] getNet] eq "NULL"} continue
        lappend frontier [[$inst findITerm $output] getNet]
    }
}
puts "[dict size $clock_nets] clock nets"

proc kept {inst} {
    global clock_nets
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 1 }
    if {[regexp {^sg13g2_(sdf|s?lgcp)} [$master getName]]} { return 1 }
    if {[string match eco1_* [$inst getName]]} { return 1 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getBTerms]] || [dict exists $clock_nets [$net getName]]} { return 1 }
    }
    return 0
}

proc dead {inst} {
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        if {[$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} { return 0 }
    }
    expr {$outputs > 0}
}

set removed {}
set candidates {}
foreach name [lsort -unique $lost_loads] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set iterm [driver $net]
    if {$iterm ne ""} { lappend candidates [[$iterm getInst] getName] }
}
while {[llength $candidates]} {
    set candidates [lassign $candidates name]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [kept $inst] || ![dead $inst]} continue
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            lappend outputs $net
            continue
        }
        set source [driver $net]
        if {$source ne ""} { lappend candidates [[$source getInst] getName] }
    }
    lappend removed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach net $outputs {
        foreach iterm [$net getITerms] {
            set diode [$iterm getInst]
            lappend removed [list [$diode getName] [[$diode getMaster] getName]]
            odb::dbInst_destroy $diode
        }
        odb::dbNet_destroy $net
    }
}
puts "[llength $removed] dead cells removed"
foreach entry $removed { puts "  removed [lindex $entry 0] ([lindex $entry 1])" }

# PLACEMENT
# Each new cell starts at the mean of the pins it connects to: the driver of each input, and the
# loads of each output. Pins of other new cells count at their own estimates, which settle after
# a few dozen passes. Tie cells start at the cell they serve.
set new_insts [concat [lmap entry $new_flops { lindex $entry 0 }] $cells]
set new_names [dict create]
foreach inst $new_insts { dict set new_names [$inst getName] 1 }
foreach entry $ties { dict set new_names [[lindex $entry 0] getName] 1 }

set anchors [dict create]
set fixed_points {}
foreach inst $new_insts {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set others {}
        if {[$iterm isInputSignal]} {
            set source [driver $net]
            if {$source ne ""} { lappend others $source }
            set ports [expr {$source eq "" ? [$net getBTerms] : {}}]
        } else {
            set others [lmap load [$net getITerms] { expr {[$load isInputSignal] ? $load : [continue]} }]
            set ports [$net getBTerms]
        }
        foreach other $others {
            set name [[$other getInst] getName]
            if {[string match eco1_tie_* $name]} continue
            if {[dict exists $new_names $name]} {
                lappend points [list new $name]
            } else {
                set point [pin_point $other]
                lappend points [list fixed {*}$point]
                lappend fixed_points $point
            }
        }
        foreach port $ports {
            set point [port_point $port]
            lappend points [list fixed {*}$point]
            lappend fixed_points $point
        }
    }
    dict set anchors [$inst getName] $points
}
if {![llength $fixed_points]} { error "the new cells connect to no placed pin" }
set start [list [expr {[tcl::mathop::+ {*}[lmap point $fixed_points { lindex $point 0 }]] / [llength $fixed_points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $fixed_points { lindex $point 1 }]] / [llength $fixed_points]}]]
set estimates [dict create]
foreach inst $new_insts { dict set estimates [$inst getName] $start }
for {set pass 0} {$pass < 50} {incr pass} {
    set next [dict create]
    dict for {name points} $anchors {
        if {![llength $points]} {
            dict set next $name [dict get $estimates $name]
            continue
        }
        set x 0
        set y 0
        foreach point $points {
            if {[lindex $point 0] eq "new"} {
                lassign [dict get $estimates [lindex $point 1]] point_x point_y
            } else {
                lassign [lrange $point 1 2] point_x point_y
            }
            set x [expr {$x + $point_x}]
            set y [expr {$y + $point_y}]
        }
        dict set next $name [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
    }
    set estimates $next
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc place_at {inst point} {
    global core site_width
    set master [$inst getMaster]
    lassign $point x y
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
    $inst setLocation [expr {[$core xMin] + $site_width * round(($x - [$core xMin]) / double($site_width))}] $y
    $inst setOrient R0
    $inst setPlacementStatus PLACED
}
foreach inst $new_insts { place_at $inst [dict get $estimates [$inst getName]] }
foreach entry $ties {
    lassign $entry tie inst
    place_at $tie [expr {[dict exists $estimates [$inst getName]] ? [dict get $estimates [$inst getName]] : [centre $inst]}]
}

# Every other cell is locked while new cells are legalized.
proc legalize {insts} {
    global block
    set moving [dict create]
    foreach inst $insts { dict set moving [$inst getName] 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $moving [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize [concat $new_insts [lmap entry $ties { lindex $entry 0 }]]

foreach inst $new_insts {
    set estimate [dict get $estimates [$inst getName]]
    lassign [centre $inst] x y
    puts [format "  placed %s (%s) at %.1f %.1f um, %.1f um from its estimate" [$inst getName] [[$inst getMaster] getName] \
        [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [ord::dbu_to_microns [distance [list $x $y] $estimate]]]
}

# TREE CONNECTIONS
# Reset, scan enable and clock pins of a new flop join the nearest net of a buffer tree below the
# given root that drives the same pin of other flops and has room for one more load. A clock tree
# is followed through buffers only, so an ungated flop joins an ungated leaf and a gated flop a
# leaf of its own gate.
set fanout_limit 8
proc nearest_tree_net {root pin point} {
    set best ""
    set best_distance ""
    set frontier [list $root]
    set seen [dict create]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        set serves 0
        set nearest ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} { lappend frontier $next }
            }
            if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq $pin} {
                set serves 1
                set gap [distance [pin_point $iterm] $point]
                if {$nearest eq "" || $gap < $nearest} { set nearest $gap }
            }
        }
        if {!$serves || [loads $net] >= $::fanout_limit} continue
        if {$best eq "" || $nearest < $best_distance} {
            set best $net
            set best_distance $nearest
        }
    }
    if {$best eq ""} { error "no net below [$root getName] has room for another $pin" }
    list $best $best_distance
}

# The cone file may name any net of a reset tree, whose root is found back through its buffers.
proc tree_root {net} {
    while 1 {
        set source [driver $net]
        if {$source eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[[$source getInst] getMaster] getName]]} { return $net }
        set net [[[$source getInst] findITerm A] getNet]
    }
}

proc clock_port {iterm} {
    lassign [clock_source $iterm] kind name
    while {$kind eq "gate"} { lassign [clock_source [[find_instance $name] findITerm CLK]] kind name }
    if {$kind ne "port"} { error "no clock port reaches [[$iterm getInst] getName]" }
    return $name
}

set scan_enable [[$block findBTerm scan_en] getNet]
set tree_lines {}
foreach entry $new_flops {
    lassign $entry inst register
    set point [centre $inst]
    set clock [dict get $register clock]
    if {[dict get $clock kind] eq "clock_port"} {
        set clock_root [[$block findBTerm [dict get $clock port]] getNet]
    } elseif {[dict get $clock kind] eq "gated"} {
        set gate [find_instance [dict get $clock gate]]
        if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} { error "[$gate getName] is not a clock gate" }
        set clock_root [[$gate findITerm GCLK] getNet]
    } else {
        error "[$inst getName] has a clock of kind [dict get $clock kind]"
    }
    set line "[$inst getName]:"
    foreach {pin root} [list CLK $clock_root SCE $scan_enable] {
        lassign [nearest_tree_net $root $pin $point] net gap
        [$inst findITerm $pin] connect $net
        append line [format " %s on %s (%.1f um)" $pin [$net getName] [ord::dbu_to_microns $gap]]
    }
    set reset [dict get $register reset]
    if {$reset eq "null"} {
        append line " RESET_B tied high"
    } else {
        set root [$block findNet [database_name $reset]]
        if {$root eq "NULL" && [$block findBTerm $reset] ne "NULL"} { set root [[$block findBTerm $reset] getNet] }
        if {$root eq "NULL"} { error "no reset net or port $reset" }
        lassign [nearest_tree_net [tree_root $root] RESET_B $point] net gap
        [$inst findITerm RESET_B] connect $net
        append line [format " RESET_B on %s (%.1f um)" [$net getName] [ord::dbu_to_microns $gap]]
    }
    lappend tree_lines $line
    puts $line
}

# SCAN CHAINS
# Release 1.0's chains are read from its report and checked against the database: each flop's scan
# input must come from the flop before it, through buffers at most. A new flop goes in after the
# nearest flop of a chain on its own clock, ahead of that flop's successor, so no chain changes
# clock and none comes to end on a synchronizer's first stage. Only the shortest chains of that
# clock take a new flop, so that the chains of one clock stay within one flop of each other.
proc source_instance {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set source [driver $net]
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set file [open $release_dir/reports/scan_chains.txt]
set chains {}
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) (\S+) (\d+) } $line -> index clock length]} {
        lappend chains [dict create index $index clock $clock length $length flops {}]
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        set chain [lindex $chains end]
        dict lappend chain flops $name
        lset chains end $chain
    } elseif {$line ne ""} {
        error "unexpected line in release 1.0's scan chain report: $line"
    }
}
close $file
if {![llength $chains]} { error "no chain in release 1.0's scan chain report" }

proc chain_output {index} {
    global block
    set gate [$block findInst scan_out_gate_$index]
    if {$gate eq "NULL"} { error "no scan_out_gate_$index" }
    $gate findITerm A
}

foreach chain $chains {
    set index [dict get $chain index]
    set flops [dict get $chain flops]
    if {[llength $flops] != [dict get $chain length]} { error "chain $index lists [llength $flops] flops, not [dict get $chain length]" }
    set previous "scan_in\[$index\]"
    foreach pin [concat [lmap name $flops { [find_instance $name] findITerm SCD }] [list [chain_output $index]]] {
        set source [source_instance $pin]
        set source [expr {$source eq "" ? "scan_in\[$index\]" : [$source getName]}]
        if {$source ne $previous} { error "chain $index: [[$pin getInst] getName] is fed from $source, not $previous" }
        set previous [[$pin getInst] getName]
    }
}
puts "[llength $chains] chains of release 1.0 traced in the database"

set chain_lines {}
set pending $new_flops
while {[llength $pending]} {
    # The closest pair of a pending flop and a flop of a shortest chain on its clock goes first.
    set best ""
    foreach entry $pending {
        set inst [lindex $entry 0]
        set clock [clock_port [$inst findITerm CLK]]
        set point [centre $inst]
        set shortest [tcl::mathfunc::min {*}[lmap chain $chains {
            expr {[dict get $chain clock] eq $clock ? [llength [dict get $chain flops]] : 1e9}
        }]]
        set candidates 0
        foreach chain $chains {
            if {[dict get $chain clock] ne $clock || [llength [dict get $chain flops]] > $shortest} continue
            foreach name [dict get $chain flops] {
                incr candidates
                set gap [distance [centre [find_instance $name]] $point]
                if {$best eq "" || $gap < [lindex $best 3]} { set best [list $entry [dict get $chain index] $name $gap] }
            }
        }
        if {!$candidates} { error "no chain on $clock for [$inst getName]" }
    }
    lassign $best entry index name gap
    set pending [lsearch -all -inline -not -exact $pending $entry]
    lassign $entry inst register
    set position [lsearch -exact [lmap chain $chains { dict get $chain index }] $index]
    set chain [lindex $chains $position]
    set flops [dict get $chain flops]
    set at [lsearch -exact $flops $name]
    set successor [expr {$at + 1 < [llength $flops] ? [[find_instance [lindex $flops $at+1]] findITerm SCD] : [chain_output $index]}]
    set shift_net [$successor getNet]
    $successor disconnect
    [$inst findITerm SCD] connect $shift_net
    $successor connect [[$inst findITerm Q] getNet]
    dict set chain flops [linsert $flops $at+1 [$inst getName]]
    lset chains $position $chain
    set line [format "%s: chain %d after %s (%.1f um), before %s" [$inst getName] $index $name \
        [ord::dbu_to_microns $gap] [[$successor getInst] getName]]
    lappend chain_lines $line
    puts $line
}

set file [open $build_dir/reports/scan_chains.txt w]
foreach chain $chains {
    set index [dict get $chain index]
    set flops [dict get $chain flops]
    puts $file "chain $index [dict get $chain clock] [llength $flops] scan_in\[$index\] scan_out\[$index\]"
    foreach name $flops { puts $file "  $name" }
    puts [format "chain %d on %-7s %5d flops in release 1.0, %5d now" $index [dict get $chain clock] \
        [dict get $chain length] [llength $flops]]
}
close $file

# FANOUT
# The kit's limit of 8 loads binds every changed net, and no later step checks it. The cone nets
# come from synthesis without buffers, and an old net can gain loads. Loads over the limit go
# behind buffers placed at their centre: those of a new net in groups of 8 from west to east; on
# an old net only its new loads, with the old loads nearest to them where they are too few to
# bring the net within the limit.
set old_pins [dict create]
dict for {name pins} $before {
    foreach pin $pins { dict set old_pins "$name [lindex $pin 0]" 1 }
}
proc load_pins {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        set iterm
    }
}

set buffer_master [find_master sg13g2_buf_4]
set buffers {}
proc buffer_loads {net pins} {
    global block buffer_master buffers
    set inst [odb::dbInst_create $block $buffer_master eco1_buffer_[expr {[llength $buffers] + 1}]]
    set output [odb::dbNet_create $block "[$inst getName]_out"]
    set points [lmap iterm $pins { pin_point $iterm }]
    foreach iterm $pins {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    place_at $inst [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
    lappend buffers $inst
    return $output
}

set changed [net_signatures]
set pending [dict keys [dict filter $changed script {name pins} {
    expr {![dict exists $before $name] || [dict get $before $name] ne $pins}
}]]
while {[llength $pending]} {
    set pending [lassign $pending name]
    set net [$block findNet $name]
    set excess [expr {[loads $net] - $fanout_limit}]
    if {$excess <= 0} continue
    set pins [load_pins $net]
    if {[dict exists $before $name]} {
        set new_pins [lmap iterm $pins {
            if {[dict exists $old_pins "$name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]} continue
            set iterm
        }]
        if {![llength $new_pins]} { error "old net $name is over the fanout limit without a new load" }
        set points [lmap iterm $new_pins { pin_point $iterm }]
        set centre_point [list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
            [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]]
        set old [lmap iterm $pins { expr {$iterm in $new_pins ? [continue] : [list $iterm [distance [pin_point $iterm] $centre_point]]} }]
        set moving [concat $new_pins [lmap entry [lsort -integer -index 1 $old] { lindex $entry 0 }]]
        set output [buffer_loads $net [lrange $moving 0 $excess]]
        lappend pending [$output getName]
    } else {
        set pins [lsort -integer -index 1 [lmap iterm $pins { list $iterm [lindex [pin_point $iterm] 0] }]]
        set groups [expr {int(ceil([llength $pins] / double($fanout_limit)))}]
        set size [expr {int(ceil([llength $pins] / double($groups)))}]
        for {set start 0} {$start < [llength $pins]} {incr start $size} {
            set output [buffer_loads $net [lmap entry [lrange $pins $start [expr {$start + $size - 1}]] { lindex $entry 0 }]]
            lappend pending [$output getName]
        }
        lappend pending $name
    }
}
if {[llength $buffers]} { legalize $buffers }
puts "[llength $buffers] buffers for the fanout limit"

# REPAIR OF THE CONES
# The cones come from synthesis without the wire buffers and sizes that release 1.0's repairs
# gave its logic. In a trial patch, cells at the centre of their pins drove up to 2.5 ns of wire
# from the coefficient mux to the port registers. The new nets are repaired here as
# global_route.tcl repairs, with every old net and the old cells that drive new nets held. Old
# nets keep release 1.0's extraction, and the new nets are estimated from the placement.
set held_nets {}
set held_insts {}
set repaired_nets [dict create]
foreach net [$block getNets] {
    if {![dict exists $before [$net getName]] && [$net getSigType] ni {POWER GROUND CLOCK}} { dict set repaired_nets [$net getName] 1 }
    if {[dict exists $repaired_nets [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend held_nets $net
}
# An old cell that takes a new net as an input stays free, so that the repair can buffer its pin
# (a held load stops repair_design with RSZ-3006). A resized old cell stops the stage below.
foreach inst [$block getInsts] {
    if {![dict exists $placements [$inst getName]] || [$inst isDoNotTouch]} continue
    set load 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || ![dict exists $repaired_nets [[$iterm getNet] getName]]} continue
        if {[$iterm isOutputSignal]} {
            set load 0
            break
        }
        set load 1
    }
    if {$load} continue
    $inst setDoNotTouch 1
    lappend held_insts $inst
}
puts "[dict size $repaired_nets] nets open to repair"

estimate_parasitics -placement
foreach corner {slow fast} { read_spef -corner $corner $release_dir/6_final_$corner.spef }
set cells_before [dict create]
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [[$inst getMaster] getName] }
repair_design -slew_margin 25 -cap_margin 20 -max_wire_length $max_wire_length
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer"
foreach net $held_nets { $net setDoNotTouch 0 }
foreach inst $held_insts { $inst setDoNotTouch 0 }

set repaired {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placements $name]} continue
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} { lappend repaired $inst }
}
set repair_buffers [llength [lmap inst $repaired { expr {[dict exists $cells_before [$inst getName]] ? [continue] : $inst} }]]
puts "repair: $repair_buffers cells added, [expr {[llength $repaired] - $repair_buffers}] resized"
if {[llength $repaired]} { legalize $repaired }

set moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placements $name]} continue
    if {[dict get $placements $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} { lappend moved $name }
}
if {[llength $moved]} { error "[llength $moved] old cells moved or changed size, such as [lindex $moved 0]" }
puts "no old cell moved or changed size"
set after [net_signatures]

# ROUTING OF CHANGED NETS
# The wires of every net whose pins changed or moved are taken out, and the global router routes
# them again. The detailed route follows in a session of its own.
set rerouted {}
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    if {[llength $pins] >= 2} { lappend rerouted $name }
}
puts "[llength $rerouted] nets to route again"
global_route -end_incremental -congestion_report_file $build_dir/reports/6_patch_congestion.rpt
check_placement -verbose

# PATCH DATABASE AND LISTS
save_stage 6_patch

set added [lmap inst [$block getInsts] { expr {[dict exists $placements [$inst getName]] ? [continue] : $inst} }]
set file [open $build_dir/reports/6_patch_cells.txt w]
foreach inst $added { puts $file "added [$inst getName] [[$inst getMaster] getName]" }
foreach entry $removed { puts $file "removed [lindex $entry 0] [lindex $entry 1]" }
foreach name [lsort $rerouted] { puts $file "rerouted $name" }
foreach line [concat $tree_lines $chain_lines] { puts $file "connected $line" }
close $file

set lines [list \
    [format "%-30s %s" stage 6_patch] \
    [format "%-30s %s" cone_file $cone_file] \
    [format "%-30s %d" registers_added [llength $new_flops]] \
    [format "%-30s %d" registers_changed [expr {[llength [dict get $cones registers]] - [llength $new_flops]}]] \
    [format "%-30s %d" cone_cells [llength $cells]] \
    [format "%-30s %d" tie_cells [llength $ties]] \
    [format "%-30s %d" fanout_buffers [llength $buffers]] \
    [format "%-30s %d" repair_cells [llength $repaired]] \
    [format "%-30s %d" cells_added [llength $added]] \
    [format "%-30s %d" cells_removed [llength $removed]] \
    [format "%-30s %d" cells_moved [llength $moved]] \
    [format "%-30s %d" sink_pins $sink_pins] \
    [format "%-30s %d" nets_rerouted [llength $rerouted]]]
foreach chain $chains {
    lappend lines [format "%-30s %d" chain_[dict get $chain index]_flops [llength [dict get $chain flops]]]
}
set file [open $build_dir/reports/6_patch.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
