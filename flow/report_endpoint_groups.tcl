source [file join [file dirname [info script]] setup.tcl]

open_stage 3_place_detail.odb
estimate_parasitics -placement

# FAILING ENDPOINTS BY REGISTER GROUP
set paths [find_timing_paths -corner slow -path_delay max -group_path_count 4000 -endpoint_path_count 1 -slack_max 0]
set groups [dict create]
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    regsub {\.[^.]*$} $endpoint {} group
    regsub {\[[0-9]+\]} $group {} group
    regsub {_reg.*|\$.*} $group {} group
    if {![dict exists $groups $group]} {
        dict set groups $group [list 0 $slack [get_full_name [get_property $path startpoint]]]
    }
    lassign [dict get $groups $group] count worst start
    dict set groups $group [list [expr {$count + 1}] [expr {min($worst, $slack)}] $start]
}
dict for {group entry} $groups {
    lassign $entry count worst start
    puts [format "GROUP %s %d %.3f from %s" $group $count $worst $start]
}
