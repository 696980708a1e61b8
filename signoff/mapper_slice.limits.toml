# Mapper slice: the specification's targets

kind = "block"
kit = "asap7"

# planned 50,000 placed cells, set at twice that because synthesis settings
# alone move the count by half
cells = 100000

[limits]
ir_drop_pct = 3

# M8 and M9 carry the chip's grid
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# 2 mW counted for each SRAM
[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram_256x128 = 2.0

# functional clock, 900 MHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# event stream
[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# merge link, unregistered across the channel
[[timing.port]]
name = "mg_*"
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# reset, straps and scan pins in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# one event a cycle, never refused: FIGURE events_per_kcycle from the sustained workload
[[goal]]
figure = "bench_events_per_kcycle"
min = 1000

# die cost across 64 copies: the outline at 54% utilization of the 16,280 um2
# of standard cells, taps and SRAMs in the signed-off layout at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 30148
