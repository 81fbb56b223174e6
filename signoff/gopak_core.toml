# Gopak-KWS core partition
include = "signoff/gopak_core.limits.toml"
design = "designs/gopak_core.json"

[files]
synth = "build/gopak_core/synth.v"
odb = "build/gopak_core/final.odb"
gds = "build/gopak_core/final.gds"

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
reason = "scan flops, their chains and lockup latches are added after synthesis, and the root clock gates take scan_en as test enable; functional mode holds scan_en and test_mode low"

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
