source [file join [file dirname [info script]] setup.tcl]

open_stage 2_floorplan.odb

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so scan_mode gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -buffer_cell sg13g2_buf_4 -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered
global_connect

# PORT CELLS AT THEIR PINS
# An output's pin capacitance in the timing model is the wire from its port buffer to the pin, and
# every port is registered at the block edge. Each port buffer is put on the free site nearest its
# pin, and then the register behind it, and both are held there (FIRM) through global placement, as
# the bank registers are. A buffer that drives more than two flops serves a control input, not a
# port register.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# sites taken by fixed cells
set occupied {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# A cell is put on the free site nearest a point, within reach of it, and held there. It keeps a
# free site on either side, the padding that legalization gives every cell later.
proc hold_near {inst x y} {
    global block occupied row_height site_width
    set reach [ord::microns_to_dbu 120.0]
    set width [expr {[[$inst getMaster] getWidth] + 2 * $site_width}]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set dy [expr {abs([$box yMin] + $row_height / 2 - $y)}]
        if {$dy > $reach} continue
        set taken [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
        set candidates [list [expr {$x - $width / 2}]]
        foreach span $taken { lappend candidates [lindex $span 1] [expr {[lindex $span 0] - $width}] }
        foreach left $candidates {
            set left [expr {min(max($left, [$box xMin]), [$box xMax] - $width)}]
            set left [expr {[$box xMin] + $site_width * int(($left - [$box xMin]) / $site_width)}]
            set free 1
            foreach span $taken {
                if {$left < [lindex $span 1] && [lindex $span 0] < $left + $width} { set free 0 }
            }
            if {!$free} continue
            set cost [expr {abs($left + $width / 2 - $x) + $dy}]
            if {$cost <= $reach && ($best eq "" || $cost < [lindex $best 0])} { set best [list $cost $left $row] }
        }
    }
    if {$best eq ""} { error "no free site within reach of ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])" }

    lassign $best cost left row
    set bottom [[$row getBBox] yMin]
    $inst setLocationOrient [$row getOrient]
    $inst setLocation [expr {$left + $site_width}] $bottom
    $inst setPlacementStatus FIRM
    dict lappend occupied $bottom [list $left [expr {$left + $width}]]
}

# The buffer on each port's net, and the flops on the buffer's inner net
set port_cells {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL" || [$port getSigType] ne "SIGNAL"} continue
    set buffer ""
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq ""} continue
    set input [expr {[$port getIoType] eq "INPUT"}]
    set inner [[$buffer findITerm [expr {$input ? "X" : "A"}]] getNet]
    set registers [lmap iterm [$inner getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^sg13g2_s?df} $master] || [$iterm isOutputSignal] == $input} continue
        $iterm getInst
    }]
    if {[llength $registers] > 2} { set registers {} }
    set pin [[lindex [$port getBPins] 0] getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax])}]
    lappend port_cells [list $buffer $registers $x $y]
}

foreach entry $port_cells {
    lassign $entry buffer registers x y
    hold_near $buffer $x $y
}
set held 0
foreach entry $port_cells {
    lassign $entry buffer registers x y
    foreach register $registers {
        hold_near $register $x $y
        incr held
    }
}
puts "[llength $port_cells] port buffers and $held port registers held at their pins"

# GLOBAL PLACEMENT
# Timing-driven, because it keeps each accumulate loop's entries, select and adder together, which
# wirelength alone spreads. The target density leaves room for repair buffers and the clock tree.
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven

# The bank registers and the port cells held at their pins join the other cells for repair and
# legalization.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}
estimate_parasitics -placement

report_design_area
report_stage 3_place_global

save_stage 3_place_global
