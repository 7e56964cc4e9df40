# ============================================================================
# route_settings.tcl : settings of the tree, routing and finishing stages
# ============================================================================

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# From the tree on, the SLVT views are loaded for the clock cells. Repair
# keeps to LVT, so SLVT stays a tree-only flavour.
set repair_vts            {L SL}
lappend repair_dont_use   *_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each clock port drives a large root buffer just inside the core.
set clock_root_masters    {clk BUFx24_ASAP7_75t_SL pclk BUFx24_ASAP7_75t_L}
set clock_root_inset      2.0

# Clock gates are copied to groups of nearby registers (at most this many,
# spanning at most this width plus height in um), and free registers sit
# behind one balance buffer a group, so every register is one cell below a
# tree tap. BUFx4f matches ICGx4 within 2 ps at 8 and 16 registers.
set clone_group_size      16
set clone_group_span      20.0
set clone_masters         {clk ICGx4_ASAP7_75t_SL pclk ICGx4_ASAP7_75t_L}
set balance_masters       {clk BUFx4f_ASAP7_75t_SL pclk BUFx4f_ASAP7_75t_L}

# Tree levels from the taps up: name, buffer count, master. Every level
# splits the sinks below it into groups of equal count. With the centre
# driving all four quarter buffers, the far quarter's input switched in
# 92.8 ps at SS, over the 80 ps clock transition limit, so two half
# buffers split that net.
set clock_tree_levels {
    clk {
        {tap     128 BUFx12f_ASAP7_75t_SL}
        {branch   16 BUFx16f_ASAP7_75t_SL}
        {quarter   4 BUFx24_ASAP7_75t_SL}
        {half      2 BUFx24_ASAP7_75t_SL}
        {centre    1 BUFx24_ASAP7_75t_SL}
    }
    pclk {
        {tap       4 BUFx12f_ASAP7_75t_L}
        {centre    1 BUFx16f_ASAP7_75t_L}
    }
}

# The SRAMs nearest to one quarter buffer share a branch buffer on its net.
# Each SRAM has a feed buffer halfway up and a clock buffer at its pin, the
# same depth as a register. The SRAM branch net spans up to 150 um of the
# macro row, hence the larger buffer. The clock buffer is the size whose
# arrival comes closest to the registers' mean without passing it.
set sram_branch_master    BUFx24_ASAP7_75t_SL
set sram_feed_master      BUFx12f_ASAP7_75t_SL
set sram_clock_masters    {BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# Trunk nets (the root net and the nets of these levels) are widened on M6
# and M7 to 0.160 um, the first wide width of the kit's width table. An even
# multiple of the minimum width breaks M6.W.3 and M7.W.3, and wide M5 jogs
# are not rectangles, so M5 keeps its minimum width. Spacing is doubled.
set clock_trunk_levels    {centre half quarter}
set clock_ndr_width       {M5 0.024 M6 0.160 M7 0.160}
set clock_ndr_spacing     {M5 0.048 M6 0.064 M7 0.064}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set hold_margin_ps        10

# The kit's delay cells are barred with every other *xp* cell. Hold repair
# alone may use them: one gives the delay of several BUFx2 in less area.
set hold_cells            {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set post_cts_setup_margin 0

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

set grt_adjustments       {M2 0.45 M3 0.35 M4 0.25 M5 0.20 M6 0.15 M7 0.15}
set grt_iterations        60

# ----------------------------------------------------------------------------
# Detailed routing and finishing
# ----------------------------------------------------------------------------

set route_bottom_layer    M2
set route_top_layer       M7
# The SLVT clock cells sit on their own implant, so gaps beside them take
# SLVT fill.
set fill_masters {
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
    DECAPx2_ASAP7_75t_L  DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L   FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL  FILLERxp5_ASAP7_75t_SL
}
