# Ribble-SCE top level: limits of the 1,250 MHz grade

kind = "block"
kit  = "asap7"

# planned size of the top's own logic, a ceiling of twice the estimate of 16,000 cells
cells = 32000

[limits]
# the 3% static drop per rail is shared as 2.5% here and 0.5% in each pod
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
# each SRAM is taken at 3 mW for the drop analysis
macro_mw.fakeram_256x64 = 3.0

[timing]
# crossings and asynchronous inputs are bounded by one core period
max_delay_ns = 0.8

# 1.25 GHz core clock, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.8
uncertainty_ns = [0.008, 0.024]

# forwarded probe clocks, one for each pod, up to 800 MHz
[[timing.clock]]
name           = ["fwd_clk0", "fwd_clk1", "fwd_clk2", "fwd_clk3"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.0375]

# configuration ring clock, 100 MHz
[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift clock, 100 MHz
[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# probe lanes: valid 220 ps on each side of every forwarded edge, at the pins,
# written against the opposite edge of a 50% waveform
[[timing.port]]
name       = ["pod0_lane*", "pod1_lane*", "pod2_lane*", "pod3_lane*"]
modes      = ["func"]
input_ns   = [0.22, 0.405]
both_edges = true
against    = "pin"

# term hits out and trigger marks in, to the trigger sequencer
[[timing.port]]
name       = ["seq_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 55.0]

# upload stream to the host link
[[timing.port]]
name       = ["up_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 45.0]

# configuration ring
[[timing.port]]
name       = ["ring_in_*", "ring_out_*"]
modes      = ["func"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# sustained acceptance of two states per core cycle in every pod
[[goal]]
figure = "bench_pod_states_per_kcycle"
min    = 1980

# the 2:1 outline of the 1,062.5 MHz grade, 360 x 180 um
[[goal]]
figure = "die_area_um2"
max    = 64800
