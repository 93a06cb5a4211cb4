source [file join [file dirname [info script]] setup.tcl]

# Each corner and mode is timed in a session of its own, as timing_model.tcl times them, and that
# script's late model of mode func and its file of the output nets' parasitics must be there first.
# VIEWS selects another folder for the views, which must hold this database's SPEF and late models.
set corner $::env(CORNER)
set mode $::env(MODE)
set views $build_dir/views
if {[info exists ::env(VIEWS)]} { set views [file normalize $::env(VIEWS)] }
set work [file dirname $views]/timing_model
file mkdir $work

foreach library [dict get $corner_libraries $corner] { read_liberty $library }
read_db $build_dir/6_final.odb
read_spef $views/tansy_dpd_$corner.spef
set ::clock_tree_built 1
set ::timing_model 1

# CONSTRAINTS
# write_timing_model counts an input's driving cell into every arc. The functional SDC leaves it
# out under ::timing_model, but the shift SDC sets it in every case, so the command does nothing
# while the SDC is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $project_dir/constraints/tansy_dpd_$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# TEMPLATE
# Mode func keeps the pins, arcs, setup, hold and insertion of the late model. Mode shift starts
# from write_timing_model's model of the mode, whose figures leave the derates out.
if {$mode eq "func"} {
    set template $views/tansy_dpd_$corner.lib
    set sides {early}
} else {
    set template $work/tansy_dpd_shift_${corner}_plain.lib
    write_timing_model -library_name tansy_dpd_shift_$corner -cell_name tansy_dpd $template
    set sides {late early}
}
set file [open $template]
set template_lines [split [read -nonewline $file] \n]
close $file

# write_timing_model's order of a pin's timing groups differs between machines, so they are put in
# order of related pin and type, as in the late model.
proc sort_timing_groups {lines} {
    set sorted {}
    set groups {}
    set depth 0
    foreach line $lines {
        if {$depth == 0 && ![regexp {^\s*timing\(\) \{$} $line]} {
            foreach group [lsort -index 0 $groups] { lappend sorted {*}[lindex $group 1] }
            set groups {}
            lappend sorted $line
            continue
        }
        if {$depth == 0} {
            set group {}
            lassign {} related type
        }
        lappend group $line
        regexp {^\s*related_pin : "([^"]+)";$} $line -> related
        regexp {^\s*timing_type : (\w+);$} $line -> type
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} { lappend groups [list "$related $type" $group] }
    }
    if {$depth || [llength $groups]} { error "a timing group does not end" }
    return $sorted
}
set template_lines [sort_timing_groups $template_lines]

# Each line with the pin, related pin, timing type and table that it lies in.
set records {}
lassign {} pin related type table
foreach line $template_lines {
    if {[regexp {^\s*bus\(} $line]} { set pin "" }
    regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
    if {[regexp {^\s*timing\(\) \{$} $line]} { lassign {} related type table }
    regexp {^\s*related_pin : "([^"]+)";$} $line -> related
    regexp {^\s*timing_type : (\w+);$} $line -> type
    regexp {^\s*(\w+)\((?:scalar|template_\d+)\) \{$} $line -> table
    lappend records [list $line $pin $related $type $table]
}

set capacitance {}
set last_load {}
set template_index {}
set arcs {}
foreach record $records {
    lassign $record line pin related type table
    if {$pin eq ""} continue
    if {[regexp {^\s*capacitance : ([0-9.]+);$} $line -> value]} { dict set capacitance $pin $value }
    if {[regexp {^\s*index_1\("([^"]*)"\);$} $line -> values]} {
        set loads [lmap load [split $values ,] { string trim $load }]
        dict set template_index $pin $loads
        dict set last_load $pin [lindex $loads end]
    }
    if {[regexp {^\s*values\("([^"]*)"\);$} $line -> values]} {
        dict set arcs [list $pin $related $type $table] [split $values ,]
    }
}
if {![dict size $arcs]} { error "no arc in $template" }

foreach port [get_ports *] { dict set ports [get_full_name $port] $port }

proc edge_of {table} {
    if {[string match *rise* $table]} { return rise }
    if {[string match *fall* $table]} { return fall }
    error "table $table is not one this script reads"
}

# SETUP, HOLD AND INSERTION
# Setup is the data's delay from the port, less the capture clock's latency, plus the register's
# setup. Hold is the latency less the delay, plus the register's hold.
proc check_figure {port clock edge side} {
    global ports
    set path [lindex [find_timing_paths -${edge}_from [dict get $ports $port] -to [get_clocks $clock] -path_delay $side] 0]
    if {$path eq ""} { error "no $side path from $port ($edge) to $clock" }
    set start [get_property [lindex [get_property $path points] 0] arrival]
    set delay [expr {1e9 * [$path data_arrival_time] - $start}]
    set latency [expr {1e9 * [$path target_clk_delay]}]
    set margin [expr {1e9 * [$path margin]}]
    if {$side eq "max"} { return [expr {$delay - $latency + $margin}] }
    expr {$latency - $delay + $margin}
}

# Early and late insertion of a clock's edge, from its port to the registers.
proc insertion {clock edge} {
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks $clock] -digits 6
    set report [sta::redirect_string_end]
    set edges [regexp -all -inline -line {^(?:rise|fall)(?= -> )} $report]
    set totals [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $report]
    if {$edges ne {rise fall} || [llength $totals] != 6} { error "report_clock_latency of $clock is not one this script reads" }
    set index [lsearch $edges $edge]
    lrange $totals [expr {3 * $index + 1}] [expr {3 * $index + 2}]
}

proc scalar_figures {} {
    global arcs
    set found {}
    dict for {key values} $arcs {
        lassign $key pin related type table
        switch $type {
            setup_rising { dict set found $key [check_figure $pin $related [edge_of $table] max] }
            hold_rising { dict set found $key [check_figure $pin $related [edge_of $table] min] }
            min_clock_tree_path { dict set found $key [lindex [insertion $pin [edge_of $table]] 0] }
            max_clock_tree_path { dict set found $key [lindex [insertion $pin [edge_of $table]] 1] }
            rising_edge {}
            default { error "$pin: timing type $type is not one this script reads" }
        }
    }
    return $found
}

set scalars {}
if {$mode eq "shift"} { set scalars [scalar_figures] }

# CLOCK TO OUTPUT
# Each table is indexed by the net's whole load, the pin's capacitance included, from that
# capacitance alone to the template's last load, where the port buffer's table ends.
set output_spef $work/tansy_dpd_${corner}_outputs.spef
if {![file exists $output_spef]} { error "no $output_spef: timing_model.tcl writes it" }
set output_keys {}
dict for {key values} $arcs {
    lassign $key pin related type table
    if {$type eq "rising_edge"} { dict lappend output_keys $pin $key }
}

# Sets each pin's whole load of the dict and records both sides' figures there. The output nets'
# parasitics are read again after each set_load, since OpenSTA keeps a net's reduced parasitics
# when the load on its port changes.
proc measure {loads} {
    global capacitance ports output_keys output_spef measured
    dict for {pin load} $loads { set_load [expr {$load - [dict get $capacitance $pin]}] [dict get $ports $pin] }
    read_spef $output_spef
    dict for {pin load} $loads {
        set port [dict get $ports $pin]
        foreach key [dict get $output_keys $pin] {
            lassign $key pin related type table
            set edge [edge_of $table]
            foreach {side min_max} {late max early min} {
                if {[string match cell_* $table]} {
                    set path [lindex [find_timing_paths -from [get_clocks $related] -${edge}_to $port -path_delay $min_max] 0]
                    if {$path eq ""} { error "no $min_max path from $related to $pin ($edge)" }
                    dict set measured $side $key $load [expr {1e9 * [$path data_arrival_time]}]
                } else {
                    dict set measured $side $key $load [get_property $port slew_${min_max}_$edge]
                }
            }
        }
    }
}

# Mode func starts from the late model's loads, mode shift from fixed fractions of the range. A gap
# is halved wherever flat timing at its middle is more than 2 ps off the line between its ends on
# either side, down to gaps of 2 fF, because the port buffer's delay steps where the delay
# calculator stops reducing the load to an effective capacitance.
set fractions {0 0.02 0.05 0.125 0.25 0.5 0.8 1}
set points {}
dict for {pin keys} $output_keys {
    if {$mode eq "func"} {
        dict set points $pin [dict get $template_index $pin]
        continue
    }
    set own [dict get $capacitance $pin]
    set last [dict get $last_load $pin]
    if {$own >= $last} { error "$pin: its capacitance $own pF reaches the end of its table at $last pF" }
    dict set points $pin [lmap fraction $fractions { expr {$own + $fraction * ($last - $own)} }]
}

set measured {}
set updates 0
set first_count [tcl::mathfunc::max {*}[lmap {pin loads} $points { llength $loads }]]
for {set index 0} {$index < $first_count} {incr index} {
    set loads {}
    dict for {pin pin_loads} $points {
        if {$index < [llength $pin_loads]} { dict set loads $pin [lindex $pin_loads $index] }
    }
    measure $loads
    incr updates
}

set gaps {}
dict for {pin pin_loads} $points {
    dict set gaps $pin [lmap low [lrange $pin_loads 0 end-1] high [lrange $pin_loads 1 end] { list $low $high }]
}
while {[dict size $gaps]} {
    set middles {}
    dict for {pin pending} $gaps {
        lassign [lindex $pending 0] low high
        dict set middles $pin [expr {($low + $high) / 2}]
    }
    measure $middles
    incr updates
    dict for {pin middle} $middles {
        set pending [lassign [dict get $gaps $pin] gap]
        lassign $gap low high
        set miss 0.0
        foreach side $sides {
            foreach key [dict get $output_keys $pin] {
                set values [dict get $measured $side $key]
                set line [expr {([dict get $values $low] + [dict get $values $high]) / 2}]
                set miss [expr {max($miss, abs([dict get $values $middle] - $line))}]
            }
        }
        if {$miss > 0.002} {
            dict lappend points $pin $middle
            if {$middle - $low >= 0.004} { lappend pending [list $low $middle] [list $middle $high] }
        }
        if {[llength $pending]} { dict set gaps $pin $pending } else { dict unset gaps $pin }
    }
}

set point_count 0
dict for {pin pin_loads} $points {
    dict set points $pin [lsort -real $pin_loads]
    incr point_count [llength $pin_loads]
}
puts "clock to output of [dict size $points] pins at $point_count loads in $updates timing updates"

# CHECKS OF THE METHOD
# In mode func the late figures measured here must give the late model's own tables. They agree
# to 0.1 ps except where a load, rounded to the model's 5 decimals, falls on the other side of a
# step (6 of 4,184 figures of release 1.0's fast model, by up to 5.2 ps), so the bound is the
# model check's 10 ps. In mode shift the setup, hold and insertion measured without the derates
# must give write_timing_model's own, to 1 ps.
set misses {}
if {$mode eq "func"} {
    set worst 0.0
    set beyond 0
    set count 0
    dict for {pin keys} $output_keys {
        foreach key $keys {
            foreach load [dict get $template_index $pin] value [dict get $arcs $key] {
                set difference [expr {abs([dict get $measured late $key $load] - $value)}]
                set worst [expr {max($worst, $difference)}]
                incr count
                if {$difference > 0.0001} { incr beyond }
                if {$difference > 0.010} { lappend misses "[join $key /] at $load pF: [format %.5f [dict get $measured late $key $load]] against $value" }
            }
        }
    }
    puts "late clock to output at $count figures: worst [format %.5f $worst] ns from the late model, $beyond beyond 0.1 ps"
    set method "the late model's clock to output"
} else {
    foreach kind {cell_delay net_delay} {
        foreach side {early late} { set_timing_derate -$side 1.0 -$kind }
    }
    dict for {key value} [scalar_figures] {
        set plain [lindex [dict get $arcs $key] 0]
        if {abs($value - $plain) > 0.001} { lappend misses "[join $key /] [format %.5f $value] against $plain" }
    }
    set method "write_timing_model's setup, hold and insertion"
}
if {[llength $misses]} { error "flat timing differs from $method at [join [lrange $misses 0 9] {, }]" }
puts "flat timing agrees with $method"

# LIBERTY
proc write_model {path library header side} {
    global records points measured scalars
    set file [open $path w]
    puts $file $header
    foreach record $records {
        lassign $record line pin related type table
        if {[regexp {^/\*.*\*/$} $line]} continue
        regsub {^library \(\w+\) \{$} $line "library ($library) \{" line
        set key [list $pin $related $type $table]
        if {$type eq "rising_edge" && [regexp {^(\s*)index_1\(} $line -> indent]} {
            set line "${indent}index_1(\"[join [lmap load [dict get $points $pin] { format %.5f $load }] {, }]\");"
        }
        if {$type eq "rising_edge" && [regexp {^(\s*)values\(} $line -> indent]} {
            set figures [lmap load [dict get $points $pin] { dict get $measured $side $key $load }]
            set line "${indent}values(\"[join [lmap value $figures { format %.5f $value }] ,]\");"
        } elseif {[dict exists $scalars $key] && [regexp {^(\s*)values\(} $line -> indent]} {
            set line "${indent}values(\"[format %.5f [dict get $scalars $key]]\");"
        }
        puts $file $line
    }
    close $file
    puts "wrote $path"
}

set base [expr {$mode eq "func" ? "tansy_dpd_$corner" : "tansy_dpd_shift_$corner"}]
foreach side $sides {
    set library [expr {$side eq "early" ? "${base}_early" : $base}]
    write_model $views/$library.lib $library \
        "/* Timing model of tansy_dpd at the $corner corner, mode $mode, $side clock to output, with the SDC's derates, written by flow/early_and_shift_models.tcl from flat timing of the final database on write_timing_model's pins and arcs */" \
        $side
}
