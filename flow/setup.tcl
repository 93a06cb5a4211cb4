set flow_dir [file normalize [file dirname [info script]]]
set project_dir [file dirname $flow_dir]
set build_dir $project_dir/build/flow
file mkdir $build_dir/reports

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set sram_lef $sram_dir/lef/$sram_master.lef

# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner.
set corner_libraries [dict create \
    slow [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_dir/lib/${sram_master}_slow_1p08V_125C.lib] \
    fast [list $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_dir/lib/${sram_master}_fast_1p32V_m55C.lib]]

set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Every stage after the floorplan opens the database of the stage before it, with both corners and
# the functional constraints. The flow leaves scan_en free so that shift paths are repaired too.
# The wire estimate per corner is the one fitted on a routed and extracted database, in place of
# the platform's, whose Metal5 capacitance is half the extracted one and whose resistance is up
# to six times it.
set wire_rc_script $flow_dir/wire_rc.tcl

# Repairs before routing buffer every net longer than this, the optimal repeater spacing
# sqrt(2 R C / (r c)) at the slow corner: sg13g2_buf_4 has about 1.0 kohm of drive and 3.5 fF of
# input, and the wire 0.44 ohm and 0.175 fF per um. In run r3 the worst path had nand2_1 gates driving
# 0.74 and 1.06 ns of wire.
set max_wire_length 300

proc open_stage {database {mode func}} {
    global build_dir corner_libraries project_dir dont_use_cells wire_rc_script
    define_corners {*}[dict keys $corner_libraries]
    dict for {corner libraries} $corner_libraries {
        foreach library $libraries { read_liberty -corner $corner $library }
    }
    read_db [file join $build_dir $database]
    set ::scan_enable_free 1
    read_sdc $project_dir/constraints/tansy_dpd_$mode.sdc
    source $wire_rc_script
    set_dont_use $dont_use_cells
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    puts "saved $build_dir/$name.odb"
}

# STAGE REPORT
# Setup at the slow corner, hold at the fast one, cell area without fill, and what the stage adds
# (overflow, router violations), to a short file per stage.
proc report_stage {stage {figures {}} {timed 1}} {
    global build_dir
    set block [ord::get_db_block]
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        incr cells
        set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    }
    set lines [list [format "stage                          %s" $stage]]
    if {$timed} {
        # accumulate loop, from an entry through the adder back to an entry
        set entries [lmap cell [all_registers -cells] {
            if {![regexp {^u_accum\.gen_entry.*\.value_(re|im)\[} [get_full_name $cell]]} continue
            set cell
        }]
        if {![llength $entries]} { error "no accumulator entry register found" }
        set loop [lindex [find_timing_paths -from $entries -to $entries -path_delay max -corner slow] 0]
        if {$loop eq ""} { error "no timed path from an accumulator entry to an accumulator entry" }
        set loop_slack [get_property $loop slack]

        set clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built ? "propagated" : "ideal"}]
        lappend lines \
            [format "clocks                         %s" $clocks] \
            [format "setup_wns_slow_ns              %.3f" [sta::worst_slack -corner slow -max]] \
            [format "setup_tns_slow_ns              %.3f" [sta::total_negative_slack -corner slow -max]] \
            [format "accumulate_loop_slow_ns        %.3f" $loop_slack] \
            [format "hold_wns_fast_ns               %.3f" [sta::worst_slack -corner fast -min]] \
            [format "hold_tns_fast_ns               %.3f" [sta::total_negative_slack -corner fast -min]]
    } else {
        lappend lines "timing                         not judged before placement"
    }
    lappend lines \
        [format "cells                          %d" $cells] \
        [format "cell_area_um2                  %.0f" $cell_area]
    dict for {name value} $figures {
        lappend lines [format "%-30s %s" $name $value]
    }
    set file [open $build_dir/reports/$stage.txt w]
    puts $file [join $lines "\n"]
    close $file
    puts [join $lines "\n"]
}

# EXTRACTED PARASITICS
# One extraction with the platform's nominal rules, written for each corner with its capacitance
# scaled as sign-off scales it (12% up at the slow corner, 12% down at the fast one), and read back
# into that corner. Left as extracted, the parasitics annotated neither corner.
proc extract_corners {prefix} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $prefix.spef
    set file [open $prefix.spef]
    set nominal [read $file]
    close $file
    file delete $prefix.spef
    foreach {corner scale} {slow 1.12 fast 0.88} {
        if {![regsub {\*C_UNIT 1 PF} $nominal "*C_UNIT $scale PF" scaled]} { error "no *C_UNIT 1 PF line in the SPEF" }
        set file [open ${prefix}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}
