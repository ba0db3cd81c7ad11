include = "signoff/malaga_dje.limits.toml"
design = "design.json"

[files]
synth = "build/flow/malaga_dje/results/asap7/malaga_dje/base/1_synth.v"
odb = "build/flow/malaga_dje/results/asap7/malaga_dje/base/6_final.odb"
gds = "build/flow/malaga_dje/results/asap7/malaga_dje/base/6_final.gds"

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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"
