# ============================================================================
# eco_fixture.tcl : ECO development fixture only, spares on release 1.1
# ============================================================================

# Release 1.1 has no spare cells, so the metal-only ECO stage is developed on
# a copy of its routed database with one island added here. The result is
# never a release: the release's own spares come from the placement stage.

source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/route_settings.tcl

set reports $::env(REPORT_DIR)
file mkdir $reports

set_thread_count $::env(THREADS)
load_stage $::env(STAGE_IN) SS $repair_vts

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Site
# ----------------------------------------------------------------------------

# The island takes the place of one LVT DECAPx10 (1.188 um): BUFx2 (0.270),
# TIELOx1 (0.162) and a DECAPx6 (0.756) fill it exactly. Every cell within
# 1.5 um of it in its row must be LVT, so that no implant edge moves.
set site_master  DECAPx10_ASAP7_75t_L
set refill       DECAPx6_ASAP7_75t_L
set spare_master BUFx2_ASAP7_75t_L
set tie_master   [lindex $tie_low 0]
set tie_pin      [lindex $tie_low 1]
set island       i00
set reach        [expr {round(1.5 * $dbu)}]

lassign $::env(FIXTURE_NEAR) near_x near_y
set near_x [expr {round($near_x * $dbu)}]
set near_y [expr {round($near_y * $dbu)}]

set sites {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $site_master} {
        lassign [$inst getLocation] x y
        lappend sites [list [expr {abs($x - $near_x) + abs($y - $near_y)}] $inst]
    }
}
set candidates [lrange [lsort -integer -index 0 $sites] 0 19]

set row_cells [dict create]
foreach entry $candidates {
    lassign [[lindex $entry 1] getLocation] x y
    dict set row_cells $y {}
}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[dict exists $row_cells $y]} {
        dict lappend row_cells $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [[$inst getMaster] getName]]
    }
}

set site NULL
foreach entry $candidates {
    set candidate [lindex $entry 1]
    lassign [$candidate getLocation] x y
    set right [expr {$x + [[$candidate getMaster] getWidth]}]
    set clean 1
    foreach cell [dict get $row_cells $y] {
        lassign $cell left_edge right_edge master
        if {$right_edge >= $x - $reach && $left_edge <= $right + $reach && ![string match *_L $master]} {
            set clean 0
        }
    }
    if {$clean} {
        set site $candidate
        break
    }
}
if {$site eq "NULL"} {
    error "no $site_master with LVT neighbours among the 20 nearest to $::env(FIXTURE_NEAR)"
}

lassign [$site getLocation] site_x site_y
set orient [$site getOrient]
utl::report "Island $island replaces [$site getName] at ([expr {$site_x / double($dbu)}], [expr {$site_y / double($dbu)}]) $orient"

# ----------------------------------------------------------------------------
# Island
# ----------------------------------------------------------------------------

set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $routing_clock
foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

odb::dbInst_destroy $site

proc place_cell {master name x y orient status} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    return $inst
}

# Names, dont_touch and the map follow the release's spare islands.
set spare_name spare_${island}_[lindex [split $spare_master _] 0]_0
set tie_name   spare_${island}_[lindex [split $tie_master _] 0]
set spare [place_cell $spare_master $spare_name $site_x $site_y $orient FIRM]
set tie_x [expr {$site_x + [[$db findMaster $spare_master] getWidth]}]
set tie   [place_cell $tie_master $tie_name $tie_x $site_y $orient FIRM]
set fill_x [expr {$tie_x + [[$db findMaster $tie_master] getWidth]}]
place_cell $refill FILLER_fixture_$island $fill_x $site_y $orient PLACED

set tie_net [odb::dbNet_create $block spare_${island}_tie_low]
[$tie findITerm $tie_pin] connect $tie_net
[$spare findITerm A] connect $tie_net
global_connect

foreach inst [list $spare $tie] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            continue
        }
        if {[$iterm getNet] eq "NULL"} {
            error "[$iterm getName] has no supply after global_connect"
        }
    }
    $inst setDoNotTouch true
}
$tie_net setDoNotTouch true

global_route -end_incremental -allow_congestion -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# The tie net is routed as the ECO stage routes its nets (flow/metal_eco.tcl
# gives the reasons): every other signal net is held, special for the router,
# without guides, with its wire detached and its pins' access points cleared,
# and seen through copies of its wires within 15 gcells of the island.
set gcell  [lindex [[$block getGCellGrid] getGridX] 1]
set margin [expr {15 * $gcell}]
set box    [$spare getBBox]
set window [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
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
    if {[$net isSpecial] || $net eq $tie_net} {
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
utl::report "Held: [llength $held] nets, [llength $copies] as special wires"

detailed_route \
    -droute_end_iter      20 \
    -output_drc           $reports/fixture_drc.rpt \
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
check_antennas -report_file $reports/fixture_antenna.rpt

set handle  [open $reports/fixture_drc.rpt]
set markers [regexp -all -line {^violation type:} [read $handle]]
close $handle
utl::report "Router markers: $markers"

# ----------------------------------------------------------------------------
# Database and spare map
# ----------------------------------------------------------------------------

set base [file rootname $::env(STAGE_OUT)]
write_db  $::env(STAGE_OUT)
write_def $base.def
write_verilog -remove_cells [list $tap_master {*}$fill_masters] $base.v

set map [open [file dirname $::env(STAGE_OUT)]/4_spare_map.txt w]
puts $map "# Spare map of the ECO development fixture, written by scripts/eco_fixture.tcl"
puts $map "# island ID X_UM Y_UM KIND"
puts $map "# spare INSTANCE CELL ISLAND X_UM Y_UM ORIENTATION ROLE CLOCK"
puts $map [format "island %s %.3f %.3f standard" $island [expr {$site_x / double($dbu)}] [expr {$site_y / double($dbu)}]]
foreach {inst role} [list $tie tie_low $spare logic] {
    lassign [$inst getLocation] x y
    puts $map [format "spare %s %s %s %.3f %.3f %s %s -" [$inst getName] [[$inst getMaster] getName] $island \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [$inst getOrient] $role]
}
close $map

if {$markers > 0} {
    error "the fixture's routing left $markers markers ($reports/fixture_drc.rpt)"
}
