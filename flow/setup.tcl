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
proc open_stage {database {mode func}} {
    global build_dir corner_libraries project_dir platform_dir dont_use_cells
    define_corners {*}[dict keys $corner_libraries]
    dict for {corner libraries} $corner_libraries {
        foreach library $libraries { read_liberty -corner $corner $library }
    }
    read_db $build_dir/$database
    set ::scan_enable_free 1
    read_sdc $project_dir/constraints/tansy_dpd_$mode.sdc
    source $platform_dir/setRC.tcl
    set_dont_use $dont_use_cells
}

proc save_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
    puts "saved $build_dir/$name.odb"
}
