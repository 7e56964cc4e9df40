# ============================================================================
# floorplan.tcl : outline, macro row and pins
# ============================================================================

source [file dirname [info script]]/common.tcl

set_thread_count $::env(THREADS)
read_kit SS $repair_vts
read_verilog $::env(STAGE_IN)
link_design $::env(DESIGN_TOP)
read_constraints $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze. The synthesized area is reported
# against it only to show the planned utilization.
lassign $core_area core_lx core_ly core_ux core_uy
lassign $die_area  -       -       die_ux  die_uy

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_width  [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
utl::report [format "Cell area %.1f um2 (+%.0f%% allowance), macro area %.1f um2" \
    $cell_area [expr {100 * $area_allowance}] $macro_area]
utl::report [format "Core %.3f x %.3f um, aspect %.3f, planned utilization %.1f%%" \
    $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {100 * ($cell_area * (1.0 + $area_allowance) + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area $die_area -core_area $core_area -site $site_name

source $platform_dir/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macro row
# ----------------------------------------------------------------------------

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# One row flush with the core top, west to east in data-flow order. A
# column stacks its macros downward, set 0 over set 1. FN (MY) puts the
# pins on the east edge, N (R0) on the west edge.
set macro_row {
    {column fakeram_256x64  MY {*u_circle_pos0* *u_circle_pos1*}}
    {gap    channel}
    {column fakeram_256x64  R0 {*u_circle_neg0* *u_circle_neg1*}}
    {gap    back}
    {column fakeram7_256x32 MY {*u_pair_fifo*}}
    {gap    channel}
    {column fakeram_256x128 MY {*u_track_pos0*}}
    {gap    channel}
    {column fakeram_256x128 R0 {*u_track_neg0*}}
    {gap    back}
    {column fakeram_256x128 MY {*u_track_pos1*}}
    {gap    channel}
    {column fakeram_256x128 R0 {*u_track_neg1*}}
    {gap    back}
    {column fakeram_256x64  MY {*u_result_fifo*}}
}

# The SRAM pins are M4 squares one wire wide on the track pitch of the
# macro's own origin, so each column's top is snapped down to the M4 track
# grid. Off that grid a pin holds half a wire, and the detailed router found
# no path into several of them (DRT-0255).
set m4_pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitchY]) / $dbu}]
set row_top  [expr {floor($core_uy / $m4_pitch + 1e-9) * $m4_pitch}]

# The rd_out[0] pin of an upper macro sits 0.048 um above its bottom edge,
# and the lower macro's M4 obstruction is wide metal, which needs 0.072 um.
# A gap of one M4 pitch gives 0.096 um and keeps both macros on the tracks.
set x $core_lx
set columns {}
foreach entry $macro_row {
    if {[lindex $entry 0] eq "gap"} {
        set x [expr {$x + ([lindex $entry 1] eq "channel" ? $pin_channel : $back_gap)}]
        continue
    }
    lassign $entry kind master orientation patterns
    set top $row_top
    set width 0.0
    foreach pattern $patterns {
        set inst [find_macro $master $pattern]
        set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        set y [expr {$top - $height}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        set top [expr {$y - $stack_gap}]
    }
    lappend columns [list $x $y [expr {$x + $width}] $row_top $orientation]
    set x [expr {$x + $width}]
}

set row_end $x
if {$row_end > $core_ux} {
    error [format "macro row needs %.2f um, core is %.2f um wide" [expr {$row_end - $core_lx}] $core_width]
}
utl::report [format "Macro row %.2f um wide, east strip %.2f um" [expr {$row_end - $core_lx}] [expr {$core_ux - $row_end}]]

# Rows stop a halo short of every macro. Toward the core edges the macro
# is flush and needs none.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin channels keep room for the capture and launch registers and the hold
# buffers of their macros, so the placer may fill them only partly.
for {set index 0} {$index < [llength $columns] - 1} {incr index} {
    lassign [lindex $columns $index]              west_lx west_ly west_ux west_uy west_orientation
    lassign [lindex $columns [expr {$index + 1}]] east_lx east_ly east_ux east_uy east_orientation
    if {$west_orientation ne "MY" || $east_lx - $west_ux < $pin_channel - 0.001} {
        continue
    }
    set channel_ly [expr {$east_orientation eq "R0" ? max($west_ly, $east_ly) : $west_ly}]
    create_blockage \
        -region [list [expr {$west_ux + $macro_halo}] $channel_ly [expr {$east_lx - $macro_halo}] $core_uy] \
        -max_density $channel_density
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc port_names {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set middle     [expr {$die_ux / 2.0}]
set row_bottom [expr {[tcl::mathfunc::min {*}[lmap column $columns {lindex $column 1}]] - $macro_halo}]

# Every bus stands in bit order, bit 0 first from the bottom or the west,
# with its handshake after the data.
proc bus_pins {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        set singles {}
        foreach name [port_names [list $pattern]] {
            if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
                lappend bits $bit
            } else {
                lappend singles $name
            }
        }
        foreach bit [lsort -integer $bits] {
            lappend names "[regsub {\*$} $pattern {}]\[$bit\]"
        }
        lappend names {*}$singles
    }
    return $names
}

set track_pins [bus_pins {trk_data* trk_valid trk_last trk_ready}]
set result_pins [bus_pins {res_data* res_valid res_last res_ready}]
set apb_pins [bus_pins {apb_addr* apb_wdata* apb_rdata* apb_sel apb_enable apb_write apb_ready apb_slverr}]
set scan_pins [bus_pins {scan_in* scan_out* scan_en}]

set_io_pin_constraint -group -order -pin_names $track_pins -region left:[format %.2f $core_ly]-[format %.2f $row_bottom]
set_io_pin_constraint -group -order -pin_names $result_pins -region right:*
set_io_pin_constraint -group -order -pin_names $apb_pins \
    -region bottom:[format %.2f [expr {$middle - 70}]]-[format %.2f [expr {$middle - 6}]]
set_io_pin_constraint -pin_names {clk pclk} \
    -region bottom:[format %.2f [expr {$middle - 6}]]-[format %.2f [expr {$middle + 6}]]
set_io_pin_constraint -group -order -pin_names $scan_pins \
    -region bottom:[format %.2f [expr {$middle + 6}]]-[format %.2f [expr {$middle + 40}]]
set_io_pin_constraint -pin_names {rst_n presetn} \
    -region bottom:[format %.2f [expr {$middle + 6}]]-[format %.2f [expr {$middle + 40}]]

place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v -min_distance 2 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Ties and database
# ----------------------------------------------------------------------------

foreach tie [list $tie_low $tie_high] {
    lassign $tie cell port
    set lib [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 2 $lib/$cell/$port
}

report_design_area
write_db $::env(STAGE_OUT)
