# Tumen-BTP release 1.4: the CLEAR fix and ID 3 as a metal-only ECO on the signed-off 1.3
# layout, built from 1.3 spares, judged with the locked limits. The design file and bench are the
# 1.4 patched copy's; files.synth is the 1.4 RTL synthesized with the 1.0 script.
include = ["signoff/tumen_btp.limits.toml", "signoff/tumen_btp_eco2_power_ss.toml"]
design = "build/eco4/design.json"
patience = 4

[vars]
eco3 = "build/eco3"
eco4 = "build/eco4"

[files]
synth = "$eco4/synth/tumen_btp.v"
odb = "$eco4/final/tumen_btp.odb"
gds = "$eco4/final/tumen_btp.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Every 1.3 cell keeps its master and place, fill too; only the plan's ten nets are wired again
# (doc/specification.rst, "Metal-only ECO of release 1.4"). Their new wires use M1 to M3 and
# V1 and V2; one of them (_50727_) loses its old M4 segments and their V3 vias. Every other layer is
# held.
[frozen]
start = "$eco3/final/tumen_btp.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 1.4 is a metal-only functional ECO on the signed-off 1.3 layout: two 1.3 spares are claimed and ten nets are wired again"

# the plan's count: ten nets whose pins change (flow/eco4/nets.tsv)
[[goal]]
figure = "nets_rerouted"
max = 10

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

# worst setup slack, not below 1.2's (sign-off, r17 and r18: 0.029629 ns, func at SS)
[[goal]]
figure = "setup_slack_ns"
min = 0.029629

# 1.2's leakage bar at SS stays
[[goal]]
figure = "leakage_power_mw"
max = 3.5400

# hand-off views, committed in views/ and built again by make eco4-handoff
[[rebuilt]]
committed = "views/tumen_btp_eco4.lef"
built = "$eco4/handoff/tumen_btp.lef"

[[rebuilt]]
committed = "views/tumen_btp_eco4_ss.lib"
built = "$eco4/handoff/tumen_btp_ss.lib"

[[rebuilt]]
committed = "views/tumen_btp_eco4_ff.lib"
built = "$eco4/handoff/tumen_btp_ff.lib"

# macros of the kit, with our own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; scan_in and scan_out stand unconnected in the RTL"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_eb*.wr_gray_q", "u_eb*.rd_gray_q"]
reason = "Gray-coded write and read pointers of the elastic buffers, one bit changes at a time"

[[crossing]]
scheme = "synchroniser"
from = ["u_lane*.lock_count_q", "u_lane*.overflow"]
reason = "lane ready (bit 4 of the saturating lock count) and sticky overflow flags, single bits"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.cfg_req_q", "u_ahb.sts_ack_q", "u_csr.cfg_ack_q", "u_csr.sts_req_q"]
reason = "four-phase request and acknowledge of the configuration and status transfers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.cfg_hold"]
to = ["u_csr.cfg_q", "u_csr.toggle_last_q", "u_csr.cntclr_last_q", "u_csr.cnt_clear_q"]
reason = "configuration held while the request is up, taken after the request's synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.sts_hold"]
to = ["u_ahb.status_q"]
reason = "status snapshot held while the request is up, taken after the request's synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ahb_hresetn", "lane_rst_n*"]
reason = "asynchronous reset ports, each into its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.stage2_q"]
reason = "the synchronized core reset also reaches the hclk side through a two-flop synchronizer, for the core-in-reset status bit"

# ports that the function leaves constant or unread
[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB-Lite slave never waits and never answers with an error"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[16]", "ahb_hrdata[18]", "ahb_hrdata[19]", "ahb_hrdata[20]", "ahb_hrdata[21]", "ahb_hrdata[23]", "ahb_hrdata[24]", "ahb_hrdata[25]", "ahb_hrdata[27]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "read-data bits that are 0 in every register, including the ID"

[[allow]]
what = "constant_output"
names = ["tmg_corr_delay[15]", "tmg_corr_path[1]"]
reason = "the predicted delay is 15 bits (Q7.8), and with NUM_PATHS = 2 the slot number is 0 or 1"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]", "ahb_hwdata[7]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word aligned, only NONSEQ and SEQ matter, and write-data bits without a register field are not stored"
