source [file join [file dirname [info script]] setup.tcl]

define_corners {*}[dict keys $corner_libraries]
dict for {corner libraries} $corner_libraries {
    foreach library $libraries { read_liberty -corner $corner $library }
}
read_db $build_dir/6_final.odb
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set views $build_dir/views
file mkdir $views

# The committed views carry this line in their own comment syntax, and nothing that differs
# between checkouts or runs.
proc add_header {path line} {
    set file [open $path]
    set text [read $file]
    close $file
    set file [open $path w]
    puts $file $line
    puts -nonewline $file $text
    close $file
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views/tansy_dpd.lef

# The supply pins must be on TopMetal1 alone, and TopMetal2 must stay free for the chip's grid.
set file [open $views/tansy_dpd.lef]
set lef [read $file]
close $file
if {[string first "LAYER TopMetal2 " $lef] >= 0} { error "the abstract has a shape on TopMetal2" }
foreach supply {VDD VSS} {
    if {![regexp "\n  PIN $supply\n(.*?)\n  END $supply\n" $lef -> pin]} { error "the abstract has no pin $supply" }
    set layers [lsort -unique [regexp -all -inline {LAYER \S+} $pin]]
    if {$layers ne [list "LAYER TopMetal1"]} { error "$supply is on [join $layers {, }], not on TopMetal1 alone" }
}
if {[string first "\n  OBS\n" $lef] < 0} { error "the abstract has no obstructions" }
foreach bterm [$block getBTerms] {
    if {[string first "\n  PIN [$bterm getName]\n" $lef] < 0} { error "the abstract has no pin [$bterm getName]" }
}
add_header $views/tansy_dpd.lef "# Abstract of tansy_dpd, written by flow/views.tcl (write_abstract_lef) from the final database"

# NETLIST
write_verilog $views/tansy_dpd.v

# PARASITICS
extract_corners $views/tansy_dpd

# PIN ORDER
# One file for each neighbour's edge, the pins from west to east with their x centre in um.
proc pin_order {edge patterns} {
    global block views
    set pins {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend pins [list $name [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    }
    if {![llength $pins]} { error "no pin on the $edge edge" }
    set file [open $views/tansy_dpd_pins_$edge.txt w]
    puts $file "# Pin order of the $edge edge of tansy_dpd, written by flow/views.tcl from the final database"
    foreach pin [lsort -real -index 1 $pins] { puts $file [format "%-16s %10.3f" {*}$pin] }
    close $file
    puts "$edge edge: [llength $pins] pins"
}
pin_order north {tx_* coef_*}
pin_order south {fb_*}

# SCAN CHAINS
# Each chain is traced in the final database from its scan_in port to its scan_out port, through
# the buffers and delay cells that repair put on it.
proc is_buffer {inst} {
    regexp {^sg13g2_(buf|dlygate|dlyb)} [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    regexp {^sg13g2_sdf} [[$inst getMaster] getName]
}

# The input pins that a net reaches through buffers.
proc reached_pins {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# The clock port that reaches a flop, back through the tree's buffers and clock gates.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set ports [$net getBTerms]
        if {[llength $ports]} { return [[lindex $ports 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_s?lgcp} $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_buf_} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            break
        }
    }
    error "no clock port reaches [$inst getName] without inversion"
}

set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set flops {}
    while 1 {
        set next [lmap iterm [reached_pins $net] {
            if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "SCD"} continue
            $iterm getInst
        }]
        if {[llength $next] > 1} { error "chain $index branches after [llength $flops] flops" }
        if {![llength $next]} break
        set flop [lindex $next 0]
        if {![is_scan_flop $flop]} { error "chain $index reaches [$flop getName], which is not a scan flop" }
        lappend flops $flop
        if {[llength $flops] > 100000} { error "chain $index does not end" }
        set net [[$flop findITerm Q] getNet]
    }
    if {![llength $flops]} { error "scan_in\[$index\] reaches no scan flop" }

    # The last flop reaches its port through the AND with scan_mode.
    set ends 0
    foreach iterm [reached_pins $net] {
        set gate [$iterm getInst]
        if {![string match sg13g2_and2_* [[$gate getMaster] getName]]} continue
        set gate_net [[$gate findITerm X] getNet]
        while {$gate_net ne $output_net} {
            set loads [$gate_net getITerms]
            set buffer ""
            foreach load $loads { if {[$load isInputSignal] && [is_buffer [$load getInst]]} { set buffer [$load getInst] } }
            if {$buffer eq ""} break
            set gate_net [[$buffer findITerm X] getNet]
        }
        if {$gate_net eq $output_net} { incr ends }
    }
    if {$ends != 1} { error "the last flop of chain $index does not reach scan_out\[$index\] through one gate" }

    set clocks [lsort -unique [lmap flop $flops { clock_port $flop }]]
    if {[llength $clocks] != 1} { error "chain $index changes clock ([join $clocks {, }])" }
    lappend chains [list $index [lindex $clocks 0] $flops]
}
if {![llength $chains]} { error "the block has no scan_in port" }

set file [open $views/tansy_dpd_scan_chains.txt w]
puts $file "# Scan chains of tansy_dpd, written by flow/views.tcl from the final database"
puts $file "# Shift: scan_mode 1, scan_en 1, clk and fab_clk carry the scan clock. Capture: scan_mode 1, scan_en 0."
puts $file "# Each chain lists its flops from scan_in to scan_out; the first bit shifted in ends in the last flop."
foreach chain $chains {
    lassign $chain index clock flops
    puts $file "chain $index clock $clock scan_in\[$index\] scan_out\[$index\] length [llength $flops]"
    set position 0
    foreach flop $flops { puts $file "  [incr position] [$flop getName]" }
    puts "chain $index on $clock: [llength $flops] flops"
}
close $file
