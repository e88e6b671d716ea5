include = "signoff/link_port.limits.toml"
design = "designs/link_port.json"

[files]
synth = "build/flow/link_port/synth.v"
odb = "build/flow/link_port/final.odb"
gds = "build/flow/link_port/final.gds"

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/link_port.common.sdc", "constraints/link_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/link_port.common.sdc", "constraints/link_port.shift.sdc"]

# link receive and transmit, as at the top, since these pins abut the top's south pins
[[timing.port]]
name = ["rx_data"]
modes = ["func"]
input_ns = [0.350, 0.500]
against = "pin"
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["tx_data"]
modes = ["func"]
output_ns = [0.030, -0.030]
against = "pin"
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

# core-side buses: the top keeps 40% of the core period for its register, wiring and skew between levels
[[timing.port]]
name = ["send_*", "recv_*", "ctrl_*", "stat_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

# everything in scan shift, at the tester's clock
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

# clocks, resets and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "BUFx4f_ASAP7_75t_L"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the chains after synthesis, and the RTL ties scan_out low until then"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_send_buffer.frames_gray", "u_send_buffer.read_gray", "u_descriptors.wr_gray", "u_descriptors.rd_gray", "u_recv_fifo.wr_gray", "u_control.release_gray", "u_control.release_count*", "u_deframer.peer_release_gray", "u_deframer.release_step*"]
reason = "Gray-coded FIFO pointers and release counts change one bit a step, so each bit passes its own two-stage synchroniser; synthesis shares the top bit of each count with its binary twin"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.ctrl_request", "u_framer.ctrl_ack", "u_control.abort_request", "u_framer.abort_ack", "u_control.control_toggle", "u_deframer.mailbox_put", "u_deframer.peer_toggle", "u_deframer.error_toggle"]
reason = "toggles of the control-frame and abort requests and their acknowledges, the mailbox put and take, the received control credit and the error count, each one bit held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_framer.idle", "u_deframer.stopped"]
reason = "levels that stay put for many cycles: the transmitter idle flag, which the core also holds for four cycles, and the receiver's stop after an error"

[[crossing]]
scheme = "qualified"
from = ["u_descriptors.storage"]
reason = "row descriptors wait in the FIFO until its Gray write pointer has crossed, so they are stable when tx_clk reads them"

[[crossing]]
scheme = "qualified"
from = ["u_recv_fifo.g_entry*"]
reason = "received flits wait in the FIFO until its Gray write pointer has crossed, so they are stable when core_clk reads them"

[[crossing]]
scheme = "qualified"
from = ["u_control.request_kind", "u_control.request_tag", "u_control.request_data", "u_control.abort_tag", "u_control.abort_drop", "u_control.held_request"]
reason = "a control frame to send, and an abort with its tag and the held frame that it drops, are held from their request toggle until its acknowledge comes back"

[[crossing]]
scheme = "qualified"
from = ["u_deframer.mailbox_kind", "u_deframer.mailbox_tag", "u_deframer.mailbox_data"]
reason = "the received control frame stays in the mailbox from its put toggle until the core's take toggle frees it"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "both resets assert asynchronously and release through a reset synchroniser in each domain of the port"
