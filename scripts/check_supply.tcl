# ============================================================================
# check_supply.tcl : every supply pin on its net, both nets one grid
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

set db $::env(STAGE_DB)
set_thread_count $::env(THREADS)
load_stage $db SS $repair_vts

set block [ord::get_db_block]
set failures {}

proc placed_on_rows {block} {
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && ![$inst isPlaced]} {
            return 0
        }
    }
    return [expr {[llength [$block getInsts]] > 0}]
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------

set expected {POWER VDD GROUND VSS}
set checked 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {![dict exists $expected $type]} {
            continue
        }
        incr checked
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
        } elseif {[$net getName] ne [dict get $expected $type]} {
            lappend failures "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
        }
    }
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Before detailed placement the cells stand off their rows, so only the
# grid and the macros are traced.
set grid_options {}
if {[$block getInsts] ne "" && ![placed_on_rows $block]} {
    set grid_options -floorplanning
}

set_upper_layer_rc
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        lappend failures "net $name is missing"
        continue
    }
    if {[llength [$net getBTerms]] == 0} {
        lappend failures "net $name has no block pin"
    }
    if {[catch {check_power_grid -net $name {*}$grid_options} message]} {
        lappend failures "check_power_grid $name: $message"
    }
}

foreach failure [lrange $failures 0 49] {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check_supply: [llength $failures] faults in $checked supply pins of $db"
    exit 1
}
puts "check_supply: $checked supply pins on VDD and VSS, both grids connected, in $db"
