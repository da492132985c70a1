# Pin order tables

set level $::env(PIN_LEVEL)
set database $::env(PIN_DB)
set output $::env(PIN_DOC)

proc fail {message} {
    puts "pin_tables: FAIL $message"
    exit 1
}

proc um {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

# Read the database
# The database carries its technology and every master, the lane among them, so no LEF is read.
# OpenROAD's read_db replaces any library read before it.
if {![file readable $database]} {
    fail "$level has no database $database"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
    fail "$database does not hold $level"
}
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
puts "pin_tables: $level from $database, outline $die_width x $die_height um"

# Sort every port onto its edge
set edges {left bottom right top}
foreach edge $edges {
    set rows($edge) {}
}
set supply_rows {}
set signal_pins 0
set faults 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }

    if {[$bterm getSigType] in {POWER GROUND}} {
        if {[llength $boxes] == 0} {
            puts "pin_tables: supply pin $name has no shape"
            incr faults
        }
        foreach box $boxes {
            lappend supply_rows [list $name [[$box getTechLayer] getName] [expr {[$box xMin] - [$die xMin]}] \
                [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
        }
        continue
    }

    incr signal_pins
    if {[llength $boxes] == 0} {
        puts "pin_tables: pin $name has no shape"
        incr faults
        continue
    }
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]

    # Find the edges that the pin touches
    set touched {}
    if {$x0 == [$die xMin]} {
        lappend touched left
    }
    if {$y0 == [$die yMin]} {
        lappend touched bottom
    }
    if {$x1 == [$die xMax]} {
        lappend touched right
    }
    if {$y1 == [$die yMax]} {
        lappend touched top
    }
    if {[llength $touched] != 1} {
        puts "pin_tables: pin $name at ([um $x0] [um $y0]) ([um $x1] [um $y1]) touches [llength $touched] edges ($touched)"
        incr faults
        continue
    }
    set direction [string tolower [$bterm getIoType]]
    lappend rows($touched) [list $name $direction [join $layers ,] $touched \
        [expr {($x0 + $x1) / 2.0 - [$die xMin]}] [expr {($y0 + $y1) / 2.0 - [$die yMin]}]]
}

# Order the pins along each edge
# Bottom and top run from left to right, left and right from bottom to top.
set placed 0
foreach edge $edges {
    set key [expr {$edge in {bottom top} ? 4 : 5}]
    set rows($edge) [lsort -real -index $key [lsort -dictionary -index 0 $rows($edge)]]
    incr placed [llength $rows($edge)]
    puts "pin_tables: $level $edge edge, [llength $rows($edge)] pins"
}

# Check the counts
set positions {}
foreach edge $edges {
    foreach row $rows($edge) {
        lappend positions [join [lrange $row 2 end] " "]
    }
}
set overlaps [expr {[llength $positions] - [llength [lsort -unique $positions]]}]
if {$overlaps > 0} {
    puts "pin_tables: $overlaps pins share their layer and centre with another pin"
    incr faults
}
foreach net {VDD VSS} {
    if {[lsearch -exact -index 0 $supply_rows $net] < 0} {
        puts "pin_tables: no $net pin"
        incr faults
    }
}
if {$placed != $signal_pins} {
    puts "pin_tables: $placed of $signal_pins signal pins are on exactly one edge"
    incr faults
}
if {$faults > 0} {
    fail "$faults faults in $database, $output not written"
}

# Write a simple table
# Text is aligned left and numbers right, on their decimal point.
proc simple_table {header rows} {
    set widths [lmap column $header {string length $column}]
    foreach row $rows {
        set widths [lmap cell $row width $widths {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] " "]
    set lines [list $rule [join [lmap cell $header width $widths {format %-*s $width $cell}] " "] $rule]
    foreach row $rows {
        lappend lines [join [lmap cell $row width $widths {
            format [expr {[string is double -strict $cell] ? "%*s" : "%-*s"}] $width $cell
        }] " "]
    }
    lappend lines $rule
    return "[join [lmap line $lines {string trimright $line}] \n]\n"
}

# Compose the document
set summary {}
foreach edge $edges {
    set count [llength $rows($edge)]
    if {$count == 0} {
        lappend summary [list $edge 0 {} {} {}]
        continue
    }
    set layers [lsort -unique [lmap row $rows($edge) {lindex $row 2}]]
    set key [expr {$edge in {bottom top} ? 4 : 5}]
    set first [um [lindex $rows($edge) 0 $key]]
    set last [um [lindex $rows($edge) end $key]]
    lappend summary [list $edge $count [join $layers ,] $first $last]
}

set title "Pin order of $level"
set text ".. Generated by scripts/pin_tables.tcl from the final database of $level. Do not edit by hand,\n"
append text "   run make pin-tables instead.\n\n"
append text "$title\n[string repeat = [string length $title]]\n\n"
append text "The outline of ``$level`` is $die_width x $die_height um, with the origin at its lower left\n"
append text "corner in R0. A position is the centre of the pin shape in um. The $signal_pins signal pins are\n"
append text "listed edge by edge, from left to right along the bottom and top edges and from bottom to top\n"
append text "along the left and right edges.\n\n"
append text "Edges\n-----\n\n"
append text [simple_table {Edge Pins Layers {First (um)} {Last (um)}} $summary]
append text "\nSignal pins\n-----------\n\n"
set pin_rows {}
foreach edge $edges {
    foreach row $rows($edge) {
        lassign $row name direction layers side x y
        lappend pin_rows [list $name $direction $layers $side [um $x] [um $y]]
    }
}
append text [simple_table {Pin Direction Layer Edge {x (um)} {y (um)}} $pin_rows]
append text "\nSupply pins\n-----------\n\n"
append text "Each row is one shape of a supply pin, given by its lower left and upper right corners.\n\n"
set shape_rows {}
foreach row [lsort -index 0 [lsort -integer -index 3 [lsort -integer -index 2 $supply_rows]]] {
    lassign $row name layer x0 y0 x1 y1
    lappend shape_rows [list $name $layer [um $x0] [um $y0] [um $x1] [um $y1]]
}
append text [simple_table {Net Layer {x0 (um)} {y0 (um)} {x1 (um)} {y1 (um)}} $shape_rows]

# Write and read back the document
file mkdir [file dirname $output]
set channel [open $output.part w]
puts -nonewline $channel $text
close $channel
set channel [open $output.part]
set written 0
set section ""
while {[gets $channel line] >= 0} {
    if {$line in {"Signal pins" "Supply pins"}} {
        set section $line
    }
    if {$section eq "Signal pins" && [regexp {^\S+ +(input|output|inout) } $line]} {
        incr written
    }
}
close $channel
if {$written != $signal_pins} {
    file delete $output.part
    fail "$output.part holds $written of $signal_pins signal pins"
}
file rename -force $output.part $output
puts "pin_tables: wrote $output, $signal_pins signal pins and [llength $supply_rows] supply shapes"
