# ============================================================================
# spares.tcl : spare cell islands for metal-only ECOs
# ============================================================================

source [file dirname [info script]]/clock_trace.tcl

# The placeable area as row boxes in dbu
proc spare_rows {block} {
    set boxes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

# Nearest point of the rows to (x, y), kept inset from the row ends
proc spare_snap {boxes x y inset} {
    set best {}
    foreach box $boxes {
        lassign $box lx ly ux uy
        set margin [expr {min($inset, ($ux - $lx) / 2)}]
        set px [expr {max($lx + $margin, min($ux - $margin, $x))}]
        set py [expr {max($ly, min($uy, $y))}]
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $px $py]
        }
    }
    return [lrange $best 1 2]
}

# Farthest row point from every island, sampled every 1 um along every
# fourth row: {distance_um x y}
proc spare_reach {boxes islands dbu} {
    set worst {0.0 0 0}
    set row 0
    foreach box [lsort -integer -index 1 $boxes] {
        lassign $box lx ly ux uy
        if {[incr row] % 4} {
            continue
        }
        set y [expr {($ly + $uy) / 2}]
        for {set x $lx} {$x <= $ux} {incr x $dbu} {
            set nearest 1e18
            foreach island $islands {
                set distance [expr {hypot($x - [lindex $island 0], $y - [lindex $island 1])}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            if {$nearest / $dbu > [lindex $worst 0]} {
                set worst [list [expr {$nearest / $dbu}] $x $y]
            }
        }
    }
    return $worst
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------

proc spares_insert {} {
    global spare_pitch spare_mix spare_dense_units spare_dense_share spare_pclk_flops \
        spare_tie_high_prefixes tie_high tie_low spare_flop_master spare_reach_limit
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set boxes [spare_rows $block]
    set pitch [expr {round($spare_pitch * $dbu)}]
    set inset [expr {round(4.0 * $dbu)}]

    # Grid points at the middle of equal tiles, each snapped into the rows
    set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
    set rows    [expr {int(ceil(double([$core dy]) / $pitch))}]
    set tile_x  [expr {double([$core dx]) / $columns}]
    set tile_y  [expr {double([$core dy]) / $rows}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {round([$core xMin] + ($column + 0.5) * $tile_x)}]
            set y [expr {round([$core yMin] + ($row + 0.5) * $tile_y)}]
            lassign [spare_snap $boxes $x $y $inset] px py
            set kept 1
            foreach point $points {
                if {hypot($px - [lindex $point 0], $py - [lindex $point 1]) < $pitch / 2} {
                    set kept 0
                }
            }
            if {$kept} {
                lappend points [list $px $py $x $y]
            }
        }
    }

    # Registers keep their unit's name, so the share of lane and selection
    # registers in a tile marks where most of the logic is.
    set registers {}
    set pclk_registers {}
    foreach inst [$block getInsts] {
        if {![regexp {^SDF} [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set dense 0
        foreach unit $spare_dense_units {
            if {[string match $unit [$inst getName]]} {
                set dense 1
            }
        }
        lappend registers [list $x $y $dense]
        if {[string match u_register_file.* [$inst getName]] && [clock_port [[$inst findITerm CLK] getNet]] eq "pclk"} {
            lappend pclk_registers [list $x $y]
        }
    }

    set islands {}
    foreach point $points {
        lassign $point px py x y
        set total 0
        set dense 0
        foreach register $registers {
            if {abs([lindex $register 0] - $px) <= $tile_x / 2 && abs([lindex $register 1] - $py) <= $tile_y / 2} {
                incr total
                incr dense [lindex $register 2]
            }
        }
        set kind [expr {$total > 0 && double($dense) / $total >= $spare_dense_share ? "dense" : "standard"}]
        lappend islands [list $px $py $kind]
    }

    # The pclk flops stand beside the APB side of the register file
    set sum_x 0.0
    set sum_y 0.0
    foreach register $pclk_registers {
        set sum_x [expr {$sum_x + [lindex $register 0]}]
        set sum_y [expr {$sum_y + [lindex $register 1]}]
    }
    if {![llength $pclk_registers]} {
        error "spares: no pclk register of the register file found"
    }
    lassign [spare_snap $boxes [expr {round($sum_x / [llength $pclk_registers])}] \
        [expr {round($sum_y / [llength $pclk_registers])}] $inset] px py
    lappend islands [list $px $py pclk]

    # Row points beyond the reach of the grid's islands (pin channels
    # between macros, row ends beside a macro) get an island of their own,
    # farthest first.
    for {set added 0} {$added < 20} {incr added} {
        lassign [spare_reach $boxes $islands $dbu] reach x y
        if {$reach <= $spare_reach_limit} {
            break
        }
        lassign [spare_snap $boxes $x $y $inset] px py
        lappend islands [list $px $py standard]
        utl::report [format "Spares: island added at (%.1f, %.1f) um for a row point %.1f um away" \
            [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] $reach]
    }
    utl::report [format "Spares: %d islands on a %.1f x %.1f um grid, every row point within %.1f um of one" \
        [llength $islands] [expr {$tile_x / $dbu}] [expr {$tile_y / $dbu}] $reach]
    if {$reach > $spare_reach_limit} {
        error [format "spares: a row point at (%.1f, %.1f) um lies %.1f um from the nearest island" \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $reach]
    }

    # ------------------------------------------------------------------------
    # Cells
    # ------------------------------------------------------------------------

    set scan_enable [[$block findBTerm scan_en] getNet]
    set created {}
    set counts {}
    set index 0
    foreach island $islands {
        lassign $island px py kind
        set tag [format "i%02d" $index]

        set ties {}
        foreach {role tie} [list high $tie_high low $tie_low] {
            lassign $tie cell port
            set inst [odb::dbInst_create $block [$db findMaster $cell] "spare_${tag}_[regsub {_ASAP7_.*} $cell {}]"]
            set net  [odb::dbNet_create $block "spare_${tag}_tie_$role"]
            [$inst findITerm $port] connect $net
            dict set ties $role $net
            lappend created [list $inst $tag tie_$role -]
        }

        foreach {cell count} [dict get $spare_mix $kind] {
            set master [$db findMaster $cell]
            if {$master eq "NULL"} {
                error "spares: no master $cell"
            }
            set base [regsub {_ASAP7_.*} $cell {}]
            for {set copy 0} {$copy < $count} {incr copy} {
                set inst [odb::dbInst_create $block $master "spare_${tag}_${base}_$copy"]
                if {$cell eq $spare_flop_master} {
                    set clock [expr {$kind eq "pclk" ? "pclk" : "clk"}]
                    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
                    [$inst findITerm D]   connect [dict get $ties low]
                    [$inst findITerm SE]  connect $scan_enable
                    lappend created [list $inst $tag flop $clock]
                    continue
                }
                set level low
                foreach prefix $spare_tie_high_prefixes {
                    if {[string match $prefix* $base]} {
                        set level high
                    }
                }
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect [dict get $ties $level]
                    }
                }
                lappend created [list $inst $tag logic -]
            }
        }

        # Rows of about 6 um around the island point, legalized later
        set x [expr {$px - 3000}]
        set y $py
        foreach entry $created {
            lassign $entry inst inst_tag
            if {$inst_tag ne $tag} {
                continue
            }
            set width [[$inst getMaster] getWidth]
            if {$x + $width > $px + 3000} {
                set x [expr {$px - 3000}]
                incr y 270
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x $width
        }
        dict incr counts $kind
        incr index
    }

    # Power pins join the grid before the cells become untouchable
    global_connect
    foreach entry $created {
        lassign $entry inst tag role
        if {$role ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [$block getNets] {
        if {[string match spare_*_tie_* [$net getName]]} {
            $net setDoNotTouch 1
        }
    }

    set ::spare_cells $created
    set ::spare_islands $islands
    utl::report "Spares: [llength $created] cells in [dict get $counts standard] standard, [dict get $counts dense] dense and [dict get $counts pclk] pclk islands"
}

# ----------------------------------------------------------------------------
# Fixing and map
# ----------------------------------------------------------------------------

# After legalization the spares are fixed where they stand, so that no
# later stage moves them, and their places are written as the spare map.
proc spares_fix {map_file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set handle [open $map_file w]
    puts $handle "# Spare map of v0f, generated by flow/spares.tcl at the placement stage"
    puts $handle "# island ID X_UM Y_UM KIND"
    puts $handle "# spare INSTANCE CELL ISLAND X_UM Y_UM ORIENTATION ROLE CLOCK"
    set index 0
    foreach island $::spare_islands {
        lassign $island px py kind
        puts $handle [format "island i%02d %.3f %.3f %s" $index [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] $kind]
        incr index
    }
    foreach entry $::spare_cells {
        lassign $entry inst tag role clock
        $inst setPlacementStatus FIRM
        lassign [$inst getLocation] x y
        puts $handle [format "spare %s %s %s %.3f %.3f %s %s %s" [$inst getName] [[$inst getMaster] getName] $tag \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] $role $clock]
    }
    close $handle
    utl::report "Spares: [llength $::spare_cells] cells fixed, map in $map_file"
}
