# OPEN NETS IN AN EXTRACTION
# A net is open when its extraction lists fewer pins than the database connects to it, or when the
# resistors of its network do not join all the pins it lists. The router does not count an open as
# a violation, so this is the stage's guard against a net whose wire was cut in an incremental
# route. Run r4's ECO round cut clk off its port, and the extraction then left the port out of the
# net's pins rather than listing it apart. Names are compared without their escapes, which the
# SPEF writer puts before dots as well.
proc net_pin_counts {block} {
    set counts [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins [llength [$net getBTerms]]
        foreach iterm [$net getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} { incr pins }
        }
        if {$pins >= 2} { dict set counts [string map {\\ {}} [$net getName]] $pins }
    }
    return $counts
}

proc spef_open_nets {path pin_counts} {
    set file [open $path]
    set names [dict create]
    set open {}
    set nets 0
    set section ""
    while {[gets $file line] >= 0} {
        set first [lindex $line 0]
        switch -- $first {
            *NAME_MAP { set section names; continue }
            *D_NET {
                set net [lindex $line 1]
                set pins {}
                array unset parent
                set section ""
                incr nets
                continue
            }
            *CONN - *CAP - *RES { set section $first; continue }
            *PORTS { set section ""; continue }
            *END {
                if {$section eq ""} { error "$path: *END without a net section, line: $line" }
                set name [string map {\\ {}} [expr {[dict exists $names $net] ? [dict get $names $net] : $net}]]
                if {![dict exists $pin_counts $name]} {
                    if {[llength $pins] >= 2} { error "$path: net $name is not in the database" }
                } elseif {[llength $pins] < [dict get $pin_counts $name]} {
                    lappend open $name
                    dict unset pin_counts $name
                } else {
                    dict unset pin_counts $name
                    set root [spef_root parent [lindex $pins 0]]
                    foreach pin [lrange $pins 1 end] {
                        if {[spef_root parent $pin] ne $root} {
                            lappend open $name
                            break
                        }
                    }
                }
                set section ""
                continue
            }
        }
        if {$line eq ""} continue
        switch -- $section {
            names {
                if {![regexp {^(\*\d+)\s+(\S+)\s*$} $line -> index name]} {
                    set section ""
                    continue
                }
                dict set names $index $name
            }
            *CONN {
                if {$first ni {*I *P}} { error "$path: unexpected line in *CONN: $line" }
                set pin [lindex $line 1]
                lappend pins $pin
                set parent($pin) $pin
            }
            *RES {
                if {[llength $line] != 4} { error "$path: unexpected line in *RES: $line" }
                set a [spef_root parent [lindex $line 1]]
                set b [spef_root parent [lindex $line 2]]
                if {$a ne $b} { set parent($a) $b }
            }
        }
    }
    close $file
    if {!$nets} { error "$path: no *D_NET in the file" }
    return [concat $open [dict keys $pin_counts]]
}

proc spef_root {parents node} {
    upvar 1 $parents parent
    if {![info exists parent($node)]} {
        set parent($node) $node
        return $node
    }
    set root $node
    while {$parent($root) ne $root} { set root $parent($root) }
    while {$parent($node) ne $root} {
        set next $parent($node)
        set parent($node) $root
        set node $next
    }
    return $root
}
