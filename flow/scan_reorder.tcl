# ============================================================================
# scan_reorder.tcl : chain order by clock leaf after the tree
# ============================================================================

# Each chain keeps the flops that placement gave it, but is reordered so
# that neighbours share a clock leaf wherever possible. A link between two
# leaves can carry the whole skew between gated and free branches as a hold
# miss in shift, while a link inside one leaf carries almost none.

set block [ord::get_db_block]
set db    [ord::get_db]
set port_buffer_cell $port_buffer

proc chain_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine over points {item x y} in bands of the given height.
proc serpentine_order {points band_height} {
    set banded {}
    foreach point $points {
        lassign $point item x y
        set band [expr {int($y / $band_height)}]
        lappend banded [list $item $band [expr {$band % 2 ? -$x : $x}]]
    }
    set ordered [lsort -integer -index 1 [lsort -real -index 2 $banded]]
    return [lmap entry $ordered {lindex $entry 0}]
}

# ----------------------------------------------------------------------------
# Chain list from placement
# ----------------------------------------------------------------------------

set chains {}
set chain_file [open $::env(SCAN_CHAINS_IN) r]
foreach line [split [read $chain_file] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
        lappend chains [list $index $clock {}]
    } elseif {[string trim $line] ne ""} {
        set inst [$block findInst [string trim $line]]
        if {$inst eq "NULL"} {
            error "scan flop [string trim $line] of the chain list is not in the design"
        }
        lset chains end 2 [concat [lindex $chains end 2] [list $inst]]
    }
}
close $chain_file

# ----------------------------------------------------------------------------
# Reorder and restitch
# ----------------------------------------------------------------------------

set leaf_band  [expr {40 * 270}]
set flop_band  [expr {4 * 270}]
set out_file   [open $::env(SCAN_CHAINS) w]
set dropped    0

foreach entry $chains {
    lassign $entry index clock flops

    # The chain's head, as placement and repair left it
    set head_net [[[lindex $flops 0] findITerm SI] getNet]

    # Groups of flops by clock net, ordered by their centres
    set groups {}
    foreach inst $flops {
        dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set centres {}
    dict for {net members} $groups {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $members {
            lassign [inst_center $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set count [llength $members]
        lappend centres [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set order {}
    foreach net [serpentine_order $centres $leaf_band] {
        set points [lmap inst [dict get $groups $net] {concat [list $inst] [inst_center $inst]}]
        set order [concat $order [serpentine_order $points $flop_band]]
    }

    # A synchronizer's first stage never ends the chain
    set last [expr {[llength $order] - 1}]
    set keep $last
    while {$keep > 0 && [string match *sync_stage1* [[lindex $order $keep] getName]]} {
        incr keep -1
    }
    if {$keep != $last} {
        set keeper [lindex $order $keep]
        set order [linsert [lreplace $order $keep $keep] end $keeper]
    }

    # A chain whose order is unchanged keeps its links and its port driver
    # as placement and repair left them.
    if {$order eq $flops} {
        puts $out_file "chain $index $clock [llength $order]"
        foreach inst $order {
            puts $out_file "  [$inst getName]"
        }
        utl::report "Scan chain $index kept in placement order over [dict size $groups] clock nets"
        continue
    }

    # SI of each flop from the QN before it; buffers that fed an SI alone
    # are left without loads and removed.
    set previous $head_net
    foreach inst $order {
        set si [$inst findITerm SI]
        set old_net [$si getNet]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        while {$old_net ne "NULL" && $old_net ne $head_net
               && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
            set driver [chain_driver $old_net]
            if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set buffer [$driver getInst]
            set next_net [[$buffer findITerm A] getNet]
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $old_net
            incr dropped
            set old_net $next_net
        }
    }

    # Repair may have hung functional loads on the net of the scan_out port
    # buffer. Those loads and the old driver move to a net of their own, and
    # the port, whose net keeps its name, gets a buffer of its own on the new
    # last flop. Where a flop drove the port net directly, its QN moves to
    # that net as well; if it is also the new last flop, the port buffer is
    # fed from the moved net and never from the port net itself, which
    # would leave the buffer driving its own input.
    set port [$block findBTerm "scan_out\[$index\]"]
    set port_net [$port getNet]
    set old_driver [chain_driver $port_net]
    if {$old_driver eq ""} {
        error "scan_out\[$index\] has no driver before the reorder"
    }
    set box [[$old_driver getInst] getBBox]
    set buffer_x [$box xMin]
    set buffer_y [$box yMin]
    set functional_net [odb::dbNet_create $block "scan_out_functional_$index"]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $functional_net
    }
    if {$previous eq $port_net} {
        set previous $functional_net
    } elseif {[llength [$functional_net getITerms]] == 1 && [regexp {^BUF} [[[$old_driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$old_driver getInst]
        odb::dbNet_destroy $functional_net
    }

    set out_buffer [odb::dbInst_create $block [$db findMaster [lindex $port_buffer_cell 0]] "scan_out_buffer_$index"]
    [$out_buffer findITerm [lindex $port_buffer_cell 1]] connect $previous
    [$out_buffer findITerm [lindex $port_buffer_cell 2]] connect $port_net
    $out_buffer setLocation $buffer_x $buffer_y
    $out_buffer setPlacementStatus PLACED
    if {[[$out_buffer findITerm [lindex $port_buffer_cell 1]] getNet] eq $port_net} {
        error "scan_out_buffer_$index drives its own input"
    }

    puts $out_file "chain $index $clock [llength $order]"
    foreach inst $order {
        puts $out_file "  [$inst getName]"
    }
    utl::report "Scan chain $index reordered over [dict size $groups] clock nets"
}
close $out_file
utl::report "Scan reorder removed $dropped buffers that fed scan inputs alone"
