source [file join [file dirname [info script]] setup.tcl]

# Only this corner is loaded: with both in one session the fast model took the slow corner's clock
# to output, which would hide hold misses in the chip. The parasitics go in before the SDC, as
# sign-off reads them, so that the port delays refer to the same register as there.
set corner $::env(CORNER)
foreach library [dict get $corner_libraries $corner] { read_liberty $library }
read_db $build_dir/6_final.odb
read_spef $build_dir/views/tansy_dpd_$corner.spef
set ::clock_tree_built 1
set views $build_dir/views

proc add_header {path line} {
    set file [open $path]
    set text [read $file]
    close $file
    set file [open $path w]
    puts $file $line
    puts -nonewline $file $text
    close $file
}

# CONSTRAINTS OF ONE MODE
# Sign-off reads each mode's SDC in a session of its own corner, and the register that the port
# delays refer to can differ by corner. The session that writes the model starts one session for
# each mode, with MODE set, since a second read_sdc in one session can't replace those delays.
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
    read_sdc $project_dir/constraints/tansy_dpd_$mode.sdc
    write_sdc -no_timestamp -digits 6 $views/tansy_dpd_${mode}_$corner.sdc
    add_header $views/tansy_dpd_${mode}_$corner.sdc \
        "# Constraints of mode $mode at the $corner corner as sign-off reads them, written by flow/timing_model.tcl from the final database"
    puts "wrote $views/tansy_dpd_${mode}_$corner.sdc"
    exit
}

# TIMING MODEL
# write_timing_model counts an input's driving cell into every arc, so the SDC leaves it out here.
set ::timing_model 1
read_sdc $project_dir/constraints/tansy_dpd_func.sdc
write_sdc -no_timestamp $views/tansy_dpd_model_$corner.sdc
set file [open $views/tansy_dpd_model_$corner.sdc]
set model_constraints [read $file]
close $file
file delete $views/tansy_dpd_model_$corner.sdc
if {[string first set_driving_cell $model_constraints] >= 0} { error "the model's constraints still set a driving cell" }

write_timing_model -library_name tansy_dpd_$corner -cell_name tansy_dpd $views/tansy_dpd_$corner.lib
add_header $views/tansy_dpd_$corner.lib \
    "/* Timing model of tansy_dpd at the $corner corner, mode func, written by flow/timing_model.tcl (write_timing_model) from the final database */"
puts "wrote $views/tansy_dpd_$corner.lib"

foreach mode {func shift} {
    exec env MODE=$mode openroad -no_init -no_splash -threads [thread_count] -exit [info script] >@ stdout 2>@ stderr
}
