# Modes, macros, scan, ports and crossings of ble_capture, shared by the
# configurations of release 1.2 and of the counter-hold ECO

[[mode]]
name = "func"
sdc = ["constraints/ble_capture_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ble_capture_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL declares the ports and ties scan_out low"

# Scan
# The specification gives the scan pins no functional budget; they carry
# nothing in func, and the record ports' 3.2 ns keeps them timed.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where scan chain 0 changes clock tree"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
modes = ["shift"]
reason = "lockup latches open on the low phase of the launching clock carry chain 0 from ring_clk to core_clk and from core_clk to smp_clk, and one tester clock drives every clock port in shift"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "smp_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so the tester drives each reset directly, and it is held inactive while shifting"

# Clock-domain crossings
# Names are those of the flat netlist. Yosys merges Gray bit 4 with binary bit 4
# of each pointer, and names wait_state and hold after the nets they drive.
# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "smp_rst_n", "ring_rst_n"]
to = ["u_rst_core.meta", "u_rst_core.released", "u_rst_smp.meta", "u_rst_smp.released", "u_rst_ring.meta", "u_rst_ring.released", "u_rst_smp_count.meta", "u_rst_smp_count.released", "u_rst_ring_count.meta", "u_rst_ring_count.released"]
reason = "each reset pin is asserted asynchronously and released through the two-flop reset_sync of its own domain, and core_rst_n also through one on smp_clk and one on ring_clk for the SMP_LOST and RING_DROP toggles; test_mode, held at 0 in func, selects the pin only in shift"

# Sample FIFO, smp_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray[0]", "u_fifo.wr_gray[1]", "u_fifo.wr_gray[2]", "u_fifo.wr_gray[3]", "u_fifo.wr_bin[4]"]
to = ["u_fifo.g_wr_gray_sync*.u_sync.meta"]
reason = "write pointer in Gray code; it changes by one bit per sample and is cleared only while the core holds the FIFO in flush"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_wait_sync.d", "u_fifo.clear_state", "u_fifo.lost_toggle"]
to = ["u_fifo.u_wait_sync.meta", "u_fifo.u_clear_sync.meta", "u_fifo.u_lost_sync.meta"]
reason = "write-side flush states WAIT and CLEAR, each from its own flip-flop, and the overflow toggle"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage"]
reason = "FIFO words are read at the synchronized read pointer only after the synchronized write pointer has passed them, and the write side never rewrites a word that the core has not read"

# Sample FIFO, core_clk to smp_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.rd_gray[0]", "u_fifo.rd_gray[1]", "u_fifo.rd_gray[2]", "u_fifo.rd_gray[3]", "u_fifo.rd_bin[4]"]
to = ["u_fifo.g_rd_gray_sync*.u_sync.meta"]
reason = "read pointer in Gray code; it changes by one bit per read and is cleared four core cycles before the core leaves the flush, while the write side does not use it"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.fifo_flush"]
to = ["u_fifo.u_hold_sync.meta"]
reason = "the core's hold flop, which also tells the write side that a core reset is in progress"

# Register ring, ring_clk to core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.req_toggle", "u_ring.ring_up", "u_ring.drop_toggle"]
to = ["u_regs.u_sync_req.meta", "u_regs.u_sync_ring.meta", "u_regs.u_sync_drop.meta"]
reason = "request toggle, the ring's up status and the drop toggle; a request is confirmed one core cycle after it is seen, because a ring reset can flip the request toggle one cycle before ring_up falls, and the drop toggle is cleared only by the core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring.req_write", "u_ring.req_addr", "u_ring.req_wdata"]
to = ["u_regs.command_write", "u_regs.command_addr", "u_regs.command_data"]
reason = "held command payload without reset, taken only when the synchronized request toggle differs from the last one seen"

# Register ring, core_clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_toggle", "u_regs.core_up"]
to = ["u_ring.u_sync_ack.meta", "u_ring.u_sync_core.meta"]
reason = "acknowledge toggle and the core's up status; the node confirms an acknowledge for one ring cycle against the up status, because a core reset can flip the acknowledge one cycle before core_up falls"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_status", "u_regs.rsp_rdata"]
to = ["u_ring.answer_status", "u_ring.answer_data", "u_ring.answer_read"]
reason = "held response word without reset, taken only in the cycle after the synchronized acknowledge toggle changes"
