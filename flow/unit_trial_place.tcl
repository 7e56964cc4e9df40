# ============================================================================
# unit_trial_place.tcl : placement and stage timing of a fused unit or a lane
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set netlist      $::env(TRIAL_NETLIST)
set reports      $::env(TRIAL_REPORTS)
set sdc          $::env(TRIAL_SDC)
set top          $::env(TRIAL_TOP)

# ----------------------------------------------------------------------------
# Kit and netlist
# ----------------------------------------------------------------------------

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach view {
    AO_LVT_SS_nldm_211120.lib.gz
    INVBUF_LVT_SS_nldm_220122.lib.gz
    OA_LVT_SS_nldm_211120.lib.gz
    SEQ_LVT_SS_nldm_220123.lib
    SIMPLE_LVT_SS_nldm_211120.lib.gz
} {
    read_liberty $lib_dir/asap7sc7p5t_$view
}
suppress_message STA 1212

read_verilog $netlist
link_design $top

# Every flop becomes the scan flop it will be in the block, so its setup
# time, clock to output and input load are the ones timed here. SE hangs on
# test_enable, which the SDC holds low, and SI on the flop's own D net, as
# until the chains are stitched.
set block       [ord::get_db_block]
set db          [ord::get_db]
set scan_enable [[$block findBTerm test_enable] getNet]
set swapped     0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} {
        continue
    }
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect [dict get $nets D]
    incr swapped
}
set plain [llength [get_cells -quiet -filter "ref_name =~ DFF*"]]
if {$plain > 0 || $swapped == 0} {
    error "scan swap left $plain plain flops after $swapped swaps"
}
puts "scan flops: $swapped"

read_sdc $sdc

# ----------------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------------

initialize_floorplan -utilization 53 -aspect_ratio 1.0 -core_space 1.08 -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
place_pins -hor_layers M4 -ver_layers M5
source $platform_dir/setRC.tcl

global_placement -density 0.60 -timing_driven
estimate_parasitics -placement
puts "placed worst slack: [format %.1f [sta::worst_slack -max]]"

repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Stages by the register that ends the path, as the synthesized names give
# them. A register that drives a port of its module takes the port's name
# (term for the term stage, result for the sum stage).
set stage_table {
    step_fused_unit {
        select  {*select_*}
        tree    {*tree_*}
        term    {*u_array_*.term*}
        sum     {*result_low* *result_high*}
        control {*residue_q* *fused_q*}
    }
    newton_lane {
        select  {*select_*}
        tree    {*tree_*}
        term    {*u_array_*.term*}
        sum     {*result_low* *result_high* *u_adder.result*}
        seed    {*u_seed.leading_* *u_seed.table_* *u_seed.product_* *u_seed.interpolat* *u_seed.seed*}
        ring    {*context_q*}
        track   {*track_q* *raw_copy_q*}
        copies  {*hold_q* *register_value* *writeback_candidate*}
        outcome {*floor_singular_q* *step_converged_q* *outcome_*}
        control {*residue_q* *fused_q*}
    }
}
set stages [dict get $stage_table $top]

set handle [open $reports/stage_slack.txt w]
puts $handle [format "%-8s %6s %9s  %s" stage flops slack endpoint]
foreach {stage patterns} $stages {
    set pins {}
    foreach pattern $patterns {
        set pins [concat $pins [get_pins -quiet $pattern/D]]
    }
    if {[llength $pins] == 0} {
        error "stage $stage matches no register"
    }
    set path [find_timing_paths -to $pins -path_delay max]
    puts $handle [format "%-8s %6d %9.1f  %s" $stage [llength $pins] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $handle

report_worst_slack -max > $reports/worst_slack.txt
report_tns >> $reports/worst_slack.txt
report_design_area >> $reports/worst_slack.txt
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1 > $reports/worst_path.txt
foreach {stage patterns} $stages {
    set pins {}
    foreach pattern $patterns {
        set pins [concat $pins [get_pins -quiet $pattern/D]]
    }
    report_checks -path_delay max -to $pins -fields {fanout} -digits 1 > $reports/path_$stage.txt
}
tee -quiet -file $reports/cell_usage.txt {report_cell_usage}
