# ============================================================================
# layout_faults.tcl : faults planted in scratch copies of a database
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

set fault $::env(FAULT)

read_db $::env(STAGE_IN)

set db    [ord::get_db]
set block [ord::get_db_block]

switch $fault {

    clock_detour {
        # One clk register behind 24 extra buffers on its clock pin
        set buffer [$db findMaster BUFx2_ASAP7_75t_L]
        set names {}
        foreach inst [$block getInsts] {
            if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && [string match u_track_loader.* [$inst getName]]} {
                lappend names [$inst getName]
            }
        }
        set victim [$block findInst [lindex [lsort $names] 0]]
        set clock_pin [$victim findITerm CLK]
        set net [$clock_pin getNet]
        lassign [$victim getLocation] x y
        $clock_pin disconnect
        for {set index 0} {$index < 24} {incr index} {
            set inst [odb::dbInst_create $block $buffer detour_buffer_$index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            [$inst findITerm A] connect $net
            set net [odb::dbNet_create $block detour_net_$index]
            [$inst findITerm Y] connect $net
        }
        $clock_pin connect $net
        puts "fault $fault: [$victim getName]/CLK behind 24 BUFx2"
    }

    slow_tap {
        # The first clk tap buffer shrunk to a BUFx2, which drives its gate
        # copies with slow edges
        set tap [$block findInst clock_clk_tap_0]
        if {$tap eq "NULL" || ![$tap swapMaster [$db findMaster BUFx2_ASAP7_75t_L]]} {
            error "fault $fault: clock_clk_tap_0 could not be swapped"
        }
        puts "fault $fault: clock_clk_tap_0 is a BUFx2"
    }

    slvt_swap {
        # Every second LVT logic cell moved to its SLVT twin. The database
        # holds only the views it uses, so the SLVT LEF is read after it.
        read_lef -library $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
        set swapped 0
        set seen 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base]} {
                continue
            }
            if {[incr seen] % 2} {
                continue
            }
            set twin [$db findMaster ${base}_ASAP7_75t_SL]
            if {$twin ne "NULL" && [$inst swapMaster $twin]} {
                incr swapped
            }
        }
        if {$swapped == 0} {
            error "no LVT logic cell could be swapped"
        }
        puts "fault $fault: $swapped of $seen LVT logic cells swapped to SLVT"
    }

    shrunk_core {
        # Core and rows cut to the lower 70% of the core height
        set core [$block getCoreArea]
        set cut [expr {[$core yMin] + int(0.7 * [$core dy])}]
        set removed 0
        foreach row [$block getRows] {
            if {[[$row getBBox] yMax] > $cut} {
                odb::dbRow_destroy $row
                incr removed
            }
        }
        $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] $cut]
        puts "fault $fault: $removed rows removed, core now [expr {double([[$block getCoreArea] dy]) / [$block getDbUnitsPerMicron]}] um tall"
    }

    si_swap {
        # The scan inputs of flops 100 and 200 of chain 0 exchanged
        set handle [open $::env(SCAN_CHAINS)]
        set lines [split [read $handle] \n]
        close $handle
        set first  [$block findInst [string trim [lindex $lines 101]]]
        set second [$block findInst [string trim [lindex $lines 201]]]
        set first_si  [$first findITerm SI]
        set second_si [$second findITerm SI]
        set first_net  [$first_si getNet]
        set second_net [$second_si getNet]
        $first_si disconnect
        $second_si disconnect
        $first_si connect $second_net
        $second_si connect $first_net
        puts "fault $fault: SI of [$first getName] and [$second getName] exchanged"
    }

    spare_faults {
        # One logic spare removed, and the output of a second one put on an
        # input of a third. The spares and their tie nets are dont_touch,
        # which odb enforces, so the flag is lifted for each edit and set
        # again after it.
        set logic {}
        foreach inst [$block getInsts] {
            if {[regexp {^spare_i[0-9]+_} [$inst getName]] && [$inst isDoNotTouch]
                && ![regexp {^TIE} [[$inst getMaster] getName]]} {
                lappend logic [$inst getName]
            }
        }
        set logic [lsort $logic]
        if {[llength $logic] < 3} {
            error "fewer than three logic spares in $::env(STAGE_IN)"
        }
        set removed [$block findInst [lindex $logic 0]]
        set driver  [$block findInst [lindex $logic 1]]
        set load    [$block findInst [lindex $logic 2]]

        set guarded {}
        foreach inst [list $removed $driver $load] {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net isDoNotTouch]} {
                    $net setDoNotTouch 0
                    lappend guarded $net
                }
            }
            $inst setDoNotTouch 0
        }

        set removed_name [$removed getName]
        odb::dbInst_destroy $removed

        set output [$driver getFirstOutput]
        set input  ""
        foreach iterm [$load getITerms] {
            if {$input eq "" && [$iterm isInputSignal]} {
                set input $iterm
            }
        }
        set net [odb::dbNet_create $block spare_fault_net]
        if {[$output getNet] ne "NULL"} {
            $output disconnect
        }
        $output connect $net
        $input disconnect
        $input connect $net

        foreach object [concat [list $driver $load] $guarded] {
            $object setDoNotTouch 1
        }
        puts "fault $fault: removed $removed_name"
        puts "fault $fault: [$driver getName]/[[$output getMTerm] getName] drives [$load getName]/[[$input getMTerm] getName]"
    }

    default {
        error "unknown fault $fault"
    }
}

write_db $::env(STAGE_OUT)
