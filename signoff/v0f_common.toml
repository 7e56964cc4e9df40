# ============================================================================
# v0f_common.toml : modes, ports and entries of every v0f configuration
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/v0f_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/v0f_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ----------------------------------------------------------------------------

# Each mode's SDC constrains every port. In shift the functional ports keep
# their func windows, and in func the scan ports are timed on the clock of
# their chain (half a clk period, or 5 ns for the pclk chain).

[[timing.port]]
name      = "trk_*"
modes     = ["shift"]
input_ns  = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 3.0

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
driver    = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.450]
load_ff   = 10.0

# Clock and reset pins have no budget, only the driver of the SDC.
[[timing.port]]
name   = "clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "pclk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "presetn"
driver = "BUFx2_ASAP7_75t_L"

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "plain flops become SDFH scan flops at placement and the chains are stitched there, so only layout has them"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "registers are 32-bit words on word addresses, so the two low address bits are not decoded, and no writable register is wider than 24 bits, so write data bits 31 to 24 are ignored"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each into the two-stage synchronizer of its domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_register_file.u_apb.apply_request_q", "u_register_file.u_apb.snapshot_request_q", "u_register_file.u_core.apply_ack_q", "u_register_file.u_core.snapshot_ack_q"]
reason = "four-phase apply and snapshot handshakes, request and acknowledge held as levels into two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.u_apb.g_setting[*].value_q"]
reason = "staged settings held still from request to acknowledge, copied by the core on the synchronized apply request"

[[crossing]]
scheme = "qualified"
from   = ["u_register_file.u_core.snapshot_q"]
reason = "counter snapshot held still from acknowledge to the next request, copied on the APB side on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "lane_schedule_pkg"
reason = "every call of the reservation-table functions passes parameters, genvars or value constants, so they run only at elaboration or on fixed operands, and no input reaches an arm that those operands do not take"

[[coverage.exclude]]
module = "lane_scheduler"
text   = ["if (lane_accepted[lane])"]
reason = "with LANES = 1 the candidate clock gate opens only when lane_accepted[0] is set (scan_en, which also opens it, is held low in function), so the hold arm needs a second lane"

[[coverage.exclude]]
module = "selection_shared"
text   = ["candidate.q_over_pt_pos[15] ?", "candidate.q_over_pt_neg[15] ?"]
reason = "the track loader stores a track with the q/pT sign bit clear only in the positive bank and one with it set only in the negative bank, dropping zero, so the positive track's q/pT is never negated and the negative track's always is"
