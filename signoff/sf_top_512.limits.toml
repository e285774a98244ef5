# Centaury-SF 512-set derivative, top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 30000                      # twice the top's planned 15,000 cells; the same units as the product's top

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 1 GHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.035]

# register clock, 250 MHz, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# snoop and region response, through the ring stop: half the cycle
[[timing.port]]
name = ["snoop_*", "response_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# local requests and decisions: 40% of the cycle
[[timing.port]]
name = ["local_*", "decision_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# back-invalidate: 40% of the cycle
[[timing.port]]
name = ["backinv_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

# register port, on reg_clk
[[timing.port]]
name = ["reg_req", "reg_ack", "reg_write", "reg_addr*", "reg_wdata*", "reg_rdata*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# sustained workload: accepted transfers per 1000 cycles with valid held high
[[goal]]
figure = "bench_snoop_throughput_permille"
min = 990

[[goal]]
figure = "bench_local_throughput_permille"
min = 990

# uncontended latency, edges from acceptance to the response's or decision's acceptance, worst bank
[[goal]]
figure = "bench_snoop_latency_cycles"
max = 7

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 7

# outline of two rows of four derivative banks with 12 um channels
[[goal]]
figure = "die_area_um2"
max = 150000
