kind = "block"
kit = "ihp-sg13g2"
cells = 62000                      # twice the estimate of 31,000

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times peak power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
from_ns = "peak_start_ns"
to_ns = "peak_end_ns"

# CLOCKS

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "link_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "spi_clk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "raster_clk"
modes = ["func", "bist"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.225]

# FRAGMENT LINK

[[timing.port]]
name = "link_d*"
modes = ["func"]
input_ns = [0.5, 4.5]
both_edges = true
against = "pin"

[[timing.port]]
name = "link_valid"
modes = ["func"]
input_ns = [0.5, 4.5]
both_edges = true
against = "pin"

# RASTER OUTPUT

[[timing.port]]
name = "raster_d*"
modes = ["func"]
output_ns = [-1.0, 6.75]
load_ff = 8000
against = "pin"

[[timing.port]]
name = "raster_valid"
modes = ["func"]
output_ns = [-1.0, 6.75]
load_ff = 8000
against = "pin"

# SPI

[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 45.0]
load_ff = 8000
against = "pin"

# THROUGHPUT

[[goal]]
figure = "bench_tile_cycles"
max = 4096

# OUTLINE
# Fixed at RTL freeze: 53% core utilization with the frozen netlist gives a die of 4,010 x 1,600 um.

[[goal]]
figure = "die_area_um2"
max = 6416000
