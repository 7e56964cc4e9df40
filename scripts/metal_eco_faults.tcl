# ============================================================================
# metal_eco_faults.tcl : metal-only ECO with faults planted in its result
# ============================================================================

# The stage runs as it is, on a good patch. Its detailed_route is wrapped,
# and after the router one fault of each kind that the result checks judge
# is planted, so the stage must stop and write nothing.
rename detailed_route stage_detailed_route

proc detailed_route {args} {
    global block touched held reports gcell window route_x1 route_y1 route_x2 route_y2
    stage_detailed_route {*}$args

    # Router marker
    set handle [open $reports/metal_eco_drc.rpt a]
    puts $handle "violation type: Short"
    puts $handle "\tsrcs: net:planted_a net:planted_b"
    puts $handle "\tbbox = (1.0000, 1.0000) - (1.0460, 1.0180) on Layer M2"
    close $handle
    puts "plant marker: one violation added to $reports/metal_eco_drc.rpt"

    # Cell outside the router's window moved by one site
    lassign $window window_x1 window_y1 window_x2 window_y2
    foreach inst [$block getInsts] {
        lassign [$inst getLocation] x y
        if {[[$inst getMaster] getType] eq "CORE" && ($x > $window_x2 || $y > $window_y2)} {
            set site [[[$inst getMaster] getSite] getWidth]
            $inst setLocation [expr {$x + $site}] $y
            puts "plant cell: [$inst getName] moved by one site"
            break
        }
    }

    # Held wire left detached
    for {set index 0} {$index < [llength $held]} {incr index} {
        lassign [lindex $held $index] net wire
        if {$wire ne "NULL"} {
            lset held $index 1 NULL
            puts "plant wire: [$net getName] not restored"
            break
        }
    }

    # Touched wire five gcells past the guides
    foreach name [lsort [dict keys $touched]] {
        set wire [[$block findNet $name] getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set y [expr {($route_y1 + $route_y2) / 2}]
        set encoder [odb::dbWireEncoder]
        $encoder append $wire
        $encoder newPath [[ord::get_db_tech] findLayer M4] ROUTED
        $encoder addPoint $route_x2 $y
        $encoder addPoint [expr {$route_x2 + 5 * $gcell}] $y
        $encoder end
        puts "plant reach: a wire of $name runs five gcells past the guides"
        break
    }

    rename detailed_route {}
    rename stage_detailed_route detailed_route
}

source [file dirname [info script]]/../flow/metal_eco.tcl
