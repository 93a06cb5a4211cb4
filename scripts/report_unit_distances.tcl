source [file join [file dirname [info script]] .. flow setup.tcl]

foreach name {DATABASE PARASITICS OUTPUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
if {![file exists $::env(DATABASE)]} { error "$::env(DATABASE) does not exist" }

set ::clock_tree_built 1
open_stage [file normalize $::env(DATABASE)]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
foreach corner {slow fast} {
    set spef $::env(PARASITICS)_$corner.spef
    if {![file exists $spef]} { error "$spef does not exist" }
    read_spef -corner $corner $spef
}
set block [ord::get_db_block]
set report [open $::env(OUTPUT) w]

proc say {line} {
    global report
    puts $report $line
    puts $line
}

proc microns {dbu} { ord::dbu_to_microns $dbu }

# Box centre of a database instance, in microns
proc centre {inst} {
    set box [$inst getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc percentile {values fraction} {
    set values [lsort -real $values]
    lindex $values [expr {min([llength $values] - 1, int($fraction * [llength $values]))}]
}

# Register names with their bit and entry indices folded, so that a bus reads as one group
proc group_name {name} {
    regsub -all {\[[0-9]+\]} [regsub {\$.*$} $name {}] {[*]} folded
    return $folded
}

say "database $::env(DATABASE)"
say "parasitics $::env(PARASITICS)_slow.spef, $::env(PARASITICS)_fast.spef"
say ""

# MACROS
say [format "%-42s %-6s %9s %9s %9s %9s" macro orient x_min y_min x_max y_max]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    say [format "%-42s %-6s %9.1f %9.1f %9.1f %9.1f" [string map {\\ {}} [$inst getName]] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
say ""

# UNITS BY NAME
# Only cells whose instance name carries the unit's prefix are counted: the registers, clock gates
# and the few gates that keep a hierarchical name. The other gates of a unit have flat names.
set units {
    "packet bridge"           {^u_bridge\.}
    "command"                 {^u_command\.}
    "sequencer"               {^u_sequencer\.}
    "solver"                  {^u_solver\.}
    "accumulator file"        {^u_accum\.}
    "lane 0"                  {^gen_lane\[0\]\.}
    "lane 1"                  {^gen_lane\[1\]\.}
    "lane 2"                  {^gen_lane\[2\]\.}
    "capture bank registers"  {^u_capture\.gen_bank\[}
    "capture mux and control" {^u_capture\.}
    "conditioning"            {^u_condition\.}
    "basis"                   {^u_basis\.}
    "coefficient port"        {^u_coef_port\.}
    "port registers"          {^[a-z_]+(\[[0-9]+\])?\$}
}
set members {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set name [string map {\\ {}} [$inst getName]]
    foreach {unit pattern} $units {
        if {[regexp $pattern $name]} {
            dict lappend members $unit [centre $inst]
            break
        }
    }
}

say [format "%-24s %6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" unit cells x_min x_10% x_mean x_90% x_max y_min y_10% y_mean y_90% y_max]
foreach {unit pattern} $units {
    if {![dict exists $members $unit]} continue
    set points [dict get $members $unit]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set x_mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y_mean [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    say [format "%-24s %6d %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f %7.0f" $unit [llength $points] \
        [tcl::mathfunc::min {*}$xs] [percentile $xs 0.1] $x_mean [percentile $xs 0.9] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [percentile $ys 0.1] $y_mean [percentile $ys 0.9] [tcl::mathfunc::max {*}$ys]]
}
say ""

# ROUTES
# Each route runs from one group of registers to another. For every endpoint of the route the
# worst path is timed, and the path is measured on the routed layout: the straight distance
# between its two registers, the distance along its pins (driver to load, summed), the routed
# wire of its nets and the buffers and inverters that repair put on it. The routes that carry a
# sample in every cycle of a pass come first, then those that the solver and the coefficient port
# use in every cycle of a solve or a write sequence.
set routes {
    "composite bank registers to composite mux"
        {^u_capture\.gen_bank\[[0-9]\]\.composite_data\[}   {^u_capture\.composite_sample\[}
    "feedback bank registers to feedback mux"
        {^u_capture\.gen_bank\[[0-9]\]\.feedback_data\[}    {^u_capture\.feedback_operand\[}
    "composite mux to basis"
        {^u_capture\.composite_sample\[}                    {^u_basis\.}
    "composite mux to conditioning"
        {^u_capture\.composite_sample\[}                    {^u_condition\.}
    "feedback mux to conditioning"
        {^u_capture\.feedback_operand\[}                    {^u_condition\.}
    "basis to lanes"
        {^u_basis\.}                                        {^gen_lane\[[0-9]\]\.u_lane\.[ab]_operand\[}
    "conditioning to lanes"
        {^u_condition\.}                                    {^gen_lane\[[0-9]\]\.u_lane\.[ab]_operand\[}
    "lane rows to lane products"
        {^gen_lane\[[0-9]\]\.u_lane\.(save|carry)_}          {^gen_lane\[[0-9]\]\.u_lane\.product_}
    "lanes to accumulator file"
        {^gen_lane\[[0-9]\]\.u_lane\.product_}              {^u_accum\.gen_entry\[[0-9]+\]\.value_}
    "accumulate loop, inside the file"
        {^u_accum\.gen_entry\[[0-9]+\]\.value_}             {^u_accum\.gen_entry\[[0-9]+\]\.value_}
    "select registers to entries, inside the file"
        {^u_accum\.gen_entry\[[0-9]+\]\.mux_select}        {^u_accum\.gen_entry\[[0-9]+\]\.value_}
    "sequencer to bank address registers"
        {^u_sequencer\.}                                    {^u_capture\.gen_bank\[[0-9]\]\.(composite|feedback)_(row|enable|read|write)}
    "accumulator file to solver"
        {^u_accum\.gen_entry\[[0-9]+\]\.value_}             {^u_solver\.}
    "solver to its read select registers"
        {^u_solver\.(?!solver_read_select)}                  {^u_solver\.solver_read_select_}
    "next set and word select to coefficient port"
        {^u_(solver|coef_port)\.}                            {^u_coef_port\.coef_(data|index)\[}
}

set registers [all_registers -cells]
proc registers_matching {pattern} {
    global registers
    set found [lmap cell $registers { if {![regexp $pattern [get_full_name $cell]]} continue; set cell }]
    if {![llength $found]} { error "no register matches $pattern" }
    return $found
}

# One path measured, as a dict
proc measure {path} {
    set points [get_property $path points]
    set start [sta::sta_to_db_inst [[get_property [lindex $points 0] pin] instance]]
    set end [sta::sta_to_db_inst [[get_property [lindex $points end] pin] instance]]
    set along 0.0
    set repeaters 0
    set gates 0
    set nets {}
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} { error "[get_full_name $pin] is not a pin of a cell" }
        lassign [$iterm getAvgXY] ok x y
        set here [list [microns $x] [microns $y]]
        if {[get_property $pin direction] eq "output"} {
            set previous $here
            lappend nets {*}[get_nets -of_objects $pin]
            set inst [$iterm getInst]
            if {$inst ne $start && $inst ne $end} {
                if {[regexp {^sg13g2_(buf|inv|dly)} [[$inst getMaster] getName]]} { incr repeaters } else { incr gates }
            }
        } elseif {$previous ne ""} {
            set along [expr {$along + [manhattan $previous $here]}]
        }
    }
    dict create slack [get_property $path slack] \
        start [string map {\\ {}} [$start getName]] end [string map {\\ {}} [$end getName]] \
        start_xy [centre $start] end_xy [centre $end] distance [manhattan [centre $start] [centre $end]] \
        along $along repeaters $repeaters gates $gates nets $nets
}

# Routed length of each net, from the detailed route
proc routed_lengths {nets} {
    set file [file join [file dirname $::env(OUTPUT)] routed_lengths.csv]
    suppress_message GRT 240
    report_wire_length -net [lsort -unique $nets] -detailed_route -file $file
    set lengths {}
    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[lindex $line 0] eq "drt:"} { dict set lengths [string map {\\ {}} [lindex $line 1]] [lindex $line 2] }
    }
    close $handle
    file delete $file
    return $lengths
}

proc describe {label measured lengths} {
    set routed 0.0
    foreach net [lmap net [dict get $measured nets] { get_full_name $net }] {
        if {![dict exists $lengths $net]} { error "no detailed route length for net $net" }
        set routed [expr {$routed + [dict get $lengths $net]}]
    }
    say [format "  %-8s slack %+.3f ns, %s at (%.0f, %.0f) to %s at (%.0f, %.0f)" $label [dict get $measured slack] \
        [dict get $measured start] {*}[dict get $measured start_xy] [dict get $measured end] {*}[dict get $measured end_xy]]
    say [format "           register to register %.0f um, along the pins %.0f um, routed nets %.0f um, %d repeaters, %d gates" \
        [dict get $measured distance] [dict get $measured along] $routed [dict get $measured repeaters] [dict get $measured gates]]
}

foreach {route from_pattern to_pattern} $routes {
    set from [registers_matching $from_pattern]
    set to [registers_matching $to_pattern]
    set paths [find_timing_paths -from $from -to $to -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "$route: no timed path" }

    set worst [measure [lindex $paths 0]]
    set longest $worst
    set starts {}
    set ends {}
    set start_points {}
    set end_points {}
    foreach path $paths {
        set measured [measure $path]
        if {[dict get $measured distance] > [dict get $longest distance]} { set longest $measured }
        dict incr starts [group_name [dict get $measured start]]
        dict incr ends [group_name [dict get $measured end]]
        lappend start_points [dict get $measured start_xy]
        lappend end_points [dict get $measured end_xy]
    }
    set hold [lindex [find_timing_paths -from $from -to $to -path_delay min -corner fast] 0]
    if {$hold eq ""} { error "$route: no timed hold path" }
    set lengths [routed_lengths [concat [dict get $worst nets] [dict get $longest nets]]]

    set start_mean [list [expr {[tcl::mathop::+ {*}[lmap point $start_points { lindex $point 0 }]] / [llength $paths]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $start_points { lindex $point 1 }]] / [llength $paths]}]]
    set end_mean [list [expr {[tcl::mathop::+ {*}[lmap point $end_points { lindex $point 0 }]] / [llength $paths]}] \
        [expr {[tcl::mathop::+ {*}[lmap point $end_points { lindex $point 1 }]] / [llength $paths]}]]
    set distances [lmap a $start_points b $end_points { manhattan $a $b }]

    say "route $route"
    say [format "  %d endpoints, setup slow worst %+.3f ns, hold fast worst %+.3f ns" [llength $paths] \
        [dict get $worst slack] [get_property $hold slack]]
    say [format "  worst paths start round (%.0f, %.0f) and end round (%.0f, %.0f), %.0f um apart" \
        {*}$start_mean {*}$end_mean [manhattan $start_mean $end_mean]]
    say [format "  register to register: mean %.0f um, 90%% %.0f um, max %.0f um" \
        [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [percentile $distances 0.9] [tcl::mathfunc::max {*}$distances]]
    say "  start registers: [join [lmap {name count} $starts { format "%s (%d)" $name $count }] {, }]"
    say "  end registers: [join [lmap {name count} $ends { format "%s (%d)" $name $count }] {, }]"
    describe worst $worst $lengths
    describe longest $longest $lengths
    say ""
}
close $report
