# ============================================================================
# synth.tcl : Yosys synthesis of the flat block
# ============================================================================

source [file dirname [info script]]/common.tcl

set top      $::env(DESIGN_TOP)
set netlist  $::env(STAGE_OUT)
set reports  $::env(REPORT_DIR)
set threads  $::env(THREADS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

set slow_libs [concat [cell_libs SS $logic_vt] [macro_libs]]
foreach lib $slow_libs {
    yosys read_liberty -lib -overwrite $lib
}

set slang_args [list --top $top --threads $threads --ignore-assertions]
foreach dir $::env(DESIGN_INCLUDES) {
    lappend slang_args -I$dir
}
foreach master $macro_masters {
    lappend slang_args --blackboxed-module $master
}
yosys read_slang {*}$slang_args {*}$::env(DESIGN_FILES)
yosys hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

yosys synth -top $top -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
yosys opt -purge

# Flops are named after the register they hold, so equivalence and the
# worst-slack table by pipeline stage can find them.
yosys splitnets
yosys rename -wire t:*DFF*

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}

yosys dfflibmap -liberty [lindex [cell_libs SS $logic_vt] 3] {*}$dont_use_args
yosys opt
yosys setundef -zero

set constraints $reports/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell [lindex $port_buffer 0]"
puts $handle "set_load $synth_input_load"
close $handle

set lib_args {}
foreach lib [cell_libs SS $logic_vt] {
    lappend lib_args -liberty $lib
}

# Delay-oriented mapping against the core period, then buffering and
# sizing on the constraints.
set delay_script "+strash;dch;map,-D,$synth_delay_ps,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
yosys abc -script $delay_script -constr $constraints {*}$lib_args {*}$dont_use_args

yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf {*}$port_buffer
yosys check -assert -mapped

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------

yosys tee -o $reports/synth_stat.txt stat {*}$lib_args {*}[concat {*}[lmap lib [macro_libs] {list -liberty $lib}]]
yosys write_verilog -noattr -noexpr -nohex -nodec $netlist
