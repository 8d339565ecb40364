# Ribble-SCE pod partition: limits of the 1,250 MHz grade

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
max_delay_ns = 0.8

# 1.25 GHz core clock, setup uncertainty 3% of the period, hold 8 ps
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.8
uncertainty_ns = [0.008, 0.024]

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

# the outline of the 1,062.5 MHz grade, 78.192 x 61.020 um
[[goal]]
figure = "die_area_um2"
max    = 4771.3
