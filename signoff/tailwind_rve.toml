# Tailwind-RVE, one flat level
include = "signoff/tailwind_rve.limits.toml"
design = "design.json"
patience = 4

# The routed design comes from the ECO variant; results and stage can be
# moved for a partial run (-D results=... -D stage=3_place)
[vars]
results = "build/flow/results/asap7/tailwind_rve/eco"
synthesis = "build/flow/results/asap7/tailwind_rve/base"
stage = "6_final"

[files]
synth = "$synthesis/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# kit views; the shipped regfile models have other ports, so our own models stand in
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after global placement; the RTL ties scan_out low"

# in functional mode the chip holds scan_in and ignores scan_out, and the
# chain ends are budgeted like the core ports against their register's clock
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.4]
load_ff = 10

# clock and reset pins are driven like every other input
[[timing.port]]
name = "*_clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "*_rst_n"
driver = "BUFx2_ASAP7_75t_L"

# in shift the tester drives and strobes the functional pins like the scan pins
[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "net_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "db_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "cq_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 6

# clock-domain crossings, as the architecture's section Crossings lists them
[[crossing]]
scheme = "synchroniser"
from = ["u_config.response_toggle", "u_host_axi.u_ar_fifo.read_pointer*", "u_host_axi.u_ar_fifo.write_pointer*", "u_host_axi.u_aw_fifo.read_pointer*", "u_host_axi.u_aw_fifo.write_pointer*", "u_host_axi.u_b_fifo.read_pointer*", "u_host_axi.u_b_fifo.write_pointer*", "u_host_axi.u_read_fifo.read_pointer*", "u_host_axi.u_read_fifo.write_pointer*", "u_host_axi.u_write_fifo.read_pointer*", "u_host_axi.u_write_fifo.write_pointer*", "u_host_axi.u_core_link.phase", "u_host_axi.u_host_link.phase", "u_ring_node.request_toggle", "u_ring_node.reset_status"]
reason = "Gray pointers of the five crossings (a binary pointer's top bit equals the Gray one, and synthesis keeps either name for the merged flop), the reset handshake phases, the ring handshake toggles and the ring reset status, each through a two-flop rve_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_stage1", "u_core_reset_sync.u_stage2"]
reason = "asynchronous core reset pin, caught at once and released on the second edge by the first two flops of its reset synchronizer; the two plain flops of rve_sync behind them give the domain a reset that changes on rising edges only"

[[crossing]]
scheme = "reset"
from = ["host_rst_n"]
to = ["u_host_reset_sync.u_stage1", "u_host_reset_sync.u_stage2"]
reason = "asynchronous host reset pin, caught at once and released on the second edge by the first two flops of its reset synchronizer; the two plain flops of rve_sync behind them give the domain a reset that changes on rising edges only"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_stage1", "u_ring_reset_sync.u_stage2"]
reason = "asynchronous ring reset pin, caught at once and released on the second edge by the first two flops of its reset synchronizer; the two plain flops of rve_sync behind them give the domain a reset that changes on rising edges only"

[[crossing]]
scheme = "reset"
from = ["u_host_axi.u_core_link.reset_status", "u_host_axi.u_host_link.reset_status"]
reason = "each domain's reset status reaches the far domain only through a two-flop rve_sync"

[[crossing]]
scheme = "qualified"
from = ["u_host_axi.u_ar_fifo.g_entry_gates.g_entry[*].entry_held", "u_host_axi.u_aw_fifo.g_entry_gates.g_entry[*].entry_held", "u_host_axi.u_b_fifo.g_shared_gate.g_entry[*].entry_held"]
reason = "AR, AW and B flop FIFO entries are written before the Gray write pointer moves and are read only once the synchronized pointer shows them; an entry is not written again until the synchronized read pointer has passed it"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_write_held", "u_ring_node.request_address_held", "u_ring_node.request_data_held", "u_config.response_data_held"]
reason = "toggle handshake: the request or response word is held stable from before its toggle changes until the far side's answering toggle returns"

# structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain changes clock domain"

[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]", "axi_awlen[7]"]
reason = "every burst starts on a 32-byte line, reads have at most 17 beats and writes at most 16"

[[allow]]
what = "constant_output"
names = ["cq_data[11]", "cq_data[12]", "cq_data[13]", "cq_data[14]", "cq_data[15]", "cq_data[56]", "cq_data[57]", "cq_data[58]", "cq_data[59]", "cq_data[60]", "cq_data[61]", "cq_data[62]", "cq_data[63]", "net_rx_ack_data[18]", "net_rx_ack_data[19]", "net_rx_ack_data[20]", "net_rx_ack_data[21]", "net_rx_ack_data[22]", "net_rx_ack_data[23]", "net_rx_ack_data[24]", "net_rx_ack_data[25]", "net_rx_ack_data[26]", "net_rx_ack_data[27]", "net_rx_ack_data[28]", "net_rx_ack_data[29]", "net_rx_ack_data[30]", "net_rx_ack_data[31]", "net_tx_hdr[42]", "net_tx_hdr[43]", "net_tx_hdr[44]", "net_tx_hdr[45]", "net_tx_hdr[46]", "net_tx_hdr[47]", "net_tx_hdr[48]", "net_tx_hdr[49]", "net_tx_hdr[50]", "net_tx_hdr[51]", "net_tx_hdr[52]", "net_tx_hdr[53]", "net_tx_hdr[54]", "net_tx_hdr[55]", "net_tx_hdr[56]", "net_tx_hdr[57]", "net_tx_hdr[58]", "net_tx_hdr[59]", "net_tx_hdr[60]", "net_tx_hdr[61]", "net_tx_hdr[62]", "net_tx_hdr[63]"]
reason = "fields that the interface's formats define as zero"

[[allow]]
what = "unread_input"
names = ["axi_bresp[0]", "db_desc[9]", "db_desc[10]", "db_desc[11]", "db_desc[12]", "db_desc[13]", "db_desc[14]", "db_desc[15]", "net_tx_ack_data[18]", "net_tx_ack_data[19]", "net_tx_ack_data[20]", "net_tx_ack_data[21]", "net_tx_ack_data[22]", "net_tx_ack_data[23]", "net_tx_ack_data[24]", "net_tx_ack_data[25]", "net_tx_ack_data[26]", "net_tx_ack_data[27]", "net_tx_ack_data[28]", "net_tx_ack_data[29]", "net_tx_ack_data[30]", "net_tx_ack_data[31]", "net_rx_hdr[42]", "net_rx_hdr[43]", "net_rx_hdr[44]", "net_rx_hdr[45]", "net_rx_hdr[46]", "net_rx_hdr[47]", "net_rx_hdr[48]", "net_rx_hdr[49]", "net_rx_hdr[50]", "net_rx_hdr[51]", "net_rx_hdr[52]", "net_rx_hdr[53]", "net_rx_hdr[54]", "net_rx_hdr[55]", "net_rx_hdr[56]", "net_rx_hdr[57]", "net_rx_hdr[58]", "net_rx_hdr[59]", "net_rx_hdr[60]", "net_rx_hdr[61]", "net_rx_hdr[62]", "net_rx_hdr[63]"]
reason = "reserved or zero fields of the descriptor, acknowledgment and put header; BRESP bit 0 only tells EXOKAY from OKAY and SLVERR from DECERR, and both of each pair are handled alike"
