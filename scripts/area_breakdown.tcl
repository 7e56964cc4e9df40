# ============================================================================
# area_breakdown.tcl : synthesis by unit and kind for the area tables
# ============================================================================

source [file dirname [info script]]/../flow/common.tcl

set top      $::env(DESIGN_TOP)
set reports  $::env(REPORT_DIR)
set threads  $::env(THREADS)
set split    $::env(AREA_SPLIT)
file mkdir $reports

if {$split ni {units kinds}} {
    error "AREA_SPLIT is '$split', not units or kinds"
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

set slow_libs [concat [cell_libs SS $logic_vt] [macro_libs]]
set handle [open $reports/liberty.txt w]
puts $handle [join $slow_libs \n]
close $handle

# Every instance becomes a module of its own, named after its path
# (track_loader$v0f.u_track_loader), so no module is shared by two units.
set slang_args [list --top $top --threads $threads --ignore-assertions --keep-hierarchy]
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

# Slang reads in a yosys process of its own, which hands the design over as
# RTLIL. Its threads leave the heap in a different state on every run, some
# passes below walk containers in the order of memory addresses, and ABC
# maps the same logic differently when its input comes in another order.
# Read in this process, one module of the split design mapped over 6% apart
# from one run to the next.
set read_script $reports/read.ys
set handle [open $read_script w]
foreach lib $slow_libs {
    puts $handle "read_liberty -lib -overwrite $lib"
}
puts $handle "read_slang $slang_args $::env(DESIGN_FILES)"
puts $handle "hierarchy -check -top $top"
puts $handle "write_rtlil $reports/read.il"
close $handle
if {[catch {exec -ignorestderr yosys -q -l $reports/read.log -s $read_script}]} {
    error "slang could not read the design, see $reports/read.log"
}

yosys read_rtlil $reports/read.il
yosys hierarchy -check -top $top

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Each unit is flattened into one module. The top keeps the reset
# synchronizers and its own registers.
set units {
    u_track_loader u_pair_generator u_pair_fifo u_lane_scheduler
    u_selection_unit u_result_writer u_register_file
    u_track_pos0 u_track_neg0 u_track_pos1 u_track_neg1
    u_circle_pos0 u_circle_neg0 u_circle_pos1 u_circle_neg1
}

yosys proc
foreach unit $units {
    yosys select -assert-mod-count 1 "*\$$top.$unit"
    yosys setattr -mod -set keep_hierarchy 1 "*\$$top.$unit"
}
yosys flatten
yosys hierarchy -top $top
yosys opt_expr -keepdc
yosys opt_clean
yosys check

# ----------------------------------------------------------------------------
# Generic synthesis
# ----------------------------------------------------------------------------

# The passes of the flat synthesis in its order. Every opt pass also runs
# opt_hier, which carries constants, unused outputs and tied signals across
# module boundaries as flattening would.
yosys memory_collect
yosys memory_map

yosys opt -hier -keepdc -nodffe -nosdff
yosys opt -hier -keepdc
yosys wreduce -keepdc
yosys peepopt
yosys opt_clean
yosys booth
yosys alumacc
yosys share
yosys opt -hier -keepdc
yosys opt_clean

# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

# Every cell is tagged with a kind, and the cells of one kind in one module
# move to a submodule (track_loader$v0f.u_track_loader_adder). A later tag
# overrides an earlier one. Cells from a multiplier module are multiplier
# unless they add, compare or select, so the final carry-propagate add of a
# product counts as adder. AREA_SPLIT=units skips the split, to measure
# what it costs.
set multiplier_sources {*multiplier* *compressor* *carry_save*}

proc tag_kind {kind args} {
    yosys setattr -set area_kind "\"$kind\"" {*}$args
}

# Submod numbers the ports of a new module in the order in which their names
# were first made, which follows memory addresses. A round trip of the
# design numbers them by name.
proc number_ports_by_name {path} {
    yosys write_rtlil $path
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle

    set port_pattern {^(\s*wire .*\m(?:input|output|inout) )([0-9]+)(.* (\S+))$}
    foreach line $lines {
        if {[regexp {^module (\S+)} $line -> module]} {
            set ports($module) {}
        } elseif {[regexp $port_pattern $line -> head old tail name]} {
            lappend ports($module) $name
        }
    }

    set handle [open $path w]
    foreach line $lines {
        if {[regexp {^module (\S+)} $line -> module]} {
            set number [dict create]
            foreach name [lsort $ports($module)] {
                dict set number $name [expr {[dict size $number] + 1}]
            }
        } elseif {[regexp $port_pattern $line -> head old tail name]} {
            set line "$head[dict get $number $name]$tail"
        }
        puts $handle $line
    }
    close $handle

    yosys design -reset
    yosys read_rtlil $path
}

if {$split eq "kinds"} {
    # A net that two kinds drive in parts would become a port driven from
    # both sides, so nets are first split where their driver changes.
    # Splitnets and submod create wires in the order of their memory
    # addresses, so the design is sorted after splitnets, every net is named
    # before submod, and the ports are numbered by name after it. ABC then
    # gets the same input on every run.
    yosys splitnets -ports -driver
    yosys sort

    tag_kind other {t:$*} {t:$scopeinfo} %d
    foreach source $multiplier_sources {
        tag_kind multiplier {t:$*} a:src=$source %i
    }
    tag_kind adder {t:$add} {t:$sub} {t:$neg} {t:$alu} {t:$lcu} {t:$fa} {t:$macc} {t:$macc_v2} \
        {t:$lt} {t:$le} {t:$gt} {t:$ge} {t:$eq} {t:$ne} {t:$eqx} {t:$nex}
    tag_kind mux {t:$mux} {t:$pmux} {t:$bmux} {t:$demux} {t:$bwmux} {t:$_MUX_} \
        {t:$shift} {t:$shiftx} {t:$shl} {t:$shr} {t:$sshl} {t:$sshr}
    tag_kind multiplier {t:$mul} {t:$macc_v2} {r:NPRODUCTS=0} %d {c:*booth.cc*} %u
    tag_kind clock_gate t:ICG*
    tag_kind macro t:fakeram*

    # A flip-flop goes with the logic that reads it, so that the inverter
    # on its QN output can merge into that logic as in the flat netlist.
    # Kept apart, every register output would cost an inverter. Three
    # rounds carry the kind back along chains of copies. The flip-flops are
    # counted by cell type after mapping.
    yosys select -set flops {t:$*dff*} {t:$*dlatch*} {t:$ff} {t:$sr}
    foreach round {1 2 3} {
        foreach kind {other adder mux multiplier} {
            tag_kind $kind @flops a:area_kind=$kind %ci2 %i
        }
    }

    # Each kind moves in a pass of its own. Within one pass, submod connects
    # a new instance to one alias of a net and reads the next group's
    # connections without resolving aliases, so a second group can lose a
    # driver.
    yosys autoname w:*
    foreach kind {adder clock_gate macro multiplier mux other} {
        yosys setattr -set submod "\"$kind\"" a:area_kind=$kind
        yosys submod
    }
    number_ports_by_name $reports/split.il
    yosys sort
}

# The full-mode passes rebuild the cells that they fold, without their
# source attributes, so they run after the split.
yosys opt -hier -keepdc -fast -full
yosys opt -hier -keepdc -full

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

yosys techmap -map +/techmap.v -map +/choices/kogge-stone.v
yosys opt -hier -keepdc -fast

yosys opt -hier -keepdc
yosys splitnets
yosys rename -wire t:*DFF*

set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}

yosys dfflibmap -liberty [lindex [cell_libs SS $logic_vt] 3] {*}$dont_use_args
yosys opt -hier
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

set delay_script "+strash;dch;map,-D,$synth_delay_ps,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c"
yosys sort
yosys abc -script $delay_script -constr $constraints {*}$lib_args {*}$dont_use_args

yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# Port buffers go on the top alone. In a submodule they would sit on wires
# that the flat netlist does not have.
yosys insbuf -buf {*}$port_buffer $top
yosys check -assert -mapped

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set stat_libs [concat {*}[lmap lib $slow_libs {list -liberty $lib}]]
yosys tee -q -o $reports/area_stat.json stat -json {*}$stat_libs
yosys tee -q -o $reports/area_stat.txt stat {*}$stat_libs
