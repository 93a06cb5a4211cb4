source [file join [file dirname [info script]] setup.tcl]

# NETLIST
define_corners {*}[dict keys $corner_libraries]
dict for {corner libraries} $corner_libraries {
    foreach library $libraries { read_liberty -corner $corner $library }
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_verilog $build_dir/1_synth.v
link_design tansy_dpd
set ::scan_enable_free 1
read_sdc $project_dir/constraints/tansy_dpd_func.sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Synthesis leaves about one buffer for every logic cell. Placement repairs what the wires need.
remove_buffers

repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tielo/L_LO]
repair_tie_fanout -separation 0 [get_lib_pins */sg13g2_tiehi/L_HI]

# CORE SIZE
# The die is a 4:1 strip, with a margin round the core of 10.08 um at the sides and three rows
# (11.34 um) at the top and bottom, and an even number of rows high, so that every core edge falls
# on the placement grid. It was sized at RTL freeze (commit b587254) so that the cells with their
# scan flops and the eight SRAMs filled 52% of the core, which gave 218 rows, and is fixed there.
# The starting utilization of the netlist is printed against it.
set block [ord::get_db_block]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macro_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^sg13g2_(df\w+)$} [$master getName] -> flop]} {
        set twin [[ord::get_db] findMaster sg13g2_s$flop]
        if {$twin eq "NULL"} { error "[$master getName] has no scan twin sg13g2_s$flop" }
        set twin_area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}
if {$macro_count != 8} { error "expected 8 SRAMs, found $macro_count" }

set utilization 0.52
set side_margin 10.08
set end_margin 11.34
set row_height 3.78
set core_rows 218
set die_height [expr {$core_rows * $row_height + 2.0 * $end_margin}]
set die_width [expr {4.0 * $die_height}]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $side_margin $end_margin [expr {$die_width - $side_margin}] [expr {$die_height - $end_margin}]]

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "cell area %.0f um2, scan flops add %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]
puts [format "die %.2f x %.2f um, core %d rows, starting utilization %.2f%%" \
    $die_width $die_height $core_rows [expr {100.0 * ($cell_area + $scan_area + $macro_area) / $core_area}]]

# TRACKS
# Tracks on the cells' grid: 0.48 um across and 0.42 um up on the signal layers.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# ROUTING LAYERS
# Signals stay on Metal1 to Metal5; TopMetal1 carries the supply pins and TopMetal2 is the chip's.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

report_stage 2_1_floorplan {} 0
save_stage 2_1_floorplan
