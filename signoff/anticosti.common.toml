# the chip takes about three times the lane's tool times (drc and lvs over a 10 mm2 die)
patience = 3

# one SDC, which takes its mode from SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/anticosti.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anticosti.sdc"]

# the pads' own Liberty at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[timing.macro_pin]]
name = ["u_pad_host_tx_frame/pad", "u_pad_host_tx_data_*/pad", "u_pad_epoch_strobe/pad", "u_pad_scan_out_*/pad"]
reason = "the output pads' Liberty caps their load at 2.1 pF, below the 10 pF board load that their tables cover"

# sample port
[[crossing]]
scheme = "synchroniser"
from = ["u_capture.word_toggle"]
reason = "toggle that marks a full sample word, into a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_capture.word_l1", "u_capture.word_l2"]
reason = "sample words held for eight sample clocks behind the toggle, written only once it is seen"

# time marks
[[crossing]]
scheme = "synchroniser"
from = ["time_mark"]
reason = "asynchronous pin, two flops on sample_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_mark.stamp_toggle", "u_mark.lost_toggle"]
reason = "toggles that mark a new stamp and a lost mark, into synchronizers on core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_mark.stamp"]
reason = "stamp held behind its toggle until the next mark, at least eight samples later"

# reset release
[[crossing]]
scheme = "synchroniser"
from = ["core_ready"]
reason = "core domain out of reset, into synchronizers on sample_clk and host_clk"

# host link
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray", "u_rx_fifo.rd_gray", "u_tx_fifo.wr_gray", "u_tx_fifo.rd_gray"]
reason = "Gray-coded FIFO pointers"

# Synthesis merges each write pointer's top Gray bit with the equal top bit of its binary count.
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_bin[6]", "u_tx_fifo.wr_bin[5]"]
reason = "top bit of the binary write pointer, which equals the top Gray bit and stands for it after synthesis, into the same two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage", "u_tx_fifo.storage"]
reason = "FIFO words, read only behind the synchronized write pointer"

# reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds rst_n high while it shifts"

# scan data
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan data pins reach only the scan inputs of the first flops in each lane, which the scan enable, held at 0 outside shift mode, keeps from the flops"

# scan is inserted after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after synthesis, and after global placement each scan_in pad is joined to its lane's scan_in and each scan_out pad, in place of the RTL's tie-off, to the last flop of its chain"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that the flow puts on the scan chains at each lane exit and between flops of different clock roots, transparent while the clock is low"

# in shift mode the sample domain runs on core_clk, and the sample pins keep their budgets against it
[[timing.port]]
name = ["sample_l1_i*", "sample_l1_q*", "sample_l2_i*", "sample_l2_q*"]
modes = ["shift"]
input_ns = [2.0, 27.0]

# every input is driven from the board through an I/O cell of the same family
[[timing.port]]
name = ["*"]
driver = "sg13g2_IOPadOut16mA"

# the kit's clock gate latches its enable while the clock is low; read as plain
# logic it passes a second edge when the enable changes after the rising edge
[[mutants.keep]]
module = "clock_gate"
reason = "the kit's latch-based clock gate cell, whose latch is its function"

[[coverage.exclude]]
module = "corr_lane"
text = ["default: state_next = IDLE"]
reason = "the sequencer state is only ever assigned one of the named states that the case lists, so its default arm cannot be reached"

[[coverage.exclude]]
module = "lane_shape"
text = ["default: state_next = IDLE"]
reason = "the shape unit state is only ever assigned one of the named states that the case lists, so its default arm cannot be reached"

# the chip carries fill for the kit's density rules (document "GDS finishing")
[decks]
density = true
