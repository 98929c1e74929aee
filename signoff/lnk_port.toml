include = "signoff/lnk_port.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[files]
synth = "build/synth/lnk_port.v"
def = "build/flow/lnk_port.def"
gds = "build/flow/lnk_port.gds"
