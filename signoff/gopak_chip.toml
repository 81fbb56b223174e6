# Gopak-KWS chip: pad ring around the hardened core partition
include = "signoff/gopak_chip.limits.toml"
design = "designs/gopak_chip.json"

[vars]
core_views = "build/gopak_core/views"

[files]
synth = "build/gopak_chip/synth.v"
odb = "build/gopak_chip/final.odb"
gds = "build/gopak_chip/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Core partition, func views at the locked corners and shift views at the
# shift mode's corners
[[macro]]
name = "gopak_core"
lef = "$core_views/gopak_core.lef"
gds = "build/gopak_core/final.gds"
report = "build/signoff/gopak_core/report.json"

[macro.lib]
slow_1p08V_125C = "$core_views/gopak_core_slow.lib"
typ_1p20V_25C = "$core_views/gopak_core_typ.lib"
fast_1p32V_m40C = "$core_views/gopak_core_fast.lib"
slow_1p08V_125C_shift = "$core_views/gopak_core_shift_slow.lib"
typ_1p20V_25C_shift = "$core_views/gopak_core_shift_typ.lib"
fast_1p32V_m40C_shift = "$core_views/gopak_core_shift_fast.lib"

[[mode]]
name = "func"
sdc = ["constraints/gopak_chip.func.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[mode]]
name = "shift"
sdc = ["constraints/gopak_chip.shift.sdc"]
corners = ["slow_1p08V_125C_shift", "typ_1p20V_25C_shift", "fast_1p32V_m40C_shift"]

[[mode]]
name = "mbist"
sdc = ["constraints/gopak_chip.mbist.sdc"]
corners = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and lockup latches are added to the core after synthesis; functional mode holds scan_en and test_mode low at the pins"

[power]
mode = "func"
workload = "test=workload"
from_ns = "verify_start_ns"
to_ns = "verify_end_ns"
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Corners of the shift mode
# Sign-off takes a macro's Liberty by corner and never by mode, so the shift
# mode runs at copies of the locked corners (same cells, pads and RC) under
# which the core is read through the views of its shift constraints.
[[corner]]
name = "slow_1p08V_125C_shift"
role = "slow"
rc = "max"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C_shift"
role = "typical"
rc = "nom"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C_shift"
role = "fast"
rc = "min"
lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[timing.clock]]
name = ["spi_sck"]
modes = ["mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["mbist"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["mbist"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["shift"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["shift"]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "mbist"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
output_ns = [0.0, 0.0]

# Board loads as in the chip SDC: 9.5 pF behind the 4 mA and tri-state pads,
# whose delay tables end at 10 pF with the tri-state pad's own 0.25 pF
# counted, and 10 pF behind the 16 mA wake pad, whose tables reach 15 pF
[[timing.port]]
name = ["*"]
load_ff = 9500

[[timing.port]]
name = ["wake"]
load_ff = 10000

# Output pads
# The pads' own Liberty limits (0.7 to 6.5 pF and 1.2 ns at the pad pin) lie
# below the board load, although their delay tables reach 10 or 15 pF.
# The pins are held to the tables' range and to the port budgets instead.
[[timing.macro_pin]]
name = ["u_pad_*.u_cell/pad"]
reason = "a bond pad drives the board's 9.5 or 10 pF, which is over the pad cell's own capacitance and slew limits but inside its delay tables"

[[crossing]]
scheme = "other"
from = ["i2s_sck", "i2s_ws", "i2s_sd", "gpio_in"]
to = ["u_core.i2s_sck", "u_core.i2s_ws", "u_core.i2s_sd", "u_core.gpio_in"]
reason = "asynchronous pins, each through its input pad into its own two-flop synchronizer on clk inside the hardened core partition, where the core's sign-off checks the synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.rst_n"]
modes = ["func", "mbist"]
reason = "pad reset through its input pad into the hardened core partition, whose crossing entries cover its release on clk and on SCK"

