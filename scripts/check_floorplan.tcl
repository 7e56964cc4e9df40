# ============================================================================
# check_floorplan.tcl : layout and flow settings against floorplan targets
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

set db_file $::env(STAGE_DB)
set_thread_count $::env(THREADS)
load_stage $db_file SS $repair_vts

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0
set passes   0

proc judge {ok label detail} {
    global failures passes
    if {$ok} {
        incr passes
        puts "PASS $label: $detail"
    } else {
        incr failures
        puts "FAIL $label: $detail"
    }
}

proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

set target_die         {0 0 274.320 196.560}
set target_core        {1.080 1.080 273.240 195.480}
set die_area_window    {53850 54000}
set target_utilization 0.53
set utilization_band   0.04
set target_aspect      1.4
set aspect_tolerance   0.01
set target_halo        2.0
set target_channel     12.0
set target_stack_gap   0.048
set clock_window       10.0

set limits [read [open signoff/v0f.limits.toml]]
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> signal_top
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> supply_top
if {![regexp {figure\s*=\s*"die_area_um2"\s*min\s*=\s*([0-9.]+)\s*max\s*=\s*([0-9.]+)} $limits -> goal_min goal_max]} {
    error "no die_area_um2 goal in signoff/v0f.limits.toml"
}


# West to east, with the orientation that puts each macro's pins on the
# side named in the floorplan.
set macro_order {
    {*u_circle_pos0* MY} {*u_circle_pos1* MY} {*u_circle_neg0* R0} {*u_circle_neg1* R0}
    {*u_pair_fifo*   MY}
    {*u_track_pos0*  MY} {*u_track_neg0*  R0} {*u_track_pos1*  MY} {*u_track_neg1*  R0}
    {*u_result_fifo* MY}
}

# ----------------------------------------------------------------------------
# Flow settings
# ----------------------------------------------------------------------------

judge [expr {$die_area eq $target_die}]                 settings:die         "die_area $die_area"
judge [expr {$core_area eq $target_core}]               settings:core        "core_area $core_area"
judge [expr {$macro_halo == $target_halo}]              settings:halo        "macro_halo $macro_halo um"
judge [expr {$pin_channel == $target_channel}]          settings:channel     "pin_channel $pin_channel um"
judge [expr {$stack_gap == $target_stack_gap}]          settings:stack_gap   "stack_gap $stack_gap um"
judge [expr {[lindex $signal_layers end] eq $signal_top}] settings:signal_layers "signal layers $signal_layers, limit $signal_top"
set pin_layer_ok 1
foreach layer [concat $pin_layers_h $pin_layers_v] {
    if {$layer ni $signal_layers} {
        set pin_layer_ok 0
    }
}
judge $pin_layer_ok settings:pin_layers "pins on [concat $pin_layers_h $pin_layers_v]"

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

proc box_um {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [um $value]}]
}

set die  [$block getDieArea]
set core [$block getCoreArea]
set die_box  [box_um $die]
set core_box [box_um $core]
judge [expr {$die_box eq [lmap value $target_die {format %.3f $value}]}] outline:die "die $die_box um"
judge [expr {$core_box eq [lmap value $target_core {format %.3f $value}]}] outline:core "core $core_box um"

set die_area_um2 [expr {[um [$die dx]] * [um [$die dy]]}]
lassign $die_area_window die_area_min die_area_max
judge [expr {$die_area_um2 >= $die_area_min && $die_area_um2 <= $die_area_max}] outline:die_area \
    [format "%.1f um2, specification %s to %s" $die_area_um2 $die_area_min $die_area_max]
set goal_met [expr {$die_area_um2 >= $goal_min && $die_area_um2 <= $goal_max}]
judge $goal_met outline:die_area_goal \
    [format "%.1f um2, locked goal %s to %s" $die_area_um2 $goal_min $goal_max]

set row_height_dbu [expr {round($row_height * $dbu)}]
set site_width_dbu [expr {round($site_width * $dbu)}]
judge [expr {[$core dy] % $row_height_dbu == 0 && [$core dx] % $site_width_dbu == 0}] outline:rows \
    [format "core holds %.3f rows of %.3f um and %.3f sites of %.3f um" \
        [expr {double([$core dy]) / $row_height_dbu}] $row_height [expr {double([$core dx]) / $site_width_dbu}] $site_width]

set core_w [um [$core dx]]
set core_h [um [$core dy]]
set aspect [expr {$core_w / $core_h}]
judge [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] outline:aspect \
    [format "core %.3f x %.3f um, aspect %.3f" $core_w $core_h $aspect]

set cell_area  0.0
set macro_area 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
}
set core_area_um2 [expr {$core_w * $core_h}]
if {$unplaced} {
    set utilization [expr {($cell_area * (1.0 + $area_allowance) + $macro_area) / $core_area_um2}]
    set basis "planned, with the $area_allowance area allowance, before placement"
} else {
    set utilization [expr {($cell_area + $macro_area) / $core_area_um2}]
    set basis "placed cells, taps and macros"
}
judge [expr {abs($utilization - $target_utilization) <= $utilization_band}] outline:utilization \
    [format "%.1f%% (%s), target %.0f%%" [expr {100 * $utilization}] $basis [expr {100 * $target_utilization}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

judge [expr {[llength $macros] == [llength $macro_order]}] macros:count "[llength $macros] macros"

set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set legal [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set grid [expr {[$box xMin] % 1 == 0 && [$box yMin] % 1 == 0}]
    judge [expr {$legal && $inside && $grid}] macros:legal/$name \
        "status [$inst getPlacementStatus], inside core $inside, at ([um [$box xMin]], [um [$box yMin]])"
    dict set boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set overlaps {}
set names [dict keys $boxes]
for {set i 0} {$i < [llength $names]} {incr i} {
    lassign [dict get $boxes [lindex $names $i]] ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $names]} {incr j} {
        lassign [dict get $boxes [lindex $names $j]] bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend overlaps "[lindex $names $i] and [lindex $names $j]"
        }
    }
}
judge [expr {[llength $overlaps] == 0}] macros:overlap "[llength $overlaps] overlapping pairs [lrange $overlaps 0 3]"

# Each macro is flush with the core top, less the step that puts its M4
# pins on tracks, or stacked one gap under another.
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitchY]
set stack_gap_dbu [expr {round($target_stack_gap * $dbu)}]
foreach {name box} $boxes {
    lassign $box x0 y0 x1 y1
    set supported [expr {$y1 <= [$core yMax] && $y1 > [$core yMax] - $m4_pitch}]
    foreach {other other_box} $boxes {
        lassign $other_box ox0 oy0 ox1 oy1
        if {$other ne $name && $oy0 == $y1 + $stack_gap_dbu && $ox0 == $x0} {
            set supported 1
        }
    }
    set grid [expr {$y0 % $m4_pitch == 0 ? "on" : "off"}]
    judge [expr {$supported && $grid eq "on"}] macros:row/$name \
        "top edge at [um $y1] um, bottom edge at [um $y0] um $grid the M4 pitch, core top [um [$core yMax]] um"
}

set previous_x -1
set previous_name ""
foreach entry $macro_order {
    lassign $entry pattern orientation
    set matched [lsearch -all -inline -glob $names $pattern]
    if {[llength $matched] != 1} {
        judge 0 macros:order/$pattern "[llength $matched] macros match"
        continue
    }
    set inst [$block findInst [lindex $matched 0]]
    judge [expr {[$inst getOrient] eq $orientation}] macros:orientation/[$inst getName] \
        "[$inst getOrient], expected $orientation"
    set x [lindex [dict get $boxes [$inst getName]] 0]
    judge [expr {$x >= $previous_x}] macros:order/[$inst getName] "west edge at [um $x] um, after $previous_name"
    set previous_x $x
    set previous_name [$inst getName]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# No row, and so no cell, reaches into the halo of a macro.
set halo [expr {round($target_halo * $dbu)}]
set intrusions {}
foreach {name box} $boxes {
    lassign $box x0 y0 x1 y1
    set kx0 [expr {$x0 == [$core xMin] ? $x0 : $x0 - $halo}]
    set kx1 [expr {$x1 == [$core xMax] ? $x1 : $x1 + $halo}]
    set ky0 [expr {$y0 - $halo}]
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMin] < $kx1 && $kx0 < [$rbox xMax] && [$rbox yMin] < $y1 && $ky0 < [$rbox yMax]} {
            lappend intrusions "[$row getName] into $name"
        }
    }
}
judge [expr {[llength $intrusions] == 0}] keepout:halo "[llength $intrusions] rows inside a $target_halo um halo [lrange $intrusions 0 2]"

# Pin channels carry a partial blockage until global placement, and keep
# their cell density under it after.
set channels {}
foreach {name box} $boxes {
    if {[[$block findInst $name] getOrient] ne "MY"} {
        continue
    }
    lassign $box x0 y0 x1 y1
    foreach {other other_box} $boxes {
        lassign $other_box ox0 oy0 ox1 oy1
        if {$ox0 - $x1 == round($target_channel * $dbu) && $ox0 > $x1} {
            set top [expr {max($y1, $oy1)}]
            set bottom [expr {[[$block findInst $other] getOrient] eq "R0" ? max($y0, $oy0) : $y0}]
            dict set channels $x1 [list [expr {$x1 + $halo}] $bottom [expr {$ox0 - $halo}] $top]
        }
    }
}
judge [expr {[dict size $channels] > 0}] keepout:channels "[dict size $channels] pin channels of $target_channel um"

dict for {key region} $channels {
    lassign $region cx0 cy0 cx1 cy1
    set label [format "keepout:channel_%.1f" [um $cx0]]
    if {$unplaced} {
        set covered 0
        foreach blockage [$block getBlockages] {
            set bbox [$blockage getBBox]
            if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 &&
                [$bbox xMin] <= $cx0 && [$bbox xMax] >= $cx1 && [$bbox yMin] <= $cy0 && [$bbox yMax] >= $cy1} {
                set covered 1
            }
        }
        judge $covered $label "partial blockage over [format %.1f-%.1f [um $cx0] [um $cx1]] um"
    } else {
        set filled 0.0
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock]} {
                continue
            }
            set ibox [$inst getBBox]
            set ox [expr {min([$ibox xMax], $cx1) - max([$ibox xMin], $cx0)}]
            set oy [expr {min([$ibox yMax], $cy1) - max([$ibox yMin], $cy0)}]
            if {$ox > 0 && $oy > 0} {
                set filled [expr {$filled + double($ox) * $oy}]
            }
        }
        set density [expr {100.0 * $filled / (double($cx1 - $cx0) * ($cy1 - $cy0))}]
        judge [expr {$density <= $channel_density}] $label [format "cells fill %.0f%%, limit %d%%" $density $channel_density]
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set sides {trk_ west res_ east apb_ south scan_ south clk south pclk south rst_n south presetn south}
set misplaced {}
set off_layers {}
set clock_offsets {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] ne $supply_top} {
                    lappend off_layers "$name on [[$box getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set side ""
    dict for {prefix wanted} $sides {
        if {[string match $prefix* $name] && ($prefix ne "clk" || $name eq "clk")} {
            set side $wanted
            break
        }
    }
    set bpins [$bterm getBPins]
    if {$side eq "" || [llength $bpins] != 1} {
        lappend misplaced "$name (no side or [llength $bpins] pins)"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {$layer ni $signal_layers} {
        lappend off_layers "$name on $layer"
    }
    set actual [expr {[$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" :
                      [$box yMin] == [$die yMin] ? "south" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
    if {$actual ne $side} {
        lappend misplaced "$name on the $actual edge, expected $side"
    }
    if {$name in {clk pclk}} {
        lappend clock_offsets [expr {abs([um [expr {([$box xMin] + [$box xMax]) / 2}]] - [um [$die xMax]] / 2)}]
    }
}
# Every bus in bit order from the bottom or the west, handshake after the
# data: label, port prefix, buses, single pins, axis
set bus_groups {
    track  trk_  {trk_data}                     {trk_valid trk_last trk_ready}                         y
    result res_  {res_data}                     {res_valid res_last res_ready}                         y
    apb    apb_  {apb_addr apb_wdata apb_rdata} {apb_sel apb_enable apb_write apb_ready apb_slverr}   x
    scan   scan_ {scan_in scan_out}             {scan_en}                                              x
}
set bus_results {}
foreach {label prefix buses singles axis} $bus_groups {
    set placed {}
    set bits {}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match $prefix* $name]} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set position [expr {$axis eq "y" ? [$box yMin] + [$box yMax] : [$box xMin] + [$box xMax]}]
        lappend placed [list $name $position]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
            dict lappend bits $bus $bit
        }
    }
    set expected {}
    foreach bus $buses {
        if {[dict exists $bits $bus]} {
            foreach bit [lsort -integer [dict get $bits $bus]] {
                lappend expected "$bus\[$bit\]"
            }
        }
    }
    lappend expected {*}$singles
    set actual [lmap entry [lsort -integer -index 1 $placed] {lindex $entry 0}]
    set miss -1
    for {set index 0} {$index < max([llength $actual], [llength $expected])} {incr index} {
        if {[lindex $actual $index] ne [lindex $expected $index]} {
            set miss $index
            break
        }
    }
    lappend bus_results $label $axis $actual $expected $miss
}

judge [expr {[llength $misplaced] == 0}] pins:sides "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
foreach {label axis actual expected miss} $bus_results {
    set from [expr {$axis eq "y" ? "the bottom" : "the west"}]
    judge [expr {[llength $actual] > 0 && $miss < 0}] pins:${label}_order \
        [expr {$miss < 0 ? "[llength $actual] $label pins in bus order from $from" :
               "pin [expr {$miss + 1}] from $from is '[lindex $actual $miss]', expected '[lindex $expected $miss]'"}]
}
judge [expr {[llength $off_layers] == 0}] pins:layers "signals on $signal_layers, supplies on $supply_top, [llength $off_layers] off [lrange $off_layers 0 4]"
judge [expr {[llength $clock_offsets] == 2 && [tcl::mathfunc::max {*}$clock_offsets] <= $clock_window}] pins:clocks \
    "clk and pclk within [format %.1f [tcl::mathfunc::max 0 {*}$clock_offsets]] um of the south middle"

if {[$block findNet VDD] eq "NULL" && [$block findNet VSS] eq "NULL"} {
    puts "NOTE pins:supplies: no supply nets before the power grid in $db_file, not judged"
} else {
    set supplies [lmap name {VDD VSS} {expr {[$block findBTerm $name] ne "NULL"}}]
    judge [expr {[lsearch $supplies 0] < 0}] pins:supplies "VDD and VSS block pins present on $supply_top"
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The instance that drives a pin, looking back through buffers.
proc scan_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return $inst
        }
        set iterm [$inst findITerm A]
    }
    return ""
}

set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
        lappend plain [$inst getName]
    } elseif {[regexp {^SDF} $master]} {
        lappend scan_flops $inst
    }
}
if {[llength $scan_flops] == 0} {
    puts "NOTE scan: no scan flops yet in $db_file (the swap comes with placement), chains not judged"
} else {
    judge [expr {[llength $plain] == 0}] scan:swap "[llength $scan_flops] scan flops, [llength $plain] plain flops [lrange $plain 0 4]"
    set stitched 0
    foreach inst $scan_flops {
        if {[scan_source [$inst findITerm SI]] ne $inst} {
            incr stitched
        }
    }
    if {$stitched == 0} {
        puts "NOTE scan: every SI still hangs on its own flop's QN in $db_file, chains are not stitched and not judged"
    } else {
        judge [expr {$stitched == [llength $scan_flops]}] scan:stitched "$stitched of [llength $scan_flops] flops on a chain"
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failed, $passes passed on $db_file"
    exit 1
}
puts "check_floorplan: $passes passed on $db_file"
