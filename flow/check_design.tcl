source [file join [file dirname [info script]] setup.tcl]

set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "2_floorplan.odb"}]
set constraints [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project_dir/constraints/tansy_dpd_$mode.sdc"}]
set failures {}

define_corners {*}[dict keys $corner_libraries]
dict for {corner libraries} $corner_libraries {
    foreach library $libraries { read_liberty -corner $corner $library }
}
read_db $build_dir/$database
set block [ord::get_db_block]

# CONSTRAINTS
# Any warning while the SDC is read, such as a name that matches nothing, fails.
set ::scan_enable_free [expr {$mode eq "func"}]
utl::teeStringBegin
if {[catch {read_sdc $constraints} message]} { lappend failures "$mode constraints: $message" }
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[regexp {WARNING|ERROR} $line]} { lappend failures "$mode constraints: $line" }
}

# Every endpoint is timed and every register clocked. The scan inputs of the flops stay open until
# the chains are stitched, and the first stages behind the asynchronous resets are bounded by
# set_max_delay alone, so those endpoints are counted apart. Only the asynchronous resets may lack
# an input delay.
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set messages [utl::redirectStringEnd]
set open_scan_pins 0
set bounded_pins 0
set section ""
foreach line [split $messages "\n"] {
    if {[regexp {^Warning: (.*)$} $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "*unconstrained endpoints*" $section]} {
        set pin [sta::find_pin $name]
        if {$pin ne "" && [regexp {/SC[DE]$} $name] && [$pin net] eq "NULL"} {
            incr open_scan_pins
            continue
        }
        if {$pin ne "" && [llength [find_timing_paths -to $pin -path_delay max]]} {
            incr bounded_pins
            continue
        }
    }
    lappend failures "$mode check_setup: $section $name"
}
puts "scan inputs awaiting their chains: $open_scan_pins"
puts "endpoints bounded by set_max_delay alone: $bounded_pins"

utl::redirectStringBegin
check_setup -verbose -no_input_delay
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning:* $name]} continue
    if {$name ni {rst_n fab_rst_n}} { lappend failures "$mode input $name has no input delay" }
}

# MACROS
# Placed and locked, inside the core, on the manufacturing grid, and clear of each other.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
if {[llength $macros] != 8} { lappend failures "[llength $macros] macros, expected 8" }
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "$name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend failures "$name is off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "$name overlaps [$other getName]"
        }
    }
}

# SUPPLY
# Every cell and macro supply pin is on VDD or VSS, both nets reach their TopMetal1 pins, and every
# upright supply pin of each SRAM has a via to the Metal5 straps above it.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} { lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} { lappend failures "$net grid: $message" }
}

set via4 {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getBlockVia] }
            if {![string match via4_5* [$via getName]]} continue
            dict lappend via4 $net [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
}
foreach inst $macros {
    lassign [$inst getOrigin] origin_x origin_y
    set flip_x [expr {[$inst getOrient] in {MY R180} ? -1 : 1}]
    set flip_y [expr {[$inst getOrient] in {MX R180} ? -1 : 1}]
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend failures "[$inst getName] is turned [$inst getOrient]" }
    foreach mterm [[$inst getMaster] getMTerms] {
        set kind [$mterm getSigType]
        if {$kind ni {POWER GROUND}} continue
        set net [expr {$kind eq "POWER" ? "VDD" : "VSS"}]
        set pins 0
        set connected 0
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                if {[[$shape getTechLayer] getName] ne "Metal4"} continue
                set xs [list [expr {$origin_x + $flip_x * [$shape xMin]}] [expr {$origin_x + $flip_x * [$shape xMax]}]]
                set ys [list [expr {$origin_y + $flip_y * [$shape yMin]}] [expr {$origin_y + $flip_y * [$shape yMax]}]]
                set left [tcl::mathfunc::min {*}$xs]
                set right [tcl::mathfunc::max {*}$xs]
                set bottom [tcl::mathfunc::min {*}$ys]
                set top [tcl::mathfunc::max {*}$ys]
                incr pins
                foreach via [dict get $via4 $net] {
                    lassign $via x0 y0 x1 y1
                    if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} {
                        incr connected
                        break
                    }
                }
            }
        }
        puts [format "%-45s %-10s %2d of %2d pins on the grid" [$inst getName] [$mterm getName] $connected $pins]
        if {$connected != $pins} { lappend failures "[$inst getName]/[$mterm getName]: [expr {$pins - $connected}] pins off the grid" }
    }
}

# VERDICT
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "design check failed in mode $mode: [llength $failures] faults"
    exit 1
}
puts "design check passed in mode $mode"
