source [file join [file dirname [info script]] setup.tcl]

open_stage 2_floorplan.odb

# PORT BUFFERS
# buffer_ports leaves out inputs under case analysis, so scan_mode gets its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -buffer_cell sg13g2_buf_4 -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered
global_connect

# GLOBAL PLACEMENT
# Timing-driven, because it keeps each accumulate loop's entries, select and adder together, which
# wirelength alone spreads. The target density leaves room for repair buffers and the clock tree.
global_placement -density 0.60 -pad_left 1 -pad_right 1 -timing_driven

# The bank registers held at their SRAM pins join the other cells for repair and legalization.
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
}
estimate_parasitics -placement

report_design_area
report_stage 3_place_global

save_stage 3_place_global
