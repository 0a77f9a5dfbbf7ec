# Gyre-LTX top level: the specification's limits

kind = "block"
kit = "asap7"
cells = 32000                     # top level's own logic, twice its 16,000-cell estimate

[limits]
ir_drop_pct = 2.0                 # 3% per rail, shared out: 2.0% top grid, 1.0% partition

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram_256x64 = 3.0              # flowset table

# Clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9804                # 1.02 GHz base bin
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.9608                # half of the core clock, generated and synchronous
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface, as shares of the port clock's period (figures given at 941 ps)

[[timing.port]]
name = ["ing*_ready"]
modes = ["func"]
output_pct = [0.0, 45.156]        # 425 ps of 941 ps

[[timing.port]]
name = ["ing*"]
modes = ["func"]
input_pct = [0.0, 45.156]         # 425 ps of 941 ps

[[timing.port]]
name = ["lnk*"]
modes = ["func"]
output_pct = [0.0, 39.844]        # 375 ps of 941 ps

[[timing.port]]
name = ["rev*"]
modes = ["func"]
input_pct = [0.0, 35.063]         # 330 ps of 941 ps

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_pct = [0.0, 49.938]         # 940 ps of the 1,882 ps AXI4-Lite period
output_pct = [0.0, 49.938]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 45.156]         # other ports held to the ingress figure
output_pct = [0.0, 45.156]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 45.156]
output_pct = [0.0, 45.156]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Goals

[[goal]]
figure = "bench_throughput_gbps"  # FIGURE throughput_gbps: four links together, at 1.0625 GHz
min = 1088.0

# Outline, fixed at RTL freeze

[[goal]]
figure = "die_area_um2"           # 438.4 x 219.2 um, 2:1 over the row of four partitions
min = 96000.0
max = 96400.0
