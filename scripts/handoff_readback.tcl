# ============================================================================
# handoff_readback.tcl : reads the integration views back
# ============================================================================

# One script for two tools: READBACK_PART=layout runs in OpenROAD,
# READBACK_PART=timing (one corner and mode) and models in OpenSTA.
source [file dirname [info script]]/../flow/common.tcl
source [file dirname [info script]]/../flow/route_settings.tcl

set part     $::env(READBACK_PART)
set handoff  $::env(HANDOFF_DIR)
set netlist  $::env(HANDOFF_NETLIST)
set failures {}

proc verdict {item passed text} {
    global failures
    if {$passed} {
        puts "PASS $item: $text"
    } else {
        puts "FAIL $item: $text"
        lappend failures $item
    }
}

# ----------------------------------------------------------------------------
# Abstract and netlist in OpenROAD
# ----------------------------------------------------------------------------

if {$part eq "layout"} {
    foreach lef [kit_lefs $repair_vts] {
        read_lef $lef
    }
    set lef $::env(HANDOFF_LEF)
    read_lef $lef

    set abstract [[ord::get_db] findMaster v0f]
    verdict lef [expr {$abstract ne "NULL"}] "macro v0f read from $lef"

    # Signal pins of the abstract against the ports of the netlist
    set lef_pins {}
    set supply_pins {}
    foreach mterm [$abstract getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supply_pins [$mterm getName]
            continue
        }
        if {[llength [$mterm getMPins]] == 0} {
            verdict lef_pin 0 "[$mterm getName] has no shape"
        }
        dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
    verdict lef_supply [expr {[lsort $supply_pins] eq {VDD VSS}}] "supply pins [lsort $supply_pins]"

    # M1 to M9 must each be blocked over the whole outline.
    set width  [$abstract getWidth]
    set height [$abstract getHeight]
    set whole {}
    set short {}
    foreach box [$abstract getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {![regexp {^M[1-9]$} $layer]} {
            continue
        }
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
            lappend whole $layer
        } else {
            lappend short [format "%s (%s %s %s %s dbu)" $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set whole [lsort -unique $whole]
    set text "outline 0 0 $width $height dbu blocked whole on [join $whole { }]"
    if {[llength $short]} {
        append text ", short of it: [lrange $short 0 3]"
    }
    verdict lef_obstructions [expr {[llength $whole] == 9}] $text

    read_verilog $netlist
    set linked [expr {![catch {link_design v0f} message]}]
    verdict netlist_link $linked "link_design v0f on $netlist[expr {$linked ? {} : ": $message"}]"
    if {$linked} {
        set net_pins {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            dict set net_pins [$bterm getName] [string tolower [$bterm getIoType]]
        }
        set missing [lmap name [dict keys $lef_pins] { if {[dict exists $net_pins $name]} continue; set name }]
        set extra   [lmap name [dict keys $net_pins] { if {[dict exists $lef_pins $name]} continue; set name }]
        set turned  [lmap name [dict keys $lef_pins] {
            if {![dict exists $net_pins $name] || [dict get $net_pins $name] eq [dict get $lef_pins $name]} continue
            set name
        }]
        set text "[dict size $lef_pins] signal pins in the LEF, [dict size $net_pins] ports in the netlist"
        if {[llength $missing]} {
            append text ", not in the netlist: [lrange $missing 0 9]"
        }
        if {[llength $extra]} {
            append text ", not in the LEF: [lrange $extra 0 9]"
        }
        verdict pin_count [expr {[dict size $lef_pins] == [dict size $net_pins] && ![llength $missing] && ![llength $extra]}] $text
        verdict pin_direction [expr {![llength $turned]}] "[llength $turned] pins differ in direction [lrange $turned 0 9]"
        verdict netlist_cells [expr {[llength [[ord::get_db_block] getInsts]] > 0}] \
            "[llength [[ord::get_db_block] getInsts]] instances linked"
    }
}

# ----------------------------------------------------------------------------
# Netlist, parasitics and constraints in OpenSTA
# ----------------------------------------------------------------------------

# Copies a Liberty file without the when condition "(ENA) + (!ENA * SE)"
# of the ICG cells' combinational CLK to GCLK arcs (one in each cell);
# returns how many were taken off.
proc ungated_copy {source target} {
    set handle [open $source]
    set lines [split [read $handle] \n]
    close $handle
    set cell {}
    set in_timing 0
    set type {}
    set removed 0
    set kept {}
    foreach line $lines {
        set trimmed [string trim $line]
        if {[regexp {^cell \((\S+)\) \{$} $trimmed -> cell]} {
            set in_timing 0
        } elseif {[regexp {^timing \(\) \{$} $trimmed]} {
            set in_timing 1
            set type {}
        } elseif {$in_timing && [regexp {^timing_type : (\w+);$} $trimmed -> type]} {
        } elseif {[regexp {^(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint|internal_power) } $trimmed]} {
            set in_timing 0
        } elseif {$in_timing && [string match ICG* $cell] && [string match combinational* $type]
                  && $trimmed eq {when : "(ENA) + (!ENA * SE)";}} {
            incr removed
            continue
        }
        lappend kept $line
    }
    set handle [open $target w]
    puts -nonewline $handle [join $kept \n]
    close $handle
    return $removed
}

# One session for each corner and mode, as sign-off times them: with several
# corners loaded, one corner's view can take another's delays.
if {$part eq "timing"} {
    set corner $::env(CORNER)
    set mode   $::env(MODE)
    set spef   $::env(HANDOFF_SPEF)
    set sdc    $handoff/sdc/v0f_${mode}_$corner.sdc

    # The kit's clock gates carry a when condition on the CLK to GCLK arcs,
    # which OpenSTA reads as a gate that passes no edge once SE or ENA is
    # held, as in shift: the registers behind them would go untimed. Each
    # sequential library is read from a run-time copy without it.
    set copies $::env(READBACK_WORK)/lib_$corner
    file mkdir $copies
    set libs {}
    foreach lib [concat [cell_libs $corner $repair_vts] [macro_libs]] {
        if {[string match *_SEQ_* [file tail $lib]]} {
            set copy $copies/[file tail $lib]
            set removed [ungated_copy $lib $copy]
            if {$removed == 0} {
                verdict gate_model 0 "no when condition on a clock gate arc in $lib"
            } else {
                puts "gate model: $removed when conditions taken off the clock gate arcs in the copy of [file tail $lib]"
            }
            set lib $copy
        }
        lappend libs $lib
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_verilog $netlist
    verdict sta_link [expr {![catch {link_design v0f} message]}] "link_design v0f in OpenSTA"

    # Every net with a load must carry parasitics from the SPEF.
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        set unannotated -1
    }
    set bare {}
    foreach line [lrange [split $annotation \n] 1 end] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -quiet -of_objects $pin]
        } else {
            set net [get_nets -quiet $name]
        }
        if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter direction==input]]} {
            lappend bare $name
        }
    }
    verdict spef [expr {$unannotated >= 0 && ![llength $bare]}] \
        "[llength $bare] driven nets without parasitics in $spef [lrange $bare 0 4]"

    set sourced [expr {![catch {source $sdc} message]}]
    verdict sdc $sourced "$sdc read[expr {$sourced ? {} : ": $message"}]"
    set handle [open $sdc]
    set text [read $handle]
    close $handle
    verdict sdc_standalone [expr {![regexp {(?n)^\s*source\s} $text]}] "no source command in $sdc"

    # Sign-off times with 5% OCV, recovery and gating checks on.
    set_operating_conditions -analysis_type on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1

    set handle [open $::env(SIGNOFF_REPORT)]
    set report [read $handle]
    close $handle
    foreach {check min_max} {setup max hold min} {
        set figure ${check}_slack_${mode}_${corner}_ns
        if {[regexp "\"$figure\":\\s*(-?\[0-9.eE+-\]+)" $report -> signoff_slack]} {
            set slack [expr {[sta::time_sta_ui [sta::worst_slack_cmd $min_max]] / 1000.0}]
            set difference [expr {abs($slack - $signoff_slack) * 1000.0}]
            verdict ${check}_slack [expr {$difference <= 2.0}] [format "%s %s %s slack %.6f ns, sign-off %.6f ns, %.2f ps apart (at most 2)" \
                $corner $mode $check $slack $signoff_slack $difference]
        } else {
            verdict ${check}_slack 0 "no $figure in $::env(SIGNOFF_REPORT)"
        }
    }
}

# ----------------------------------------------------------------------------
# Timing models in OpenSTA
# ----------------------------------------------------------------------------

# Each model must read as cell v0f, and its clock-to-output delays must
# follow its corner: every output's first cell_rise entry after clk is
# shortest at FF and longest at SS. A model that took another corner's
# delays breaks that order.
proc clock_to_output {model} {
    set handle [open $model]
    set lines [split [read $handle] \n]
    close $handle
    set delays {}
    set pin {}
    set wanted 0
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^pin\("([^"]+)"\) \{$} $line -> pin]} {
            set direction {}
            set related {}
            set type {}
            set wanted 0
        } elseif {[regexp {^direction : (\w+);$} $line -> direction]} {
        } elseif {$line eq "timing() \{"} {
            set related {}
            set type {}
        } elseif {[regexp {^related_pin : "([^"]+)";$} $line -> related]} {
        } elseif {[regexp {^timing_type : (\w+);$} $line -> type]} {
        } elseif {[string match "cell_rise(*" $line]} {
            set wanted [expr {$pin ne "" && $direction eq "output" && $related eq "clk" && $type eq "rising_edge"}]
        } elseif {$wanted && [regexp {^values\("([-0-9.eE+]+)} $line -> delay]} {
            if {![dict exists $delays $pin]} {
                dict set delays $pin $delay
            }
            set wanted 0
        }
    }
    return $delays
}

if {$part eq "models"} {
    set model_dir $::env(HANDOFF_LIB_DIR)
    set delays {}
    foreach model_corner {SS TT FF} {
        set model $model_dir/v0f_$model_corner.lib
        set read [expr {[file readable $model] && ![catch {read_liberty $model} message]}]
        set cell [expr {$read ? [get_lib_cells -quiet v0f_$model_corner/v0f] : {}}]
        verdict liberty_$model_corner [expr {[llength $cell] == 1}] "cell v0f in $model"
        dict set delays $model_corner [expr {[file readable $model] ? [clock_to_output $model] : {}}]
    }
    set outputs [dict keys [dict get $delays SS]]
    set disordered {}
    foreach pin $outputs {
        set values {}
        foreach model_corner {FF TT SS} {
            if {![dict exists $delays $model_corner $pin]} {
                lappend disordered "$pin (no arc at $model_corner)"
                set values {}
                break
            }
            lappend values [dict get $delays $model_corner $pin]
        }
        if {[llength $values] == 3} {
            lassign $values ff tt ss
            if {!($ff < $tt && $tt < $ss)} {
                lappend disordered [format "%s (FF %.1f, TT %.1f, SS %.1f ps)" $pin $ff $tt $ss]
            }
        }
    }
    verdict liberty_corners [expr {[llength $outputs] > 0 && ![llength $disordered]}] \
        "[llength $outputs] outputs timed from clk, clock-to-output shortest at FF and longest at SS[expr {[llength $disordered] ? ", except [lrange $disordered 0 4]" : {}}]"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$part ni {layout timing models}} {
    lappend failures part
}
if {[llength $failures]} {
    puts "handoff_readback $part: FAIL, [join $failures {, }]"
    exit 1
}
puts "handoff_readback $part: PASS"
