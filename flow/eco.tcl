# ============================================================================
# eco.tcl : timing and port repair on the routed database
# ============================================================================

source [file dirname [info script]]/multi_corner.tcl

set reports $::env(REPORT_DIR)
file mkdir $reports

set_thread_count $::env(THREADS)
load_stage_corners $::env(STAGE_IN) $repair_corners $repair_vts

read_built_constraints $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $routing_signal -clock $routing_clock
set_dont_use $repair_dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------------

# A SPEF names a net's inner nodes NET:INDEX, which reads back as a pin of
# an instance of the same name. The tree stage names each root and balance
# buffer like its output net, so those nets are renamed.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
utl::report "$renamed nets renamed apart from instances"

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# One set of extraction rules serves both corners.
set spef $reports/8_eco_before.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
foreach corner $repair_corners {
    read_spef -corner $corner $spef
}
report_stage $reports 8_eco_before

# ----------------------------------------------------------------------------
# Cells and nets before the ECO
# ----------------------------------------------------------------------------

remove_fillers

set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# An input port must meet a buffer or delay cell before any logic. The scan
# stitch joins a chain's first flop to its port net directly, so those get
# one here.
lassign $port_buffer buffer_master buffer_in buffer_out
set clock_ports {clk pclk}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [lsearch -exact $clock_ports [$bterm getName]] >= 0} {
        continue
    }
    set net [$bterm getNet]
    set bare 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] / 1000.0 + 1.0), [$core xMax] / 1000.0 - 1.0)}]
    set y [expr {min(max($y, [$core yMin] / 1000.0 + 1.0), [$core yMax] / 1000.0 - 1.0)}]
    insert_buffer -net [$net getName] -buffer_cell $buffer_master -location [list $x $y] \
        -buffer_name "eco_port_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]"
    utl::report "Port [$bterm getName]: buffer at ($x, $y)"
}

# ----------------------------------------------------------------------------
# Clock slew at the registers
# ----------------------------------------------------------------------------

# Sign-off holds the slew at every register clock pin to 60 ps at TT. Slew
# at SS is never below that at TT, so the drivers of register clock nets
# over a margin at SS are upsized within their family, one step a round.
set clock_slew_limit_ps 55.0
set clock_driver_sizes {
    {ICGx2 ICGx3 ICGx4 ICGx5}
    {BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
}

# The SDCs hold every clock-path pin to 80 ps at each corner, so the inputs
# of the tree's own cells and of the clock gates get the same treatment
# with a margin of 5 ps. The worst of them, at SS, is the corner that binds.
set clock_path_limit_ps 75.0
set clock_path_pins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^clock_} $name] && [$inst findITerm A] ne "NULL"} {
        lappend clock_path_pins [list $inst A]
    } elseif {[regexp {^ICG} $master_name]} {
        lappend clock_path_pins [list $inst CLK]
    }
}
utl::report "[llength $clock_path_pins] clock tree and clock gate inputs held to $clock_path_limit_ps ps"

# A driver keeps its flavour: the tree's cells are SLVT, the pclk ones LVT.
for {set round 1} {$round <= 3} {incr round} {
    set drivers [dict create]
    foreach inst [$block getInsts] {
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            continue
        }
        set slew [get_property [get_pins "[$inst getName]/CLK"] slew_max_rise]
        if {$slew > $clock_slew_limit_ps} {
            set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                dict set drivers [[$driver getInst] getName] [$driver getInst]
            }
        }
    }
    set worst_path {}
    foreach entry $clock_path_pins {
        lassign $entry inst pin_name
        set slew [get_property [get_pins "[$inst getName]/$pin_name"] slew_max]
        if {![string is double -strict $slew]} {
            error "clock slew at [$inst getName]/$pin_name could not be read ($slew)"
        }
        if {$worst_path eq {} || $slew > [lindex $worst_path 0]} {
            set worst_path [list $slew "[$inst getName]/$pin_name"]
        }
        if {$slew > $clock_path_limit_ps} {
            set driver [[[$inst findITerm $pin_name] getNet] getFirstOutput]
            if {$driver ne "NULL"} {
                dict set drivers [[$driver getInst] getName] [$driver getInst]
                utl::report [format "Clock path round %d: %.1f ps at %s/%s, driver %s (%s)" $round $slew \
                    [$inst getName] $pin_name [[$driver getInst] getName] [[[$driver getInst] getMaster] getName]]
            }
        }
    }
    utl::report [format "Clock path round %d: worst %.1f ps at %s" $round {*}$worst_path]
    set resized 0
    dict for {name driver} $drivers {
        if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [[$driver getMaster] getName] - size flavour]} {
            continue
        }
        foreach family $clock_driver_sizes {
            set index [lsearch -exact $family $size]
            if {$index >= 0 && $index < [llength $family] - 1} {
                $driver swapMaster [[ord::get_db] findMaster [lindex $family $index+1]$flavour]
                incr resized
            }
        }
    }
    utl::report "Clock slew round $round: [dict size $drivers] drivers over $clock_slew_limit_ps ps at a register or $clock_path_limit_ps ps on the tree at SS, $resized upsized"
    if {$resized == 0} {
        break
    }
}

# ----------------------------------------------------------------------------
# Slew, capacitance and fanout
# ----------------------------------------------------------------------------

# The scan_en tree stands from placement on, so repair only trims it on the
# routed wires. scan_en is free here, because the SDC's case analysis would
# hide its nets from repair.
repair_design

# ----------------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------------

# The clk port budgets count from a register pin picked at the mean clock
# arrival. This session holds SS and FF and reads the SDC before its
# extraction, so it picks another pin than sign-off's one-corner FF session,
# up to 7 ps later (run c11, trk_data[71] at -0.8 ps). The clk inputs are
# therefore repaired as if their data came 10 ps earlier, in this session
# alone. A 20 ps margin on every path inserted 11,286 buffers.
set_input_delay {*}[at_mean_arrival clk] -min -10 [get_ports {trk_valid trk_data[*] trk_last res_ready}]

repair_timing -setup -setup_margin $post_cts_setup_margin -repair_tns $repair_tns_pct
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_ps -setup_margin $post_cts_setup_margin
set_dont_use $hold_cells

# ----------------------------------------------------------------------------
# Placement of new and changed cells
# ----------------------------------------------------------------------------

# Only cells that the ECO added or resized may move, so the rest keeps the
# placement that the repair was timed on.
set changed {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
utl::report "[llength $changed] cells added or resized by the ECO"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $reports/8_eco_check_placement.rpt

# ----------------------------------------------------------------------------
# Routing again
# ----------------------------------------------------------------------------

# Incremental global routing in a new session routes every net afresh, so
# the guides of untouched nets no longer matched their wires and the
# detailed router broke them. The ECO therefore keeps the placement and
# routes every signal net again, with the settings of the routing stages.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
utl::report "$rerouted nets to route again"

foreach {layer adjustment} $grt_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route \
    -congestion_iterations   $grt_iterations \
    -congestion_report_file  $reports/8_eco_congestion.rpt \
    -verbose

filler_placement $fill_masters
global_connect

# The ECO's routing is the one the database keeps. At 5 iterations it left
# 5 markers on the 1.1 outline (two M1 spacings, an M3 spacing to VDD, an
# M2 short), so the router may go on to 20; it stops once none is left.
set route_iterations 20

set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $routing_clock
detailed_route \
    -droute_end_iter      $route_iterations \
    -output_drc           $reports/8_eco_drc.rpt \
    -save_guide_updates \
    -verbose 1
set_thread_count $::env(THREADS)

check_antennas -report_file $reports/8_eco_antenna.rpt

set base [file rootname $::env(STAGE_OUT)]
write_db      $::env(STAGE_OUT)
write_def     $base.def
write_verilog -remove_cells [list $tap_master {*}$fill_masters] $base.v

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $reports/8_eco_after.spef
foreach corner $repair_corners {
    read_spef -corner $corner $reports/8_eco_after.spef
}
report_stage $reports 8_eco
