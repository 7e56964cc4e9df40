# ============================================================================
# unit_trial_synth.tcl : Yosys synthesis of a fused unit or a lane at SS
# ============================================================================

set rtl_dir  $::env(RTL_DIR)
set netlist  $::env(TRIAL_NETLIST)
set reports  $::env(TRIAL_REPORTS)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set period   909
file mkdir $reports

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

set libs {}
foreach view {
    AO_LVT_SS_nldm_211120.lib.gz
    INVBUF_LVT_SS_nldm_220122.lib.gz
    OA_LVT_SS_nldm_211120.lib.gz
    SEQ_LVT_SS_nldm_220123.lib
    SIMPLE_LVT_SS_nldm_211120.lib.gz
} {
    lappend libs $lib_dir/asap7sc7p5t_$view
}
foreach lib $libs {
    yosys read_liberty -lib -overwrite $lib
}

set top $::env(TRIAL_TOP)

# The fused unit is built in its heaviest configuration: both arrays busy in
# every residue, eight distinct sources on each operand, four fused residues
# and a result kept in every residue. The lane takes its own tables.
set unit_parameters {
    -G SOURCES=32
    -G ACTIVE_LOW=8'hff
    -G SOURCE_A_LOW=72'h038180a04018080200
    -G SOURCE_B_LOW=72'h078381a0c058281208
    -G HALF_A_LOW=8'h03
    -G NEGATE_LOW=8'h0f
    -G ACTIVE_HIGH=8'hff
    -G SOURCE_A_HIGH=72'h0b8582a14098482210
    -G SOURCE_B_HIGH=72'h0f8783a1c0d8683218
    -G NEGATE_HIGH=8'h33
    -G FUSED=8'h55
    -G KEEP_LOW=8'hff
    -G KEEP_HIGH=8'hff
}
set files {
    v0f_pkg.sv step_float_pkg.sv lane_schedule_pkg.sv clock_gate.sv
    step_multiplier_array.sv step_fused_unit.sv step_adder.sv reciprocal_seed.sv
    newton_lane.sv
}
set parameters {}
if {$top eq "step_fused_unit"} {
    set parameters $unit_parameters
}

# Each unit keeps its own module through mapping, so that ABC times the unit
# as it would alone. Mapped flat, the whole lane lost 48 ps in its adders.
yosys read_slang --top $top --threads 1 --ignore-assertions --keep-hierarchy \
    {*}$parameters {*}[lmap file $files {file join $rtl_dir $file}]
yosys hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

yosys synth -top $top -booth -noabc -extra-map +/choices/kogge-stone.v
yosys opt -purge
yosys splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL* DFFHQx4* DFFLQx4* DFFASRHQN*} {
    lappend dont_use -dont_use $cell
}
yosys dfflibmap -liberty [lindex $libs 3] {*}$dont_use
yosys opt

set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

set lib_args {}
foreach lib $libs {
    lappend lib_args -liberty $lib
}
set script "+strash;dch,-f;map,-D,$period;topo;buffer,-p;upsize,-D,$period;dnsize,-D,$period;stime,-p"
yosys abc -D $period -script $script -constr $constraints {*}$lib_args {*}$dont_use

yosys flatten
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
yosys check -assert -mapped

yosys tee -o $reports/synth_stat.txt stat {*}$lib_args
yosys write_verilog -noattr -noexpr -nohex -nodec $netlist
