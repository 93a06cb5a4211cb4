source [file join [file dirname [info script]] setup.tcl]

open_stage 3_place_detail.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set middle [ord::dbu_to_microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set centre [expr {$core_left + $core_width / 2.0}]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the bank
# registers that take their read data. Their clock pins stay off the tree while it is built, and
# then join the branch that clocks those registers.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach iterm [$clock_net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    lappend sram_clocks $iterm
    $iterm disconnect
}
puts "[llength $sram_clocks] SRAM clock pins held off the tree"

# CLOCK GATES
# Each clock gate moves to the centroid of the registers it clocks, and is legalized there, so that
# its own tree starts among its registers and the gate joins the tap of the place where it stands.
set_placement_padding -global -left 1 -right 1
set moves {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} continue
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] x_before y_before
    lappend moves [ord::dbu_to_microns [expr {abs($x - $x_before) + abs($y - $y_before)}]]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
puts [format "%d clock gates moved to their registers, by %.0f um on average, %.0f um at most" [llength $moves] \
    [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [tcl::mathfunc::max {*}$moves]]
detailed_placement

# TRUNK AND TAPS
# clk enters at the middle of the west edge. A trunk of buffers runs along the middle band to the
# centre of the core, where a binary tree of equal arms spreads it east and west to eight taps, one
# at the centre of each eighth of the core. Every tap is the same distance and the same number of
# buffers from the centre, so the taps are balanced by construction. The trunk is of buf_16, at most
# 600 um apart, on wires of double width and spacing. A stage costs a buffer's delay, about 0.12 ns
# at the slow corner, more than its wire, so fewer and longer stages save insertion. The trunk nets
# are kept from later repairs, which would buffer them again at 300 um.
set trunk_cell [[ord::get_db] findMaster sg13g2_buf_16]
set spacing 600.0
set site_width 0.48
set row_height 3.78
set core_bottom [ord::dbu_to_microns [$core yMin]]
create_ndr -name clock_trunk -width {Metal2:Metal5 *2} -spacing {Metal2:Metal5 *2}
set trunk_rule [[ord::get_db_block] findNonDefaultRule clock_trunk]

proc place_buffer {name x y input} {
    global block trunk_cell site_width row_height core_bottom trunk_rule
    set inst [odb::dbInst_create $block $trunk_cell $name]
    set x [expr {$site_width * round($x / $site_width)}]
    set y [expr {$core_bottom + $row_height * round(($y - $core_bottom) / $row_height)}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    # A net never takes its buffer's name, which the written Verilog netlist could not declare twice.
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    $output setNonDefaultRule $trunk_rule
    [$inst findITerm X] connect $output
    return $output
}

# A run of buffers from x_from to x_to along the middle band, the last at x_to; returns its output.
proc buffer_run {name x_from x_to input} {
    global spacing middle
    set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $spacing - 1e-6)))}]
    set net $input
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$x_from + ($x_to - $x_from) * $i / double($count)}]
        set net [place_buffer ${name}_$i $x $middle $net]
    }
    return $net
}

set sink_net [odb::dbNet_create $block clk_sinks]
foreach iterm [$clock_net getITerms] {
    $iterm disconnect
    $iterm connect $sink_net
}
$clock_net setNonDefaultRule $trunk_rule
set trunk [place_buffer clock_trunk_0 $core_left $middle $clock_net]
set trunk [buffer_run clock_trunk $core_left $centre $trunk]

set branches [list [list $centre $trunk]]
set arm [expr {$core_width / 4.0}]
for {set level 1} {$level <= 3} {incr level} {
    set next {}
    foreach branch $branches {
        lassign $branch x net
        foreach side {-1 1} {
            set end [expr {$x + $side * $arm}]
            set name clock_branch_${level}_[expr {round($end)}]
            lappend next [list $end [buffer_run $name $x $end $net]]
        }
    }
    set branches [lsort -real -index 0 $next]
    set arm [expr {$arm / 2.0}]
}

# TAP REGIONS
# Each register and clock gate on clk moves to the tap of its eighth of the core.
set taps [lmap branch $branches { lindex $branch 1 }]
set index 0
foreach tap $taps {
    foreach iterm [$tap getITerms] {
        if {[$iterm isOutputSignal]} { [$iterm getInst] rename clock_tap_$index }
    }
    $tap rename clock_tap_${index}_out
    incr index
}
set region_width [expr {$core_width / 8.0}]
foreach iterm [$sink_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    set x [ord::dbu_to_microns $x]
    set region [expr {min(7, max(0, int(($x - $core_left) / $region_width)))}]
    $iterm disconnect
    $iterm connect [lindex $taps $region]
}
odb::dbNet_destroy $sink_net
foreach tap $taps { puts "tap [$tap getName]: [expr {[llength [$tap getITerms]] - 1}] sinks" }

# TREES BELOW THE TAPS
# The builder makes a tree for each tap net, for each clock gate's output and for fab_clk, which
# stays in the west end where its registers are. Leaves drive 8 sinks at most, the kit's fanout
# limit. The builder gives clock gates a tree apart from the registers, like macros; left at its
# default diameter, one leaf took gates 800 um apart and their clock slew went to 0.3 ns.
set tree_nets [lmap tap $taps { $tap getName }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend tree_nets [[[$block findBTerm fab_clk] getNet] getName]

set_dont_use $dont_use_cells
clock_tree_synthesis -clk_nets [join $tree_nets] \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 50 \
    -macro_clustering_size 4 -macro_clustering_max_diameter 100 \
    -distance_between_buffers 100 -repair_clock_nets

# Some branch buffers of the builder's trees stand 400 um from their registers, with 0.17 ns of
# slew at the slow corner. Those wires get a buffer; a limit of 200 um took 99 nets and spread the
# registers' arrivals by 0.57 ns.
repair_clock_nets -max_wire_length 300

# TRUNK WIRES
# The repairs take the trunk's long wires for ordinary clock wires and buffer them again at 300 um
# or less. Their buffers are taken out of the trunk, whose nets are then kept from later repairs.
set trunk_nets [list $clock_net]
foreach inst [$block getInsts] {
    if {[regexp {^clock_(trunk|branch)_} [$inst getName]]} { lappend trunk_nets [[$inst findITerm X] getNet] }
}
set unbuffered 0
set found 1
while {$found} {
    set found 0
    foreach net $trunk_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || [regexp {^clock_(trunk|branch|tap)_} [$inst getName]]} continue
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { error "[$inst getName] on trunk net [$net getName]" }
            set output [[$inst findITerm X] getNet]
            foreach load [$output getITerms] {
                if {[$load isOutputSignal]} continue
                $load disconnect
                $load connect $net
            }
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            incr unbuffered
            set found 1
            break
        }
    }
}
foreach net $trunk_nets { $net setDoNotTouch 1 }
puts "$unbuffered repair buffers taken out of the trunk"

# GATE OUTPUTS
# A clock gate is weak, and the builder puts the root buffer of the gate's tree at the tree's
# centre, up to 100 um away, which gave 0.2 ns of slew on the gate's output at the slow corner. Each
# root buffer is moved beside its gate, and drives the distance itself.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$root getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    $root setLocation [expr {$x + [[$inst getMaster] getWidth]}] $y
}

# WIDE CLOCK NETS
# Where a tree's branches are short, the builder leaves one buffer driving all its branch buffers,
# 16 on one net here against the kit's fanout limit of 8. Such loads are split west to east into
# groups of 8 at most, each behind a new buffer of the driver's kind at the group's centre.
set leaf_fanout 8
proc clock_nets {} {
    global block
    set nets {}
    set frontier [list [[$block findBTerm clk] getNet] [[$block findBTerm fab_clk] getNet]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set output [expr {[string match sg13g2_buf_* $master] ? "X" : $master eq "sg13g2_slgcp_1" ? "GCLK" : ""}]
            if {$output eq ""} continue
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} { lappend frontier $next }
        }
    }
    return $nets
}

set split_count 0
foreach net [clock_nets] {
    set loads {}
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] <= $leaf_fanout || $driver eq ""} continue
    set loads [lsort -integer -index 1 $loads]
    set groups [expr {int(ceil([llength $loads] / double($leaf_fanout)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set start 0} {$start < [llength $loads]} {incr start $size} {
        set group [lrange $loads $start [expr {$start + $size - 1}]]
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 2 }]] / [llength $group]}]
        set buffer [odb::dbInst_create $block [$driver getMaster] clock_split_[incr split_count]]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block clock_split_${split_count}_out]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        foreach entry $group {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $branch
        }
    }
    puts "[$net getName]: [llength $loads] loads split behind $groups buffers"
}

# SRAMS ON THE REGISTER TREE
# Each SRAM's clock pin joins the leaf that clocks most of its bank registers, or, where that leaf
# is full, a buffer of the leaf's own kind driven from the leaf's parent and placed at the pin.
foreach iterm $sram_clocks {
    set sram [$iterm getInst]
    set leaves {}
    foreach pin [$sram getITerms] {
        if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
        foreach load [[$pin getNet] getITerms] {
            if {[string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
                dict incr leaves [[[[$load getInst] findITerm CLK] getNet] getName]
            }
        }
    }
    if {![dict size $leaves]} { error "no bank register found for [$sram getName]" }
    set leaf [$block findNet [lindex [lsort -integer -decreasing -stride 2 -index 1 $leaves] 0]]
    if {[llength [$leaf getITerms]] - 1 < $leaf_fanout} {
        $iterm connect $leaf
        puts "[$sram getName]: clock pin on leaf [$leaf getName]"
        continue
    }
    foreach pin [$leaf getITerms] {
        if {[$pin isOutputSignal]} { set leaf_buffer [$pin getInst] }
    }
    set parent [[$leaf_buffer findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "[$leaf_buffer getName]_sram"]
    lassign [$iterm getAvgXY] found x y
    $buffer setLocation $x [expr {$y - ([$sram getOrient] eq "R0" ? [[$buffer getMaster] getHeight] : 0)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    set sram_net [odb::dbNet_create $block "[$sram getName]_clock"]
    $sram_net setSigType CLOCK
    [$buffer findITerm X] connect $sram_net
    $iterm connect $sram_net
    puts "[$sram getName]: clock pin on [$buffer getName], beside leaf [$leaf getName]"
}

# Every register, clock gate and SRAM keeps a clock, and no clock net drives more than 8 pins.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set pin [expr {[$master isBlock] ? "A_CLK" : "CLK"}]
    if {![regexp {^sg13g2_(sdf|slgcp)} [$master getName]] && ![$master isBlock]} continue
    if {[[$inst findITerm $pin] getNet] eq "NULL"} { error "[$inst getName]/$pin lost its clock" }
}
foreach net [clock_nets] {
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $leaf_fanout} { error "clock net [$net getName] drives $loads pins" }
}

# BALANCE
# The builder balances each tree on its own, so the registers behind a clock gate arrive later than
# the free ones, by the gate and the gate's own tree. Each group of registers, the free ones of a
# tap or those of one gate, is found under its tree root, and buffers in front of the early groups
# bring every group's mean arrival at the slow corner to within a buffer of the latest group's. A
# buffer's delay is taken high, so that each pass falls short and the next one adds the rest.
set ::clock_tree_built 1
read_sdc $project_dir/constraints/tansy_dpd_func.sdc
estimate_parasitics -placement

# Register clock pins under a net, through buffers, and the clock gates met on the way.
proc registers_below {net} {
    set registers {}
    set gates {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                # the builder's dummy loads drive nothing
                set next [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                if {$next ne "NULL"} { lappend frontier $next }
            } elseif {$master eq "sg13g2_slgcp_1"} {
                lappend gates $inst
            } elseif {[string match sg13g2_sdf* $master] || [[$inst getMaster] isBlock]} {
                lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    list $registers $gates
}

# Groups as {insertion pin, register clock pins}.
proc clock_groups {} {
    global block taps
    set groups {}
    foreach tap $taps {
        foreach iterm [$tap getITerms] {
            if {[$iterm isOutputSignal]} continue
            lassign [registers_below [[[$iterm getInst] findITerm X] getNet]] registers gates
            if {[llength $registers] && [llength $gates]} {
                puts "[llength $registers] registers share a root with clock gates under [$tap getName], not balanced"
            } elseif {[llength $registers]} {
                lappend groups [list "[[$iterm getInst] getName]/A" $registers]
            }
            foreach gate $gates {
                set gated [lindex [registers_below [[$gate findITerm GCLK] getNet]] 0]
                if {[llength $gated]} { lappend groups [list "[$gate getName]/CLK" $gated] }
            }
        }
    }
    return $groups
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}] }
    expr {$sum / [llength $pins]}
}

set balance_cell sg13g2_buf_4
set balance_step 0.12
set balance_count 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set groups [clock_groups]
    set means [lmap group $groups { mean_arrival [lindex $group 1] }]
    set target [tcl::mathfunc::max {*}$means]
    foreach entry [lrange [lsort -real -decreasing -index 1 [lmap group $groups mean $means { list [lindex $group 0] $mean [llength [lindex $group 1]] }]] 0 2] {
        puts [format "  late group %s: mean %.3f ns, %d registers" {*}$entry]
    }
    puts [format "balance pass %d: %d groups, mean arrivals %.3f to %.3f ns" $pass [llength $groups] \
        [tcl::mathfunc::min {*}$means] $target]
    set inserted 0
    foreach group $groups mean $means {
        set count [expr {int(floor(($target - $mean) / $balance_step))}]
        set pin [lindex $group 0]
        for {set i 0} {$i < $count} {incr i} {
            set iterm [sta::sta_to_db_pin [get_pins $pin]]
            lassign [$iterm getAvgXY] found x y
            insert_buffer -buffer_cell $balance_cell -load_pins [get_pins $pin] \
                -buffer_name clock_balance_[incr balance_count] \
                -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr inserted
        }
    }
    puts "balance pass $pass: $inserted buffers"
    if {!$inserted} break
    estimate_parasitics -placement
}

# TIMING WITH THE TREE
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_stage 4_cts_before_repair

# Setup first, by sizing, pin swaps and cloning as in placement, then hold with a margin, at both
# corners.
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone"
repair_timing -hold -hold_margin 0.05
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $build_dir/reports/4_cts.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded >> $build_dir/reports/4_cts.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $build_dir/reports/4_cts.rpt
report_stage 4_cts
save_stage 4_cts
