patience = 3

[[macro]]
name = "fakeram7_2048x39"
# run-time view without internal power, so that the specified macro power is counted once
lib = { slow = "build/tech/macros/fakeram7_2048x39.lib", typical = "build/tech/macros/fakeram7_2048x39.lib", fast = "build/tech/macros/fakeram7_2048x39.lib" }
model = ["sim/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
# run-time view without internal power, so that the specified macro power is counted once
lib = { slow = "build/tech/macros/fakeram_256x64.lib", typical = "build/tech/macros/fakeram_256x64.lib", fast = "build/tech/macros/fakeram_256x64.lib" }
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
# run-time view without internal power, so that the specified macro power is counted once
lib = { slow = "build/tech/macros/fakeram_256x128.lib", typical = "build/tech/macros/fakeram_256x128.lib", fast = "build/tech/macros/fakeram_256x128.lib" }
model = ["sim/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout"

[[timing.port]]
name = "clk_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "rst_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "sin_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "sout_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "m_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "test_mode"
driver = "BUFx2_ASAP7_75t_L"

# Outputs and inputs that the interface specification fixes or ignores
[[allow]]
what = "unread_input"
names = ["sin_data[40]", "sin_data[41]", "sin_data[42]", "sin_data[43]", "sin_data[44]",
    "sin_data[45]", "sin_data[46]", "sin_data[47]", "sin_data[48]", "sin_data[49]", "sin_data[50]",
    "sin_data[51]", "sin_data[52]", "sin_data[53]", "sin_data[54]", "sin_data[55]", "sin_data[56]",
    "sin_data[57]", "sin_data[58]", "sin_data[59]", "sin_data[60]", "sin_data[61]", "sin_data[62]",
    "sin_data[63]"]
reason = "bits 63:40 of an input word are ignored (interface specification, input word format)"

[[allow]]
what = "constant_output"
names = ["m_axi_awid[2]", "m_axi_awid[3]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]",
    "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]", "m_axi_awlen", "m_axi_awsize",
    "m_axi_awburst", "m_axi_awlock", "m_axi_arid[2]", "m_axi_arid[3]", "m_axi_araddr[0]",
    "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
    "m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_arlock", "m_axi_wstrb"]
reason = "fixed AXI4 fields (interface specification, port list): IDs 0 to 3, addresses of 64-byte blocks, four beats of 16 bytes, INCR, no lock, every byte strobe"

# Clock-domain crossings (specification, clocks and resets). The three clocks come from
# unrelated sources and keep no fixed phase.
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_sync_core.first_stage", "u_reset_sync_core.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through two flops of clk_core"

[[crossing]]
scheme = "reset"
from = ["rst_axi_n"]
to = ["u_reset_sync_axi.first_stage", "u_reset_sync_axi.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through two flops of clk_axi"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset_sync_reg.first_stage", "u_reset_sync_reg.second_stage"]
modes = ["func"]
reason = "asynchronous assertion, release through two flops of clk_reg"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync_core.second_stage", "u_reset_sync_axi.second_stage"]
gated_by = ["u_reset_sync_core.second_stage", "u_reset_sync_axi.second_stage", "u_reset_sync_reg.second_stage"]
reason = "a domain's reset seen by another domain, through two flops that the receiving domain's reset sets"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_cache.u_req_fifo.wr_gray", "u_line_cache.u_req_fifo.rd_gray",
    "u_line_cache.u_wdat_fifo.wr_gray", "u_line_cache.u_wdat_fifo.rd_gray",
    "u_line_cache.u_rdat_fifo.wr_gray", "u_line_cache.u_rdat_fifo.rd_gray",
    "u_line_cache.u_bresp_fifo.wr_gray", "u_line_cache.u_bresp_fifo.rd_gray"]
gated_by = ["u_reset_sync_core.second_stage", "u_reset_sync_axi.second_stage"]
reason = "Gray pointers of the line cache's asynchronous FIFOs, one bit changing a write or read"

[[crossing]]
scheme = "synchroniser"
from = ["u_line_cache.core_ack", "u_line_cache.axi_ack"]
gated_by = ["u_reset_sync_core.second_stage", "u_reset_sync_axi.second_stage"]
reason = "stop acknowledges of the line cache's reset handshake, levels held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.req_level", "u_reg_core.ack_level"]
gated_by = ["u_reset_sync_core.second_stage", "u_reset_sync_reg.second_stage"]
reason = "request and acknowledge levels of the register port's four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_line_cache.u_req_fifo.memory", "u_line_cache.u_wdat_fifo.memory",
    "u_line_cache.u_rdat_fifo.memory", "u_line_cache.u_bresp_fifo.memory"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.req_addr", "u_reg_port.req_wdata", "u_reg_port.req_we", "u_reg_core.ack_rdata"]
reason = "register request and answer, held from before the level that announces them until it is answered"
