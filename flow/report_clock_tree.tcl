source [file join [file dirname [info script]] setup.tcl]

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "4_cts.odb"}]
set stage [file rootname [file tail $database]]
set ::clock_tree_built 1
open_stage $database
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]
set report [open $build_dir/reports/${stage}_clock_tree.txt w]
proc out {line} {
    global report
    puts $line
    puts $report $line
}

proc summary {values} {
    if {![llength $values]} { return "none" }
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    format "%5d pins, min %.3f mean %.3f max %.3f ns" [llength $values] \
        [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

proc mean {values} {
    set sum 0.0
    foreach value $values { set sum [expr {$sum + $value}] }
    expr {$sum / [llength $values]}
}

# CLOCK NETWORK
# Every pin from each clock port down to the register and SRAM clock pins, through the trunk, the
# tree buffers and the clock gates.
set network_pins {}
set gate_of {}
set tap_of {}
set fanouts {}
set clock_cells {}
foreach clock {clk fab_clk} {
    set frontier [list [list [[$block findBTerm $clock] getNet] "" ""]]
    while {[llength $frontier]} {
        set frontier [lassign $frontier entry]
        lassign $entry net gate tap
        set loads [llength [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]]
        lappend fanouts [list [$net getName] $loads]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            lappend network_pins [list $clock [$inst getName]/[[$iterm getMTerm] getName]]
            if {[$iterm isOutputSignal]} continue
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set output [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                dict incr clock_cells [expr {$output eq "NULL" ? "$master (dummy load)" : $master}]
                if {[regexp {^clock_tap_\d+$} [$inst getName]]} { set tap [$inst getName] }
                lappend network_pins [list $clock [$inst getName]/[expr {[string match *inv* $master] ? "Y" : "X"}]]
                set next [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
                if {$next ne "NULL"} { lappend frontier [list $next $gate $tap] }
            } elseif {$master eq "sg13g2_slgcp_1"} {
                dict incr clock_cells $master
                lappend network_pins [list $clock [$inst getName]/GCLK]
                lappend frontier [list [[$inst findITerm GCLK] getNet] [$inst getName] $tap]
            } elseif {[string match *CLK* [[$iterm getMTerm] getName]]} {
                dict set gate_of [$inst getName] $gate
                dict set tap_of [$inst getName] $tap
            }
        }
    }
}

# LATENCY
# Arrival of the rising edge at each register and SRAM clock pin, late at the slow corner and early
# at the fast one, grouped by clock, by gated or free branch, and by eighth of the core.
set core [$block getCoreArea]
set core_left [$core xMin]
set region_width [expr {[$core dx] / 8.0}]
set slow {}
set fast {}
set region_slow {}
set tap_slow {}
foreach pin [all_registers -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set inst_name [$inst getName]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        out "no clock reaches $inst_name"
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    set branch [expr {[dict exists $gate_of $inst_name] && [dict get $gate_of $inst_name] ne "" ? "gated" : "free"}]
    dict lappend slow "$clock $branch" $late
    dict lappend slow "$clock all" $late
    dict lappend fast "$clock all" $early
    if {$clock eq "clk"} {
        lassign [$inst getLocation] x y
        dict lappend region_slow [expr {int(($x - $core_left) / $region_width)}] $late
        if {[dict exists $tap_of $inst_name] && [dict get $tap_of $inst_name] ne ""} {
            dict lappend tap_slow [dict get $tap_of $inst_name] $late
        }
    }
}
out "CLOCK LATENCY ($stage)"
dict for {key values} $slow { out [format "slow late  %-14s %s" $key [summary $values]] }
dict for {key values} $fast { out [format "fast early %-14s %s" $key [summary $values]] }
foreach region [lsort -integer [dict keys $region_slow]] {
    out [format "slow late  clk eighth %d    %s" $region [summary [dict get $region_slow $region]]]
}

# SKEW UNDER EACH TAP
out ""
out "SKEW UNDER EACH TAP (slow late, register and SRAM clock pins)"
foreach tap [lsort -dictionary [dict keys $tap_slow]] {
    set values [dict get $tap_slow $tap]
    out [format "%-14s %s, skew %.3f ns" $tap [summary $values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# CLOCK CELLS
out ""
out "CLOCK CELLS"
set total 0
foreach master [lsort [dict keys $clock_cells]] {
    out [format "%-16s %5d" $master [dict get $clock_cells $master]]
    incr total [dict get $clock_cells $master]
}
set balance 0
foreach inst [$block getInsts] { if {[string match clock_balance_* [$inst getName]]} { incr balance } }
out [format "%-16s %5d, of which %d balance buffers" total $total $balance]

# TAPS
# The end of the trunk at the centre and the eight taps of the tree above the builder's trees.
out ""
out "TRUNK AND TAPS (slow late, fast early)"
set trunk_end ""
foreach inst [$block getInsts] {
    if {[regexp {^clock_trunk_(\d+)$} [$inst getName]]} { lappend trunk_end [$inst getName] }
}
foreach name [concat [lindex [lsort -dictionary $trunk_end] end] [lmap k {0 1 2 3 4 5 6 7} { set k clock_tap_$k }]] {
    set pin [get_pins -quiet $name/X]
    if {![llength $pin]} { error "no clock buffer $name" }
    out [format "%-16s %.3f %.3f ns, slew %.3f ns" $name [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise] [get_property $pin slew_max]]
}

# SRAMS AND THEIR BANK REGISTERS
out ""
out "SRAM CLOCK AGAINST BANK REGISTERS (slow, late)"
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set registers {}
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
                lappend registers [get_property [get_pins [[$load getInst] getName]/CLK] arrival_max_rise]
            }
        }
    }
    set sram [get_property [get_pins [$inst getName]/A_CLK] arrival_max_rise]
    out [format "%-45s SRAM %.3f, registers %s" [$inst getName] $sram [summary $registers]]
}

# PORT REGISTERS
# The registers behind each port group, whose spread the port budgets depend on.
out ""
out "PORT REGISTERS (slow, late)"
foreach {group pattern} {transmit tx_* feedback fb_* coefficient coef_* packet pkt_*} {
    set arrivals {}
    foreach port [get_ports $pattern] {
        set direction [get_property $port direction]
        set pins [expr {$direction eq "input" ? [get_fanout -from $port -endpoints_only -flat]
                        : [get_fanin -to $port -startpoints_only -flat]}]
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL"} continue
            set cell [[$iterm getInst] getName]
            set clock_pin [get_pins -quiet $cell/CLK]
            if {[llength $clock_pin]} { dict set arrivals $cell [get_property $clock_pin arrival_max_rise] }
        }
    }
    if {[dict size $arrivals]} { out [format "%-12s %s" $group [summary [dict values $arrivals]]] }
}

# CLOCK PIN SLEWS
# The worst transition at every pin of the clock network, at each corner.
out ""
out "CLOCK NETWORK SLEW"
foreach {corner property} {slow slew_max fast slew_min} {
    set slews {}
    foreach entry $network_pins {
        lassign $entry clock name
        set pin [get_pins -quiet $name]
        if {![llength $pin]} continue
        lappend slews [list $name [get_property $pin $property]]
    }
    set slews [lsort -real -decreasing -index 1 $slews]
    set over 0
    foreach entry $slews { if {[lindex $entry 1] > 0.150} { incr over } }
    out [format "%-4s worst %.3f ns, %d of %d pins over 0.150 ns" $corner [lindex $slews 0 1] $over [llength $slews]]
    foreach entry [lrange $slews 0 4] { out [format "     %.3f %s" [lindex $entry 1] [lindex $entry 0]] }
}

# FANOUT
set fanouts [lsort -integer -decreasing -index 1 $fanouts]
set over [llength [lmap entry $fanouts { if {[lindex $entry 1] <= 8} continue; set entry }]]
out ""
out [format "CLOCK NET FANOUT\n%d nets, largest %d on %s, %d over 8" [llength $fanouts] \
    [lindex $fanouts 0 1] [lindex $fanouts 0 0] $over]

# SKEW AS THE TIMER SEES IT
out ""
utl::redirectStringBegin
report_clock_skew -setup -scenes slow -digits 3
report_clock_skew -hold -scenes fast -digits 3
report_clock_latency -scenes slow -digits 3
set text [utl::redirectStringEnd]
out $text
close $report
