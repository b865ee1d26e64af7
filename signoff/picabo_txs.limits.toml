# Picabo-TXS sign-off limits, from the specification

kind = "block"
kit  = "asap7"
cells = 100000   # ceiling on the planned size; synthesis may reach 1.5 times it

[limits]
ir_drop_pct = 2

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Clocks

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["pclk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["clk", "pclk"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets

[[timing.port]]
name      = ["pld_*", "wr_*", "dma_*"]
modes     = ["func"]
input_ns  = [0.0, 0.364]
output_ns = [0.0, 0.364]

[[timing.port]]
name      = ["fb_*", "pkt_*"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func", "shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SRAM power, estimated

[power.macro_mw]
fakeram_256x64  = 1.2
fakeram_256x128 = 2.4
fakeram7_64x256 = 2.4

# Throughput and latency, from the testbench's workload run and from every
# other run that measures them

[[goal]]
figure = "bench_packet_cycles"
max    = 5.0

[[goal]]
figure = "bench_max_packet_cycles"
max    = 5.0

[[goal]]
figure = "bench_first_header_cycles"
max    = 10

[[goal]]
figure = "bench_max_first_header_cycles"
max    = 10

# Outline at RTL freeze: 47% starting utilization of the 6-path
# synthesis gives a die of about 59,400 um2; 1% is left for variation
# between syntheses.

[[goal]]
figure = "die_area_um2"
max    = 60000
