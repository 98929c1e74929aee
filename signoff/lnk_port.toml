include = "signoff/lnk_port.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/lnk_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lnk_port_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops after the floorplan and stitches the chains after global placement"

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
