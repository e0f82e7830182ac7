include = "signoff/tdu_top.limits.toml"
design = "design.json"

[files]
synth = "build/tdu_top/1_2_yosys.v"
def = "build/tdu_top/6_final.def"
gds = "build/tdu_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tdu_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tdu_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
