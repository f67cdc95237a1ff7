# Sign-off settings of the dscd block that every configuration of the
# standard outline shares
patience = 3

# the layout uses a run-time copy of the macro's LEF with an antenna gate
# area on each input pin, since the kit's LEF states none
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

# scan chains and their ports are stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# scan_out is tied low in the RTL and driven by the chains after stitching;
# in functional mode it gets a budget on its chain's clock like any output
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

# the SRAM view limits its address and mask pins to a 0.04 ns slew, which no
# cell of the kit can drive; the SDC holds them to 0.75 ns instead
[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the macro's Liberty limits these pins to a 0.04 ns slew that no kit cell meets; the constraints hold them to 0.75 ns"

# AXI outputs that are constant by design: bursts start on 16-byte beats and
# have at most 16 beats
[[allow]]
what = "constant_output"
names = ["m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "windows and bursts are 16-byte aligned and a burst has at most 16 beats, so AWADDR[3:0] and AWLEN[7:4] are always 0"

# BRESP[1] alone separates SLVERR and DECERR from OKAY and EXOKAY
[[allow]]
what = "unread_input"
names = ["m_axi_bresp[0]"]
reason = "only SLVERR and DECERR set axi_error, and both have BRESP[1] set; EXOKAY cannot occur without exclusive accesses"

# Crossings between the four asynchronous clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_stream_fifo.write_gray", "u_stream_fifo.read_gray", "u_ring_node.u_request_fifo.write_gray", "u_ring_node.u_request_fifo.read_gray", "u_ring_node.u_response_fifo.write_gray", "u_ring_node.u_response_fifo.read_gray", "u_axi_write_master.u_command_fifo.write_gray", "u_axi_write_master.u_command_fifo.read_gray", "u_axi_write_master.u_beat_fifo.write_gray", "u_axi_write_master.u_beat_fifo.read_gray", "u_axi_write_master.completed_gray"]
reason = "Gray-coded FIFO pointers and the Gray-coded completion count, one bit changing per step"

[[crossing]]
scheme = "qualified"
from = ["u_stream_fifo.g_entry[*].entry_beat", "u_ring_node.u_request_fifo.g_entry[*].entry_data", "u_ring_node.u_response_fifo.g_entry[*].entry_data", "u_axi_write_master.u_command_fifo.g_entry[*].entry_data", "u_axi_write_master.u_beat_fifo.g_entry[*].entry_data"]
reason = "FIFO words, read only once the synchronized write pointer shows them written, and not written again until the synchronized read pointer frees them"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_core.samples", "u_seen_core.samples", "u_flag_core_in_rx.samples", "u_flag_core_in_mem.samples", "u_flag_core_in_cfg.samples"]
reason = "the core reset pin is sampled by its own synchronizer and by a flag in each neighbouring domain"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_rx_n"]
to = ["u_reset_rx.samples", "u_seen_rx.samples", "u_flag_rx_in_core.samples"]
reason = "the stream reset pin is sampled by its own synchronizer and by the core's flag"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_mem_n"]
to = ["u_reset_mem.samples", "u_seen_mem.samples", "u_reset_mem_port.samples", "u_flag_mem_in_core.samples"]
reason = "ARESETn is sampled by its own synchronizers (the port one asserts at once, as AXI4 requires) and by the core's flag"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_cfg_n"]
to = ["u_reset_cfg.samples", "u_flag_ring_in_cfg.samples"]
reason = "the ring reset pin is sampled by its own synchronizers; no other domain needs it"
