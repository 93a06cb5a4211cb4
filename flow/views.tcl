source [file join [file dirname [info script]] setup.tcl]

# The views are of the functional mode as sign-off reads it: scan_en held low, clocks propagated.
define_corners {*}[dict keys $corner_libraries]
dict for {corner libraries} $corner_libraries {
    foreach library $libraries { read_liberty -corner $corner $library }
}
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $project_dir/constraints/tansy_dpd_func.sdc
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set views $build_dir/views
file mkdir $views

# ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers $views/tansy_dpd.lef
write_verilog $views/tansy_dpd.v

# PARASITICS
extract_corners $views/tansy_dpd

# CONSTRAINTS
# The SDC as sign-off applies it, with the port delays referred to the mean clock arrival.
write_sdc -digits 4 $views/tansy_dpd_func.sdc

# PIN ORDER
# One file for each neighbour's edge, the pins from west to east with their x centre in um.
proc pin_order {edge patterns} {
    global block views
    set pins {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend pins [list $name [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    }
    if {![llength $pins]} { error "no pin on the $edge edge" }
    set file [open $views/tansy_dpd_pins_$edge.txt w]
    foreach pin [lsort -real -index 1 $pins] { puts $file [format "%-16s %10.3f" {*}$pin] }
    close $file
    puts "$edge edge: [llength $pins] pins"
}
pin_order north {tx_* coef_*}
pin_order south {fb_*}
