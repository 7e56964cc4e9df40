# ============================================================================
# drop_trace.tcl : static drop near its worst point, by grid element
# ============================================================================

# Reads the sign-off drop map of one supply (instance terminal voltages) and
# the final database, and reports what lies around the worst point: the
# cells, the row segment, the nearest straps of each layer, the drop in
# rings around it and the drop at each SRAM's supply pin. A diagnosis aid,
# not a check.

set db_file  $::env(STAGE_DB)
set map_file $::env(DROP_MAP)
set net_name $::env(SUPPLY)
set volts    $::env(SUPPLY_VOLTS)

foreach file [list $db_file $map_file] {
    if {![file readable $file]} {
        puts "drop_trace: FAIL, $file is not readable"
        exit 1
    }
}
read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------

set net [$block findNet $net_name]
if {$net eq "NULL"} {
    puts "drop_trace: FAIL, no net $net_name"
    exit 1
}
set ground [expr {[$net getSigType] eq "GROUND"}]
set nodes {}
set channel [open $map_file]
gets $channel header
if {$header ne "Instance,Terminal,Layer,X location,Y location,Voltage"} {
    puts "drop_trace: FAIL, unexpected header in $map_file: $header"
    exit 1
}
while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 6} {
        puts "drop_trace: FAIL, unparsed line in $map_file: $line"
        exit 1
    }
    lassign $fields inst terminal layer x y voltage
    set drop [expr {$ground ? $voltage : $volts - $voltage}]
    lappend nodes [list $inst $layer $x $y $drop]
}
close $channel
if {![llength $nodes]} {
    puts "drop_trace: FAIL, no nodes in $map_file"
    exit 1
}
set nodes [lsort -real -decreasing -index 4 $nodes]
lassign [lindex $nodes 0] worst_inst worst_layer worst_x worst_y worst_drop
puts [format "worst drop %.3f mV (%.3f%% of %.2f V) at %s, (%.3f, %.3f) um" \
    [expr {$worst_drop * 1e3}] [expr {100 * $worst_drop / $volts}] $volts $worst_inst $worst_x $worst_y]

# ----------------------------------------------------------------------------
# Cells at the worst point
# ----------------------------------------------------------------------------

puts "\nten worst terminals"
foreach node [lrange $nodes 0 9] {
    lassign $node inst layer x y drop
    set object [$block findInst $inst]
    set master [expr {$object eq "NULL" ? "?" : [[$object getMaster] getName]}]
    puts [format "  %-50s %-24s (%8.3f, %8.3f)  %.3f mV" $inst $master $x $y [expr {$drop * 1e3}]]
}

# ----------------------------------------------------------------------------
# Drop in rings around the worst point
# ----------------------------------------------------------------------------

puts "\nterminals by distance from the worst point"
foreach {inner outer} {0 1 1 2 2 5 5 10 10 20 20 40} {
    set drops {}
    foreach node $nodes {
        lassign $node inst layer x y drop
        set distance [expr {hypot($x - $worst_x, $y - $worst_y)}]
        if {$distance >= $inner && $distance < $outer} {
            lappend drops $drop
        }
    }
    if {[llength $drops]} {
        set drops [lsort -real $drops]
        puts [format "  %4s to %4s um  %6d terminals  least %.3f  median %.3f  most %.3f mV" $inner $outer [llength $drops] \
            [expr {[lindex $drops 0] * 1e3}] [expr {[lindex $drops [expr {[llength $drops] / 2}]] * 1e3}] [expr {[lindex $drops end] * 1e3}]]
    }
}

# ----------------------------------------------------------------------------
# SRAM supply pins
# ----------------------------------------------------------------------------

puts "\nSRAM supply pins"
foreach node $nodes {
    lassign $node inst layer x y drop
    set object [$block findInst $inst]
    if {$object ne "NULL" && [[$object getMaster] isBlock]} {
        puts [format "  %-62s (%8.3f, %8.3f)  %.3f mV" $inst $x $y [expr {$drop * 1e3}]]
    }
}

# ----------------------------------------------------------------------------
# Row segment and straps at the worst point
# ----------------------------------------------------------------------------

set point_x [expr {round($worst_x * $dbu)}]
set point_y [expr {round($worst_y * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $point_x && $point_x <= [$box xMax] && [$box yMin] <= $point_y && $point_y <= [$box yMax]} {
        puts [format "\nrow %s from x %.3f to %.3f um, y %.3f to %.3f um" [$row getName] \
            [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
            [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}

set nearest [dict create]
foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
            continue
        }
        set layer [[$sbox getTechLayer] getName]
        if {$layer in {M1 M2}} {
            continue
        }
        set upright [expr {[$sbox getDY] > [$sbox getDX]}]
        if {$upright} {
            if {[$sbox yMin] > $point_y || [$sbox yMax] < $point_y} continue
            set offset [expr {(([$sbox xMin] + [$sbox xMax]) / 2.0 - $point_x) / $dbu}]
        } else {
            if {[$sbox xMin] > $point_x || [$sbox xMax] < $point_x} continue
            set offset [expr {(([$sbox yMin] + [$sbox yMax]) / 2.0 - $point_y) / $dbu}]
        }
        set side [expr {$offset < 0 ? "below" : "above"}]
        if {![dict exists $nearest $layer $side] || abs($offset) < abs([dict get $nearest $layer $side])} {
            dict set nearest $layer $side $offset
        }
    }
}
puts "\nnearest $net_name straps crossing the worst point (offset of the strap's centre line, um)"
foreach layer [lsort [dict keys $nearest]] {
    set line "  $layer"
    foreach side {below above} {
        if {[dict exists $nearest $layer $side]} {
            append line [format "  %s %+.3f" [expr {$side eq "below" ? "west/south" : "east/north"}] [dict get $nearest $layer $side]]
        }
    }
    puts $line
}
puts "drop_trace: done, [llength $nodes] terminals of $map_file"
