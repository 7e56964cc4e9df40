# ============================================================================
# handoff.tcl : integration views of the routed database
# ============================================================================

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/route_settings.tcl

set step     $::env(HANDOFF_STEP)
set handoff  $::env(HANDOFF_DIR)
set database $::env(STAGE_IN)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance. These are the platform's
# via values (setRC.tcl) in ohms, with V9 taken as V8, as sign-off uses.
set via_ohms {
    V1 17.2  V2 17.2  V3 17.2
    V4 11.8  V5 11.8
    V6 8.2   V7 8.2
    V8 6.3   V9 6.3
}

if {$step eq "parasitics"} {
    file mkdir $handoff/spef
    read_db $database

    set tech [ord::get_db_tech]
    dict for {layer ohms} $via_ohms {
        [$tech findLayer $layer] setResistance $ohms
    }

    # The kit has one rule set, so SS, TT and FF share one extraction: its
    # nominal RC stands as max RC at SS and as min RC at FF.
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $handoff/spef/v0f_SS.spef
    file copy -force $handoff/spef/v0f_SS.spef $handoff/spef/v0f_TT.spef
    file copy -force $handoff/spef/v0f_SS.spef $handoff/spef/v0f_FF.spef
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Every routing layer that the block uses is blocked whole, so the top
# routes over the macro on none of M1 to M9.
#
# write_abstract_lef bloats each layer to the bounding box of the block's
# shapes, which ends where the top row ends, below the die's top edge. Each
# obstruction is widened here to the whole outline, so that the top routes
# no wire inside the outline beside the block's own shapes.
proc outline_obstructions {lef die} {
    lassign $die left bottom right top
    set handle [open $lef]
    set lines [split [read $handle] \n]
    close $handle

    set inside 0
    set widened 0
    set kept {}
    foreach line $lines {
        if {[string trim $line] eq "OBS"} {
            set inside 1
        } elseif {$inside && [string trim $line] eq "END"} {
            set inside 0
        } elseif {$inside && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> indent x1 y1 x2 y2]} {
            if {$x1 < $left - 1e-6 || $y1 < $bottom - 1e-6 || $x2 > $right + 1e-6 || $y2 > $top + 1e-6} {
                error "obstruction $x1 $y1 $x2 $y2 lies outside the outline $die"
            }
            set line "${indent}RECT  $left $bottom $right $top ;"
            incr widened
        } elseif {$inside && [string trim $line] ne "" && ![regexp {^\s*LAYER\s+\S+\s*;$} $line]} {
            error "unparsed obstruction line in $lef: $line"
        }
        lappend kept $line
    }
    if {$widened == 0} {
        error "no obstruction found in $lef"
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $kept \n]
    close $handle
    return $widened
}

if {$step eq "abstract"} {
    load_stage $database SS $repair_vts
    write_abstract_lef -bloat_occupied_layers $handoff/v0f.lef

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [$block getDieArea]
    set die [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        string trimright [string trimright [format %.4f [expr {double($value) / $dbu}]] 0] .
    }]
    set widened [outline_obstructions $handoff/v0f.lef $die]
    puts "abstract: $widened obstructions widened to the outline $die"
}

# ----------------------------------------------------------------------------
# Standalone constraints
# ----------------------------------------------------------------------------

# Rewrites a mode SDC for one corner: the clock arrival at the reference
# register becomes a pair of numbers, clocks are propagated, and nothing is
# sourced. Without a driver, the port driving cells are left out.
proc standalone_sdc {source target corner arrivals keep_driver} {
    set handle [open $source]
    set lines [split [string trimright [read $handle]] \n]
    close $handle

    set mode [file rootname [file tail $target]]
    set kept {}
    set skip_propagation 0
    foreach line $lines {
        if {[regexp {^# \S+\.sdc : (.*)$} $line -> title]} {
            lappend kept "# [file tail $target] : $title, at $corner"
            continue
        }
        if {[regexp {^if \{\[info exists ::clock_tree_built\]} $line]} {
            set skip_propagation 1
            continue
        }
        if {$skip_propagation} {
            if {$line eq "\}"} {
                set skip_propagation 0
            } else {
                lappend kept [string trim $line]
            }
            continue
        }
        if {!$keep_driver && [regexp {^set_driving_cell\s} $line]} {
            lappend kept "# The driver of each input is the integrator's."
            continue
        }
        if {[regexp {^source\s} $line]} {
            while {[llength $kept] && [string match #* [lindex $kept end]]} {
                set kept [lrange $kept 0 end-1]
            }
            lappend kept "# Port budgets count from the clock arrival at the register nearest the mean"
            lappend kept "# latency, early and late, measured at $corner on the routed database with its"
            lappend kept "# extracted parasitics (ps). As with a reference pin, each -max delay counts"
            lappend kept "# from the late arrival and each -min delay from the early one."
            continue
        }
        if {[regexp {^set at_(\w+)\s+\[at_mean_arrival (\w+)\]} $line -> label clock]} {
            foreach side {early late} {
                lappend kept [format "set %-20s %8.2f" ${clock}_${side}_arrival [dict get $arrivals $clock $side]]
            }
            continue
        }
        if {[regexp {^(set_input_delay|set_output_delay)(\s+)\{\*\}\$at_(\w+) -(max|min)(\s+)(\S+)(\s+)(.*)$} \
                $line -> command gap clock side pad delay gap2 objects]} {
            # A reference pin gives its late arrival to -max and its early
            # arrival to -min, at inputs and outputs alike.
            set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
            set arrival [dict get {max late min early} $side]
            lappend kept "$command$gap-clock $clock -$side$pad\[expr {$delay $sign \$${clock}_${arrival}_arrival}\]$gap2$objects"
            continue
        }
        lappend kept $line
    }

    set text [join $kept \n]
    foreach word {source at_mean_arrival clock_tree_built {$at_} /opt/} {
        if {[string first $word $text] >= 0} {
            error "$target would still hold '$word'"
        }
    }
    set handle [open $target w]
    puts $handle $text
    close $handle
}

# ----------------------------------------------------------------------------
# Corner views
# ----------------------------------------------------------------------------

# The constraints and the timing model of one corner, each in a session of
# its own: with several corners loaded, the fast model takes slow delays.
if {$step in {constraints liberty}} {
    set corner $::env(CORNER)
    load_stage $database $corner $repair_vts
    read_spef $handoff/spef/v0f_$corner.spef
}

# Early and late clock arrival at the reference register of at_mean_arrival
proc reference_arrivals {words} {
    set clock  [lindex $words [lsearch -exact $words -clock]+1]
    set at     [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "$clock has no reference register: $words"
    }
    sta::worst_slack_cmd max
    set vertex [lindex [[lindex $words $at+1] vertices] 0]
    set found {}
    foreach {side pick} {min early max late} {
        set times [dict values [dict filter [::clock_arrival::edges $vertex rise $side] key "$clock * rise"]]
        if {![llength $times]} {
            error "no $pick arrival of $clock at [sta::get_full_name [lindex $words $at+1]]"
        }
        dict set found $pick [sta::time_sta_ui [tcl::mathfunc::$side {*}$times]]
    }
    return $found
}

# The SDC picks its reference registers with the sign-off drivers and
# derates in place. The clock gates pass the clock in both modes, so the
# func figures serve for shift too.
if {$step eq "constraints"} {
    file mkdir $handoff/sdc $handoff/work
    set ::clock_tree_built 1
    source $::env(FUNC_SDC)
    read_spef $handoff/spef/v0f_$corner.spef
    set arrivals [dict create clk [reference_arrivals $at_clk] pclk [reference_arrivals $at_pclk]]
    puts "reference arrival at $corner: $arrivals"

    standalone_sdc $::env(FUNC_SDC)  $handoff/sdc/v0f_func_$corner.sdc  $corner $arrivals 1
    standalone_sdc $::env(SHIFT_SDC) $handoff/sdc/v0f_shift_$corner.sdc $corner $arrivals 1
    standalone_sdc $::env(FUNC_SDC)  $handoff/work/v0f_model_$corner.sdc $corner $arrivals 0
}

# The model's SDC has no driving cell, since write_timing_model would count
# the clock port's driver into every arc.
if {$step eq "liberty"} {
    file mkdir $handoff/lib
    source $handoff/work/v0f_model_$corner.sdc
    write_timing_model -library_name v0f_$corner -cell_name v0f $handoff/lib/v0f_$corner.lib

    # The model lists the supply ports as plain inputs. They are removed,
    # since the abstract carries them as power pins.
    set handle [open $handoff/lib/v0f_$corner.lib]
    set model [read $handle]
    close $handle
    set removed [regsub -all {\n[ ]*pin\("(VDD|VSS)"\) \{[^{}]*\}} $model {} model]
    if {$removed != 2} {
        error "expected the pins VDD and VSS in the model of $corner, found $removed"
    }
    set handle [open $handoff/lib/v0f_$corner.lib w]
    puts -nonewline $handle $model
    close $handle
}

# ----------------------------------------------------------------------------
# Notes
# ----------------------------------------------------------------------------

if {$step eq "notes"} {
    set arrivals {}
    foreach corner {SS TT FF} {
        set handle [open $handoff/sdc/v0f_func_$corner.sdc]
        set text [read $handle]
        close $handle
        foreach clock {clk pclk} {
            foreach side {early late} {
                if {![regexp "(?n)^set ${clock}_${side}_arrival\\s+(\\S+)" $text -> value]} {
                    error "no $side arrival of $clock in v0f_func_$corner.sdc"
                }
                dict set arrivals $corner $clock $side $value
            }
        }
    }

    set handle [open $handoff/notes.txt w]
    puts $handle "V0 decay finder (v0f): integration views of [file tail $database]"
    puts $handle ""
    puts $handle [format "%-32s %s" File Contents]
    puts $handle [format "%-32s %s" v0f.gds "layout, cells merged from the kit"]
    puts $handle [format "%-32s %s" v0f.v "netlist without taps, fillers and decaps"]
    puts $handle [format "%-32s %s" v0f.lef "abstract: pins on their layers, M1 to M9 blocked over the whole outline"]
    puts $handle [format "%-32s %s" lib/v0f_CORNER.lib "timing model of one corner, from the func constraints without drivers"]
    puts $handle [format "%-32s %s" spef/v0f_CORNER.spef "parasitics, one nominal extraction (the kit has one rule set)"]
    puts $handle [format "%-32s %s" sdc/v0f_MODE_CORNER.sdc "constraints of one mode at one corner, standalone"]
    puts $handle ""
    puts $handle "Port budgets count from the clock arrival at the register nearest the mean latency. Each"
    puts $handle "SDC holds that arrival, early and late, as numbers for its corner, measured on this database"
    puts $handle "with its extracted parasitics (ps):"
    puts $handle ""
    puts $handle [format "%-8s %10s %10s %10s %10s" corner "clk early" "clk late" "pclk early" "pclk late"]
    dict for {corner values} $arrivals {
        puts $handle [format "%-8s %10s %10s %10s %10s" $corner [dict get $values clk early] [dict get $values clk late] \
            [dict get $values pclk early] [dict get $values pclk late]]
    }
    puts $handle ""
    puts $handle "Time these views as sign-off times the database: with on-chip variation analysis, and with"
    puts $handle "recovery, removal and gated clock checks enabled."
    puts $handle ""
    puts $handle "The timing models were computed with the derates of the func SDC in place (5% OCV on cells"
    puts $handle "and nets). The SRAMs have one typical view, used at every corner with a 10% derate, so every"
    puts $handle "figure on a path through an SRAM, in the models and in timing from these views, is an estimate."
    close $handle
}
