source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_1_floorplan.odb
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# FIND THE BANKS
# Composite bank K and feedback bank K hold capture addresses 256 K to 256 K + 255.
set composite {}
set feedback {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
        error "SRAM [$inst getName] has no bank index"
    }
    if {[string match *u_composite* [$inst getName]]} {
        dict set composite $bank $inst
    } elseif {[string match *u_feedback* [$inst getName]]} {
        dict set feedback $bank $inst
    } else {
        error "SRAM [$inst getName] is neither a composite nor a feedback bank"
    }
}
foreach row {composite feedback} {
    if {[lsort -integer [dict keys [set $row]]] ne {0 1 2 3}} {
        error "$row banks found: [dict keys [set $row]], expected 0 to 3"
    }
}

# ROWS OF BANKS
# Banks 0 to 3 run west to east in each row, centred on the die, with a channel between banks 1
# and 2 that carries the north and south pins to the middle band. All signal pins lie on the
# macro's lower edge (LEF), so the composite row at the north edge stays R0 with its pins facing
# south, and the feedback row at the south edge is mirrored (MX) so that its pins face north.
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set channel 120.0
set site 0.48

# Banks 0 and 1, and banks 2 and 3, must not abut. The SRAM's Metal1 lies 0.06 um inside its side
# edges and its NWell reaches them, so abutted banks break M1.b (0.18 um) and NW.b1 (1.80 um of
# PWell between NWells) in the kit's rule decks. Four sites clear both.
set bank_gap 1.92
set bank_offsets [list 0.0 $bank_gap [expr {$bank_gap + $channel}] [expr {2 * $bank_gap + $channel}]]
set row_width [expr {4 * $sram_width + 2 * $bank_gap + $channel}]
set die_centre [expr {[ord::dbu_to_microns [[$block getDieArea] xMax]] / 2.0}]
set row_left [expr {$site * round(($die_centre - $row_width / 2.0) / $site)}]

proc bank_x {bank} {
    global row_left sram_width bank_offsets
    expr {$row_left + $bank * $sram_width + [lindex $bank_offsets $bank]}
}

dict for {bank inst} $composite {
    place_macro -macro_name [$inst getName] -location [list [bank_x $bank] [expr {$core_top - $sram_height}]] \
        -orientation R0 -exact
}
dict for {bank inst} $feedback {
    place_macro -macro_name [$inst getName] -location [list [bank_x $bank] $core_bottom] -orientation MX -exact
}

# ROWS UNDER THE MACROS
cut_rows -halo_width_x 2.0 -halo_width_y 2.0

# KEEP-OUTS
# No cell within 20 um of a pin edge, so that the wires of every bank pin can leave it.
set keep_out 20.0
dict for {bank inst} $composite {
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set bottom [ord::dbu_to_microns [$box yMin]]
    create_blockage -region [list $left [expr {$bottom - $keep_out}] $right $bottom] -inst [$inst getName]
}
dict for {bank inst} $feedback {
    set box [$inst getBBox]
    set left [ord::dbu_to_microns [$box xMin]]
    set right [ord::dbu_to_microns [$box xMax]]
    set top [ord::dbu_to_microns [$box yMax]]
    create_blockage -region [list $left $top $right [expr {$top + $keep_out}]] -inst [$inst getName]
}

# The channels between banks 1 and 2 stay free of logic for the pins' wires, apart from the buffers
# that repair puts there later.
set channel_left [expr {[bank_x 1] + $sram_width}]
set channel_right [bank_x 2]
create_blockage -soft -region [list $channel_left [expr {$core_top - $sram_height}] $channel_right $core_top]
create_blockage -soft -region [list $channel_left $core_bottom $channel_right [expr {$core_bottom + $sram_height}]]

# BANK REGISTERS
# The read leaves about 1.3 ns from an SRAM output to its bank register, which takes the word with
# no logic in front. Each register that a bank's read data drives is put on the first row beyond
# the keep-out, under its DOUT pin, and held there (FIRM) through global placement, which then
# places the logic round it. Detailed placement later moves it only to legalize.
set row_height 3.78
foreach inst [concat [dict values $composite] [dict values $feedback]] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set rows [expr {floor(([ord::dbu_to_microns [$box yMin]] - $keep_out - $core_bottom) / $row_height) - 1}]
    } else {
        set rows [expr {ceil(([ord::dbu_to_microns [$box yMax]] + $keep_out - $core_bottom) / $row_height)}]
    }
    set y [expr {$core_bottom + $rows * $row_height}]
    set orient ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] == [ord::microns_to_dbu $y] && [$row_box xMin] <= [$box xMin] && [$box xMax] <= [$row_box xMax]} {
            set orient [$row getOrient]
        }
    }
    if {$orient eq ""} { error "no row under the pins of [$inst getName]" }
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin_x [ord::dbu_to_microns [lindex [$iterm getAvgXY] 1]]
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {[$load isOutputSignal] || ![regexp {^sg13g2_s?df} [[$register getMaster] getName]]} continue
            set width [ord::dbu_to_microns [[$register getMaster] getWidth]]
            set x [expr {$site * round(($pin_x - $width / 2.0) / $site)}]
            $register setLocationOrient $orient
            $register setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $register setPlacementStatus FIRM
            incr count
        }
    }
    if {!$count} { error "no register takes the read data of [$inst getName]" }
    puts "[$inst getName]: $count bank registers placed along its pin edge"
}

foreach inst [concat [dict values $composite] [dict values $feedback]] {
    set box [$inst getBBox]
    puts [format "%-45s %s %8.2f %8.2f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

save_stage 2_2_macro_place
