# ============================================================================
# check_clock_tree.tcl : clock insertion delay and skew at one corner
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

set db_file $::env(STAGE_DB)
set corner  $::env(CORNER)
set sdc     $::env(FUNC_SDC)

# Repair may have used any of the three Vt flavours.
set_thread_count $::env(THREADS)
load_stage $db_file $corner {L R SL}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set insertion_limit  350.0
set skew_limit       80.0
set transition_limit 80.0
set judged_clock    clk
set reported_clocks {clk pclk}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints $sdc

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file readable $::env(SPEF)]} {
        puts "FAIL clock_tree $corner: SPEF $::env(SPEF) is not readable"
        exit 1
    }
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"

    # A SPEF of another netlist leaves nets bare without an error. Drivers
    # of nets without loads (dummy clock loads, unused ports) are not in it.
    tee -variable annotation {report_parasitic_annotation -report_unannotated}
    if {![regexp {Found \d+ unannotated drivers} $annotation]} {
        puts "FAIL clock_tree $corner: report_parasitic_annotation could not be parsed"
        exit 1
    }
    set bare {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL"} {
            set net [$bterm getNet]
        } else {
            set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
        }
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        puts "FAIL clock_tree $corner: [llength $bare] loaded nets have no parasitics in $::env(SPEF): [lrange $bare 0 9]"
        exit 1
    }
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "parasitics at $corner: $parasitics"

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Every register clock pin by its Liberty, connected or not, and the SRAM
# clock pins, which are register clock pins in their Liberty too.
set register_pins [get_pins -hierarchical */* -filter "is_register_clock"]
set sram_pins     [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name =~ fakeram*"] -filter "lib_pin_name == clk"]

set sinks {}
foreach pin [concat $register_pins $sram_pins] {
    dict set sinks [get_full_name $pin] $pin
}
set sram_names [lmap pin $sram_pins {get_full_name $pin}]

set failures {}
set members {}
foreach clock $reported_clocks {
    dict set members $clock {}
}
set unclocked {}
dict for {name pin} $sinks {
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] == 0} {
        lappend unclocked $name
        continue
    }
    if {[llength $clocks] > 1} {
        lappend failures "$name is reached by several clocks ($clocks)"
        continue
    }
    set late  [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
        lappend unclocked "$name (arrival $early/$late)"
        continue
    }
    dict lappend members [lindex $clocks 0] [list $name $early $late]
}
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] sinks have no clock arrival: [lrange $unclocked 0 9]"
}

# ----------------------------------------------------------------------------
# Insertion delay and skew
# ----------------------------------------------------------------------------

# The skew is the spread of the late arrivals, all with the same derate.
# The latest late arrival less the earliest early one, which adds the 5%
# derates of the SDC as report_clock_latency does, is printed beside it.
proc clock_figures {clock entries} {
    set port_pin [sta::get_port_pin [get_ports $clock]]
    set origin [get_property $port_pin arrival_max_rise]
    set by_late  [lsort -real -index 2 $entries]
    set by_early [lsort -real -index 1 $entries]
    set latest   [lindex $by_late end]
    set earliest [lindex $by_early 0]
    set insertion [expr {[lindex $latest 2] - $origin}]
    set derated   [expr {[lindex $latest 2] - [lindex $earliest 1]}]
    set skew      [expr {[lindex $latest 2] - [lindex $by_late 0 2]}]
    return [list $insertion $skew $derated [lindex $latest 0] [lindex $by_late 0 0] $origin]
}

# report_clock_latency gives the rise-to-rise minimum and maximum latency
# and their difference. The sinks here are a superset of its own.
proc latency_report {clock} {
    tee -variable captured [list report_clock_latency -clocks $clock -digits 3]
    set rising 0
    set latency {}
    foreach line [split $captured \n] {
        if {[string match "rise -> rise*" [string trim $line]]} {
            set rising 1
        }
        if {!$rising} {
            continue
        }
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> low high]} {
            set latency [list $low $high]
        }
        if {[llength $latency] && [regexp {^\s*([-0-9.]+)\s+skew$} $line -> skew]} {
            return [concat $latency $skew]
        }
    }
    error "report_clock_latency for $clock could not be parsed:\n$captured"
}

set lines {}
foreach clock $reported_clocks {
    set entries [dict get $members $clock]
    set count [llength $entries]
    set srams 0
    foreach entry $entries {
        if {[lindex $entry 0] in $sram_names} {
            incr srams
        }
    }
    if {$count == 0} {
        lappend failures "$clock has no sinks"
        continue
    }
    lassign [clock_figures $clock $entries] insertion skew derated latest earliest origin
    lassign [latency_report $clock] low high reported_skew
    lappend lines [format "%-4s %-2s  insertion %6.1f ps  skew %5.1f ps (with derates %5.1f)  sinks %5d (%2d SRAM)  latest %s  earliest %s" \
        $clock $corner $insertion $skew $derated $count $srams $latest $earliest]
    lappend lines [format "%-4s %-2s  report_clock_latency: min %6.1f  max %6.1f  skew %5.1f ps" $clock $corner $low $high $reported_skew]

    # A sink that the report sees beyond the ones counted here means the
    # sink list is incomplete.
    set late_max [expr {$insertion + $origin}]
    set early_min [expr {$late_max - $derated}]
    if {$high > $late_max + 0.05 || $low < $early_min - 0.05} {
        lappend failures [format "%s: report_clock_latency sees %.1f to %.1f ps, beyond the sinks counted here (%.1f to %.1f)" \
            $clock $low $high $early_min $late_max]
    }

    if {$clock eq $judged_clock} {
        if {$insertion > $insertion_limit} {
            lappend failures [format "%s insertion delay %.1f ps at %s over the %.0f ps limit, at %s" $clock $insertion $corner $insertion_limit $latest]
        }
        if {$skew > $skew_limit} {
            lappend failures [format "%s skew %.1f ps at %s over the %.0f ps limit, %s to %s" $clock $skew $corner $skew_limit $earliest $latest]
        }
    }
}

# ----------------------------------------------------------------------------
# Input slew of the tree's own cells, by level
# ----------------------------------------------------------------------------

# No rule binds these pins (the slew limit binds the sinks), so the figures
# are reported, not judged. A level without cells is printed as such, and a
# slew that cannot be read fails the check.
set levels {}
foreach cell [get_cells -quiet clock_*] {
    set name [get_full_name $cell]
    if {[regexp {^clock_root_(clk|pclk)$} $name -> clock]} {
        set level root
    } elseif {[regexp {^clock_(clk|pclk)_(centre|half|quarter|branch|tap|sram_branch)_\d+$} $name -> clock level]} {
    } elseif {[regexp {^clock_(sram_feed|sram|balance)_\d+$} $name -> level]} {
        set clock {}
    } else {
        continue
    }
    set pin [get_pins -quiet $name/A]
    if {[llength $pin] != 1} {
        lappend failures "tree cell $name has no input A"
        continue
    }
    if {$clock eq {}} {
        set clock [join [lsort [lmap item [get_property $pin clocks] {get_name $item}]] +]
    }
    dict lappend levels "$clock $level" [list $name $pin]
}
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $pin] != 1} {
        continue
    }
    set clock [join [lsort [lmap item [get_property $pin clocks] {get_name $item}]] +]
    dict lappend levels "$clock gate" [list [get_full_name $cell] $pin]
}
set slew_lines {}
foreach clock $reported_clocks {
    foreach level {root centre half quarter branch tap sram_branch sram_feed sram balance gate} {
        if {![dict exists $levels "$clock $level"]} {
            lappend slew_lines [format "%-4s %-2s  %-12s none" $clock $corner $level]
            continue
        }
        set worst {}
        set count 0
        foreach entry [dict get $levels "$clock $level"] {
            lassign $entry name pin
            set slew [get_property $pin slew_max]
            if {![string is double -strict $slew]} {
                lappend failures "slew at $name/A could not be read ($slew)"
                continue
            }
            incr count
            if {$worst eq {} || $slew > [lindex $worst 0]} {
                set worst [list $slew $name]
            }
        }
        if {$count} {
            lappend slew_lines [format "%-4s %-2s  %-12s %4d cells  input slew at most %6.1f ps at %s" \
                $clock $corner $level $count [lindex $worst 0] [lindex $worst 1]]
        }
    }
}

# ----------------------------------------------------------------------------
# Worst clock transition
# ----------------------------------------------------------------------------

# Over every clock pin of the tree's cells and of the sinks, macros
# included. OpenSTA's slew check leaves the SDC's clock-path limit out (no
# clock pin over it even at 60 ps, with pins at 76 ps), so sign-off cannot
# judge it and the limit is judged here.
set transition_lines {}
foreach clock $reported_clocks {
    set worst {}
    set count 0
    set pins [get_pins -hierarchical */* -filter "is_register_clock"]
    foreach entry [dict values $levels] {
        foreach item $entry {
            lappend pins [lindex $item 1]
        }
    }
    foreach pin $pins {
        set clocks [lmap item [get_property $pin clocks] {get_name $item}]
        if {$clock ni $clocks} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            lappend failures "slew at [get_full_name $pin] could not be read ($slew)"
            continue
        }
        incr count
        if {$worst eq {} || $slew > [lindex $worst 0]} {
            set worst [list $slew [get_full_name $pin]]
        }
    }
    if {!$count} {
        lappend failures "no clock pin of $clock found for the transition"
        continue
    }
    lappend transition_lines [format "%-4s %-2s  worst clock transition %5.1f ps at %s over %d clock pins" \
        $clock $corner [lindex $worst 0] [lindex $worst 1] $count]
    if {[lindex $worst 0] > $transition_limit} {
        lappend failures [format "%s clock transition %.1f ps at %s over the %.0f ps limit, at %s" \
            $clock [lindex $worst 0] $corner $transition_limit [lindex $worst 1]]
    }
}

# ----------------------------------------------------------------------------
# Reference reports
# ----------------------------------------------------------------------------

report_clock_latency -digits 1
report_clock_skew -digits 1

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts ""
foreach line $slew_lines {
    puts "slew: $line"
}
puts ""
foreach line $lines {
    puts $line
}
foreach line $transition_lines {
    puts $line
}
foreach failure $failures {
    puts "FAIL clock_tree $corner: $failure"
}
if {[llength $failures]} {
    puts "check_clock_tree: FAIL at $corner, [llength $failures] faults, parasitics $parasitics, on $db_file"
    exit 1
}
puts "check_clock_tree: PASS at $corner, clk within $insertion_limit ps insertion and $skew_limit ps skew, clock pins within $transition_limit ps, parasitics $parasitics, on $db_file"
