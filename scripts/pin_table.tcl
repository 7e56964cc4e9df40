# ============================================================================
# pin_table.tcl : pin tables of the integration notes
# ============================================================================

set db_file    $::env(STAGE_DB)
set table_file $::env(PIN_TABLE)

if {![file readable $db_file]} {
    puts "pin_table: FAIL, $db_file is not readable"
    exit 1
}
read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------

# A pin belongs to the die edge that its shape touches. A shape on no edge,
# or on two, fails the script, since the chip could not reach it as listed.
set failures {}
set pins {}
set supplies {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend failures "$name has an unplaced pin"
        }
        foreach box [$bpin getBoxes] {
            lappend boxes $box
        }
    }
    if {![llength $boxes]} {
        lappend failures "$name has no pin shape"
        continue
    }

    if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend supplies $name {*}$boxes
        continue
    }
    if {[llength $boxes] != 1} {
        lappend failures "$name has [llength $boxes] pin shapes"
        continue
    }

    set box [lindex $boxes 0]
    set edges {}
    if {[$box xMin] == [$die xMin]} { lappend edges west }
    if {[$box xMax] == [$die xMax]} { lappend edges east }
    if {[$box yMin] == [$die yMin]} { lappend edges south }
    if {[$box yMax] == [$die yMax]} { lappend edges north }
    if {[llength $edges] != 1} {
        lappend failures "$name at ([um [$box xMin]], [um [$box yMin]]) lies on [expr {[llength $edges] ? [join $edges { and }] : {no edge}}]"
        continue
    }
    set edge [lindex $edges 0]

    # Position along the edge: y on the west and east edges, x on the others.
    if {$edge in {west east}} {
        set position [expr {([$box yMin] + [$box yMax]) / 2.0}]
    } else {
        set position [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
    set size "[um [$box getDX]] x [um [$box getDY]]"
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]

    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
        set key [list $edge [[$box getTechLayer] getName] $base $direction $size]
    } else {
        set key [list $edge [[$box getTechLayer] getName] $name $direction $size]
        set bit ""
    }
    dict lappend pins $key [list $bit $position]
}

# ----------------------------------------------------------------------------
# Rows by edge and layer
# ----------------------------------------------------------------------------

# A bus takes one row for each run of contiguous bits on one edge and layer.
set rows {}
set pin_count 0
dict for {key members} $pins {
    lassign $key edge layer base direction size
    set runs {}
    if {[lindex $members 0 0] eq ""} {
        lappend runs $members
    } else {
        set run {}
        foreach member [lsort -integer -index 0 $members] {
            if {[llength $run] && [lindex $member 0] != [lindex $run end 0] + 1} {
                lappend runs $run
                set run {}
            }
            lappend run $member
        }
        lappend runs $run
    }
    foreach run $runs {
        set low  [lindex $run 0 0]
        set high [lindex $run end 0]
        if {$low eq ""} {
            set label $base
        } elseif {$low == $high} {
            set label "$base\[$low\]"
        } else {
            set label "$base\[$high:$low\]"
        }
        set positions [lmap member $run {lindex $member 1}]
        set first [tcl::mathfunc::min {*}$positions]
        set last  [tcl::mathfunc::max {*}$positions]
        if {$first == $last} {
            set span [um $first]
        } else {
            set span "[um $first] to [um $last]"
        }
        # Bit order along the edge, from the lower coordinate up
        set by_position [lmap member [lsort -real -index 1 $run] {lindex $member 0}]
        if {[llength $run] == 1} {
            set bit_order single
        } elseif {$by_position eq [lmap member $run {lindex $member 0}]} {
            set bit_order "low bit first"
        } elseif {$by_position eq [lreverse [lmap member $run {lindex $member 0}]]} {
            set bit_order "high bit first"
        } else {
            set bit_order mixed
        }
        set order [lsearch {west east south north} $edge]
        lappend rows [list $order $layer $first $edge $layer "``$label``" $direction [llength $run] $span $bit_order $size]
        incr pin_count [llength $run]
    }
}
set rows [lsort -integer -index 0 [lsort -index 1 [lsort -real -index 2 $rows]]]

# ----------------------------------------------------------------------------
# Supply straps
# ----------------------------------------------------------------------------

set straps {}
dict for {net boxes} $supplies {
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    set widths [lsort -unique [lmap box $boxes {expr {min([$box getDX], [$box getDY])}}]]
    set upright [expr {[[lindex $boxes 0] getDY] > [[lindex $boxes 0] getDX]}]
    if {[llength $layers] != 1 || [llength $widths] != 1} {
        lappend failures "$net pins are not straps of one layer and width"
        continue
    }
    if {$upright} {
        set centers [lsort -real [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2.0}}]]
        set from [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set to   [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
        set axis "y [um $from] to [um $to]"
        set along x
    } else {
        set centers [lsort -real [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2.0}}]]
        set from [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set to   [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
        set axis "x [um $from] to [um $to]"
        set along y
    }
    set pitches {}
    for {set index 1} {$index < [llength $centers]} {incr index} {
        lappend pitches [um [expr {[lindex $centers $index] - [lindex $centers [expr {$index - 1}]]}]]
    }
    set pitches [lsort -unique $pitches]
    if {[llength $pitches] == 1} {
        set pitch [lindex $pitches 0]
    } else {
        set pitch uneven
    }
    lappend straps [list "``$net``" [lindex $layers 0] [llength $boxes] [um [lindex $widths 0]] $pitch \
        "$along [um [lindex $centers 0]] to [um [lindex $centers end]]" $axis]
}
set straps [lsort -index 0 $straps]

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc simple_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [linsert $rows 0 $header] {
        lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
        if {[llength $lines] == 2} {
            lappend lines $rule
        }
    }
    lappend lines $rule
    return [join $lines \n]
}

set signal_count [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$pin_count != $signal_count} {
    lappend failures "$pin_count of $signal_count signal ports reached the table"
}
if {![llength $straps]} {
    lappend failures "no supply pins"
}
foreach failure $failures {
    puts "FAIL pin_table: $failure"
}
if {[llength $failures]} {
    puts "pin_table: FAIL, [llength $failures] faults in $db_file"
    exit 1
}

set signal_table [simple_table {edge layer port dir pins "position (um)" "bit order" "pin (um)"} \
    [lmap row $rows {lrange $row 3 end}]]
set supply_table [simple_table {net layer straps "width (um)" "pitch (um)" centers extent} $straps]

set channel [open $table_file w]
puts $channel ".. signal pins of $db_file\n\n$signal_table\n\n.. supply pins of $db_file\n\n$supply_table"
close $channel

puts "pin_table: PASS, $pin_count signal pins in [llength $rows] rows and [llength $straps] supply nets of $db_file, written to $table_file"
