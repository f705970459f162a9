include = ["signoff/acq_chip.limits.toml", "signoff/coverage.toml"]
design = "design.json"
patience = 4
name = "acq_chip-$workload"

[vars]
flow_dir = "build/flow"
workload = "frames"
power_mode = "func"

[files]
synth = "$flow_dir/1_synth.v"
odb = "$flow_dir/final.odb"
gds = "$flow_dir/final.gds"

# Power and IR are judged for two workloads, frames in func by default and
# the shift run with -D workload=shift -D power_mode=shift. Both supply nets
# are fed at the pads' supply pins, so no power.sources are given.
[power]
workload = "test=$workload"
mode = "$power_mode"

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

# scan, stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in before placement and the chains are stitched after it, so the netlists are compared in func, with the scan enable and test mode low"

# lockup latches between clock trees in a chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches (sg13g2_dllrq_1, reset tied high) that the stitch step places where a chain passes from one clock tree to another inside a group, open while the launching tree's clock is low, and the latches at each chain's head (sg13g2_dllrq_1, open while the port clock is low) and tail (sg13g2_dlhrq_1, open while it is high) that give the test-mode pins one clock edge near the middle of the stagger"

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
modes = ["func"]
reason = "outside pins, asynchronous to every clock, each taken through its own two-stage synchronizer on clk_host (the SPI slave's pin synchronizers and the host_stop synchronizer)"

# In capture mode the tester pins reach their synchronizers on the test
# clock, which the tester holds still while it changes them.
[[crossing]]
scheme = "synchroniser"
from = ["spi_sck", "spi_csn", "spi_mosi", "host_stop"]
modes = ["capture"]
reason = "outside pins that the tester changes only with the test clock stopped, each taken through its own two-stage synchronizer, as in func"

# pin reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released in each domain (host, core and ADC) through its own reset synchronizer, whose test-mode bypass is off in func"

# In test modes the reset synchronizers are bypassed by test_mode, so rst_n
# reaches every flip-flop's reset pin directly.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "the reset synchronizers are bypassed in both test modes so that rst_n acts directly on every domain, and the tester changes rst_n only with the clock stopped"

# FIFO pointers and flags
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_input_fifo.write_gray", "u_core.u_input_fifo.read_gray", "u_core.u_output_fifo.write_gray", "u_core.u_output_fifo.read_gray"]
modes = ["func"]
reason = "Gray-coded FIFO pointers, so one bit changes per write or read, each bit through its own two-stage synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_input_fifo.overflow"]
modes = ["func"]
reason = "sticky overflow flag of the input FIFO, a level that is held until the next clear, synchronized into clk_core for STATUS"

# Words of the input FIFO are read through a clock gate whose enable is the
# not-empty test on the synchronized write pointer.
[[crossing]]
scheme = "qualified"
from = ["u_core.u_input_fifo.g_row*.word"]
to = ["u_core.u_input_fifo.smp_data"]
modes = ["func"]
reason = "input FIFO rows, written on clk_adc and read on clk_core only after the synchronized Gray write pointer shows them written, so each word is stable while it is read"

# handshakes of the settings, frame settings and status blocks
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.u_settings.request", "u_core.u_regs.u_settings.acknowledge", "u_core.u_regs.u_frame.request", "u_core.u_regs.u_frame.acknowledge", "u_core.u_regs.u_status.request", "u_core.u_regs.u_status.acknowledge"]
modes = ["func"]
reason = "request and acknowledge levels of the acq_handshake crossings, each through a two-stage synchronizer in the receiving domain"

# alive level of the settings handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.u_*.destination_settle*"]
modes = ["func"]
reason = "alive level of the settings handshake, high once the core side has settled after its reset, synchronized into clk_host to start the resend"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.u_settings.hold", "u_core.u_regs.u_frame.hold", "u_core.u_regs.u_status.hold"]
to = ["u_core.u_regs.u_settings.data_out", "u_core.u_regs.u_frame.data_out", "u_core.u_regs.u_status.data_out"]
modes = ["func"]
reason = "held handshake words, loaded at the start of a transfer and captured through a clock gate whose enable follows from the synchronized request, so the word is stable while it is captured"

# register controls
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.control", "u_core.u_regs.span_toggle", "u_core.u_host_stop_pulse.toggle_s"]
modes = ["func"]
reason = "CONTROL levels (enable and both soft resets), the SPAN_MAX clear toggle and the host_stop toggle, each through a two-stage synchronizer in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reset_core.domain_rst_n", "u_core.u_reset_adc.domain_rst_n"]
modes = ["func"]
reason = "domain reset states of the core and ADC, levels synchronized into clk_host for STATUS"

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
input_ns = [10.0, 17.0]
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
