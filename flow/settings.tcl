# ============================================================================
# settings.tcl : flow settings of the V0 decay finder, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set tech_lef     $platform_dir/lef/asap7_tech_1x_201209.lef

# LVT carries the logic. SLVT is loaded for repair only where it is named.
set logic_vt     L
set repair_vts   {L}

set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}

set site_name    asap7sc7p5t
set row_height   0.270
set site_width   0.054

set tie_high     {TIEHIx1_ASAP7_75t_L H}
set tie_low      {TIELOx1_ASAP7_75t_L L}
set port_buffer  {BUFx2_ASAP7_75t_L A Y}
set tap_master   TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Flops without a scan twin are barred so that every register maps to
# DFFHQN, which the placement stage swaps for SDFH.
set synth_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG* DHL* DLL*
    DFFHQx4* DFFLQx4* DFFASRHQN*
}
set synth_period_ps   909
set synth_input_load  3.898

# ABC times its cones without wires, setup or uncertainty, so it maps to 60%
# of the period. Mapped to the full period, its worst slack before placement
# was 255 ps lower.
set synth_delay_ps    [expr {round(0.6 * $synth_period_ps)}]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Fixed at the RTL freeze of release 1.1 from the area placed in trial t12,
# at 53% and 1.4:1.
set die_area          {0 0 274.320 196.560}
set core_area         {1.080 1.080 273.240 195.480}

# Synthesized area grows by the scan swap (8% measured), taps and port
# buffers (2%), and the clock tree with hold repair (5% estimated).
set area_allowance    0.15

set macro_halo        2.0
set pin_channel       12.0
set back_gap          4.0
set stack_gap         0.048
set channel_density   50

set signal_layers     {M1 M2 M3 M4 M5 M6 M7}
set routing_signal    M2-M7
set routing_clock     M4-M7
set pin_layers_h      {M4 M6}
set pin_layers_v      {M5 M7}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width        0.018
set strap_m5          {width 0.120 spacing 0.096 pitch 2.160 offset 1.080}
# M6 and M7 at a 10 um pitch feed every M5 strap over an SRAM. At 20 um the
# current of each SRAM entered its M5 straps at one edge, and the drop at
# u_circle_pos0 reached 3.3%.
set strap_m6          {width 0.288 spacing 0.096 pitch 10.000 offset 5.000}
set strap_m7          {width 0.544 spacing 0.576 pitch 10.000 offset 5.000}
set mesh_m8           {width 1.600 spacing 0.400 pitch 20.000 offset 5.000}
set mesh_m9           {width 1.600 spacing 0.400 pitch 20.000 offset 5.000}
set cut_pitch_m6_m7   0.078
set cut_pitch_m8_m9   0.114

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Repair may size flops and clock gates but never turns a scan flop into a
# plain one.
set repair_dont_use   {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHL* DLL*}
set tap_distance      25

# Cells cover about 41% of the core beside the macros. At 0.62 the placer
# packed the middle and left three corners empty, 5 ps worse at placement.
set place_density     0.50
set setup_margin_ps   0
set repair_tns_pct    100

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Islands stand at the middle of tiles of at most this size, so every row
# point lies within the reach limit of one. A tile where lane and selection
# registers are at least half of the registers gets the dense mix.
set spare_pitch          30.0
set spare_reach_limit    25.0
set spare_dense_units    {u_lane_scheduler.* u_selection_unit.*}
set spare_dense_share    0.5
set spare_flop_master    SDFHx1_ASAP7_75t_L

set spare_logic_mix {
    NAND2x1_ASAP7_75t_L 1  NOR2x1_ASAP7_75t_L  1  INVx1_ASAP7_75t_L 1  INVx2_ASAP7_75t_L 1
    AOI21x1_ASAP7_75t_L 1  OAI21x1_ASAP7_75t_L 1  XOR2x1_ASAP7_75t_L 1  AO22x1_ASAP7_75t_L 1
    BUFx2_ASAP7_75t_L   1  BUFx4_ASAP7_75t_L   1
}
set spare_mix [dict create \
    standard [concat $spare_logic_mix [list $spare_flop_master 2]] \
    dense    [concat [dict map {cell count} $spare_logic_mix {expr {2 * $count}}] [list $spare_flop_master 4]] \
    pclk     [list $spare_flop_master 4]]

# NAND and AND-OR inputs take the tie-high cell, the rest the tie-low one.
set spare_tie_high_prefixes {NAND AOI AO}
