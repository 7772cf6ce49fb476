# ============================================================================
# aqm.toml: sign-off configuration of the aqm level
# ============================================================================

include = ["signoff/aqm.limits.toml", "signoff/aqm-$variant.limits.toml", "signoff/$variant.toml"]
name    = "aqm-$variant"
design  = "design.json"

# Every tool's time-out, doubled. The gate-level run test=wrap.seed1 of the
# final netlist took 850 s of its 1,200 s in run R19 (Verilator at 22 us of
# simulated time a second, 46,000 cells), and ran out of time in both
# revisions in run R20, with the machine loaded past its cores.
patience = 2

[vars]
variant = "base"

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
[files]
synth = "build/synth/aqm.v"
odb   = "build/$variant/6_final.odb"
gds   = "build/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after floorplan and stitched after global placement"

# The lockup latch between the clk and reg_clk flops of one scan chain
[[allow]]
what   = "latch"
names  = ["scan_lockup"]
reason = "scan lockup latch (sg13g2_dllrq_1) where the chain passes from clk to reg_clk flops"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["*"]
to     = ["scan_out*"]
reason = "scan outputs, used only in scan shift, where both clocks come from the tester on one waveform"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through a two-stage reset synchroniser on each clock"

[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test_mode is 0 throughout function and 1 throughout scan; it only selects the reset synchroniser bypass"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_if.req_level", "u_reg_if.ack_level"]
reason = "four-phase request and acknowledge levels of the register port, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_if.held_addr", "u_reg_if.held_wdata", "u_reg_if.held_we"]
reason = "held unchanged from before the request level rises until the acknowledge is seen low; clk flops take them only on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_if.read_data"]
to     = ["reg_rdata_reg"]
reason = "held unchanged while the acknowledge level is up; reg_rdata takes it only on the synchronised acknowledge"
