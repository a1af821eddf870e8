# A flat core of 3.3 x 0.9 mm with ten macros: every tool gets three times its usual time.
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/firebug/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/firebug/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/firebug/base/firebug_chip.gds"

# DECKS
# The kit's extra rules take over an hour on a die of this size. They are left out, as at a release
# of over 10,000 cells.
[decks]
extra_rules = false

# CORNERS
# The pad cells' Liberty is not among the kit's standard cells.

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

# MACROS

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_pad_raster_d_*/pad", "u_pad_raster_valid/pad", "u_pad_raster_clk/pad", "u_pad_link_credit/pad", "u_pad_spi_miso/pad"]
reason = "The board loads every output with 8 pF, above the 2.6 pF limit of the kit's strongest output pad (sg13g2_IOPadOut30mA) at the slow corner; its delay tables reach 30 pF."

# PORTS
# Budgets that the specification leaves to the implementation.

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "link_credit"
modes = ["func", "bist"]
output_ns = [0.0, 10.0]
load_ff = 8000

[[timing.port]]
name = "raster_clk"
load_ff = 8000

[[timing.port]]
name = "link_d*"
modes = ["bist"]
input_ns = [0.5, 4.5]
both_edges = true

[[timing.port]]
name = "link_valid"
modes = ["bist"]
input_ns = [0.5, 4.5]
both_edges = true

[[timing.port]]
name = "raster_d*"
modes = ["bist"]
output_ns = [-1.0, 6.75]
load_ff = 8000

[[timing.port]]
name = "raster_valid"
modes = ["bist"]
output_ns = [-1.0, 6.75]
load_ff = 8000

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [5.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 8000

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "Scan flops, chain stitching, lockup latches and the scan-out multiplexers at raster_d[7:0] are added by the flow after synthesis."

# CROSSINGS
# The shifter entry must stay ahead of the rst_n reset entry, which would otherwise take its crossings.

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_regs.bit_count", "u_core.u_spi_regs.shift_in", "u_core.u_spi_regs.command", "u_core.u_spi_regs.shift_out", "u_core.u_spi_regs.spi_miso"]
modes = ["func", "bist"]
reason = "The SPI shifter is reset while rst_n is low or spi_cs_n is high, and after rst_n until spi_cs_n has been high, with no synchronizer on spi_clk, because spi_sclk runs only during a frame and a synchronized release would lose the first bits of a frame. A frame releases it by spi_cs_n falling while spi_sclk is low, at least 50 ns before the first rising edge, and that path is timed as recovery against spi_clk. rst_n low with spi_cs_n low clears spi_cs_n_seen, so the release of rst_n leaves the shifter in reset for the rest of a frame that it cuts, which writes nothing and keeps spi_miso at 0 (bench case spi_reset). Out of reset the bit count is 0, so the next rising edge can change only bit_count[0] and shift_in[0], and a release close to an edge either counts that edge or not."

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.spi_cs_n_seen"]
to = ["u_core.u_spi_regs.bit_count", "u_core.u_spi_regs.shift_in", "u_core.u_spi_regs.command", "u_core.u_spi_regs.shift_out", "u_core.u_spi_regs.spi_miso"]
modes = ["func", "bist"]
reason = "spi_cs_n_seen, on clk, takes part in the SPI shifter's reset: after rst_n the shifter leaves reset only once it is set. It rises once after each rst_n, a few clk edges after spi_cs_n has gone high. Frames are at least 100 ns apart, so the shifter is then still held by spi_cs_n. If clk starts after rst_n rises, spi_cs_n may fall as the core domain leaves reset (interface specification, Pins, rst_n) while spi_cs_n_seen rises one clk edge later, which releases the shifter more than 40 ns before the first rising spi_sclk edge. The path is bounded by the 100 ns maximum delay from core_clk to spi_clk."

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_clock_reset.u_spi_cs_sync.sync_stage"]
modes = ["func", "bist"]
reason = "spi_cs_n is sampled on clk by a two-flop synchronizer, which sets spi_cs_n_seen once spi_cs_n has been high after rst_n."

[[crossing]]
scheme = "other"
from = ["rst_n", "spi_cs_n"]
to = ["u_core.u_clock_reset.u_spi_cs_sync.sync_stage", "u_core.u_clock_reset.spi_cs_n_seen"]
modes = ["func", "bist"]
reason = "spi_cut_rst_n (rst_n or spi_cs_n) clears the spi_cs_n synchronizer and spi_cs_n_seen asynchronously while rst_n and spi_cs_n are both low, and is released by either rising. Released by rst_n, spi_cs_n is low: the first stage samples 0 and the second stage and spi_cs_n_seen load the 0 of the stage before. Released by spi_cs_n rising, the first stage may take the new 1 late, as a synchronizer's first stage may, while the second stage and spi_cs_n_seen load 0. Neither release can upset a flop that passes its value on. The paths are bounded by one core period from rst_n and by the 45 ns input window plus one core period from spi_cs_n."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "rst_n asserts asynchronously and is released through a two-flop synchronizer in each clock domain."

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "In test mode the reset synchronizers are bypassed and the tester holds rst_n high while it shifts and captures."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.write_gray"]
reason = "Gray write pointer of the byte FIFO, link_clk to core_clk."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_rx.fifo_entry*"]
reason = "Byte FIFO entries are read only after the synchronized write pointer has passed them."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.read_gray"]
reason = "Gray read pointer of the byte FIFO, core_clk to link_clk, for the full flag."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.credit_gray"]
reason = "Gray count of granted credits, core_clk to link_clk."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.credit_count[7]", "u_core.u_link_rx.write_pointer[3]"]
reason = "Top bits of the credit Gray count and of the byte FIFO's Gray write pointer. A Gray code's top bit equals the binary count's, so synthesis keeps one register for both, under the binary name."

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.capture_reset"]
reason = "The soft link reset, held in core_clk, asserts the link domain's reset asynchronously and is released through that domain's two-flop synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_clock_reset.hold_request", "u_core.u_clock_reset.u_link_hold_sync.sync_stage"]
reason = "Soft reset handshake: the request into the link domain and its acknowledge back."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.request_toggle", "u_core.u_spi_regs.ack_toggle"]
reason = "SPI register word handshake: request toggle into the core and acknowledge toggle back."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.request_write", "u_core.u_spi_regs.request_address", "u_core.u_spi_regs.request_data", "u_core.u_spi_regs.response_data"]
reason = "Request and response words are held until the other side's synchronized toggle shows them."

[[crossing]]
scheme = "reset"
from = ["u_core.u_clock_reset.u_core_reset_sync.sync_release[1]"]
to = ["u_core.u_spi_regs.u_ack_sync.sync_stage"]
reason = "The core reset also clears the acknowledge synchronizer on spi_clk and is released on a core_clk edge. Its first stage samples ack_toggle, which the same reset holds at 0, so the release changes neither stage, and an upset first stage would settle before the second passed it on."

[[crossing]]
scheme = "other"
from = ["u_core.u_clock_reset.u_core_reset_sync.sync_release[1]"]
to = ["u_core.u_spi_regs.request_toggle", "u_core.u_spi_regs.request_write", "u_core.u_spi_regs.request_address", "u_core.u_spi_regs.request_data"]
reason = "The SPI request registers take the core reset, not the shifter reset, so that a write still reaches the core when spi_cs_n rises right after the falling edge that follows its 32nd rising edge. The release is not synchronized to spi_clk. These registers load only on the 8th and 32nd rising spi_sclk edges of a frame and keep their value on every other edge. With clk running, the core leaves reset within about 20 ns of rst_n rising (its second clk edge and the reset tree), while the shifter leaves reset no earlier than rst_n and reaches its 8th edge at least 700 ns later, so the release never meets an edge at which they load. If clk starts after rst_n rises, the interface specification (Pins, rst_n) keeps spi_cs_n high until the core domain has left reset, so no frame is running at the release. The path is bounded by the 100 ns maximum delay from core_clk to spi_clk."

[[crossing]]
scheme = "synchroniser"
from = ["raster_ready"]
reason = "The engine's ready is asynchronous and synchronized in the writeback."

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Scan lockup latches (sg13g2_dllrq_1, reset tied high) hold a scan bit for half a cycle where a chain passes to another clock branch of the same edge. They lie only on the scan path and carry no functional data."
