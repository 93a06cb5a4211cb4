source [file join [file dirname [info script]] .. flow setup.tcl]

# Each signal layer's share of every net's global route, as the parasitics estimate sees it. The
# estimate is written once per layer with 1 fF per um on that layer alone, so that each net's
# capacitance in that SPEF reads as its length there (1 pF per 1000 um).
foreach name {DATABASE OUTPUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
if {![file exists $::env(DATABASE)]} { error "$::env(DATABASE) does not exist" }
file mkdir $::env(OUTPUT)

set ::clock_tree_built 1
open_stage [file normalize $::env(DATABASE)]

set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
foreach layer [lrange $layers 1 end] {
    foreach corner {slow fast} {
        foreach other $layers {
            set capacitance [expr {$other eq $layer ? 1e-3 : 1e-10}]
            set_layer_rc -corner $corner -layer $other -resistance 4.4e-4 -capacitance $capacitance
        }
    }
    estimate_parasitics -global_routing -spef_file $::env(OUTPUT)/$layer.spef
    puts "wrote $::env(OUTPUT)/${layer}_slow.spef"
}
