include = "signoff/malaga_dje.limits.toml"
design = "design.json"

[vars]
top_work = "build/topflow/malaga_dje"
slice_abstract = "build/topflow/abstract"
slice_work = "build/flow/dje_slice"

[files]
synth = "$top_work/results/asap7/malaga_dje/base/1_synth.v"
odb = "$top_work/results/asap7/malaga_dje/base/6_final.odb"
gds = "$top_work/results/asap7/malaga_dje/base/6_final.gds"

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
