include = "signoff/dje_slice.limits.toml"
design = "designs/dje_slice.json"

[vars]
slice_work = "build/flow/dje_slice"
# The flow variant whose final database is signed off
slice_variant = "base"

[files]
synth = "$slice_work/results/asap7/dje_slice/base/1_synth.v"
odb = "$slice_work/results/asap7/dje_slice/$slice_variant/6_final.odb"
gds = "$slice_work/results/asap7/dje_slice/$slice_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dje_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dje_slice.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Only for the top's bench, which tests the slice where it stands
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

# Slice budgets, derived in the specification's "Slice port budgets": 40% of
# the period goes to the top's flop and spine wire on every crossing
[[timing.port]]
name = "*"
input_pct = [1, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# Unread inputs
[[allow]]
what = "unread_input"
names = ["rtn_bucket[11]", "rtn_bucket[12]", "rtn_bucket[13]", "rtn_bucket[14]", "rtn_bucket[15]", "rtn_bucket[16]", "rtn_bucket[17]", "rtn_bucket[18]", "rtn_bucket[19]", "rtn_bucket[20]", "rtn_bucket[21]", "rtn_bucket[22]", "rtn_bucket[23]", "rtn_bucket[24]", "rtn_bucket[25]", "rtn_bucket[26]", "rtn_bucket[27]", "rtn_bucket[28]", "rtn_bucket[29]", "rtn_bucket[31]"]
reason = "the valid bit and tag of slot 0 are only compared for a slot above the returned one, and slot 0 is never above it"

[[allow]]
what = "unread_input"
names = ["rtn_bucket[62]", "rtn_bucket[94]", "rtn_bucket[126]", "rtn_bucket[158]", "rtn_bucket[190]", "rtn_bucket[222]", "rtn_bucket[254]"]
reason = "bit 30 of slots 1 to 7 is written zero by the interface's rule, and only slot 0 carries the overflow mark"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer or test logic of its own, and the port is kept so that the slice pins match the top's test wiring"
