# The 1.4 testbench on the netlists of release 1.3, whose function is release 1.1's: the
# synthesized 1.1 netlist and the final 1.3 layout. Only gatesim is run (make eco4-bench-on-1-3),
# and it must fail on the runs that hold the CLEAR sequences. The design file names the 1.1 RTL
# with the 1.4 bench, model and cases, and its runs expect the ID's release field 2.
include = ["signoff/tumen_btp.limits.toml", "signoff/tumen_btp_eco2_power_ss.toml"]
design = "build/eco4/design_on_1_3.json"
patience = 4

[vars]
eco1 = "build/eco1"
eco3 = "build/eco3"

[files]
synth = "$eco1/synth/tumen_btp.v"
odb = "$eco3/final/tumen_btp.odb"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
