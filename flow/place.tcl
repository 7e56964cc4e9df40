# ============================================================================
# place.tcl : taps, scan swap, placement and repair at SS
# ============================================================================

source [file dirname [info script]]/common.tcl

set reports $::env(REPORT_DIR)
file mkdir $reports

set_thread_count $::env(THREADS)
load_stage $::env(STAGE_IN) SS $repair_vts

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master  $tap_master \
    -halo_width_x   $macro_halo \
    -halo_width_y   $macro_halo

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The swap creates and destroys instances, so it runs before any SDC names
# their pins.
source [file dirname [info script]]/scan_swap.tcl
global_connect

# ----------------------------------------------------------------------------
# Timing setup
# ----------------------------------------------------------------------------

read_constraints $::env(FUNC_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $routing_signal -clock $routing_clock
set_dont_use $repair_dont_use

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# Synthesis buffers are taken out so that timing-driven placement and
# repair buffer the placed nets instead.
remove_buffers
buffer_ports -buffer_cell [lindex $port_buffer 0]

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max > $reports/4_global_place_wns.txt
report_tns -max         > $reports/4_global_place_tns.txt

# ----------------------------------------------------------------------------
# Register cloning
# ----------------------------------------------------------------------------

# The copies are scan flops like any other, so cloning comes before the
# chains are stitched.
source [file dirname [info script]]/register_clone.tcl

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spare flops are scan flops, so the islands come before the chains are
# stitched. Legalization puts every spare on a site, after which it is fixed.
source [file dirname [info script]]/spares.tcl
spares_insert

# ----------------------------------------------------------------------------
# Scan chains and scan enable
# ----------------------------------------------------------------------------

source [file dirname [info script]]/scan_stitch.tcl

source [file dirname [info script]]/scan_enable.tcl
scan_enable_build

# ----------------------------------------------------------------------------
# Repair at SS
# ----------------------------------------------------------------------------

# repair_design leaves a net under case analysis alone, so the scan enable
# tree is checked with its case lifted for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_pct

# ----------------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------------

# The detailed placer takes a partial blockage for a full one and then
# cannot legalize the capture registers in the pin channels, so the channel
# blockages end with global placement, which has already kept the channels
# under their density.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}

detailed_placement
optimize_mirroring
spares_fix $::env(SPARE_MAP)
estimate_parasitics -placement

# Legalization moves cells, so setup is repaired once more on the legal
# placement and the cells that it adds are legalized in turn.
repair_timing -setup -setup_margin $setup_margin_ps -repair_tns $repair_tns_pct
detailed_placement
check_placement -verbose -report_file_name $reports/4_check_placement.rpt
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_worst_slack -max -digits 1 > $reports/4_place_wns.txt
report_tns -max -digits 1         > $reports/4_place_tns.txt
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/4_place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt
tee -file $reports/4_place_area.txt {report_design_area}
write_clone_report $reports/4_register_clones.txt

scan_enable_report $reports/4_place_scan_enable.txt 0

write_db $::env(STAGE_OUT)
