# ============================================================================
# metal_eco.tcl : metal-only ECO from a patch on the frozen database
# ============================================================================

source [file dirname [info script]]/multi_corner.tcl

set reports $::env(REPORT_DIR)
file mkdir $reports

set_thread_count $::env(THREADS)
set start [clock seconds]

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

# A patch holds one edit a line, applied in order:
#   release INSTANCE        lifts the dont_touch of a spare of the spare map
#   cut     NET PIN         takes PIN (INSTANCE/PIN) off NET
#   connect PIN NET         puts a free PIN on NET, a new net if the name is new
# A '#' that starts a word starts a comment. Every line is read before any
# database, so that a malformed patch fails at once.
set patch_file $::env(ECO_PATCH)
set verbs      {release 1 cut 2 connect 2}
set edits      {}
set faults     {}

set handle [open $patch_file]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    regsub {(^|\s)#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} {
        continue
    }
    set verb [lindex $words 0]
    if {![dict exists $verbs $verb]} {
        lappend faults "line $number: unknown verb '$verb'"
    } elseif {[llength $words] != [dict get $verbs $verb] + 1} {
        lappend faults "line $number: '$verb' takes [dict get $verbs $verb] names, not [expr {[llength $words] - 1}]"
    } else {
        lappend edits [list $number {*}$words]
    }
}
close $handle

if {![llength $edits] && ![llength $faults]} {
    lappend faults "the patch holds no edit"
}
if {[llength $faults]} {
    error "patch $patch_file:\n[join $faults \n]"
}
utl::report "Patch $patch_file: [llength $edits] edits"

# ----------------------------------------------------------------------------
# Spare map
# ----------------------------------------------------------------------------

# A map written by an earlier ECO marks the spares that its patch used:
#   used INSTANCE PATCH
set spare_roles [dict create]
set spare_used  [dict create]
set map_lines   {}
set handle [open $::env(ECO_SPARE_MAP)]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    lappend map_lines $line
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "spare" && [llength $words] == 9} {
        dict set spare_roles [lindex $words 1] [lindex $words 7]
    } elseif {[lindex $words 0] eq "used" && [llength $words] == 3 && [dict exists $spare_roles [lindex $words 1]]} {
        dict set spare_used [lindex $words 1] [lindex $words 2]
    } elseif {[lindex $words 0] ne "island" || [llength $words] != 5} {
        error "spare map $::env(ECO_SPARE_MAP), line $number: neither 'island ID X Y KIND', 'spare INSTANCE CELL ISLAND X Y ORIENTATION ROLE CLOCK' nor 'used INSTANCE PATCH' after that spare"
    }
}
close $handle
utl::report "Spare map $::env(ECO_SPARE_MAP): [dict size $spare_roles] cells, [dict size $spare_used] used"

# ----------------------------------------------------------------------------
# Base database
# ----------------------------------------------------------------------------

load_stage_corners $::env(STAGE_IN) $repair_corners $repair_vts

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Names are taken as the database holds them (brackets escaped) or as the
# netlist prints them.
proc find_object {kind name} {
    set block  [ord::get_db_block]
    set object [$block find$kind $name]
    if {$object eq "NULL" && ![string match {*\\*} $name]} {
        set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    return $object
}

proc find_pin {name} {
    set slash [string last / $name]
    if {$slash < 1} {
        return NULL
    }
    set inst [find_object Inst [string range $name 0 $slash-1]]
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $name $slash+1 end]]
}

# The release's spare tie nets are dont_touch, like their cells.
proc spare_tie {net} {
    global spare_roles
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[$iterm isOutputSignal] && [dict exists $spare_roles $name] && [dict get $spare_roles $name] in {tie_high tie_low}} {
            return 1
        }
    }
    return 0
}

proc net_name {net} {
    if {$net eq "NULL"} {
        return ""
    }
    return [$net getName]
}

# ----------------------------------------------------------------------------
# Edits checked against the base
# ----------------------------------------------------------------------------

# The edits are played on a copy of the connections first, so that every
# fault is listed before anything changes. A pin must be free before it is
# connected: a tied spare input is cut from its tie net first.
set pin_nets  [dict create]
set tie_nets  [dict create]
set released  [dict create]
set new_nets  [dict create]
set touched   [dict create]
set base_pins {}

foreach edit $edits {
    lassign $edit number verb first second
    switch $verb {
        release {
            set inst [find_object Inst $first]
            if {$inst eq "NULL"} {
                lappend faults "line $number: no instance $first"
            } elseif {[dict exists $spare_used [$inst getName]]} {
                lappend faults "line $number: $first was used by the patch [dict get $spare_used [$inst getName]]"
            } elseif {![$inst isDoNotTouch]} {
                lappend faults "line $number: $first is not dont_touch, so it is no unused spare"
            } elseif {![dict exists $spare_roles [$inst getName]] || [dict get $spare_roles [$inst getName]] ni {logic flop}} {
                lappend faults "line $number: $first is no logic or flop spare of the spare map"
            } else {
                dict set released [$inst getName] $inst
            }
        }
        cut {
            set net  [find_object Net $first]
            set pin  [find_pin $second]
            if {$net eq "NULL"} {
                lappend faults "line $number: no net $first"
            }
            if {$pin eq "NULL"} {
                lappend faults "line $number: no pin $second"
            }
            if {$net eq "NULL" || $pin eq "NULL"} {
                continue
            }
            if {![dict exists $pin_nets $pin]} {
                dict set pin_nets $pin [net_name [$pin getNet]]
                lappend base_pins $pin
            }
            set inst [$pin getInst]
            if {[dict get $pin_nets $pin] ne [$net getName]} {
                lappend faults "line $number: $second is not on $first"
            } elseif {[$net isDoNotTouch] && ![spare_tie $net]} {
                lappend faults "line $number: the net $first is dont_touch"
            } elseif {[$inst isDoNotTouch] && ![dict exists $released [$inst getName]]} {
                lappend faults "line $number: [$inst getName] is dont_touch and not released"
            } else {
                dict set pin_nets $pin ""
                dict set touched [$net getName] 1
                if {[$net isDoNotTouch]} {
                    dict set tie_nets [$net getName] $net
                }
            }
        }
        connect {
            set pin [find_pin $first]
            if {$pin eq "NULL"} {
                lappend faults "line $number: no pin $first"
                continue
            }
            set net [find_object Net $second]
            if {$net ne "NULL"} {
                set name [$net getName]
                if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
                    lappend faults "line $number: $second is a supply net"
                } elseif {[$net isDoNotTouch] && ![spare_tie $net]} {
                    lappend faults "line $number: the net $second is dont_touch"
                } elseif {[$net isDoNotTouch]} {
                    dict set tie_nets $name $net
                }
            } elseif {[dict exists $new_nets $second]} {
                set name $second
            } elseif {![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $second]} {
                lappend faults "line $number: a new net takes a plain name, not $second"
                continue
            } elseif {[$block findInst $second] ne "NULL"} {
                # A SPEF node NET:INDEX would read back as a pin of the
                # instance of that name.
                lappend faults "line $number: the new net $second is named like an instance"
                continue
            } else {
                set name $second
                dict set new_nets $name 1
            }
            if {![dict exists $pin_nets $pin]} {
                dict set pin_nets $pin [net_name [$pin getNet]]
                lappend base_pins $pin
            }
            set inst [$pin getInst]
            if {![$pin isInputSignal] && ![$pin isOutputSignal]} {
                lappend faults "line $number: $first is no signal pin"
            } elseif {[dict get $pin_nets $pin] ne ""} {
                lappend faults "line $number: $first is on [dict get $pin_nets $pin]; cut it first"
            } elseif {[$inst isDoNotTouch] && ![dict exists $released [$inst getName]]} {
                lappend faults "line $number: [$inst getName] is dont_touch and not released"
            } else {
                dict set pin_nets $pin $name
                dict set touched $name 1
            }
        }
    }
}

if {[llength $faults]} {
    error "patch $patch_file does not fit [file tail $::env(STAGE_IN)]:\n[join $faults \n]"
}
utl::report "Edits fit the base: [dict size $touched] nets touched, [dict size $new_nets] new, [dict size $released] spares released"

# ----------------------------------------------------------------------------
# Base figures
# ----------------------------------------------------------------------------

# Cells and their places, fill included, must come out as they went in.
proc base_layers {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $cells
}

proc wire_figure {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return -
    }
    return "[$wire count] [$wire length]"
}

proc guide_figure {net} {
    set sum 0
    set count 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr sum [expr {[$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
        incr count
    }
    return "$count $sum"
}

set cells_before [base_layers]
set wires_before [dict create]
set guides_before [dict create]
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    dict set wires_before [$net getName] [wire_figure $net]
    dict set guides_before [$net getName] [guide_figure $net]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
if {$unrouted} {
    error "the base holds $unrouted unrouted nets, so it is no routed release"
}

# ----------------------------------------------------------------------------
# Timing at the touched pins before
# ----------------------------------------------------------------------------

read_built_constraints $::env(FUNC_SDC)
foreach corner $repair_corners {
    read_spef -corner $corner $::env(ECO_SPEF_DIR)/$corner.spef
}

proc report_pins {pins label file} {
    set handle [open $file w]
    puts $handle "# $label, written by flow/metal_eco.tcl"
    close $handle
    foreach pin $pins {
        if {[$pin getNet] eq "NULL"} {
            utl::report [format "%-10s %-80s unconnected" $label [$pin getName]]
            continue
        }
        set sta_pin [get_pins [$pin getName]]
        set slacks {}
        foreach {delay corner} {max SS min FF} {
            set found [find_timing_paths -through $sta_pin -path_delay $delay -corner $corner]
            lappend slacks [expr {[llength $found] ? [format %.1f [get_property [lindex $found 0] slack]] : "none"}]
        }
        utl::report [format "%-10s %-80s setup %8s ps at SS, hold %8s ps at FF" $label [$pin getName] {*}$slacks]
        report_checks -through $sta_pin -path_delay max -corner SS -format full_clock_expanded -digits 1 >> $file
        report_checks -through $sta_pin -path_delay min -corner FF -format full_clock_expanded -digits 1 >> $file
    }
}

report_pins $base_pins before $reports/metal_eco_before.rpt
utl::report "Timing before: at [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $routing_clock
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental -congestion_iterations $grt_iterations

# A spare tie net is opened for the edits only, since it still ties the
# unused spares.
dict for {name net} $tie_nets {
    $net setDoNotTouch false
}

foreach edit $edits {
    lassign $edit number verb first second
    switch $verb {
        release {
            [find_object Inst $first] setDoNotTouch false
        }
        cut {
            [find_pin $second] disconnect
        }
        connect {
            set net [find_object Net $second]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $second]
            }
            [find_pin $first] connect $net
        }
    }
    utl::report "line $number: $verb $first $second"
}

dict for {name net} $tie_nets {
    $net setDoNotTouch true
}

# Every touched net with loads has exactly one driver, and no input of a
# released spare floats.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers [llength [lsearch -all -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT]]
    set loads   [llength [lsearch -all -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } elseif {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads && $drivers != 1} {
        lappend faults "net $name has $drivers drivers for $loads loads"
    } elseif {!$loads} {
        utl::report "Net $name is left without loads"
    }
}
dict for {name inst} $released {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            lappend faults "input [$iterm getName] of the released spare floats"
        }
    }
}
if {[llength $faults]} {
    error "patch $patch_file leaves:\n[join $faults \n]"
}

# ----------------------------------------------------------------------------
# Global routing of the touched nets
# ----------------------------------------------------------------------------

foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Congestion is allowed, because without it the router takes the nets that
# cross a congested cell into the reroute and destroys their wires.
global_route -end_incremental -congestion_iterations $grt_iterations -allow_congestion -verbose

# The flow's own ECO saw incremental global routing in a new session route
# every net afresh, so the guides of the untouched nets are compared with
# the base.
set guides_moved {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $touched $name] && [guide_figure $net] ne [dict get $guides_before $name]} {
        lappend guides_moved $name
    }
}
utl::report "Global routing: guides of [llength $guides_moved] untouched nets changed, at [expr {[clock seconds] - $start}] s"

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------

# detailed_route in a new session takes every net with guides into track
# assignment and its first iterations, and went past 15 GB at 134,000 nets
# before it was stopped. Every other signal net is therefore held: special
# for the router, without guides, and with its wire detached, because the
# router's write-back destroys every wire that it did not route itself. The
# router sees a held net only through special wires copied from its wire
# inside a window, which reaches this many gcells past the touched nets'
# guides (the router's clip is 7 gcells).
#
# The held pins' preferred access points are cleared as well. The router
# computes pin access afresh in each session, and a held pin that kept its
# old access point stopped the write-back with DRT-0300.
set hold_margin_gcells 15
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
set margin [expr {$hold_margin_gcells * $gcell}]

set window {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set boxes [lmap guide [$net getGuides] {$guide getBox}]
    lappend boxes {*}[lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach box $boxes {
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {![llength $window]} {
            set window $corners
        } else {
            lassign $window x1 y1 x2 y2
            set window [list [expr {min($x1, [lindex $corners 0])}] [expr {min($y1, [lindex $corners 1])}] \
                [expr {max($x2, [lindex $corners 2])}] [expr {max($y2, [lindex $corners 3])}]]
        }
    }
}
if {![llength $window]} {
    error "the touched nets have neither guides nor pins"
}
lassign $window route_x1 route_y1 route_x2 route_y2
set window [list [expr {$route_x1 - $margin}] [expr {$route_y1 - $margin}] [expr {$route_x2 + $margin}] [expr {$route_y2 + $margin}]]
lassign $window window_x1 window_y1 window_x2 window_y2

proc copy_wire {net} {
    set swire  [odb::dbSWire_create $net ROUTED]
    set walker [odb::dbWirePathItr]
    set path   [odb::dbWirePath]
    set step   [odb::dbWirePathShape]
    $walker begin [$net getWire]
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} {
                set point [$step cget -point]
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                odb::dbSBox_create $swire $via [$point getX] [$point getY] COREWIRE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
            }
        }
    }
    return $swire
}

set held        {}
set held_guides [dict create]
set copies      {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set guides {}
    set near [expr {![llength [$net getGuides]]}]
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        lappend guides [list [$guide getLayer] [$guide getViaLayer] $x1 $y1 $x2 $y2 [$guide isCongested]]
        if {$x2 >= $window_x1 && $x1 <= $window_x2 && $y2 >= $window_y1 && $y1 <= $window_y2} {
            set near 1
        }
    }
    set wire [$net getWire]
    if {$near && $wire ne "NULL"} {
        lappend copies [copy_wire $net]
    }
    if {$wire ne "NULL"} {
        $wire detach
    }
    foreach iterm [$net getITerms] {
        $iterm clearPrefAccessPoints
    }
    dict set held_guides $net $guides
    $net clearGuides
    $net setSpecial
    lappend held [list $net $wire]
}
utl::report [format "Held: %d nets, %d of them as special wires in (%.3f %.3f) to (%.3f %.3f) um, at %d s" \
    [llength $held] [llength $copies] {*}[lmap value $window {expr {$value / double($dbu)}}] [expr {[clock seconds] - $start}]]

# ----------------------------------------------------------------------------
# Detailed routing of the touched nets
# ----------------------------------------------------------------------------

detailed_route \
    -droute_end_iter      20 \
    -output_drc           $reports/metal_eco_drc.rpt \
    -save_guide_updates \
    -verbose 1

foreach swire $copies {
    odb::dbSWire_destroy $swire
}
foreach entry $held {
    lassign $entry net wire
    $net clearSpecial
    if {$wire ne "NULL"} {
        $wire attach $net
    }
    foreach guide [dict get $held_guides $net] {
        lassign $guide layer via_layer x1 y1 x2 y2 congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested
    }
}

set handle  [open $reports/metal_eco_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle

# The kit's LEF has no antenna rules, and check_antennas then reports no
# violation whatever the wires are, so it is judged only where rules exist.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        incr antenna_layers
    }
}
if {$antenna_layers} {
    set antenna_nets [check_antennas -report_file $reports/metal_eco_antenna.rpt]
    set antenna_result "$antenna_nets antenna nets"
} else {
    set antenna_nets 0
    set antenna_result "antennas not judged (no layer has an antenna rule)"
}

# ----------------------------------------------------------------------------
# Checks of the result
# ----------------------------------------------------------------------------

# A touched wire may leave its guides by 3 gcells at most, so that every
# held wire near it was seen by the router.
set reach  [expr {3 * $gcell}]
set walker [odb::dbWirePathItr]
set path   [odb::dbWirePath]
set step   [odb::dbWirePathShape]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend faults "touched net $name has no wire"
        }
        continue
    }
    $walker begin [$net getWire]
    while {[$walker getNextPath $path]} {
        while {[$walker getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape xMin] < $route_x1 - $reach || [$shape yMin] < $route_y1 - $reach
                || [$shape xMax] > $route_x2 + $reach || [$shape yMax] > $route_y2 + $reach} {
                lappend faults "a wire of $name leaves the touched nets' guides by more than 3 gcells"
            }
        }
    }
}

set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && ![dict exists $touched $name] && [wire_figure $net] ne [dict get $wires_before $name]} {
        lappend rerouted $name
    }
}
if {[llength $rerouted]} {
    lappend faults "[llength $rerouted] untouched nets changed their wires (first: [lindex $rerouted 0])"
}

set cells_after [base_layers]
set moved 0
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $cell} {
        incr moved
    }
}
if {$moved || [dict size $cells_after] != [dict size $cells_before]} {
    lappend faults "base layers changed: $moved cells differ, [dict size $cells_before] cells before, [dict size $cells_after] after"
}

if {$markers} {
    lappend faults "the router left $markers markers ($reports/metal_eco_drc.rpt)"
}
if {$antenna_nets} {
    lappend faults "$antenna_nets nets break the antenna rules ($reports/metal_eco_antenna.rpt)"
}

utl::report "Result: [dict size $touched] nets rerouted, [llength $rerouted] others changed, $markers markers, $antenna_result, $moved cells moved, at [expr {[clock seconds] - $start}] s"

if {[llength $faults]} {
    error "the ECO on [file tail $::env(STAGE_IN)] fails:\n[join $faults \n]"
}

# ----------------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------------

# Written before any extraction, which would drop the router's patches.
set base [file rootname $::env(STAGE_OUT)]
write_db      $::env(STAGE_OUT)
write_def     $base.def
write_verilog -remove_cells [list $tap_master {*}$fill_masters] $base.v

# The spare map of the result marks each released spare as used.
set patch_name [file rootname [file tail $patch_file]]
set handle [open ${base}_spare_map.txt w]
puts $handle "# Spare map of v0f after the patch $patch_name, generated by flow/metal_eco.tcl from [file tail $::env(ECO_SPARE_MAP)]"
foreach line $map_lines {
    set words [regexp -all -inline {\S+} $line]
    if {[string match "# Spare map of *" $line] || $line eq "# used INSTANCE PATCH"} {
        continue
    }
    puts $handle $line
    if {[string match "# spare *" $line]} {
        puts $handle "# used INSTANCE PATCH"
    } elseif {[lindex $words 0] eq "spare" && [dict exists $released [lindex $words 1]]} {
        puts $handle "used [lindex $words 1] $patch_name"
    }
}
close $handle
utl::report "Spare map: [dict size $released] spares marked used in ${base}_spare_map.txt"

# ----------------------------------------------------------------------------
# Timing at the touched pins after
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/metal_eco.spef
foreach corner $repair_corners {
    read_spef -corner $corner $reports/metal_eco.spef
}
report_pins $base_pins after $reports/metal_eco_after.rpt
utl::report "Timing after: at [expr {[clock seconds] - $start}] s"
