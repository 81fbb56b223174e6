# Gopak-KWS core partition
include = "signoff/gopak_core.limits.toml"
patience = 3
design = "designs/gopak_core.json"

# The folder of the final database; an ECO variant can be judged in place
[vars]
core_final = "build/gopak_core"

[files]
synth = "build/gopak_core/synth.v"
odb = "$core_final/final.odb"
gds = "$core_final/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/gopak_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gopak_core.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gopak_core.mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "sg13g2_slgcp_1/SCE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and lockup latches are added after synthesis, and the root clock gates and the gates inferred in synthesis take scan_en as test enable; functional mode holds scan_en and test_mode low"

[power]
mode = "func"
workload = "test=workload"
from_ns = "verify_start_ns"
to_ns = "verify_end_ns"
[[timing.clock]]
name = ["spi_sck"]
modes = ["mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "mbist"]
input_ns = [-0.2, 17.2]
against = "pin"

[[timing.port]]
name = ["spi_miso", "spi_miso_oe"]
modes = ["func", "mbist"]
output_ns = [0.0, 25.2]
against = "pin"

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_ns = [-0.2, 5.2]
against = "pin"

[[timing.port]]
name = ["scan_in*", "scan_en", "spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_ns = [-0.2, 17.2]
against = "pin"

[[timing.port]]
name = ["spi_miso", "spi_miso_oe"]
modes = ["shift"]
output_ns = [0.0, 21.2]
against = "pin"

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 25.6]
against = "pin"

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
output_ns = [0.0, 9.6]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 100

# The bench tests the core where it stands, inside the pad ring, so the pads'
# views are needed here too
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between scan flops of different clock branches keep shift hold safe"

[[crossing]]
scheme = "synchroniser"
from = ["i2s_sck", "i2s_ws", "i2s_sd", "gpio_in"]
reason = "asynchronous pins from the microphone and the board, each into its own two-flop synchronizer on clk. The I2S receiver takes the synchronized i2s_sd and i2s_ws only at a synchronized rising edge of i2s_sck, half a bit clock (125 ns at 4 MHz) after they change"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi_target.request_toggle"]
reason = "request toggle, flipped on SCK once for each data byte and held until the acknowledge returns. u_request_sync brings it to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi_target.ack_toggle"]
reason = "acknowledge toggle, flipped on clk once for each request and held until the next request. u_ack_sync brings it to SCK"

[[crossing]]
scheme = "synchroniser"
from = ["u_spi_target.core_ready"]
reason = "ready level, set on clk once the core reset is released and cleared only by that reset. u_ready_sync brings it to SCK for the status byte and the frame's ready flag"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_ctrl.u_reset_sync.*", "u_spi_target.u_ack_sync.*", "u_spi_target.u_ready_sync.*"]
modes = ["func", "mbist"]
reason = "pad reset, asserted at once and released into two-flop chains, which are the core reset synchronizer on clk and the acknowledge and ready synchronizers on SCK"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi_target.*"]
modes = ["func", "mbist"]
reason = "pad reset into the SPI frame, hand-off and status flops, released without a synchronizer because SCK runs only inside frames. Between frames SCK idles and spi_cs_n still holds the frame reset. Inside a frame blocked holds every enable low until the next frame, so each flop's input equals its reset value at the release. Only at the first edge of a frame can blocked, bit_count[0] and shift_in[0] settle apart. Both commands begin with a zero, which is the reset value of shift_in[0], and a one-bit slip of the count turns either command into an unknown one, so the frame is ignored"

[[crossing]]
scheme = "qualified"
from = ["u_spi_target.handoff_we", "u_spi_target.handoff_addr", "u_spi_target.handoff_wdata"]
to = ["u_spi_target.hb_we", "u_spi_target.hb_addr", "u_spi_target.hb_wdata"]
gated_by = ["u_spi_target.u_request_sync.q"]
reason = "hand-off word, loaded on SCK with the request toggle and held until the acknowledge returns. hb_we, hb_addr and hb_wdata load on clk only in the cycle in which the synchronized toggle has changed"

[[crossing]]
scheme = "qualified"
from = ["u_spi_target.read_data"]
to = ["u_spi_target.shift_out", "u_spi_target.spi_miso"]
gated_by = ["u_spi_target.u_ack_sync.q"]
reason = "read byte, loaded on clk with the acknowledge toggle and held until the next request. The SCK side selects it into the shift register only while the synchronized acknowledge matches the request toggle"
