# Mapper slice, 1 GHz speed grade: the targets of the 900 MHz slice with a
# 1.0 ns functional clock, in the same outline. Both links cross the channel
# between two slices unregistered, so each keeps about a third of the period
# inside the slice at each end, as the merge link does at 900 MHz (722 ps
# of 1111 ps outside).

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

# 2 mW for each SRAM at 900 MHz, scaled with the clock to 1 GHz
[power]
macro_mw.fakeram7_256x32 = 2.22
macro_mw.fakeram_256x128 = 2.22

# functional clock, 1 GHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.000
uncertainty_ns = [0.008, 0.030]

# scan shift, 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# event stream, unregistered across the channel: 65% of the period outside,
# so that the sender's and the receiver's inside paths and the wire add up
# to one period
[[timing.port]]
name = "ev_*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# merge link, unregistered across the channel: 65% of the period outside,
# as 722 ps of 1111 ps at 900 MHz
[[timing.port]]
name = "mg_*"
modes = ["func"]
input_pct = [0.0, 65.0]
output_pct = [0.0, 65.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# reset, straps and scan pins in functional mode: 45%, as 500 ps of 1111 ps
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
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

# the outline of the 900 MHz slice, 141.12 x 211.68 um, so that the chip's
# floorplan and channels take either grade
[[goal]]
figure = "die_area_um2"
min = 29872
max = 29873
