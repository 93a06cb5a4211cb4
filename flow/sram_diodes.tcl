# SRAM PIN DIODES
# check_antennas leaves out the SRAM's own wire behind each pin, about 63 of the kit's cumulative
# antenna ratio of 200 on an address pin, so nets at the SRAM pins can break that ratio in the GDS
# while it passes. Every SRAM input that logic drives, and every gate that an SRAM output drives,
# gets an sg13g2_antennanp on its net, put at the pin and then legalized. The 20 um keep-out along
# each SRAM's pin edge puts the input diodes 10 to 75 um from their pins. A pin tied to a constant
# is skipped, since its tie cell stands beside it. A pin that already has a diode on its net within
# diode_reach is skipped too, so the procedure can run again after a repair.
set diode_reach 60.0

proc sram_diode_pins {block} {
    global sram_master
    set pins {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                set tied 0
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
                if {!$tied} { lappend pins $iterm }
            } elseif {[$iterm isOutputSignal]} {
                foreach other [$net getITerms] {
                    set master [[$other getInst] getMaster]
                    if {![$other isInputSignal] || [$master isBlock] || [$master getType] eq "CORE_ANTENNACELL"} continue
                    lappend pins $other
                }
            }
        }
    }
    return $pins
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc add_sram_diodes {} {
    global diode_reach
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$master eq "NULL"} { error "no sg13g2_antennanp master" }
    set reach [ord::microns_to_dbu $diode_reach]
    set added 0
    set index 0
    foreach iterm [sram_diode_pins $block] {
        lassign [pin_center $iterm] x y
        set net [$iterm getNet]
        set covered 0
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
            lassign [pin_center $other] diode_x diode_y
            if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
                set covered 1
                break
            }
        }
        if {$covered} continue

        while {[$block findInst sram_diode_$index] ne "NULL"} { incr index }
        set diode [odb::dbInst_create $block $master sram_diode_$index]
        $diode setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr added
    }
    puts "$added SRAM pin diodes added"
    return $added
}
