source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_2_macro_place.odb
suppress_message PPL 70
set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set die_centre_y [expr {$die_top / 2.0}]

# Ports whose names match the pattern, each bus from its top bit down.
proc ports_matching {pattern} {
    global block
    set found {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> bus bit]} continue
        lappend found [list $name [expr {$bit eq "" ? -1 : $bit}]]
    }
    if {![llength $found]} { error "no port matches $pattern" }
    return [lmap entry [lsort -integer -decreasing -index 1 $found] { lindex $entry 0 }]
}

# North and south pins sit in the channel between banks 1 and 2, on Metal4 at every third track.
# West pins run down the edge on Metal3 at every sixth track, centred on the middle band.
proc place_row {names layer centre track spacing fixed edge} {
    set pitch [expr {$track * $spacing}]
    set first [expr {$track * round(($centre - $pitch * ([llength $names] - 1) / 2.0) / $track)}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $pitch}]
        if {$edge eq "west"} {
            place_pin -pin_name $name -layer $layer -location [list $fixed $along] -pin_size {1.0 0.2} -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $layer -location [list $along $fixed] -pin_size {0.2 1.0} -force_to_die_boundary
        }
        incr index
    }
}

# CENTRE CHANNEL
set channel_left 1e9
set channel_right 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master || ![string match *u_composite* [$inst getName]]} continue
    regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    set box [$inst getBBox]
    if {$bank == 1} { set channel_left [ord::dbu_to_microns [$box xMax]] }
    if {$bank == 2} { set channel_right [ord::dbu_to_microns [$box xMin]] }
}
if {$channel_right <= $channel_left} { error "no channel between composite banks 1 and 2" }
set channel_centre [expr {($channel_left + $channel_right) / 2.0}]

# NORTH EDGE
# West to east: the transmit tap, then the coefficient port.
set north [concat \
    [ports_matching tx_valid] [ports_matching tx_data] \
    [ports_matching coef_data] [ports_matching coef_index] [ports_matching coef_write] [ports_matching coef_commit]]
place_row $north Metal4 $channel_centre 0.48 3 $die_top north

# SOUTH EDGE
set south [concat [ports_matching fb_valid] [ports_matching fb_data]]
place_row $south Metal4 $channel_centre 0.48 3 0 south

# WEST EDGE
# Bottom to top: scan outputs, the packet output stream, clocks and resets, the packet input stream,
# scan controls and inputs. clk sits at the middle, where its trunk runs east along the middle band.
set west [concat \
    [ports_matching scan_out] \
    [ports_matching pkt_out_data] [ports_matching pkt_out_last] [ports_matching pkt_out_valid] [ports_matching pkt_out_ready] \
    [ports_matching fab_rst_n] [ports_matching fab_clk] [ports_matching clk] [ports_matching rst_n] \
    [ports_matching pkt_in_ready] [ports_matching pkt_in_valid] [ports_matching pkt_in_last] [ports_matching pkt_in_data] \
    [ports_matching scan_mode] [ports_matching scan_en] [ports_matching scan_in]]
place_row $west Metal3 $die_centre_y 0.42 6 0 west

# Every port has its place.
set placed [llength [concat $north $south $west]]
set ports [llength [$block getBTerms]]
if {$placed != $ports} { error "$placed pins placed for $ports ports" }

save_stage 2_3_pin_place
