# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# CONSTANTS AND UNUSED INPUTS
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]",
         "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_awlen[1]", "axi_awlen[2]", "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]",
         "axi_arid[2]", "axi_arid[3]", "axi_awid[2]", "axi_awid[3]",
         "axi_arsize", "axi_awsize", "axi_arburst", "axi_awburst", "axi_wstrb",
         "cpl_data[17]", "cpl_data[18]", "cpl_data[19]", "cpl_data[20]", "cpl_data[21]", "cpl_data[22]", "cpl_data[23]", "cpl_data[24]",
         "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]", "cpl_data[30]", "cpl_data[31]"]
reason = "addresses are beat aligned, bursts are INCR of 32-byte beats and at most two beats, IDs use the low two bits for the link, every write is whole, and a completion word is zero above its chunk count"

[[allow]]
what = "unread_input"
names = ["axi_rid[2]", "axi_rid[3]", "axi_bid[2]", "axi_bid[3]", "axi_rresp[0]"]
reason = "the engine issues IDs 0 to 3 only, and treats OKAY and EXOKAY alike"

# SCAN
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan enable holds still while the functional clocks run"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.first_stage", "u_ring_node.u_core_reset_sync.first_stage"]
reason = "the core reset pin is sampled by a two-flop synchronizer in core_clk and another in ring_clk"

[[crossing]]
scheme = "reset"
from = ["lnk_rst_n"]
to = ["u_lnk_reset_sync.first_stage"]
reason = "the link reset pin is sampled by a two-flop synchronizer in lnk_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage"]
reason = "the ring reset pin is sampled by a two-flop synchronizer in ring_clk"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "scan_out shows the last flop of a chain, whatever its domain, and is read only in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_link.u_tx_fifo.write_gray", "g_link[*].u_link.u_tx_fifo.read_gray",
        "g_link[*].u_link.u_rx_fifo.write_gray", "g_link[*].u_link.u_rx_fifo.read_gray"]
reason = "Gray-coded FIFO pointers, one bit changing per step"

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_link.u_tx_fifo.write_request", "g_link[*].u_link.u_tx_fifo.read_request",
        "g_link[*].u_link.u_tx_fifo.write_ack", "g_link[*].u_link.u_tx_fifo.read_ack",
        "g_link[*].u_link.u_rx_fifo.write_request", "g_link[*].u_link.u_rx_fifo.read_request",
        "g_link[*].u_link.u_rx_fifo.write_ack", "g_link[*].u_link.u_rx_fifo.read_ack"]
reason = "four-phase flush and reset handshake of the FIFO wrappers, each a level held until echoed"

[[crossing]]
scheme = "synchroniser"
from = ["g_link[*].u_link.u_lnk_tx.acked_gray", "g_link[*].u_link.u_lnk_tx.mark_gray", "g_link[*].u_link.u_lnk_tx.retrain_req",
        "g_link[*].u_link.u_lnk_tx.retrain_toggle"]
reason = "Gray-coded credit and mark counts, the retrain level and the toggle that flips once at each retrain request, of each link into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_req", "u_csr_bank.ring_ack"]
reason = "request and acknowledge toggles between the ring node and the register bank"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_addr", "u_ring_node.ring_write", "u_ring_node.ring_wdata"]
to = ["u_csr_bank.access_addr", "u_csr_bank.access_write", "u_csr_bank.access_wdata"]
reason = "held stable from a ring cycle before the request toggle until the acknowledge, and taken after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_csr_bank.ring_rdata", "u_csr_bank.ring_error"]
to = ["u_ring_node.packet_data", "u_ring_node.reply_status"]
reason = "set a core cycle before the acknowledge toggle and held until the next request, taken after the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["g_link[*].u_link.u_tx_fifo.head_column", "g_link[*].u_link.u_rx_fifo.head_column"]
to = ["g_link[*].u_link.u_tx_fifo.fetch_head", "g_link[*].u_link.u_rx_fifo.fetch_head"]
reason = "FIFO head flags, read only after the Gray write pointer has crossed"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped to scan cells after the floorplan and stitched after global placement"

# RTL COMPARISON
[[retimed]]
registers = ["u_tx_path.u_rd_issue.entry_before*"]
reason = "synthesis packs the six age rows of the read issue's R queue two to a word and drops their diagonal bits, which are zero in every reachable state, so the proof cannot pair them by name"

# The block's share of the 3% rail budget, the rest is left to the chip grid that feeds it
[[goal]]
figure = "ir_drop_pct"
max = 2.0

# IR FEED POINTS
# Written by scripts/ir_sources.tcl (make ir-sources) from the power grid: each M7 supply strap
# where the chip's M8 grid of 20 um pitch, centred on the block, would cross it.
[power]
sources.VDD = [["M7", 100.145, 104.915], ["M7", 100.145, 124.915], ["M7", 100.145, 144.915], ["M7", 100.145, 164.915], ["M7", 100.145, 24.915], ["M7", 100.145, 4.915], ["M7", 100.145, 44.915], ["M7", 100.145, 64.915], ["M7", 100.145, 84.915], ["M7", 106.440, 104.915], ["M7", 106.440, 124.915], ["M7", 106.440, 144.915], ["M7", 106.440, 164.915], ["M7", 106.440, 24.915], ["M7", 106.440, 4.915], ["M7", 106.440, 44.915], ["M7", 106.440, 64.915], ["M7", 106.440, 84.915], ["M7", 112.280, 104.915], ["M7", 112.280, 124.915], ["M7", 112.280, 144.915], ["M7", 112.280, 164.915], ["M7", 112.280, 24.915], ["M7", 112.280, 4.915], ["M7", 112.280, 44.915], ["M7", 112.280, 64.915], ["M7", 112.280, 84.915], ["M7", 118.575, 104.915], ["M7", 118.575, 124.915], ["M7", 118.575, 144.915], ["M7", 118.575, 164.915], ["M7", 118.575, 24.915], ["M7", 118.575, 4.915], ["M7", 118.575, 44.915], ["M7", 118.575, 64.915], ["M7", 118.575, 84.915], ["M7", 124.415, 104.915], ["M7", 124.415, 124.915], ["M7", 124.415, 144.915], ["M7", 124.415, 164.915], ["M7", 124.415, 24.915], ["M7", 124.415, 4.915], ["M7", 124.415, 44.915], ["M7", 124.415, 64.915], ["M7", 124.415, 84.915], ["M7", 130.710, 104.915], ["M7", 130.710, 124.915], ["M7", 130.710, 144.915], ["M7", 130.710, 164.915], ["M7", 130.710, 24.915], ["M7", 130.710, 4.915], ["M7", 130.710, 44.915], ["M7", 130.710, 64.915], ["M7", 130.710, 84.915], ["M7", 136.550, 104.915], ["M7", 136.550, 124.915], ["M7", 136.550, 144.915], ["M7", 136.550, 164.915], ["M7", 136.550, 24.915], ["M7", 136.550, 4.915], ["M7", 136.550, 44.915], ["M7", 136.550, 64.915], ["M7", 136.550, 84.915], ["M7", 142.845, 104.915], ["M7", 142.845, 124.915], ["M7", 142.845, 144.915], ["M7", 142.845, 164.915], ["M7", 142.845, 24.915], ["M7", 142.845, 4.915], ["M7", 142.845, 44.915], ["M7", 142.845, 64.915], ["M7", 142.845, 84.915], ["M7", 148.685, 104.915], ["M7", 148.685, 124.915], ["M7", 148.685, 144.915], ["M7", 148.685, 164.915], ["M7", 148.685, 24.915], ["M7", 148.685, 4.915], ["M7", 148.685, 44.915], ["M7", 148.685, 64.915], ["M7", 148.685, 84.915], ["M7", 15.200, 104.915], ["M7", 15.200, 124.915], ["M7", 15.200, 144.915], ["M7", 15.200, 164.915], ["M7", 15.200, 24.915], ["M7", 15.200, 4.915], ["M7", 15.200, 44.915], ["M7", 15.200, 64.915], ["M7", 15.200, 84.915], ["M7", 154.980, 104.915], ["M7", 154.980, 124.915], ["M7", 154.980, 144.915], ["M7", 154.980, 164.915], ["M7", 154.980, 24.915], ["M7", 154.980, 4.915], ["M7", 154.980, 44.915], ["M7", 154.980, 64.915], ["M7", 154.980, 84.915], ["M7", 160.820, 104.915], ["M7", 160.820, 124.915], ["M7", 160.820, 144.915], ["M7", 160.820, 164.915], ["M7", 160.820, 24.915], ["M7", 160.820, 4.915], ["M7", 160.820, 44.915], ["M7", 160.820, 64.915], ["M7", 160.820, 84.915], ["M7", 167.464, 104.915], ["M7", 167.464, 124.915], ["M7", 167.464, 144.915], ["M7", 167.464, 164.915], ["M7", 167.464, 24.915], ["M7", 167.464, 4.915], ["M7", 167.464, 44.915], ["M7", 167.464, 64.915], ["M7", 167.464, 84.915], ["M7", 2.732, 104.915], ["M7", 2.732, 124.915], ["M7", 2.732, 144.915], ["M7", 2.732, 164.915], ["M7", 2.732, 24.915], ["M7", 2.732, 4.915], ["M7", 2.732, 44.915], ["M7", 2.732, 64.915], ["M7", 2.732, 84.915], ["M7", 21.495, 104.915], ["M7", 21.495, 124.915], ["M7", 21.495, 144.915], ["M7", 21.495, 164.915], ["M7", 21.495, 24.915], ["M7", 21.495, 4.915], ["M7", 21.495, 44.915], ["M7", 21.495, 64.915], ["M7", 21.495, 84.915], ["M7", 27.335, 104.915], ["M7", 27.335, 124.915], ["M7", 27.335, 144.915], ["M7", 27.335, 164.915], ["M7", 27.335, 24.915], ["M7", 27.335, 4.915], ["M7", 27.335, 44.915], ["M7", 27.335, 64.915], ["M7", 27.335, 84.915], ["M7", 33.630, 104.915], ["M7", 33.630, 124.915], ["M7", 33.630, 144.915], ["M7", 33.630, 164.915], ["M7", 33.630, 24.915], ["M7", 33.630, 4.915], ["M7", 33.630, 44.915], ["M7", 33.630, 64.915], ["M7", 33.630, 84.915], ["M7", 39.470, 104.915], ["M7", 39.470, 124.915], ["M7", 39.470, 144.915], ["M7", 39.470, 164.915], ["M7", 39.470, 24.915], ["M7", 39.470, 4.915], ["M7", 39.470, 44.915], ["M7", 39.470, 64.915], ["M7", 39.470, 84.915], ["M7", 45.765, 104.915], ["M7", 45.765, 124.915], ["M7", 45.765, 144.915], ["M7", 45.765, 164.915], ["M7", 45.765, 24.915], ["M7", 45.765, 4.915], ["M7", 45.765, 44.915], ["M7", 45.765, 64.915], ["M7", 45.765, 84.915], ["M7", 51.605, 104.915], ["M7", 51.605, 124.915], ["M7", 51.605, 144.915], ["M7", 51.605, 164.915], ["M7", 51.605, 24.915], ["M7", 51.605, 4.915], ["M7", 51.605, 44.915], ["M7", 51.605, 64.915], ["M7", 51.605, 84.915], ["M7", 57.900, 104.915], ["M7", 57.900, 124.915], ["M7", 57.900, 144.915], ["M7", 57.900, 164.915], ["M7", 57.900, 24.915], ["M7", 57.900, 4.915], ["M7", 57.900, 44.915], ["M7", 57.900, 64.915], ["M7", 57.900, 84.915], ["M7", 63.740, 104.915], ["M7", 63.740, 124.915], ["M7", 63.740, 144.915], ["M7", 63.740, 164.915], ["M7", 63.740, 24.915], ["M7", 63.740, 4.915], ["M7", 63.740, 44.915], ["M7", 63.740, 64.915], ["M7", 63.740, 84.915], ["M7", 70.035, 104.915], ["M7", 70.035, 124.915], ["M7", 70.035, 144.915], ["M7", 70.035, 164.915], ["M7", 70.035, 24.915], ["M7", 70.035, 4.915], ["M7", 70.035, 44.915], ["M7", 70.035, 64.915], ["M7", 70.035, 84.915], ["M7", 75.875, 104.915], ["M7", 75.875, 124.915], ["M7", 75.875, 144.915], ["M7", 75.875, 164.915], ["M7", 75.875, 24.915], ["M7", 75.875, 4.915], ["M7", 75.875, 44.915], ["M7", 75.875, 64.915], ["M7", 75.875, 84.915], ["M7", 82.170, 104.915], ["M7", 82.170, 124.915], ["M7", 82.170, 144.915], ["M7", 82.170, 164.915], ["M7", 82.170, 24.915], ["M7", 82.170, 4.915], ["M7", 82.170, 44.915], ["M7", 82.170, 64.915], ["M7", 82.170, 84.915], ["M7", 88.010, 104.915], ["M7", 88.010, 124.915], ["M7", 88.010, 144.915], ["M7", 88.010, 164.915], ["M7", 88.010, 24.915], ["M7", 88.010, 4.915], ["M7", 88.010, 44.915], ["M7", 88.010, 64.915], ["M7", 88.010, 84.915], ["M7", 9.360, 104.915], ["M7", 9.360, 124.915], ["M7", 9.360, 144.915], ["M7", 9.360, 164.915], ["M7", 9.360, 24.915], ["M7", 9.360, 4.915], ["M7", 9.360, 44.915], ["M7", 9.360, 64.915], ["M7", 9.360, 84.915], ["M7", 94.305, 104.915], ["M7", 94.305, 124.915], ["M7", 94.305, 144.915], ["M7", 94.305, 164.915], ["M7", 94.305, 24.915], ["M7", 94.305, 4.915], ["M7", 94.305, 44.915], ["M7", 94.305, 64.915], ["M7", 94.305, 84.915]]
sources.VSS = [["M7", 1.788, 104.915], ["M7", 1.788, 124.915], ["M7", 1.788, 144.915], ["M7", 1.788, 164.915], ["M7", 1.788, 24.915], ["M7", 1.788, 4.915], ["M7", 1.788, 44.915], ["M7", 1.788, 64.915], ["M7", 1.788, 84.915], ["M7", 105.496, 104.915], ["M7", 105.496, 124.915], ["M7", 105.496, 144.915], ["M7", 105.496, 164.915], ["M7", 105.496, 24.915], ["M7", 105.496, 4.915], ["M7", 105.496, 44.915], ["M7", 105.496, 64.915], ["M7", 105.496, 84.915], ["M7", 111.336, 104.915], ["M7", 111.336, 124.915], ["M7", 111.336, 144.915], ["M7", 111.336, 164.915], ["M7", 111.336, 24.915], ["M7", 111.336, 4.915], ["M7", 111.336, 44.915], ["M7", 111.336, 64.915], ["M7", 111.336, 84.915], ["M7", 117.631, 104.915], ["M7", 117.631, 124.915], ["M7", 117.631, 144.915], ["M7", 117.631, 164.915], ["M7", 117.631, 24.915], ["M7", 117.631, 4.915], ["M7", 117.631, 44.915], ["M7", 117.631, 64.915], ["M7", 117.631, 84.915], ["M7", 123.471, 104.915], ["M7", 123.471, 124.915], ["M7", 123.471, 144.915], ["M7", 123.471, 164.915], ["M7", 123.471, 24.915], ["M7", 123.471, 4.915], ["M7", 123.471, 44.915], ["M7", 123.471, 64.915], ["M7", 123.471, 84.915], ["M7", 129.766, 104.915], ["M7", 129.766, 124.915], ["M7", 129.766, 144.915], ["M7", 129.766, 164.915], ["M7", 129.766, 24.915], ["M7", 129.766, 4.915], ["M7", 129.766, 44.915], ["M7", 129.766, 64.915], ["M7", 129.766, 84.915], ["M7", 135.606, 104.915], ["M7", 135.606, 124.915], ["M7", 135.606, 144.915], ["M7", 135.606, 164.915], ["M7", 135.606, 24.915], ["M7", 135.606, 4.915], ["M7", 135.606, 44.915], ["M7", 135.606, 64.915], ["M7", 135.606, 84.915], ["M7", 14.256, 104.915], ["M7", 14.256, 124.915], ["M7", 14.256, 144.915], ["M7", 14.256, 164.915], ["M7", 14.256, 24.915], ["M7", 14.256, 4.915], ["M7", 14.256, 44.915], ["M7", 14.256, 64.915], ["M7", 14.256, 84.915], ["M7", 141.901, 104.915], ["M7", 141.901, 124.915], ["M7", 141.901, 144.915], ["M7", 141.901, 164.915], ["M7", 141.901, 24.915], ["M7", 141.901, 4.915], ["M7", 141.901, 44.915], ["M7", 141.901, 64.915], ["M7", 141.901, 84.915], ["M7", 147.741, 104.915], ["M7", 147.741, 124.915], ["M7", 147.741, 144.915], ["M7", 147.741, 164.915], ["M7", 147.741, 24.915], ["M7", 147.741, 4.915], ["M7", 147.741, 44.915], ["M7", 147.741, 64.915], ["M7", 147.741, 84.915], ["M7", 154.036, 104.915], ["M7", 154.036, 124.915], ["M7", 154.036, 144.915], ["M7", 154.036, 164.915], ["M7", 154.036, 24.915], ["M7", 154.036, 4.915], ["M7", 154.036, 44.915], ["M7", 154.036, 64.915], ["M7", 154.036, 84.915], ["M7", 159.876, 104.915], ["M7", 159.876, 124.915], ["M7", 159.876, 144.915], ["M7", 159.876, 164.915], ["M7", 159.876, 24.915], ["M7", 159.876, 4.915], ["M7", 159.876, 44.915], ["M7", 159.876, 64.915], ["M7", 159.876, 84.915], ["M7", 166.520, 104.915], ["M7", 166.520, 124.915], ["M7", 166.520, 144.915], ["M7", 166.520, 164.915], ["M7", 166.520, 24.915], ["M7", 166.520, 4.915], ["M7", 166.520, 44.915], ["M7", 166.520, 64.915], ["M7", 166.520, 84.915], ["M7", 20.551, 104.915], ["M7", 20.551, 124.915], ["M7", 20.551, 144.915], ["M7", 20.551, 164.915], ["M7", 20.551, 24.915], ["M7", 20.551, 4.915], ["M7", 20.551, 44.915], ["M7", 20.551, 64.915], ["M7", 20.551, 84.915], ["M7", 26.391, 104.915], ["M7", 26.391, 124.915], ["M7", 26.391, 144.915], ["M7", 26.391, 164.915], ["M7", 26.391, 24.915], ["M7", 26.391, 4.915], ["M7", 26.391, 44.915], ["M7", 26.391, 64.915], ["M7", 26.391, 84.915], ["M7", 32.686, 104.915], ["M7", 32.686, 124.915], ["M7", 32.686, 144.915], ["M7", 32.686, 164.915], ["M7", 32.686, 24.915], ["M7", 32.686, 4.915], ["M7", 32.686, 44.915], ["M7", 32.686, 64.915], ["M7", 32.686, 84.915], ["M7", 38.526, 104.915], ["M7", 38.526, 124.915], ["M7", 38.526, 144.915], ["M7", 38.526, 164.915], ["M7", 38.526, 24.915], ["M7", 38.526, 4.915], ["M7", 38.526, 44.915], ["M7", 38.526, 64.915], ["M7", 38.526, 84.915], ["M7", 44.821, 104.915], ["M7", 44.821, 124.915], ["M7", 44.821, 144.915], ["M7", 44.821, 164.915], ["M7", 44.821, 24.915], ["M7", 44.821, 4.915], ["M7", 44.821, 44.915], ["M7", 44.821, 64.915], ["M7", 44.821, 84.915], ["M7", 50.661, 104.915], ["M7", 50.661, 124.915], ["M7", 50.661, 144.915], ["M7", 50.661, 164.915], ["M7", 50.661, 24.915], ["M7", 50.661, 4.915], ["M7", 50.661, 44.915], ["M7", 50.661, 64.915], ["M7", 50.661, 84.915], ["M7", 56.956, 104.915], ["M7", 56.956, 124.915], ["M7", 56.956, 144.915], ["M7", 56.956, 164.915], ["M7", 56.956, 24.915], ["M7", 56.956, 4.915], ["M7", 56.956, 44.915], ["M7", 56.956, 64.915], ["M7", 56.956, 84.915], ["M7", 62.796, 104.915], ["M7", 62.796, 124.915], ["M7", 62.796, 144.915], ["M7", 62.796, 164.915], ["M7", 62.796, 24.915], ["M7", 62.796, 4.915], ["M7", 62.796, 44.915], ["M7", 62.796, 64.915], ["M7", 62.796, 84.915], ["M7", 69.091, 104.915], ["M7", 69.091, 124.915], ["M7", 69.091, 144.915], ["M7", 69.091, 164.915], ["M7", 69.091, 24.915], ["M7", 69.091, 4.915], ["M7", 69.091, 44.915], ["M7", 69.091, 64.915], ["M7", 69.091, 84.915], ["M7", 74.931, 104.915], ["M7", 74.931, 124.915], ["M7", 74.931, 144.915], ["M7", 74.931, 164.915], ["M7", 74.931, 24.915], ["M7", 74.931, 4.915], ["M7", 74.931, 44.915], ["M7", 74.931, 64.915], ["M7", 74.931, 84.915], ["M7", 8.416, 104.915], ["M7", 8.416, 124.915], ["M7", 8.416, 144.915], ["M7", 8.416, 164.915], ["M7", 8.416, 24.915], ["M7", 8.416, 4.915], ["M7", 8.416, 44.915], ["M7", 8.416, 64.915], ["M7", 8.416, 84.915], ["M7", 81.226, 104.915], ["M7", 81.226, 124.915], ["M7", 81.226, 144.915], ["M7", 81.226, 164.915], ["M7", 81.226, 24.915], ["M7", 81.226, 4.915], ["M7", 81.226, 44.915], ["M7", 81.226, 64.915], ["M7", 81.226, 84.915], ["M7", 87.066, 104.915], ["M7", 87.066, 124.915], ["M7", 87.066, 144.915], ["M7", 87.066, 164.915], ["M7", 87.066, 24.915], ["M7", 87.066, 4.915], ["M7", 87.066, 44.915], ["M7", 87.066, 64.915], ["M7", 87.066, 84.915], ["M7", 93.361, 104.915], ["M7", 93.361, 124.915], ["M7", 93.361, 144.915], ["M7", 93.361, 164.915], ["M7", 93.361, 24.915], ["M7", 93.361, 4.915], ["M7", 93.361, 44.915], ["M7", 93.361, 64.915], ["M7", 93.361, 84.915], ["M7", 99.201, 104.915], ["M7", 99.201, 124.915], ["M7", 99.201, 144.915], ["M7", 99.201, 164.915], ["M7", 99.201, 24.915], ["M7", 99.201, 4.915], ["M7", 99.201, 44.915], ["M7", 99.201, 64.915], ["M7", 99.201, 84.915]]
