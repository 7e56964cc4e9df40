# ============================================================================
# common.tcl : kit loading and constraint checks shared by the stages
# ============================================================================

source [file dirname [info script]]/settings.tcl

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

proc vt_name {vt} {
    return [dict get {L LVT R RVT SL SLVT} $vt]
}

proc cell_libs {corner vts} {
    global lib_dir
    set libs {}
    foreach vt $vts {
        set name [vt_name $vt]
        lappend libs \
            $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz
    }
    return $libs
}

# The abstract SRAMs have one typical view, used at every corner.
proc macro_libs {} {
    global lib_dir macro_masters
    set libs {}
    foreach master $macro_masters {
        lappend libs $lib_dir/$master.lib
    }
    return $libs
}

proc kit_lefs {vts} {
    global platform_dir tech_lef macro_masters
    set lefs [list $tech_lef]
    foreach vt $vts {
        lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $macro_masters {
        lappend lefs $platform_dir/lef/$master.lef
    }
    return $lefs
}

# Standard cells come first, so the SDC is read in their units (ps, fF).
proc read_kit {corner vts} {
    suppress_message STA 1212
    foreach lef [kit_lefs $vts] {
        read_lef $lef
    }
    foreach lib [concat [cell_libs $corner $vts] [macro_libs]] {
        read_liberty $lib
    }
}

# The kit gives M8 and M9 no resistance, which stops any analysis of the
# grid (PSM-0021). These are the extraction rules' values.
proc set_upper_layer_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10
}

proc load_stage {database corner vts} {
    read_kit $corner $vts
    if {[file extension $database] eq ".def"} {
        read_def $database
    } else {
        read_db $database
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any STA warning while the SDC is read (a name that matches nothing, an
# empty object list) stops the stage.
proc read_constraints {sdc} {
    tee -variable captured [list uplevel #0 [list source $sdc]]
    set warnings [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*$} $captured]
    if {[llength $warnings]} {
        error "[llength $warnings] STA warnings while reading $sdc:\n[join $warnings \n]"
    }
}

proc check_constraints {label} {
    tee -variable captured {check_setup -verbose}
    set warnings [regexp -all -inline -line {^Warning:.*$} $captured]
    if {[llength $warnings]} {
        error "check_setup on $label is not clean:\n[join $warnings \n]"
    }
}
