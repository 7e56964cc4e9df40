# ============================================================================
# hold_track_write_data_11.patch : spare BUFx2 ahead of one SRAM write bit
# ============================================================================

# Release 1.3's base layout (run r5) misses hold at FF by 0.4 ps at one pin,
# wd_in[11] of the u_track_pos0 SRAM, on the path from
# u_track_pos0.request_write_data_q[11] through the inverter _165792_. The
# ECO stage timed its hold repair on the routed wires of the stage before
# it, where the path had 10.0 ps, the repair margin, so it added no buffer;
# the ECO's new routing of clock_clk_branch_7's net, whose driver it had
# upsized for the clock-path transition limit, then brought the launching
# flop's clock 7.8 ps earlier at FF. The same path has 662.6 ps of setup
# slack at SS. The stage reports both slacks at every pin of the patch,
# before the edits and after.
#
# The inverter's input moves behind the BUFx2 of island i50, the nearest
# spare buffer in the spare map (13.7 um away), whose input comes off that
# island's tie-low net. The flop's other load, the next flop's scan input,
# stays on the flop's output.

release spare_i50_BUFx2_0

cut     spare_i50_tie_low           spare_i50_BUFx2_0/A
cut     _015992_                    _165792_/A

connect spare_i50_BUFx2_0/A         _015992_
connect spare_i50_BUFx2_0/Y         eco_hold_track_write_data_11
connect _165792_/A                  eco_hold_track_write_data_11
