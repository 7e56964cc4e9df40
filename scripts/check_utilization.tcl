# ============================================================================
# check_utilization.tcl : cell and macro area over the core area
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

set db_file $::env(STAGE_DB)

read_db $db_file
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Band
# ----------------------------------------------------------------------------

# The outline was sized for 53% at RTL freeze and stays fixed, so the placed
# and routed design must stay within one percentage point of that target.
set target_utilization  0.53
set allowed_deviation   0.010
set lowest_utilization  [expr {$target_utilization - $allowed_deviation}]
set highest_utilization [expr {$target_utilization + $allowed_deviation}]

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Fillers and decaps fill what is left, so they are not counted. Taps are,
# since the kit needs them wherever cells stand.
set dbu [$block getDbUnitsPerMicron]
set areas  [dict create logic 0.0 spare 0.0 tap 0.0 macro 0.0 filler 0.0 decap 0.0]
set counts [dict create logic 0 spare 0 tap 0 macro 0 filler 0 decap 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set class macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        set class tap
    } elseif {[$master getType] eq "CORE_SPACER" && [string match DECAP* [$master getName]]} {
        set class decap
    } elseif {[$master getType] eq "CORE_SPACER"} {
        set class filler
    } else {
        set class logic
    }
    dict set areas $class [expr {[dict get $areas $class] + $area}]
    dict incr counts $class
    if {$class eq "logic" && [string match spare_* [$inst getName]]} {
        dict set areas spare [expr {[dict get $areas spare] + $area}]
        dict incr counts spare
    }
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used [expr {[dict get $areas logic] + [dict get $areas tap] + [dict get $areas macro]}]

puts [format "%-10s %8s %12s" class cells "area (um2)"]
# Spares are logic cells named spare_*, counted in logic and shown apart.
foreach class {logic spare tap macro filler decap} {
    puts [format "%-10s %8d %12.1f" $class [dict get $counts $class] [dict get $areas $class]]
}
puts [format "%-10s %8s %12.1f  (%.3f x %.3f um)" core "" $core_area [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set failures {}
if {$core_area <= 0 || [dict get $counts logic] == 0} {
    lappend failures "no core or no logic cells in $db_file"
    set utilization 0.0
} else {
    set utilization [expr {$used / $core_area}]
    if {$utilization > $highest_utilization || $utilization < $lowest_utilization} {
        lappend failures [format "utilization %.2f%% is outside %.1f%% to %.1f%%" \
            [expr {100 * $utilization}] [expr {100 * $lowest_utilization}] [expr {100 * $highest_utilization}]]
    }
}

set without_spares [expr {$core_area > 0 ? ($used - [dict get $areas spare]) / $core_area : 0.0}]
set summary [format "utilization %.2f%% (logic, taps and macros over the core, without fillers and decaps; %.2f%% without the %d spares), target %.0f%%, band %.1f%% to %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $without_spares}] [dict get $counts spare] [expr {100 * $target_utilization}] [expr {100 * $lowest_utilization}] [expr {100 * $highest_utilization}]]
foreach failure $failures {
    puts "FAIL utilization: $failure"
}
if {[llength $failures]} {
    puts "check_utilization: FAIL, $summary, on $db_file"
    exit 1
}
puts "check_utilization: PASS, $summary, on $db_file"
