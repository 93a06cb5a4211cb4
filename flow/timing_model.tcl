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

# write_timing_model leaves the SDC's derates out of every figure, so its model gives only the pins,
# their capacitance and their arcs here. Each figure is then taken again from flat timing with the
# derates, as sign-off times the block, since the chip gets no other OCV for the block's inside.
set work $build_dir/timing_model
file mkdir $work
set plain_model $work/tansy_dpd_${corner}_plain.lib
write_timing_model -library_name tansy_dpd_$corner -cell_name tansy_dpd $plain_model
set file [open $plain_model]
set model_lines [split [read $file] \n]
close $file

# ARCS OF THE PLAIN MODEL
set arcs {}
set capacitance {}
set pin ""
foreach line $model_lines {
    if {[regexp {^\s*bus\(} $line]} { set pin "" }
    if {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} continue
    if {[regexp {^\s*capacitance : ([0-9.]+);$} $line -> value]} { dict set capacitance $pin $value }
    if {[regexp {^\s*timing\(\) \{$} $line]} {
        set related ""
        set type ""
    }
    regexp {^\s*related_pin : "([^"]+)";$} $line -> related
    regexp {^\s*timing_type : (\w+);$} $line -> type
    regexp {^\s*(\w+)\((?:scalar|template_\d+)\) \{$} $line -> table
    if {$pin ne "" && [regexp {^\s*index_1\("([^"]*)"\);$} $line -> values]} {
        dict set last_load $pin [string trim [lindex [split $values ,] end]]
    }
    if {[regexp {^\s*values\("([^"]*)"\);$} $line -> values]} {
        dict set arcs [list $pin $related $type $table] [split $values ,]
    }
}
if {![dict size $arcs]} { error "no arc in $plain_model" }

foreach port [get_ports *] { dict set port_object [get_full_name $port] $port }

proc edge_of {table} {
    switch $table {
        rise_constraint - cell_rise - rise_transition { return rise }
        fall_constraint - cell_fall - fall_transition { return fall }
    }
    error "table $table is not one this script reads"
}

# Setup or hold of an input as the model gives it: the data's delay from the port, less the
# capture clock's latency, plus the register's own check (for hold the other way round).
proc input_figure {port clock edge side} {
    global port_object
    set end [lindex [find_timing_paths -${edge}_from [dict get $port_object $port] -to [get_clocks $clock] -path_delay $side] 0]
    if {$end eq ""} { error "no $side path from $port ($edge) to $clock" }
    set start [expr {1e-9 * [get_property [lindex [get_property $end points] 0] arrival]}]
    set data [expr {[$end data_arrival_time] - $start}]
    set latency [$end target_clk_delay]
    set check [$end margin]
    set figure [expr {$side eq "max" ? $data - $latency + $check : $latency - $data + $check}]
    expr {$figure * 1e9}
}

# {rise {min max} fall {min max}}: the clock's insertion from its port to the registers.
proc insertion {clock} {
    sta::redirect_string_begin
    report_clock_latency -clock [get_clocks $clock] -digits 6
    set text [sta::redirect_string_end]
    set found {}
    foreach line [split $text \n] {
        regexp {^(rise|fall) -> (?:rise|fall)$} $line -> edge
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$} $line -> early late]} { dict set found $edge [list $early $late] }
    }
    if {![dict exists $found rise] || ![dict exists $found fall]} { error "no insertion of $clock in report_clock_latency" }
    return $found
}

proc scalar_figures {} {
    global arcs
    set found {}
    dict for {key plain} $arcs {
        lassign $key pin related type table
        switch $type {
            setup_rising { dict set found $key [input_figure $pin $related [edge_of $table] max] }
            hold_rising { dict set found $key [input_figure $pin $related [edge_of $table] min] }
            min_clock_tree_path { dict set found $key [lindex [dict get [insertion $pin] [edge_of $table]] 0] }
            max_clock_tree_path { dict set found $key [lindex [dict get [insertion $pin] [edge_of $table]] 1] }
            rising_edge {}
            default { error "$pin: timing type $type is not one this script reads" }
        }
    }
    return $found
}

# SETUP, HOLD AND INSERTION WITH THE DERATES
set figures [scalar_figures]

# CLOCK TO OUTPUT WITH THE DERATES
# Each table is indexed by the net's whole load, as the chip's tools take it, and that includes
# the pin's capacitance, which is the block's own wire to the port. The points run from that
# capacitance alone to the last load of write_timing_model's table, which is where the port
# buffer's own table ends.
set outputs {}
set points {}
set output_keys {}
dict for {key plain} $arcs {
    lassign $key pin related type table
    if {$type ne "rising_edge"} continue
    dict lappend output_keys $pin $key
    if {[dict exists $outputs $pin]} continue
    dict set outputs $pin [dict get $port_object $pin]
    set own [dict get $capacitance $pin]
    set last [dict get $last_load $pin]
    if {$own >= $last} { error "$pin: its own capacitance $own pF reaches the end of its table at $last pF" }
}

# PARASITICS OF THE OUTPUT NETS
# The output ports' nets, with the names they use, go from the SPEF into a file of their own.
# read_spef replaces the parasitics of the nets it reads and keeps the others, so reading this
# file after each set_load gives the same figures as the whole SPEF in less time.
set output_spef $work/tansy_dpd_${corner}_outputs.spef
set file [open $build_dir/views/tansy_dpd_$corner.spef]
set spef_lines [split [read $file] \n]
close $file
set header {}
set names {}
set ports {}
set nets {}
set used {}
set section header
foreach line $spef_lines {
    if {$line eq "*NAME_MAP"} {
        set section names
        continue
    }
    if {$line eq "*PORTS"} {
        set section ports
        continue
    }
    if {[string match {\*D_NET *} $line]} {
        set section net
        set net {}
        set output 0
    }
    switch $section {
        header { lappend header $line }
        names { if {[regexp {^\*(\d+) } $line -> index]} { dict set names $index $line } }
        ports { if {$line ne ""} { lappend ports $line } }
        net {
            lappend net $line
            if {[regexp {^\*P \S+ O} $line]} { set output 1 }
            if {$line eq "*END"} {
                if {$output} {
                    lappend nets {*}$net {}
                    foreach index [regexp -all -inline {\*\d+} [join $net \n]] { dict set used [string range $index 1 end] 1 }
                }
                set section between
            }
        }
    }
}
unset spef_lines
if {![llength $nets]} { error "no net of an output port in the SPEF" }
set file [open $output_spef w]
puts $file [join $header \n]
puts $file "*NAME_MAP"
dict for {index line} $names { if {[dict exists $used $index]} { puts $file $line } }
puts $file "\n*PORTS"
puts $file [join $ports \n]
puts $file ""
puts $file [join $nets \n]
close $file

# Sets each pin's whole load of the dict and records its figures there, one load per pin at a time.
proc measure {loads} {
    global capacitance outputs output_keys measured output_spef
    dict for {pin load} $loads {
        set_load [expr {$load - [dict get $capacitance $pin]}] [dict get $outputs $pin]
    }

    # Read the output nets' parasitics again after each set_load. OpenSTA keeps a net's reduced
    # parasitics when the load on its port changes, which left the coef_* nets at the SDC's load
    # for the small loads and without their wire for the large ones.
    read_spef $output_spef

    dict for {pin load} $loads {
        foreach key [dict get $output_keys $pin] {
            lassign $key pin related type table
            set edge [edge_of $table]
            if {[string match cell_* $table]} {
                set end [lindex [find_timing_paths -from [get_clocks $related] -${edge}_to [dict get $outputs $pin] -path_delay max] 0]
                if {$end eq ""} { error "no path from $related to $pin ($edge)" }
                dict set measured $key $load [expr {1e9 * [$end data_arrival_time]}]
            } else {
                dict set measured $key $load [get_property [dict get $outputs $pin] slew_max_$edge]
            }
        }
    }
}

# The points start at fixed fractions of the range. Flat timing bends at the port buffer's table
# points and steps by up to 34 ps (run r4) where the delay calculator stops reducing the load to an
# effective capacitance, so a gap is halved wherever flat timing at its middle is more than 2 ps
# off the line between its ends, down to gaps of 2 fF.
set fractions {0 0.02 0.05 0.125 0.25 0.5 0.8 1}
set miss_limit 0.002
set smallest_gap 0.002
set measured {}
foreach fraction $fractions {
    set loads {}
    dict for {pin port} $outputs {
        set own [dict get $capacitance $pin]
        dict set loads $pin [expr {$own + $fraction * ([dict get $last_load $pin] - $own)}]
    }
    measure $loads
    dict for {pin load} $loads { dict lappend points $pin $load }
}

set gaps {}
dict for {pin loads} $points {
    dict set gaps $pin [lmap low [lrange $loads 0 end-1] high [lrange $loads 1 end] { list $low $high }]
}
set rounds [llength $fractions]
while {[dict size $gaps]} {
    set middles {}
    dict for {pin pending} $gaps {
        lassign [lindex $pending 0] low high
        dict set middles $pin [expr {($low + $high) / 2}]
    }
    measure $middles
    incr rounds
    dict for {pin middle} $middles {
        set pending [lassign [dict get $gaps $pin] gap]
        lassign $gap low high
        set miss 0.0
        foreach key [dict get $output_keys $pin] {
            set values [dict get $measured $key]
            set line [expr {([dict get $values $low] + [dict get $values $high]) / 2}]
            set miss [expr {max($miss, abs([dict get $values $middle] - $line))}]
        }
        if {$miss > $miss_limit} {
            dict lappend points $pin $middle
            if {$middle - $low >= 2 * $smallest_gap} { lappend pending [list $low $middle] [list $middle $high] }
        }
        if {[llength $pending]} { dict set gaps $pin $pending } else { dict unset gaps $pin }
    }
}

set point_count 0
dict for {pin loads} $points {
    set loads [lsort -real $loads]
    dict set points $pin $loads
    incr point_count [llength $loads]
    foreach key [dict get $output_keys $pin] {
        dict set figures $key [lmap load $loads { dict get $measured $key $load }]
    }
}
puts "clock to output of [dict size $points] pins at $point_count loads in $rounds timing updates"

# CHECK OF THE METHOD
# Without the derates the same measurement must give write_timing_model's own setup, hold and
# insertion, to 1 ps.
foreach kind {cell_delay net_delay} {
    foreach side {early late} { set_timing_derate -$side 1.0 -$kind }
}
set plain_figures [scalar_figures]
set misses {}
dict for {key value} $plain_figures {
    set plain [lindex [dict get $arcs $key] 0]
    if {abs($value - $plain) > 0.001} { lappend misses "[join $key /] [format %.5f $value] against $plain" }
}
if {[llength $misses]} { error "flat timing without derates differs from write_timing_model at [join $misses {, }]" }
puts "flat timing without derates agrees with write_timing_model at [dict size $plain_figures] figures"

# LIBERTY WITH THE DERATED FIGURES
set model [open $views/tansy_dpd_$corner.lib w]
set depth 0
set groups {}
puts $model "/* Timing model of tansy_dpd at the $corner corner, mode func, with the SDC's derates, written by flow/timing_model.tcl from flat timing of the final database on write_timing_model's pins and arcs */"
set pin ""
foreach line [lrange $model_lines 0 end-1] {
    if {[regexp {^\s*bus\(} $line]} { set pin "" }
    regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin
    if {[regexp {^\s*timing\(\) \{$} $line]} {
        set related ""
        set type ""
    }
    regexp {^\s*related_pin : "([^"]+)";$} $line -> related
    regexp {^\s*timing_type : (\w+);$} $line -> type
    regexp {^\s*(\w+)\((?:scalar|template_\d+)\) \{$} $line -> table
    if {$pin ne "" && [regexp {^(\s*)index_1\(} $line -> indent]} {
        if {$type ne "rising_edge"} { error "$pin: a table of $type has an index" }
        set line "${indent}index_1(\"[join [lmap load [dict get $points $pin] { format %.5f $load }] {, }]\");"
    }
    if {[regexp {^(\s*)values\(} $line -> indent]} {
        set line "${indent}values(\"[join [lmap value [dict get $figures [list $pin $related $type $table]] { format %.5f $value }] ,]\");"
    }

    # A pin's timing groups go out sorted by related pin and type. write_timing_model's own order
    # of them differs between machines, and so would the committed model.
    if {$depth == 0 && [regexp {^\s*timing\(\) \{$} $line]} {
        set depth 1
        set group [list $line]
        continue
    }
    if {$depth > 0} {
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth == 0} { lappend groups [list "$related $type" $group] }
        continue
    }
    foreach sorted [lsort -index 0 $groups] { puts $model [join [lindex $sorted 1] \n] }
    set groups {}
    puts $model $line
}
if {$depth || [llength $groups]} { error "a timing group of $pin does not end in $plain_model" }
close $model
puts "wrote $views/tansy_dpd_$corner.lib"

foreach mode {func shift} {
    exec env MODE=$mode openroad -no_init -no_splash -threads [thread_count] -exit [info script] >@ stdout 2>@ stderr
}
