# ============================================================================
# scan_swap.tcl : plain flops replaced by their SDFH and SDFL scan twins
# ============================================================================

# DFFHQN and SDFH both give QN = !D at the clock edge when SE is low, so D,
# CLK and QN move across unchanged. Until the chains are stitched, SE hangs
# on scan_en and SI on the flop's own QN, the load a chain will put there.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
set refused {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF|DHL|DLL|SDF)} $name]} {
        continue
    }
    if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    } elseif {[regexp {^DFFLQNx([1-3])_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} {
        set twin [$db findMaster SDFLx${drive}_ASAP7_75t_$vt]
    } elseif {[regexp {^SDF[HL]x} $name]} {
        continue
    } else {
        lappend refused "[$inst getName] ($name)"
        continue
    }
    if {$twin eq "NULL"} {
        error "no scan twin loaded for $name"
    }

    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    if {[dict get $nets QN] ne "NULL"} {
        [$scan_flop findITerm SI] connect [dict get $nets QN]
    } else {
        [$scan_flop findITerm SI] connect [dict get $nets D]
    }
    incr swapped
}

if {[llength $refused]} {
    error "[llength $refused] flops have no scan twin: [lrange $refused 0 9]"
}
utl::report "Scan swap: $swapped flops replaced by their scan twins"
