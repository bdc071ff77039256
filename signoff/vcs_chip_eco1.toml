include = "signoff/vcs_chip.limits.toml"
name = "vcs_chip-eco1"
design = "eco/design.json"
patience = 4

[files]
synth = "build/vcs_chip_eco1/synth/vcs_chip.v"
odb = "build/vcs_chip_eco1/final.odb"
gds = "build/vcs_chip_eco1/final.gds"

# METAL-ONLY CHANGE
# The start is release 1.2's final database as rebuilt by make, which the change checks against the release's
# checksums before it is applied.
[frozen]
start = "build/vcs_chip/final.odb"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "revision 1 is made from spare cells with new wires on Metal1 to Metal3; the base wires of the nets that it reroutes reach Metal4 through Via3, so those two layers change as well, and the cells, the clock tree, the pins and every layer from Via4 up keep the base's masks"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 39 nets of eco/change_list.tsv.
[[goal]]
figure = "nets_rerouted"
max = 39

# The pad ring's Liberty at each locked corner.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["flow/constraints/vcs_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/vcs_chip_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/constraints/vcs_chip_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "clkmul_pll"
lef = "views/clkmul_pll.lef"
lib = { slow = "views/clkmul_pll_slow_1p08V_125C.lib", typical = "views/clkmul_pll_typ_1p20V_25C.lib", fast = "views/clkmul_pll_fast_1p32V_m40C.lib" }
model = ["views/clkmul_pll.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

[[timing.macro_pin]]
name = ["u_pad_arr_ready/pad", "u_pad_dep_valid/pad", "g_pad_dep_desc*/pad", "g_pad_dep_conn*/pad", "u_pad_spi_miso/pad", "u_pad_pll_lock/pad", "u_pad_irq/pad"]
reason = "the output pads' Liberty limits stop at 2.1 pF, while the board load of every output is 10 pF inside the range of their delay tables"

# CLOCK CROSSINGS
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_port.bit_count", "u_core.u_spi_port.frame_shift", "u_core.u_spi_port.read_shift", "u_core.u_spi_port.request_toggle", "u_core.u_spi_port.request_write", "u_core.u_spi_port.request_space", "u_core.u_spi_port.request_address", "u_core.u_spi_port.request_wdata"]
modes = ["func"]
reason = "the spi_sck registers (frame counter, shift registers and request fields) take rst_n without a synchronizer; rst_n must rise while spi_cs_n is high, at least one SCK period before the first frame, so none of them is clocked near its release. The SPI port's core-clocked registers take the synchronized reset and are checked by the reset entry"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts every domain at once and is released through a two-flop synchronizer in each"

[[crossing]]
scheme = "other"
from = ["u_pll.LOCK"]
to = ["pll_lock"]
modes = ["capture"]
reason = "in capture the pll_lock pad carries the PLL's lock flag straight from the macro, a level that the tester reads at its own pace while the PLL is bypassed; the SDC bounds the wire by one scan period"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_arrival_port.u_fifo.read_binary[4]", "u_core.u_arrival_port.u_fifo.read_gray", "u_core.u_arrival_port.u_fifo.write_gray", "u_core.u_clock_reset.hold_applied", "u_core.u_clock_reset.hold_request", "u_core.u_departure_port.u_fifo.read_binary[4]", "u_core.u_departure_port.u_fifo.read_gray", "u_core.u_departure_port.u_fifo.write_gray", "u_core.u_spi_port.request_toggle", "u_pll.LOCK"]
reason = "Gray pointers of both FIFOs (synthesis shares the top bit with the binary count), the fabric hold request and its acknowledgement, the SPI request toggle and the PLL lock, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_arrival_port.u_fifo.storage"]
to = ["u_core.u_queue_manager.arr_conn", "u_core.u_queue_manager.arr_desc", "u_core.u_queue_manager.rate_address"]
reason = "arrival FIFO words, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_departure_port.u_fifo.storage"]
to = ["u_core.u_departure_port.dep_conn", "u_core.u_departure_port.dep_desc"]
reason = "departure FIFO words, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_port.request_wdata", "u_core.u_spi_port.request_address", "u_core.u_spi_port.request_space", "u_core.u_spi_port.request_write"]
reason = "SPI request fields, held from the frame's end and taken by the core after the synchronized request toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_spi_port.read_data"]
to = ["u_core.u_spi_port.read_shift"]
reason = "read_data is written at a read's accept and, for a memory read taken while the core runs, once more at most 9 core cycles later, so within 14 core cycles (103 ns) of the edge that samples bit 10; a read that reaches the core during a core reset is answered with 0 at once; the SPI side loads read_data at the edge that samples bit 16 of the same frame, six SCK periods (600 ns at 10 MHz) after bit 10"

[[crossing]]
scheme = "other"
from = ["arr_desc"]
to = ["u_core.u_arrival_port.offered_desc"]
modes = ["func"]
reason = "arr_desc is synchronous to fabric_clk with the SDC's input delays; it counts as asynchronous only for its scan-in bound to the chains' SCD pins"

[[extra_bench]]
top = "vcs_tb"
files = ["build/vcs_chip_eco1/src/tb/vcs_tb.sv", "build/vcs_chip_eco1/src/tb/vcs_checks.sv"]
plusargs = ["+test=ecc +bound_checks", "+test=reset_chip +seed=3 +bound_checks"]
