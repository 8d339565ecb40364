# =============================================================================
#  ribble_sce_common.toml : modes, views and budgets of both grades' tops
# =============================================================================

# Read by ribble_sce.toml (1,062.5 MHz) and ribble_sce_1250.toml (1,250 MHz),
# which include their grade's limits and read the same layout, and by the
# ECO configurations of release 2.2. Each names results, stage, synth,
# pod_views, pod_report, window and core_period_ps in its [vars].
include = ["flow/ribble_sce/bumps.toml"]

[files]
synth = "$synth"
def   = "$results/$stage.def"
gds   = "$results/6_final.gds"

# -----------------------------------------------------------------------------
#  Modes
# -----------------------------------------------------------------------------

# The constraints take the core period of the grade being signed off.

[[mode]]
name    = "func"
sdc     = ["constraints/ribble_sce.sdc"]
vars    = { CORE_PERIOD_PS = "$core_period_ps" }
corners = ["SS", "TT", "FF"]

[[mode]]
name    = "shift"
sdc     = ["constraints/ribble_sce.sdc"]
vars    = { CORE_PERIOD_PS = "$core_period_ps" }
corners = ["WC", "TC", "BC"]

# -----------------------------------------------------------------------------
#  Corners
# -----------------------------------------------------------------------------

# A macro's Liberty is chosen by corner and not by mode, so mode shift is
# timed at the kit's other names for the same three corners. WC, TC and BC
# read the same cell libraries as SS, TT and FF, and the pod's shift views.
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[[corner]]
name = "WC"
role = "slow"

[[corner]]
name = "TC"
role = "typical"

[[corner]]
name = "BC"
role = "fast"

# -----------------------------------------------------------------------------
#  Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

# The pod partition, hardened once and placed four times. Its sign-off run of
# the same grade is the report that the check of the levels reads.
[[macro]]
name   = "ribble_pod"
lef    = "$pod_views/ribble_pod.lef"
gds    = "$pod_views/6_final.gds"
report = "$pod_report"

# The func views at SS, TT and FF, the shift views at WC, TC and BC
[macro.lib]
SS = "$pod_views/ribble_pod_slow.lib"
TT = "$pod_views/ribble_pod_typical.lib"
FF = "$pod_views/ribble_pod_fast.lib"
WC = "$pod_views/ribble_pod_shift_slow.lib"
TC = "$pod_views/ribble_pod_shift_typical.lib"
BC = "$pod_views/ribble_pod_shift_fast.lib"

# -----------------------------------------------------------------------------
#  Port drivers, loads and shift budgets
# -----------------------------------------------------------------------------

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Every data port against scan_clk while the chains shift. The tester
# launches inputs at most 20% into the scan period and holds them 10% past
# the edge, so that scan_en still reaches the pods' falling-edge flops within
# half a period through both levels' scan_en trees.
[[timing.port]]
name       = ["pod*_lane*", "seq_mark*", "up_tready", "ring_in_*", "scan_en", "scan_in*"]
modes      = ["shift"]
input_pct  = [10.0, 20.0]

[[timing.port]]
name       = ["seq_hit*", "up_tdata*", "up_tvalid", "up_tlast", "ring_out_*", "scan_out*"]
modes      = ["shift"]
output_pct = [0.0, 40.0]

# -----------------------------------------------------------------------------
#  Crossings
# -----------------------------------------------------------------------------

# The pods synchronize their own resets, which their own run verifies
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fwd_rst_n0", "fwd_rst_n1", "fwd_rst_n2", "fwd_rst_n3"]
to     = ["u_pod*.core_rst_n", "u_pod*.fwd_rst_n"]
reason = "raw resets into the pods, which release them through their own reset synchronizers"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "asserted asynchronously and released through the reset synchronizer of each domain"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_ring_node.request_toggle*"]
gated_by = ["u_crossing_reset_stages.stage[1]*"]
modes    = ["func"]
reason   = "request toggle of the ring node, two stages into the core domain"

[[crossing]]
scheme   = "synchroniser"
from     = ["u_ring_node.acknowledge_toggle*"]
gated_by = ["u_ring_reset_sync.chain[1]*"]
modes    = ["func"]
reason   = "acknowledge toggle of the core side, two stages into the ring domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.frame*", "u_ring_node.read_hold*"]
modes  = ["func"]
reason = "frame fields and read data are held while their toggle is pending and used only once the synchronized toggle shows it"

# The pod views time scan_in against the chain heads' clocks, so the top
# cannot tell that the pins serve only while scan_en shifts
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_pod*.scan_in"]
modes  = ["func"]
reason = "scan data into the pods, unused while scan_en is held low"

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
