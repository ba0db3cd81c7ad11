include = "signoff/malaga_dje.limits.toml"
design = "design.json"

[vars]
top_work = "build/topflow/malaga_dje"
slice_abstract = "build/topflow/abstract"
slice_work = "build/flow/dje_slice"
# The flow variant whose final database is signed off: "base", the routed top of flow/top.mk top-layout
top_variant = "base"

[files]
synth = "$top_work/results/asap7/malaga_dje/base/1_synth.v"
odb = "$top_work/results/asap7/malaga_dje/$top_variant/6_final.odb"
gds = "$top_work/results/asap7/malaga_dje/$top_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/malaga_dje.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/malaga_dje.sdc"]

[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "dje_slice"
lef = "$slice_abstract/dje_slice.lef"
gds = "$slice_work/results/asap7/dje_slice/base/6_final.gds"
lib = { slow = "$slice_abstract/dje_slice_SS.lib", typical = "$slice_abstract/dje_slice_TT.lib", fast = "$slice_abstract/dje_slice_FF.lib" }

# hresetn is synchronous to hclk and budgeted like the AHB-Lite inputs
[[timing.port]]
name = "hresetn"
input_pct = [0, 50]

# Scan ports at 20% of the shift period, the tester's share
[[timing.port]]
name = "scan_*"
input_pct = [0, 20]
output_pct = [0, 20]

# The functional budgets hold in shift too, as shares of the shift period
[[timing.port]]
name = "s_axis_probe_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "m_axis_result_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "s_axis_dict_*"
modes = ["shift"]
input_pct = [0, 55]
output_pct = [0, 55]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Clock-domain crossings, as the specification's control and snapshot crossing gives them
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge"]
reason = "request (hclk) and acknowledge (clk) of the control handshake, each into a two-flop synchronizer of the other clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset_sync.release_second"]
reason = "the released clk reset reaches the CLK_RESET status bit through its own two-flop hclk synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.send_run", "u_cdc.send_write", "u_cdc.send_clear"]
reason = "CONTROL fields, held in hclk from before request rises until acknowledge returns, and taken in clk only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.holding"]
to = ["u_cdc.snapshot"]
reason = "counter and status snapshot, held in clk from its capture until the request falls, and taken in hclk only on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts the clk reset synchronizer asynchronously and is released through its two flops"

# Constant outputs and unread inputs of the top, as the interface specification gives them

[[allow]]
what = "constant_output"
names = ["ahb_hreadyout", "ahb_hresp"]
reason = "the AHB-Lite slave has no wait states and always responds OKAY (Malaga-DJE interface, Registers)"

[[allow]]
what = "constant_output"
names = ["m_axis_result_tdata[112]", "m_axis_result_tdata[113]", "m_axis_result_tdata[114]", "m_axis_result_tdata[115]", "m_axis_result_tdata[116]", "m_axis_result_tdata[117]", "m_axis_result_tdata[118]", "m_axis_result_tdata[119]", "m_axis_result_tdata[120]", "m_axis_result_tdata[121]", "m_axis_result_tdata[122]", "m_axis_result_tdata[123]", "m_axis_result_tdata[124]", "m_axis_result_tdata[125]", "m_axis_result_tdata[126]", "m_axis_result_tdata[127]", "m_axis_result_tdata[176]", "m_axis_result_tdata[177]", "m_axis_result_tdata[178]", "m_axis_result_tdata[179]", "m_axis_result_tdata[180]", "m_axis_result_tdata[181]", "m_axis_result_tdata[182]", "m_axis_result_tdata[183]", "m_axis_result_tdata[184]", "m_axis_result_tdata[185]", "m_axis_result_tdata[186]", "m_axis_result_tdata[187]", "m_axis_result_tdata[188]", "m_axis_result_tdata[189]", "m_axis_result_tdata[190]", "m_axis_result_tdata[191]", "m_axis_result_tdata[240]", "m_axis_result_tdata[241]", "m_axis_result_tdata[242]", "m_axis_result_tdata[243]", "m_axis_result_tdata[244]", "m_axis_result_tdata[245]", "m_axis_result_tdata[246]", "m_axis_result_tdata[247]", "m_axis_result_tdata[248]", "m_axis_result_tdata[249]", "m_axis_result_tdata[250]", "m_axis_result_tdata[251]", "m_axis_result_tdata[252]", "m_axis_result_tdata[253]", "m_axis_result_tdata[254]", "m_axis_result_tdata[255]", "m_axis_result_tdata[48]", "m_axis_result_tdata[49]", "m_axis_result_tdata[50]", "m_axis_result_tdata[51]", "m_axis_result_tdata[52]", "m_axis_result_tdata[53]", "m_axis_result_tdata[54]", "m_axis_result_tdata[55]", "m_axis_result_tdata[56]", "m_axis_result_tdata[57]", "m_axis_result_tdata[58]", "m_axis_result_tdata[59]", "m_axis_result_tdata[60]", "m_axis_result_tdata[61]", "m_axis_result_tdata[62]", "m_axis_result_tdata[63]"]
reason = "bits 63:48 of each result lane are zero (Malaga-DJE interface, Result stream)"

[[allow]]
what = "unread_input"
names = ["s_axis_probe_tdata[106]", "s_axis_probe_tdata[107]", "s_axis_probe_tdata[108]", "s_axis_probe_tdata[109]", "s_axis_probe_tdata[110]", "s_axis_probe_tdata[111]", "s_axis_probe_tdata[112]", "s_axis_probe_tdata[113]", "s_axis_probe_tdata[114]", "s_axis_probe_tdata[115]", "s_axis_probe_tdata[116]", "s_axis_probe_tdata[117]", "s_axis_probe_tdata[118]", "s_axis_probe_tdata[119]", "s_axis_probe_tdata[120]", "s_axis_probe_tdata[121]", "s_axis_probe_tdata[122]", "s_axis_probe_tdata[123]", "s_axis_probe_tdata[124]", "s_axis_probe_tdata[125]", "s_axis_probe_tdata[126]", "s_axis_probe_tdata[127]", "s_axis_probe_tdata[170]", "s_axis_probe_tdata[171]", "s_axis_probe_tdata[172]", "s_axis_probe_tdata[173]", "s_axis_probe_tdata[174]", "s_axis_probe_tdata[175]", "s_axis_probe_tdata[176]", "s_axis_probe_tdata[177]", "s_axis_probe_tdata[178]", "s_axis_probe_tdata[179]", "s_axis_probe_tdata[180]", "s_axis_probe_tdata[181]", "s_axis_probe_tdata[182]", "s_axis_probe_tdata[183]", "s_axis_probe_tdata[184]", "s_axis_probe_tdata[185]", "s_axis_probe_tdata[186]", "s_axis_probe_tdata[187]", "s_axis_probe_tdata[188]", "s_axis_probe_tdata[189]", "s_axis_probe_tdata[190]", "s_axis_probe_tdata[191]", "s_axis_probe_tdata[234]", "s_axis_probe_tdata[235]", "s_axis_probe_tdata[236]", "s_axis_probe_tdata[237]", "s_axis_probe_tdata[238]", "s_axis_probe_tdata[239]", "s_axis_probe_tdata[240]", "s_axis_probe_tdata[241]", "s_axis_probe_tdata[242]", "s_axis_probe_tdata[243]", "s_axis_probe_tdata[244]", "s_axis_probe_tdata[245]", "s_axis_probe_tdata[246]", "s_axis_probe_tdata[247]", "s_axis_probe_tdata[248]", "s_axis_probe_tdata[249]", "s_axis_probe_tdata[250]", "s_axis_probe_tdata[251]", "s_axis_probe_tdata[252]", "s_axis_probe_tdata[253]", "s_axis_probe_tdata[254]", "s_axis_probe_tdata[255]", "s_axis_probe_tdata[42]", "s_axis_probe_tdata[43]", "s_axis_probe_tdata[44]", "s_axis_probe_tdata[45]", "s_axis_probe_tdata[46]", "s_axis_probe_tdata[47]", "s_axis_probe_tdata[48]", "s_axis_probe_tdata[49]", "s_axis_probe_tdata[50]", "s_axis_probe_tdata[51]", "s_axis_probe_tdata[52]", "s_axis_probe_tdata[53]", "s_axis_probe_tdata[54]", "s_axis_probe_tdata[55]", "s_axis_probe_tdata[56]", "s_axis_probe_tdata[57]", "s_axis_probe_tdata[58]", "s_axis_probe_tdata[59]", "s_axis_probe_tdata[60]", "s_axis_probe_tdata[61]", "s_axis_probe_tdata[62]", "s_axis_probe_tdata[63]"]
reason = "bits 63:42 of each probe lane are ignored (Malaga-DJE interface, Probe stream)"

[[allow]]
what = "unread_input"
names = ["s_axis_probe_tkeep[10]", "s_axis_probe_tkeep[11]", "s_axis_probe_tkeep[12]", "s_axis_probe_tkeep[13]", "s_axis_probe_tkeep[14]", "s_axis_probe_tkeep[15]", "s_axis_probe_tkeep[17]", "s_axis_probe_tkeep[18]", "s_axis_probe_tkeep[19]", "s_axis_probe_tkeep[1]", "s_axis_probe_tkeep[20]", "s_axis_probe_tkeep[21]", "s_axis_probe_tkeep[22]", "s_axis_probe_tkeep[23]", "s_axis_probe_tkeep[25]", "s_axis_probe_tkeep[26]", "s_axis_probe_tkeep[27]", "s_axis_probe_tkeep[28]", "s_axis_probe_tkeep[29]", "s_axis_probe_tkeep[2]", "s_axis_probe_tkeep[30]", "s_axis_probe_tkeep[31]", "s_axis_probe_tkeep[3]", "s_axis_probe_tkeep[4]", "s_axis_probe_tkeep[5]", "s_axis_probe_tkeep[6]", "s_axis_probe_tkeep[7]", "s_axis_probe_tkeep[9]"]
reason = "only tkeep bit 8i marks lane i valid, and the other tkeep bits are ignored (Malaga-DJE interface, Probe stream)"

[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize[0]", "ahb_hsize[1]", "ahb_hsize[2]", "ahb_htrans[0]"]
reason = "haddr[1:0] and hsize are ignored, so that every access reads or writes a whole register, and only htrans[1] marks a transfer (Malaga-DJE interface, Registers)"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[10]", "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]", "ahb_hwdata[16]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[2]", "ahb_hwdata[30]", "ahb_hwdata[31]", "ahb_hwdata[3]", "ahb_hwdata[4]", "ahb_hwdata[5]", "ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]"]
reason = "CONTROL, the only writable register, takes RUN and CLEAR from write data bits 0 and 1 (Malaga-DJE interface, Registers)"
