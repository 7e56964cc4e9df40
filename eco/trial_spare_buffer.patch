# ============================================================================
# trial_spare_buffer.patch : spare BUFx2 on one noncritical net
# ============================================================================

# One load of bit 1 of the reciprocal's stage 2 divisor is moved behind a
# spare buffer, which leaves the function as it is. The net was picked with
# report_checks through its load pin on the sign-off parasitics of release
# 1.1: 699.6 ps of setup slack at SS and 34.8 ps of hold slack at FF, so a
# BUFx2 in the path (about 20 ps at SS) leaves both with margin. On a new
# base the stage reports both slacks at every pin of the patch, before the
# edits and after.
#
# The spare is the BUFx2 of island i44, the nearest to the load in the
# release's spare map (11.7 um away), and its input comes off that island's
# tie-low net.

release spare_i44_BUFx2_0

cut     spare_i44_tie_low                                            spare_i44_BUFx2_0/A
cut     u_track_loader.u_reciprocal.g_stage[2].g_carry.divisor_q[1]  u_track_loader.u_reciprocal.g_stage[3].g_carry.divisor_q[1]$_DFF_P_/D

connect spare_i44_BUFx2_0/A                                          u_track_loader.u_reciprocal.g_stage[2].g_carry.divisor_q[1]
connect spare_i44_BUFx2_0/Y                                          eco_trial_buffer
connect u_track_loader.u_reciprocal.g_stage[3].g_carry.divisor_q[1]$_DFF_P_/D  eco_trial_buffer
