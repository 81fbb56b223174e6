# Gopak-KWS chip (pad ring, core partition, seal ring, fill): limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 120

[limits]
ir_drop_pct = 0.6

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# SPI target, mode 0, asynchronous to the core clock
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 16.0]
against = "pin"

# MISO is launched one full SCK cycle before the host samples it
[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 20.0]
against = "pin"

# Scan pins at 40% of the 25 MHz shift period
[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["shift"]
input_pct = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_pct = [0.0, 40.0]
against = "pin"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[goal]]
figure = "bench_dense_lane_busy_pct"
min = 93.75

[[goal]]
figure = "verify_cycles_per_16_lanes"
value = "bench_verify_cycles * bench_lanes / 16"
max = 1600000

# Die frozen with the RTL: 3,220 um square around the core partition
[[goal]]
figure = "die_area_um2"
max = 10369000
