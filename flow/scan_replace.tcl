source [file join [file dirname [info script]] setup.tcl]

open_stage 2_3_pin_place.odb

# SCAN FLOPS
# Eight chains, one clock each. Flops are swapped here, before the power grid, because scan_replace
# crashes on IHP once the grid exists. The chains are stitched after global placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
report_dft_config
scan_replace

set flops 0
set scan_flops 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master]} { incr flops }
    if {[regexp {^sg13g2_sdf} $master]} { incr scan_flops }
}
puts "scan flops $scan_flops of $flops flops"
if {$scan_flops != $flops} { error "[expr {$flops - $scan_flops}] flops were not replaced" }

save_stage 2_4_scan_replace
