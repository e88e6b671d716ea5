include = "signoff/permuter.limits.toml"
design = "design.json"
# the top holds eight partitions flat in its layout, about 250,000 cells
patience = 3

# the top's build folder; a trial layout elsewhere is judged with -D top=FOLDER
[vars]
top = "build/flow/permuter"

[files]
synth = "$top/synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib"
model = ["rtl/macros/fakeregfile_64x64.v"]

# inside link_port, and named here too since the partition's views stand for it
[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "link_port"
lef = "build/flow/link_port/link_port.lef"
gds = "build/flow/link_port/final.gds"
lib = { slow = "build/flow/link_port/link_port_slow.lib", typical = "build/flow/link_port/link_port_typ.lib", fast = "build/flow/link_port/link_port_fast.lib" }

# micro-bumps on a 50 um grid for each rail, the rails 25 um apart both ways, on the M9 straps under them
[power]
sources.VDD = [
  ["M9", 25.0, 25.0], ["M9", 75.0, 25.0], ["M9", 125.0, 25.0], ["M9", 175.0, 25.0],
  ["M9", 225.0, 25.0], ["M9", 275.0, 25.0], ["M9", 325.0, 25.0], ["M9", 375.0, 25.0],
  ["M9", 25.0, 75.0], ["M9", 75.0, 75.0], ["M9", 125.0, 75.0], ["M9", 175.0, 75.0],
  ["M9", 225.0, 75.0], ["M9", 275.0, 75.0], ["M9", 325.0, 75.0], ["M9", 375.0, 75.0],
  ["M9", 25.0, 125.0], ["M9", 75.0, 125.0], ["M9", 125.0, 125.0], ["M9", 175.0, 125.0],
  ["M9", 225.0, 125.0], ["M9", 275.0, 125.0], ["M9", 325.0, 125.0], ["M9", 375.0, 125.0],
  ["M9", 25.0, 175.0], ["M9", 75.0, 175.0], ["M9", 125.0, 175.0], ["M9", 175.0, 175.0],
  ["M9", 225.0, 175.0], ["M9", 275.0, 175.0], ["M9", 325.0, 175.0], ["M9", 375.0, 175.0],
]
sources.VSS = [
  ["M9", 50.0, 50.0], ["M9", 100.0, 50.0], ["M9", 150.0, 50.0], ["M9", 200.0, 50.0],
  ["M9", 250.0, 50.0], ["M9", 300.0, 50.0], ["M9", 350.0, 50.0], ["M9", 50.0, 100.0],
  ["M9", 100.0, 100.0], ["M9", 150.0, 100.0], ["M9", 200.0, 100.0], ["M9", 250.0, 100.0],
  ["M9", 300.0, 100.0], ["M9", 350.0, 100.0], ["M9", 50.0, 150.0], ["M9", 100.0, 150.0],
  ["M9", 150.0, 150.0], ["M9", 200.0, 150.0], ["M9", 250.0, 150.0], ["M9", 300.0, 150.0],
  ["M9", 350.0, 150.0],
]

[[mode]]
name = "func"
sdc = ["constraints/permuter.common.sdc", "constraints/permuter.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/permuter.common.sdc", "constraints/permuter.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the chains after synthesis, and the RTL ties scan_out low until then"

# AHB-Lite inputs that the register map does not use
[[allow]]
what = "unread_input"
names = [
  "haddr[12]", "haddr[13]", "haddr[14]", "haddr[15]", "haddr[16]", "haddr[17]",
  "haddr[18]", "haddr[19]", "haddr[20]", "haddr[21]", "haddr[22]", "haddr[23]",
  "haddr[24]", "haddr[25]", "haddr[26]", "haddr[27]", "haddr[28]", "haddr[29]",
  "haddr[30]", "haddr[31]", "hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]",
  "hprot[1]", "hprot[2]", "hprot[3]", "htrans[0]", "hwdata[5]", "hwdata[6]",
  "hwdata[7]", "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]",
  "hwdata[13]", "hwdata[14]", "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]",
  "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]",
  "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]",
  "hwdata[31]",
]
reason = "the slave decodes haddr[11:0], ignores hburst and hprot, tells a transfer from idle by htrans[1] alone, and no register has a writable bit above bit 4"

# each 32-bit token of the routing list carries its two expert IDs in bits 15:0
[[allow]]
what = "unread_input"
names = [
  "route_tdata[16]", "route_tdata[17]", "route_tdata[18]", "route_tdata[19]", "route_tdata[20]", "route_tdata[21]",
  "route_tdata[22]", "route_tdata[23]", "route_tdata[24]", "route_tdata[25]", "route_tdata[26]", "route_tdata[27]",
  "route_tdata[28]", "route_tdata[29]", "route_tdata[30]", "route_tdata[31]", "route_tdata[48]", "route_tdata[49]",
  "route_tdata[50]", "route_tdata[51]", "route_tdata[52]", "route_tdata[53]", "route_tdata[54]", "route_tdata[55]",
  "route_tdata[56]", "route_tdata[57]", "route_tdata[58]", "route_tdata[59]", "route_tdata[60]", "route_tdata[61]",
  "route_tdata[62]", "route_tdata[63]",
]
reason = "bits 31:16 of each token of the routing list are ignored, as the interface specifies"

[[allow]]
what = "constant_output"
names = [
  "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]",
]
reason = "the widest register read back is a 26-bit offset, so read data bits 31:26 are always 0"

# scan inputs in functional mode
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_port*.scan_in"]
modes = ["func"]
reason = "the scan inputs are held by the tester and reach only the scan multiplexers, which scan_en holds off in functional mode"

# crossings between hclk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.read_request", "u_regs.apply_request", "u_regs.event_ack", "u_bridge.read_done", "u_bridge.apply_ack", "u_bridge.event_toggle"]
reason = "toggles and four-phase handshakes of the register read, the apply request and the interrupt events, each one bit held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.read_word", "u_regs.apply_id", "u_bridge.read_data"]
reason = "the word address, the chiplet ID to apply and the read value are held stable from before their request or answer toggles until the handshake ends, so every bit has settled through its own synchroniser when it is used"

# resets
[[crossing]]
scheme = "other"
from = ["core_rst_n", "p*_link_rst_n"]
to = ["u_port*.core_rst_n", "u_port*.link_rst_n", "g_monitor[*].u_monitor.partition_up"]
modes = ["func"]
reason = "each partition synchronises both resets in every domain of its own, which its own sign-off checks; its timing view also shows the reset synchroniser's test bypass as a path to stat_link_up, which test_mode holds off here"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "p*_link_rst_n"]
modes = ["func"]
reason = "the core reset and each link reset assert asynchronously and release through a reset synchroniser in each domain, hclk's own for the core reset included"
