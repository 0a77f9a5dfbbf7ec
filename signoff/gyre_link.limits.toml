# Gyre-LTX link partition: the specification's limits

kind = "block"
kit = "asap7"
cells = 42000                     # twice the partition's 21,000-cell estimate

[limits]
ir_drop_pct = 1.0                 # 3% per rail, shared out: 2.0% top grid, 1.0% partition

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 3.0          # egress queue, two-port
fakeram_256x128 = 5.0             # replay data
fakeram7_256x32 = 2.0             # replay control

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9804                # 1.02 GHz base bin
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Outline, fixed at RTL freeze

[[goal]]
figure = "die_area_um2"           # 90.72 x 124.2 um, the 54% starting utilization of the partition
min = 11200.0
max = 11300.0
