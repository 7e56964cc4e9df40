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
if {[info exists ::env(SYNTH_PARAMETERS)]} {
    foreach parameter $::env(SYNTH_PARAMETERS) {
        lappend slang_args -G $parameter
    }
}
yosys read_slang {*}$slang_args {*}$::env(DESIGN_FILES)
yosys hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

yosys proc
yosys flatten
yosys opt_expr -keepdc
yosys opt_clean
yosys check

# Unpacked arrays become one register per word before any memory pass, so
# that no word is merged into a wider neighbour under its neighbour's name.
yosys memory_collect
yosys memory_map

# Every pass keeps don't-care start values, and state machines keep their
# encoding. Otherwise a flop with a constant input, or one that only holds
# its value, becomes a constant, and state codes that reset never reaches
# are dropped. Both are true only in reachable states, so the netlist would
# differ from the RTL when both start from the same state.
yosys opt -keepdc -nodffe -nosdff
yosys opt -keepdc
yosys wreduce -keepdc
yosys peepopt
yosys opt_clean
yosys booth
yosys alumacc
yosys share
yosys opt -keepdc
yosys opt_clean
yosys opt -keepdc -fast -full
yosys opt -keepdc -full
yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
yosys opt -keepdc -fast

# Flops are named after the register they hold, so equivalence and the
# worst-slack table by pipeline stage can find them. Nothing is purged
# before the renaming, because a purge gives up the preference for the
# register's own wire and a flop would take the name of a one-bit alias.
yosys opt -keepdc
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
