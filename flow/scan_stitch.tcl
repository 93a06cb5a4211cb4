source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/3_place_global.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]

# Clock port that reaches a clock pin, back through clock gates, buffers and inverters. An
# inversion on the way would put a falling-edge flop in a chain, and stops the stitch.
proc clock_port {iterm} {
    set net [$iterm getNet]
    set inversions 0
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} {
            if {$inversions % 2} { error "[[$iterm getInst] getName] is clocked on the falling edge" }
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
            if {[string match sg13g2_inv_* $master]} { incr inversions }
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port reaches [[$iterm getInst] getName]"
}

# The cell that drives a pin's net, seen through buffers.
proc source_instance {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FLOPS BY CLOCK
set flops {clk {} fab_clk {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_df} $master]} { error "[$inst getName] is not a scan flop ($master)" }
    if {![regexp {^sg13g2_sdf} $master]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $flops $clock]} { error "[$inst getName] is clocked by $clock" }
    dict lappend flops $clock $inst
}
dict for {clock insts} $flops { puts "[llength $insts] scan flops on $clock" }

# SYNCHRONIZER FIRST STAGES
# The first stage of each synchronizer takes its D from outside its own instance: the other clock's
# register, or a tie cell in a reset synchronizer. A chain must not end on one, because scan_out
# would then carry a value that can be metastable.
set synchronizers {
    u_rst_n_core u_grant_core u_fabric_running_core u_command_write_view u_response_read_view u_core_reset
    u_rst_n_fabric u_core_ack_fabric u_core_running_fabric u_fabric_running_echo u_command_read_view
    u_response_write_view u_fab_reset
}
set first_stages {}
foreach synchronizer $synchronizers {
    set prefix "u_bridge.$synchronizer."
    set count 0
    foreach inst [concat {*}[dict values $flops]] {
        if {[string first $prefix [$inst getName]] != 0} continue
        set driver [source_instance [$inst findITerm D]]
        if {$driver ne "" && [string match sg13g2_sdf* [[$driver getMaster] getName]]
            && [string first $prefix [$driver getName]] == 0} continue
        dict set first_stages [$inst getName] 1
        puts "first stage [$inst getName]"
        incr count
    }
    if {!$count} { error "no first stage found in u_bridge.$synchronizer" }
}

# ORDER BY LOCATION
# The flops of each clock are ordered along vertical strips of 40 um, up one strip and down the
# next from west to east; about that width gives the shortest path at this flop density. The order
# is then cut into equal parts, one chain each, so that the chains of one clock differ in length by
# one flop at most and each covers its own stretch of the strip.
set strip_width 40.0
proc location_order {insts} {
    global strip_width core_left
    set keyed {}
    foreach inst $insts {
        lassign [centre $inst] x y
        set strip [expr {int(($x - $core_left) / $strip_width)}]
        lappend keyed [list $inst $strip [expr {$strip % 2 ? -$y : $y}]]
    }
    set keyed [lsort -real -index 2 $keyed]
    set keyed [lsort -integer -index 1 $keyed]
    lmap entry $keyed { lindex $entry 0 }
}

set chain_clocks {clk 7 fab_clk 1}
set chains {}
dict for {clock count} $chain_clocks {
    set ordered [location_order [dict get $flops $clock]]
    set total [llength $ordered]
    set start 0
    for {set part 0} {$part < $count} {incr part} {
        set length [expr {$total / $count + ($part < $total % $count ? 1 : 0)}]
        set chain [lrange $ordered $start [expr {$start + $length - 1}]]
        incr start $length

        # A chain that would end on a first stage ends on the flop before it instead.
        set last [expr {[llength $chain] - 1}]
        while {[dict exists $first_stages [[lindex $chain $last] getName]]} {
            incr last -1
            if {$last < 0} { error "every flop of a $clock chain is a synchronizer's first stage" }
        }
        set chain [concat [lreplace $chain $last $last] [list [lindex $chain $last]]]
        lappend chains [list $clock $chain]
    }
}

# SCAN ENABLE
# Every scan flop takes the buffered scan_en that already drives the clock gates' test enables.
proc buffered_port_net {name} {
    global block
    set net [[$block findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} { return $net }
    set buffer [[lindex $loads 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} { return $net }
    return [[$buffer findITerm X] getNet]
}
set scan_enable [buffered_port_net scan_en]
foreach chain $chains {
    foreach inst [lindex $chain 1] {
        set pin [$inst findITerm SCE]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $scan_enable
    }
}
puts "scan enable net [$scan_enable getName] has [llength [$scan_enable getITerms]] loads"

# PORT BUFFERS
# Each scan port gets a buffer at its pin, as the other ports have. The RTL ties every scan_out
# low, so that tie cell goes, and an AND with scan_mode gates the chain's last flop ahead of the
# port buffer. Outside scan the port then stays low as in the RTL, not unknown until the last flop
# is loaded.
set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set port_gate [[ord::get_db] findMaster sg13g2_and2_2]
set scan_mode [[$block findBTerm scan_mode] getNet]
foreach iterm [$scan_mode getITerms] {
    if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set scan_mode [[[$iterm getInst] findITerm X] getNet]
        break
    }
}
puts "scan_out gated by [$scan_mode getName]"
proc place_at_port {inst port} {
    global core block
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $inst setLocation [$core xMin] [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setPlacementStatus PLACED
}

# STITCH
set report [open $build_dir/reports/scan_chains.txt w]
set open_outputs 0
set index 0
foreach chain $chains {
    lassign $chain clock insts
    set input [$block findBTerm "scan_in\[$index\]"]
    set output [$block findBTerm "scan_out\[$index\]"]
    if {$input eq "NULL" || $output eq "NULL"} { error "no scan port for chain $index" }

    set buffer [odb::dbInst_create $block $port_buffer scan_in_buffer_$index]
    [$buffer findITerm A] connect [$input getNet]
    set previous [odb::dbNet_create $block scan_in_${index}_buffered]
    [$buffer findITerm X] connect $previous
    place_at_port $buffer "scan_in\[$index\]"

    set wire 0.0
    set last_location [centre $buffer]
    foreach inst $insts {
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne "NULL"} { $pin disconnect }
        $pin connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} { $q connect [odb::dbNet_create $block "scan_${index}_[incr open_outputs]"] }
        set previous [$q getNet]
        lassign $last_location x0 y0
        lassign [centre $inst] x1 y1
        set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
        set last_location [list $x1 $y1]
    }

    set port_net [$output getNet]
    foreach pin [$port_net getITerms] {
        set tie [$pin getInst]
        if {![regexp {^sg13g2_tie(lo|hi)$} [[$tie getMaster] getName]]} {
            error "scan_out\[$index\] is driven by [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
    }
    set gate [odb::dbInst_create $block $port_gate scan_out_gate_$index]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    set gated [odb::dbNet_create $block scan_out_${index}_gated]
    [$gate findITerm X] connect $gated
    place_at_port $gate "scan_out\[$index\]"

    set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$index]
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $port_net
    place_at_port $buffer "scan_out\[$index\]"

    set first [[lindex $insts 0] getName]
    set last [[lindex $insts end] getName]
    puts [format "chain %d on %-7s %5d flops, %7.0f um from flop to flop, %s ... %s" \
        $index $clock [llength $insts] $wire $first $last]
    puts $report "chain $index $clock [llength $insts] scan_in\[$index\] scan_out\[$index\]"
    foreach inst $insts { puts $report "  [$inst getName]" }
    incr index
}
close $report

save_stage 3_scan_stitch
