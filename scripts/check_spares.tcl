# ============================================================================
# check_spares.tcl : spare cell islands against the spare map
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

set db_file  $::env(STAGE_DB)
set map_file $::env(SPARE_MAP)

set failures {}

proc fail {message} {
    global failures
    lappend failures $message
}

proc verdict {summary} {
    global failures db_file map_file
    foreach failure [lrange $failures 0 99] {
        puts "FAIL spares: $failure"
    }
    if {[llength $failures] > 100} {
        puts "FAIL spares: [expr {[llength $failures] - 100}] more faults not listed"
    }
    if {[llength $failures]} {
        puts "check_spares: FAIL, [llength $failures] faults in $db_file against $map_file"
        exit 1
    }
    puts "check_spares: PASS, $summary, in $db_file as $map_file lists"
    exit 0
}

foreach file [list $db_file $map_file] {
    if {![file readable $file]} {
        fail "$file is not readable"
    }
}
if {[llength $failures]} {
    verdict ""
}

read_db $db_file
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [format "%.3f" [expr {double($value) / $dbu}]]
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------

set number_pattern {-?[0-9]+(?:\.[0-9]+)?}
set island_pattern "^island\\s+(i\[0-9\]+)\\s+($number_pattern)\\s+($number_pattern)\\s+(\\S+)\\s*$"
set spare_pattern  "^spare\\s+(\\S+)\\s+(\\S+)\\s+(i\[0-9\]+)\\s+($number_pattern)\\s+($number_pattern)\\s+(\\S+)\\s+(logic|flop|tie_high|tie_low)\\s+(clk|pclk|-)\\s*$"
set used_pattern   {^used\s+(\S+)\s+([^\s/]+)\s*$}
set orientations   {R0 R90 R180 R270 MX MY MXR90 MYR90}

set islands    {}
set spares     {}
set used_lines {}
set line_number 0
set handle [open $map_file]
while {[gets $handle line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#.*)?$} $line]} {
        continue
    }
    if {[regexp $island_pattern $line -> island x y kind]} {
        if {![dict exists $spare_mix $kind]} {
            fail "map line $line_number: island $island is of kind $kind, which the plan does not have"
        } elseif {[dict exists $islands $island]} {
            fail "map line $line_number: island $island is listed twice"
        } else {
            dict set islands $island [list [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $kind]
        }
    } elseif {[regexp $spare_pattern $line -> name cell island x y orient role clock]
              && [lsearch -exact $orientations $orient] >= 0} {
        if {[dict exists $spares $name]} {
            fail "map line $line_number: spare $name is listed twice"
        } else {
            dict set spares $name [list $cell $island [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient $role $clock]
        }
    } elseif {[regexp $used_pattern $line -> name patch]} {
        lappend used_lines [list $line_number $name $patch]
    } elseif {[regexp {^used(\s|$)} $line]} {
        fail "map line $line_number is no 'used INSTANCE PATCH' line: $line"
    } else {
        fail "map line $line_number is not understood: $line"
    }
}
close $handle

# Spares released by a patch. A used line may stand anywhere in the map, so
# it is matched once every spare line is read.
set used {}
foreach entry $used_lines {
    lassign $entry line_number name patch
    if {![dict exists $spares $name]} {
        fail "map line $line_number: used spare $name is not listed as a spare"
    } elseif {[dict exists $used $name]} {
        fail "map line $line_number: spare $name is marked used twice, first on line [lindex [dict get $used $name] 1]"
    } elseif {[lindex [dict get $spares $name] 5] ni {logic flop}} {
        fail "map line $line_number: spare $name is a tie cell, which no patch can release"
    } else {
        dict set used $name [list $patch $line_number]
    }
}

if {[dict size $islands] == 0 || [dict size $spares] == 0} {
    fail "$map_file lists [dict size $islands] islands and [dict size $spares] spares"
    verdict ""
}

# ----------------------------------------------------------------------------
# Mix of each island
# ----------------------------------------------------------------------------

set tie_high_master [lindex $tie_high 0]
set tie_low_master  [lindex $tie_low 0]

set held {}
dict for {island entry} $islands {
    dict set held $island {cells {} tie_high {} tie_low {}}
}
dict for {name entry} $spares {
    lassign $entry cell island x y orient role clock
    if {![dict exists $islands $island]} {
        fail "spare $name belongs to island $island, which the map does not list"
        continue
    }
    set kind [lindex [dict get $islands $island] 2]
    set wanted_clock [expr {$kind eq "pclk" ? "pclk" : "clk"}]
    switch $role {
        tie_high {set good [expr {$cell eq $tie_high_master && $clock eq "-"}]}
        tie_low  {set good [expr {$cell eq $tie_low_master && $clock eq "-"}]}
        flop     {set good [expr {$cell eq $spare_flop_master && $clock eq $wanted_clock}]}
        default  {set good [expr {$cell ne $spare_flop_master && $clock eq "-"}]}
    }
    if {!$good} {
        fail "spare $name is listed as $role $cell on clock $clock in a $kind island"
    }
    if {$role in {tie_high tie_low}} {
        dict set held $island $role [concat [dict get $held $island $role] [list $name]]
    } else {
        set cells [dict get $held $island cells]
        dict incr cells $cell
        dict set held $island cells $cells
    }
}

set planned_count 0
dict for {island entry} $islands {
    set kind [lindex $entry 2]
    set plan [dict create {*}[dict get $spare_mix $kind]]
    set cells [dict get $held $island cells]
    incr planned_count 2
    foreach count [dict values $plan] {
        incr planned_count $count
    }
    set differences {}
    foreach cell [lsort -unique [concat [dict keys $plan] [dict keys $cells]]] {
        set want [expr {[dict exists $plan $cell] ? [dict get $plan $cell] : 0}]
        set have [expr {[dict exists $cells $cell] ? [dict get $cells $cell] : 0}]
        if {$want != $have} {
            lappend differences "$cell $have (plan $want)"
        }
    }
    if {[llength $differences]} {
        fail "island $island ($kind) differs from the plan's mix: [join $differences {, }]"
    }
    foreach role {tie_high tie_low} {
        set ties [dict get $held $island $role]
        if {[llength $ties] != 1} {
            fail "island $island has [llength $ties] $role cells, expected one"
        }
    }
}
if {[dict size $spares] != $planned_count} {
    fail "the map lists [dict size $spares] spares, the plan for its [dict size $islands] islands has $planned_count"
}

# ----------------------------------------------------------------------------
# Presence and placement
# ----------------------------------------------------------------------------

set present {}
dict for {name entry} $spares {
    lassign $entry cell island x y orient role clock
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        fail "spare $name ($role $cell, island $island) is not in the database"
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master ne $cell} {
        fail "spare $name is a $master, the map says $cell"
    }
    lassign [$inst getLocation] inst_x inst_y
    if {$inst_x != $x || $inst_y != $y} {
        fail "spare $name stands at ([um $inst_x], [um $inst_y]) um, the map says ([um $x], [um $y]) um"
    }
    if {[$inst getOrient] ne $orient} {
        fail "spare $name is oriented [$inst getOrient], the map says $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "spare $name is [$inst getPlacementStatus], not FIRM or LOCKED"
    }
    dict set present $name $inst
}

# Instances named like a spare but missing from the map
set unlisted {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_i[0-9]+_} [$inst getName]] && ![dict exists $spares [$inst getName]]} {
        lappend unlisted [$inst getName]
    }
}
if {[llength $unlisted]} {
    fail "[llength $unlisted] spare instances in the database are not in the map: [join [lrange $unlisted 0 4] {, }]"
}

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Island of a spare instance, or an empty string
proc spare_island {inst} {
    global spares
    set name [$inst getName]
    if {[dict exists $spares $name]} {
        return [lindex [dict get $spares $name] 1]
    }
    return ""
}

set tie_nets {}
dict for {island entry} $held {
    foreach role {tie_high tie_low} tie [list $tie_high $tie_low] {
        set name [lindex [dict get $entry $role] 0]
        if {$name eq "" || ![dict exists $present $name]} {
            continue
        }
        set inst [dict get $present $name]
        set pin [$inst findITerm [lindex $tie 1]]
        if {![$inst isDoNotTouch]} {
            fail "tie cell $name is not dont_touch"
        }
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            fail "tie cell $name drives no net"
            continue
        }
        set net [$pin getNet]
        dict set tie_nets $island $role $net
        if {[$net getName] ne "spare_${island}_$role"} {
            fail "tie cell $name drives [$net getName], expected spare_${island}_$role"
        }
        if {![$net isDoNotTouch]} {
            fail "tie net [$net getName] is not dont_touch"
        }
        foreach bterm [$net getBTerms] {
            fail "tie net [$net getName] reaches port [$bterm getName]"
        }
        foreach iterm [$net getITerms] {
            if {$iterm eq $pin} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                fail "tie net [$net getName] has a second driver [pin_name $iterm]"
            } elseif {[spare_island [$iterm getInst]] ne $island} {
                fail "tie net [$net getName] loads [pin_name $iterm], which is no spare of island $island"
            }
        }
    }
}

proc tie_net {island role} {
    global tie_nets
    if {[dict exists $tie_nets $island $role]} {
        return [dict get $tie_nets $island $role]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Logic spares
# ----------------------------------------------------------------------------

dict for {name inst} $present {
    lassign [dict get $spares $name] cell island x y orient role clock
    if {$role ne "logic" || [dict exists $used $name]} {
        continue
    }
    if {![$inst isDoNotTouch]} {
        fail "logic spare $name is not dont_touch"
    }
    set level low
    foreach prefix $spare_tie_high_prefixes {
        if {[string match $prefix* $cell]} {
            set level high
        }
    }
    set high [tie_net $island tie_high]
    set low  [tie_net $island tie_low]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                fail "logic spare input [pin_name $iterm] is unconnected"
            } elseif {$net ne $high && $net ne $low} {
                fail "logic spare input [pin_name $iterm] is on [$net getName], no tie net of island $island"
            } elseif {$net ne [tie_net $island tie_$level]} {
                fail "logic spare input [pin_name $iterm] is on [$net getName], the plan ties a $cell $level"
            }
        } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
            set loads {}
            foreach other [$net getITerms] {
                if {$other ne $iterm} {
                    lappend loads [pin_name $other]
                }
            }
            foreach bterm [$net getBTerms] {
                lappend loads "port [$bterm getName]"
            }
            if {[llength $loads]} {
                fail "logic spare output [pin_name $iterm] drives [$net getName] with [llength $loads] loads: [join [lrange $loads 0 4] {, }]"
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------

# The clock port behind a clock pin, through tree buffers (A) and clock
# gates (CLK): {port NAME} or {stop DESCRIPTION}
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list stop "no net"]
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return [list stop "undriven net [$net getName]"]
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^BUF} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return [list stop "[pin_name $driver] ($master)"]
        }
    }
    return [list stop "more than 64 tree levels"]
}

# Every load behind an output, through buffers and inverters: scan inputs
# and scan_out ports go to sinks, anything else to others.
proc scan_loads {iterm} {
    set sinks  {}
    set others {}
    set pending [list [$iterm getNet]]
    set visited {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
                lappend sinks "port [$bterm getName]"
            } else {
                lappend others "port [$bterm getName]"
            }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set inst   [$load getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB|INV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[regexp {^SDF[HL]x} $master] && [[$load getMTerm] getName] eq "SI"} {
                lappend sinks [pin_name $load]
            } else {
                lappend others [pin_name $load]
            }
        }
    }
    return [list $sinks $others]
}

dict for {name inst} $present {
    lassign [dict get $spares $name] cell island x y orient role clock
    if {$role ne "flop" || [dict exists $used $name]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        fail "spare flop $name has no CLK pin"
    } else {
        lassign [clock_source $clock_pin] kind source
        if {$kind ne "port" || $source ne $clock} {
            fail "spare flop $name/CLK traces to [expr {$kind eq "port" ? "port $source" : $source}], the map says $clock"
        }
    }
    set data_pin [$inst findITerm D]
    set low [tie_net $island tie_low]
    if {$data_pin eq "NULL" || [$data_pin getNet] eq "NULL" || [$data_pin getNet] ne $low} {
        set on [expr {$data_pin eq "NULL" || [$data_pin getNet] eq "NULL" ? "no net" : [[$data_pin getNet] getName]}]
        fail "spare flop $name/D is on $on, not the tie-low net of island $island"
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        lassign [scan_loads $iterm] sinks others
        if {[llength $others]} {
            fail "spare flop output [pin_name $iterm] reaches [llength $others] functional loads: [join [lrange $others 0 4] {, }]"
        }
        if {[llength $sinks] == 0} {
            fail "spare flop output [pin_name $iterm] reaches no scan input or scan_out port"
        }
    }
}

# ----------------------------------------------------------------------------
# Used spares
# ----------------------------------------------------------------------------

dict for {name entry} $used {
    if {![dict exists $present $name]} {
        continue
    }
    set inst   [dict get $present $name]
    set island [lindex [dict get $spares $name] 1]
    set patch  [lindex $entry 0]
    set ties   [list [tie_net $island tie_high] [tie_net $island tie_low]]
    set loads  0
    set outputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL"} {
                fail "used spare input [pin_name $iterm] ($patch) is unconnected"
            } elseif {$net in $ties} {
                fail "used spare input [pin_name $iterm] ($patch) is still on [$net getName], a tie net of island $island"
            }
        } elseif {[$iterm isOutputSignal]} {
            lappend outputs [pin_name $iterm]
            if {$net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] ne "INPUT"} {
                    incr loads
                }
            }
        }
    }
    if {$loads == 0} {
        fail "used spare output [join $outputs {, }] ($patch) drives no load"
    }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------

# Sampled every 1 um along every fourth row, as the placement stage sized
# the islands.
set boxes {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set points [dict values $islands]

set worst_reach -1.0
set worst_point {}
set samples 0
set row_count 0
foreach box [lsort -integer -index 1 $boxes] {
    lassign $box lx ly ux uy
    if {[incr row_count] % 4} {
        continue
    }
    set y [expr {($ly + $uy) / 2}]
    for {set x $lx} {$x <= $ux} {incr x $dbu} {
        incr samples
        set nearest 1e36
        foreach point $points {
            set dx [expr {$x - [lindex $point 0]}]
            set dy [expr {$y - [lindex $point 1]}]
            set square [expr {$dx * $dx + $dy * $dy}]
            if {$square < $nearest} {
                set nearest $square
            }
        }
        set reach [expr {sqrt($nearest) / $dbu}]
        if {$reach > $worst_reach} {
            set worst_reach $reach
            set worst_point [list $x $y]
        }
    }
}
if {$samples == 0} {
    fail "no row point sampled in $db_file"
} elseif {$worst_reach > $spare_reach_limit} {
    fail [format "row point (%s, %s) um lies %.1f um from the nearest island, over the %.1f um limit" \
        [um [lindex $worst_point 0]] [um [lindex $worst_point 1]] $worst_reach $spare_reach_limit]
}

# Spread of each island around its point, for information
set farthest {0.0 -}
dict for {name entry} $spares {
    lassign $entry cell island x y
    if {[dict exists $islands $island]} {
        lassign [dict get $islands $island] island_x island_y
        set distance [expr {hypot($x - $island_x, $y - $island_y) / $dbu}]
        if {$distance > [lindex $farthest 0]} {
            set farthest [list $distance $name]
        }
    }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set by_role {logic 0 flop 0 tie_high 0 tie_low 0}
set by_cell {}
set total_area 0.0
dict for {name entry} $spares {
    lassign $entry cell island x y orient role
    dict incr by_role $role
    dict incr by_cell $cell
}
puts [format "%-22s %6s %10s" cell spares "area (um2)"]
foreach cell [lsort [dict keys $by_cell]] {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
        fail "the map names $cell, which is no master in $db_file"
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) * [dict get $by_cell $cell]}]
    set total_area [expr {$total_area + $area}]
    puts [format "%-22s %6d %10.2f" $cell [dict get $by_cell $cell] $area]
}
puts [format "%-22s %6d %10.2f" total [dict size $spares] $total_area]

set by_kind {}
foreach kind [dict keys $spare_mix] {
    dict set by_kind $kind 0
}
dict for {island entry} $islands {
    dict incr by_kind [lindex $entry 2]
}
set role_text [join [lmap {role count} $by_role {list $role $count}] {, }]
set kind_text [join [lmap {kind count} $by_kind {list $kind $count}] {, }]
puts "roles: $role_text"
puts [string trimright "used: [dict size $used] [join [lmap {name entry} $used {format "%s (%s)" $name [lindex $entry 0]}] {, }]"]
puts "islands: [dict size $islands] ($kind_text)"
puts [format "farthest spare from its island point: %.1f um (%s)" {*}$farthest]
if {$samples} {
    puts [format "reach: worst row point (%s, %s) um at %.1f um from an island, limit %.1f um, %d points sampled" \
        [um [lindex $worst_point 0]] [um [lindex $worst_point 1]] $worst_reach $spare_reach_limit $samples]
}

verdict [format "%d spares (%s), %d of them used, in %d islands (%s), %.1f um2, worst reach %.1f um of %.1f um" \
    [dict size $spares] $role_text [dict size $used] [dict size $islands] $kind_text $total_area $worst_reach $spare_reach_limit]
