# Ribble-SCE pod partition: limits from the specification

kind = "block"
kit  = "asap7"

# planned size, a ceiling of twice the estimate of 20,000 cells
cells = 40000

[limits]
# the 3% static drop per rail is shared as 0.5% here and 2.5% at the top
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[timing]
# crossings and asynchronous inputs are bounded by one core period
max_delay_ns = 0.94

# 1.0625 GHz core clock, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.9412
uncertainty_ns = [0.008, 0.0282]

# forwarded probe clock, up to 800 MHz
[[timing.clock]]
name           = ["fwd_clk"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.0375]

# scan shift clock, 100 MHz, carried on the core_clk port in mode shift
[[timing.clock]]
name           = ["scan_clk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

# outline at the 58% starting utilization, 78.192 x 61.020 um, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max    = 4771.3
