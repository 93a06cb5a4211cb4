source [file join [file dirname [info script]] setup.tcl]

# Only this corner is loaded: with both in one session the fast model took the slow corner's clock
# to output, which would hide hold misses in the chip.
set corner $::env(CORNER)
foreach library [dict get $corner_libraries $corner] { read_liberty $library }
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
set ::timing_model 1
read_sdc $project_dir/constraints/tansy_dpd_func.sdc
read_spef $build_dir/views/tansy_dpd_$corner.spef

write_timing_model -library_name tansy_dpd_$corner -cell_name tansy_dpd $build_dir/views/tansy_dpd_$corner.lib
puts "wrote $build_dir/views/tansy_dpd_$corner.lib"
