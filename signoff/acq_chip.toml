include = ["signoff/acq_chip.limits.toml", "signoff/coverage.toml"]
design = "design.json"
patience = 4

[vars]
flow_dir = "build/flow"

[files]
synth = "$flow_dir/1_synth.v"
odb = "$flow_dir/final.odb"
gds = "$flow_dir/final.gds"

# pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# kit SRAMs
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_csn", "spi_mosi", "host_stop"]
reason = "outside pins, asynchronous to every clock, synchronized on clk_host"

# ports that the limits leave to the specification
[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 10.0]
load_ff = 5000

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_n"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "spi_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "host_stop"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_4"

# tester budgets in both test modes, against the core clock pad at 40 ns
[[timing.port]]
name = "adc_*"
modes = ["shift", "capture"]
input_ns = [1.0, 8.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "host_*"
modes = ["shift", "capture"]
input_ns = [1.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 5000

[[timing.port]]
name = "gain_freeze"
modes = ["shift", "capture"]
output_ns = [0.0, 8.0]
load_ff = 5000

[[timing.port]]
name = "spi_*"
modes = ["shift", "capture"]
input_ns = [1.0, 8.0]

# The board's 5 pF is above the output pads' characterised limit but inside
# their delay tables, so the pad pins are held to the tables' range.
[[timing.macro_pin]]
name = ["u_pad_gain_freeze/pad", "u_pad_spi_miso/pad", "u_pad_host_valid/pad", "u_pad_host_start/pad", "g_pad_host_data*/pad"]
reason = "5 pF board load on every output pad, above the pads' characterised maximum of 2.1 pF at the slow corner and inside their delay tables of 1 to 15 pF"
