source [file join [file dirname [info script]] setup.tcl]

open_stage 3_scan_stitch.odb
estimate_parasitics -placement

# ELECTRICAL REPAIR
# Slew, capacitance and fanout (8 on IHP), with a margin for the wires that routing adds, and
# buffers on long wires.
repair_design -slew_margin 20 -cap_margin 20 -max_wire_length $max_wire_length
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
# Ideal clocks until the tree is built. Hold waits for the tree. Sizing, pin swaps and cloning only:
# the buffer move strings dozens of rebuffer cells along side paths, which made timing worse after
# legalization and took four times as long here.
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone"
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# LEGALITY AND SUPPLY
global_connect
check_placement -verbose
foreach net {VDD VSS} { check_power_grid -net $net }

# REPORTS
set report $build_dir/reports/3_place_detail.rpt
report_design_area
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_stage 3_place_detail

save_stage 3_place_detail
