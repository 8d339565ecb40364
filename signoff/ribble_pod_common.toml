# =============================================================================
#  ribble_pod_common.toml : what both grades' pod configurations share
# =============================================================================
#
# Included by ribble_pod.toml (1,062.5 MHz) and ribble_pod_1250.toml
# (1,250 MHz), which read the same layout.

# The lane clock is virtual and has the waveform of fwd_clk at the pin
related_clocks = [["fwd_clk", "fwd_clk_pin"]]

[files]
synth = "$results/1_2_yosys.v"
def   = "$results/$stage.def"
gds   = "$results/6_final.gds"

# -----------------------------------------------------------------------------
#  Modes
# -----------------------------------------------------------------------------

# The constraints take the core period of the grade being signed off from the
# variable core_period_ps of the including configuration.
[[mode]]
name = "func"
sdc  = ["constraints/ribble_pod.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

[[mode]]
name = "shift"
sdc  = ["constraints/ribble_pod.sdc"]
vars = { CORE_PERIOD_PS = "$core_period_ps" }

# -----------------------------------------------------------------------------
#  Macros
# -----------------------------------------------------------------------------

# The SRAM lies outside the pod and is needed only by the testbench
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# -----------------------------------------------------------------------------
#  Clocks and port budgets
# -----------------------------------------------------------------------------

# Ideal edges of fwd_clk at the pin, which time the lanes
[[timing.clock]]
name           = ["fwd_clk_pin"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Valid 220 ps on each side of every forwarded edge, at the pins
[[timing.port]]
name       = ["lane*"]
modes      = ["func"]
input_ns   = [0.22, 0.405]
both_edges = true
against    = "pin"

# Port budgets are shares of the core period of the grade, less its setup
# uncertainty (3% of the period). The configuration bus is registered in the
# top and again at the north edge, so the pod keeps 30% of the period from the
# pin to its register.
[[timing.port]]
name       = ["cfg_wr", "cfg_addr*", "cfg_wdata*", "cfg_arm", "cfg_run"]
modes      = ["func"]
input_pct  = [0.0, 70.0]

[[timing.port]]
name       = ["cfg_rdata*"]
modes      = ["func"]
output_pct = [0.0, 70.0]

# Term hits leave P2 unregistered. The pod takes 25% of the period less the
# setup uncertainty from its P2 registers to the hit pins; the top keeps the
# rest of seq_hit's budget for its wire and sequencing logic.
[[timing.port]]
name       = ["hit*"]
modes      = ["func"]
output_pct = [0.0, 75.0]

# Write bus from the P4 registers at the north edge. The pod takes 25% of the
# period, so the top keeps 75% less the setup uncertainty to steer the records
# into the P5 registers.
[[timing.port]]
name       = ["rec_valid*", "rec_data*"]
modes      = ["func"]
output_pct = [0.0, 75.0]

# Every data port against scan_clk while the chains shift
[[timing.port]]
name       = ["lane*", "cfg_*", "hit*", "rec_*", "scan_en", "scan_in*", "scan_out*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# -----------------------------------------------------------------------------
#  Crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fwd_rst_n"]
reason = "asserted asynchronously and released through the reset synchronizer of each domain"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_front.u_capture.rise_tog*", "u_front.u_capture.fall_tog*",
            "u_front.u_capture.started*", "u_front.u_capture.u_reset_sync.chain[1]*"]
gated_by = ["u_core_reset_sync.chain[1]*"]
modes    = ["func"]
reason   = "toggles, started flag and write-side reset status, two stages into the core domain"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_front.u_capture.wr_gray*"]
stages   = 3
gated_by = ["u_core_reset_sync.chain[1]*"]
modes    = ["func"]
reason   = "Gray write pointer, one stage more than the reset status so that it never overtakes it"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_front.u_fifo_read.rd_gray*"]
gated_by = ["u_front.u_capture.u_reset_sync.chain[1]*"]
modes    = ["func"]
reason   = "Gray read pointer back to the write side for the full flag"

[[crossing]]
scheme = "qualified"
from   = ["u_front.u_capture.g_entry*entry_data*", "u_front.u_capture.rise_q*",
          "u_front.u_capture.fall_q*", "u_front.u_capture.lost_pending*"]
modes  = ["func"]
reason = "FIFO entries are read only below the synchronized write pointer, and the capture registers only after the synchronized toggles have been still for 16 cycles"

# -----------------------------------------------------------------------------
#  Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# -----------------------------------------------------------------------------
#  Power
# -----------------------------------------------------------------------------

# The window of sustained capture in the workload run: all four pods at
# 800 MHz DDR with every state stored, the worst sustained operation
[power]
from_ns = "${window}_start_ns"
to_ns   = "${window}_end_ns"
