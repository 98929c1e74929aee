include = "signoff/lnk_port.limits.toml"
design = "build/busy_limit/design.json"
# With the deskew's second grouping (record 38) the layout holds about 132,000 cells, and the functional SS
# timing audit of release 1.0 ran past 40 minutes; the default time-outs are for smaller blocks.
patience = 3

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

# The patched RTL, laid out by the scripts and settings of release 1.0 in folders of its own.
[files]
synth = "build/busy_limit/synth/lnk_port.v"
def = "build/busy_limit/flow/eco.def"
gds = "build/busy_limit/flow/lnk_port.gds"

# HAND-OFF VIEWS
# The pins, outline and obstructions are those of release 1.0, so the built LEF equals its committed one.
[[rebuilt]]
committed = "views/lnk_port.lef"
built = "build/busy_limit/flow/views/lnk_port.lef"

# SUPPLY
# The die's bumps feed the grid, every 50 um for each net. flow/bump_sources.py writes this table from the
# routed DEF.
[power]
sources.VDD = [
  ["M9", 4.880, 1.12], ["M9", 4.880, 3.12], ["M9", 4.880, 5.12], ["M9", 4.880, 7.12],
  ["M9", 4.880, 9.12], ["M9", 10.480, 1.12], ["M9", 10.480, 3.12], ["M9", 10.480, 5.12],
  ["M9", 10.480, 7.12], ["M9", 10.480, 9.12], ["M9", 49.680, 1.12], ["M9", 49.680, 3.12],
  ["M9", 49.680, 5.12], ["M9", 49.680, 7.12], ["M9", 49.680, 9.12], ["M9", 55.280, 1.12],
  ["M9", 55.280, 3.12], ["M9", 55.280, 5.12], ["M9", 55.280, 7.12], ["M9", 55.280, 9.12],
  ["M9", 60.880, 1.12], ["M9", 60.880, 3.12], ["M9", 60.880, 5.12], ["M9", 60.880, 7.12],
  ["M9", 60.880, 9.12], ["M9", 100.080, 1.12], ["M9", 100.080, 3.12], ["M9", 100.080, 5.12],
  ["M9", 100.080, 7.12], ["M9", 100.080, 9.12], ["M9", 105.680, 1.12], ["M9", 105.680, 3.12],
  ["M9", 105.680, 5.12], ["M9", 105.680, 7.12], ["M9", 105.680, 9.12], ["M9", 111.280, 1.12],
  ["M9", 111.280, 3.12], ["M9", 111.280, 5.12], ["M9", 111.280, 7.12], ["M9", 111.280, 9.12],
  ["M9", 150.480, 1.12], ["M9", 150.480, 3.12], ["M9", 150.480, 5.12], ["M9", 150.480, 7.12],
  ["M9", 150.480, 9.12], ["M9", 156.080, 1.12], ["M9", 156.080, 3.12], ["M9", 156.080, 5.12],
  ["M9", 156.080, 7.12], ["M9", 156.080, 9.12], ["M9", 161.680, 1.12], ["M9", 161.680, 3.12],
  ["M9", 161.680, 5.12], ["M9", 161.680, 7.12], ["M9", 161.680, 9.12], ["M9", 200.880, 1.12],
  ["M9", 200.880, 3.12], ["M9", 200.880, 5.12], ["M9", 200.880, 7.12], ["M9", 200.880, 9.12],
  ["M9", 206.480, 1.12], ["M9", 206.480, 3.12], ["M9", 206.480, 5.12], ["M9", 206.480, 7.12],
  ["M9", 206.480, 9.12], ["M9", 212.080, 1.12], ["M9", 212.080, 3.12], ["M9", 212.080, 5.12],
  ["M9", 212.080, 7.12], ["M9", 212.080, 9.12], ["M9", 4.880, 43.12], ["M9", 4.880, 45.12],
  ["M9", 4.880, 47.12], ["M9", 4.880, 49.12], ["M9", 4.880, 51.12], ["M9", 4.880, 53.12],
  ["M9", 4.880, 55.12], ["M9", 4.880, 57.12], ["M9", 4.880, 59.12], ["M9", 10.480, 43.12],
  ["M9", 10.480, 45.12], ["M9", 10.480, 47.12], ["M9", 10.480, 49.12], ["M9", 10.480, 51.12],
  ["M9", 10.480, 53.12], ["M9", 10.480, 55.12], ["M9", 10.480, 57.12], ["M9", 10.480, 59.12],
  ["M9", 49.680, 43.12], ["M9", 49.680, 45.12], ["M9", 49.680, 47.12], ["M9", 49.680, 49.12],
  ["M9", 49.680, 51.12], ["M9", 49.680, 53.12], ["M9", 49.680, 55.12], ["M9", 49.680, 57.12],
  ["M9", 49.680, 59.12], ["M9", 55.280, 43.12], ["M9", 55.280, 45.12], ["M9", 55.280, 47.12],
  ["M9", 55.280, 49.12], ["M9", 55.280, 51.12], ["M9", 55.280, 53.12], ["M9", 55.280, 55.12],
  ["M9", 55.280, 57.12], ["M9", 55.280, 59.12], ["M9", 60.880, 43.12], ["M9", 60.880, 45.12],
  ["M9", 60.880, 47.12], ["M9", 60.880, 49.12], ["M9", 60.880, 51.12], ["M9", 60.880, 53.12],
  ["M9", 60.880, 55.12], ["M9", 60.880, 57.12], ["M9", 60.880, 59.12], ["M9", 100.080, 43.12],
  ["M9", 100.080, 45.12], ["M9", 100.080, 47.12], ["M9", 100.080, 49.12], ["M9", 100.080, 51.12],
  ["M9", 100.080, 53.12], ["M9", 100.080, 55.12], ["M9", 100.080, 57.12], ["M9", 100.080, 59.12],
  ["M9", 105.680, 43.12], ["M9", 105.680, 45.12], ["M9", 105.680, 47.12], ["M9", 105.680, 49.12],
  ["M9", 105.680, 51.12], ["M9", 105.680, 53.12], ["M9", 105.680, 55.12], ["M9", 105.680, 57.12],
  ["M9", 105.680, 59.12], ["M9", 111.280, 43.12], ["M9", 111.280, 45.12], ["M9", 111.280, 47.12],
  ["M9", 111.280, 49.12], ["M9", 111.280, 51.12], ["M9", 111.280, 53.12], ["M9", 111.280, 55.12],
  ["M9", 111.280, 57.12], ["M9", 111.280, 59.12], ["M9", 150.480, 43.12], ["M9", 150.480, 45.12],
  ["M9", 150.480, 47.12], ["M9", 150.480, 49.12], ["M9", 150.480, 51.12], ["M9", 150.480, 53.12],
  ["M9", 150.480, 55.12], ["M9", 150.480, 57.12], ["M9", 150.480, 59.12], ["M9", 156.080, 43.12],
  ["M9", 156.080, 45.12], ["M9", 156.080, 47.12], ["M9", 156.080, 49.12], ["M9", 156.080, 51.12],
  ["M9", 156.080, 53.12], ["M9", 156.080, 55.12], ["M9", 156.080, 57.12], ["M9", 156.080, 59.12],
  ["M9", 161.680, 43.12], ["M9", 161.680, 45.12], ["M9", 161.680, 47.12], ["M9", 161.680, 49.12],
  ["M9", 161.680, 51.12], ["M9", 161.680, 53.12], ["M9", 161.680, 55.12], ["M9", 161.680, 57.12],
  ["M9", 161.680, 59.12], ["M9", 200.880, 43.12], ["M9", 200.880, 45.12], ["M9", 200.880, 47.12],
  ["M9", 200.880, 49.12], ["M9", 200.880, 51.12], ["M9", 200.880, 53.12], ["M9", 200.880, 55.12],
  ["M9", 200.880, 57.12], ["M9", 200.880, 59.12], ["M9", 206.480, 43.12], ["M9", 206.480, 45.12],
  ["M9", 206.480, 47.12], ["M9", 206.480, 49.12], ["M9", 206.480, 51.12], ["M9", 206.480, 53.12],
  ["M9", 206.480, 55.12], ["M9", 206.480, 57.12], ["M9", 206.480, 59.12], ["M9", 212.080, 43.12],
  ["M9", 212.080, 45.12], ["M9", 212.080, 47.12], ["M9", 212.080, 49.12], ["M9", 212.080, 51.12],
  ["M9", 212.080, 53.12], ["M9", 212.080, 55.12], ["M9", 212.080, 57.12], ["M9", 212.080, 59.12],
  ["M9", 4.880, 93.12], ["M9", 4.880, 95.12], ["M9", 4.880, 97.12], ["M9", 4.880, 99.12],
  ["M9", 4.880, 101.12], ["M9", 4.880, 103.12], ["M9", 4.880, 105.12], ["M9", 4.880, 107.12],
  ["M9", 4.880, 109.12], ["M9", 10.480, 93.12], ["M9", 10.480, 95.12], ["M9", 10.480, 97.12],
  ["M9", 10.480, 99.12], ["M9", 10.480, 101.12], ["M9", 10.480, 103.12], ["M9", 10.480, 105.12],
  ["M9", 10.480, 107.12], ["M9", 10.480, 109.12], ["M9", 49.680, 93.12], ["M9", 49.680, 95.12],
  ["M9", 49.680, 97.12], ["M9", 49.680, 99.12], ["M9", 49.680, 101.12], ["M9", 49.680, 103.12],
  ["M9", 49.680, 105.12], ["M9", 49.680, 107.12], ["M9", 49.680, 109.12], ["M9", 55.280, 93.12],
  ["M9", 55.280, 95.12], ["M9", 55.280, 97.12], ["M9", 55.280, 99.12], ["M9", 55.280, 101.12],
  ["M9", 55.280, 103.12], ["M9", 55.280, 105.12], ["M9", 55.280, 107.12], ["M9", 55.280, 109.12],
  ["M9", 60.880, 93.12], ["M9", 60.880, 95.12], ["M9", 60.880, 97.12], ["M9", 60.880, 99.12],
  ["M9", 60.880, 101.12], ["M9", 60.880, 103.12], ["M9", 60.880, 105.12], ["M9", 60.880, 107.12],
  ["M9", 60.880, 109.12], ["M9", 100.080, 93.12], ["M9", 100.080, 95.12], ["M9", 100.080, 97.12],
  ["M9", 100.080, 99.12], ["M9", 100.080, 101.12], ["M9", 100.080, 103.12], ["M9", 100.080, 105.12],
  ["M9", 100.080, 107.12], ["M9", 100.080, 109.12], ["M9", 105.680, 93.12], ["M9", 105.680, 95.12],
  ["M9", 105.680, 97.12], ["M9", 105.680, 99.12], ["M9", 105.680, 101.12], ["M9", 105.680, 103.12],
  ["M9", 105.680, 105.12], ["M9", 105.680, 107.12], ["M9", 105.680, 109.12], ["M9", 111.280, 93.12],
  ["M9", 111.280, 95.12], ["M9", 111.280, 97.12], ["M9", 111.280, 99.12], ["M9", 111.280, 101.12],
  ["M9", 111.280, 103.12], ["M9", 111.280, 105.12], ["M9", 111.280, 107.12], ["M9", 111.280, 109.12],
  ["M9", 150.480, 93.12], ["M9", 150.480, 95.12], ["M9", 150.480, 97.12], ["M9", 150.480, 99.12],
  ["M9", 150.480, 101.12], ["M9", 150.480, 103.12], ["M9", 150.480, 105.12], ["M9", 150.480, 107.12],
  ["M9", 150.480, 109.12], ["M9", 156.080, 93.12], ["M9", 156.080, 95.12], ["M9", 156.080, 97.12],
  ["M9", 156.080, 99.12], ["M9", 156.080, 101.12], ["M9", 156.080, 103.12], ["M9", 156.080, 105.12],
  ["M9", 156.080, 107.12], ["M9", 156.080, 109.12], ["M9", 161.680, 93.12], ["M9", 161.680, 95.12],
  ["M9", 161.680, 97.12], ["M9", 161.680, 99.12], ["M9", 161.680, 101.12], ["M9", 161.680, 103.12],
  ["M9", 161.680, 105.12], ["M9", 161.680, 107.12], ["M9", 161.680, 109.12], ["M9", 200.880, 93.12],
  ["M9", 200.880, 95.12], ["M9", 200.880, 97.12], ["M9", 200.880, 99.12], ["M9", 200.880, 101.12],
  ["M9", 200.880, 103.12], ["M9", 200.880, 105.12], ["M9", 200.880, 107.12], ["M9", 200.880, 109.12],
  ["M9", 206.480, 93.12], ["M9", 206.480, 95.12], ["M9", 206.480, 97.12], ["M9", 206.480, 99.12],
  ["M9", 206.480, 101.12], ["M9", 206.480, 103.12], ["M9", 206.480, 105.12], ["M9", 206.480, 107.12],
  ["M9", 206.480, 109.12], ["M9", 212.080, 93.12], ["M9", 212.080, 95.12], ["M9", 212.080, 97.12],
  ["M9", 212.080, 99.12], ["M9", 212.080, 101.12], ["M9", 212.080, 103.12], ["M9", 212.080, 105.12],
  ["M9", 212.080, 107.12], ["M9", 212.080, 109.12], ["M9", 4.880, 143.12], ["M9", 4.880, 145.12],
  ["M9", 4.880, 147.12], ["M9", 4.880, 149.12], ["M9", 4.880, 151.12], ["M9", 4.880, 153.12],
  ["M9", 4.880, 155.12], ["M9", 4.880, 157.12], ["M9", 4.880, 159.12], ["M9", 10.480, 143.12],
  ["M9", 10.480, 145.12], ["M9", 10.480, 147.12], ["M9", 10.480, 149.12], ["M9", 10.480, 151.12],
  ["M9", 10.480, 153.12], ["M9", 10.480, 155.12], ["M9", 10.480, 157.12], ["M9", 10.480, 159.12],
  ["M9", 49.680, 143.12], ["M9", 49.680, 145.12], ["M9", 49.680, 147.12], ["M9", 49.680, 149.12],
  ["M9", 49.680, 151.12], ["M9", 49.680, 153.12], ["M9", 49.680, 155.12], ["M9", 49.680, 157.12],
  ["M9", 49.680, 159.12], ["M9", 55.280, 143.12], ["M9", 55.280, 145.12], ["M9", 55.280, 147.12],
  ["M9", 55.280, 149.12], ["M9", 55.280, 151.12], ["M9", 55.280, 153.12], ["M9", 55.280, 155.12],
  ["M9", 55.280, 157.12], ["M9", 55.280, 159.12], ["M9", 60.880, 143.12], ["M9", 60.880, 145.12],
  ["M9", 60.880, 147.12], ["M9", 60.880, 149.12], ["M9", 60.880, 151.12], ["M9", 60.880, 153.12],
  ["M9", 60.880, 155.12], ["M9", 60.880, 157.12], ["M9", 60.880, 159.12], ["M9", 100.080, 143.12],
  ["M9", 100.080, 145.12], ["M9", 100.080, 147.12], ["M9", 100.080, 149.12], ["M9", 100.080, 151.12],
  ["M9", 100.080, 153.12], ["M9", 100.080, 155.12], ["M9", 100.080, 157.12], ["M9", 100.080, 159.12],
  ["M9", 105.680, 143.12], ["M9", 105.680, 145.12], ["M9", 105.680, 147.12], ["M9", 105.680, 149.12],
  ["M9", 105.680, 151.12], ["M9", 105.680, 153.12], ["M9", 105.680, 155.12], ["M9", 105.680, 157.12],
  ["M9", 105.680, 159.12], ["M9", 111.280, 143.12], ["M9", 111.280, 145.12], ["M9", 111.280, 147.12],
  ["M9", 111.280, 149.12], ["M9", 111.280, 151.12], ["M9", 111.280, 153.12], ["M9", 111.280, 155.12],
  ["M9", 111.280, 157.12], ["M9", 111.280, 159.12], ["M9", 150.480, 143.12], ["M9", 150.480, 145.12],
  ["M9", 150.480, 147.12], ["M9", 150.480, 149.12], ["M9", 150.480, 151.12], ["M9", 150.480, 153.12],
  ["M9", 150.480, 155.12], ["M9", 150.480, 157.12], ["M9", 150.480, 159.12], ["M9", 156.080, 143.12],
  ["M9", 156.080, 145.12], ["M9", 156.080, 147.12], ["M9", 156.080, 149.12], ["M9", 156.080, 151.12],
  ["M9", 156.080, 153.12], ["M9", 156.080, 155.12], ["M9", 156.080, 157.12], ["M9", 156.080, 159.12],
  ["M9", 161.680, 143.12], ["M9", 161.680, 145.12], ["M9", 161.680, 147.12], ["M9", 161.680, 149.12],
  ["M9", 161.680, 151.12], ["M9", 161.680, 153.12], ["M9", 161.680, 155.12], ["M9", 161.680, 157.12],
  ["M9", 161.680, 159.12], ["M9", 200.880, 143.12], ["M9", 200.880, 145.12], ["M9", 200.880, 147.12],
  ["M9", 200.880, 149.12], ["M9", 200.880, 151.12], ["M9", 200.880, 153.12], ["M9", 200.880, 155.12],
  ["M9", 200.880, 157.12], ["M9", 200.880, 159.12], ["M9", 206.480, 143.12], ["M9", 206.480, 145.12],
  ["M9", 206.480, 147.12], ["M9", 206.480, 149.12], ["M9", 206.480, 151.12], ["M9", 206.480, 153.12],
  ["M9", 206.480, 155.12], ["M9", 206.480, 157.12], ["M9", 206.480, 159.12], ["M9", 212.080, 143.12],
  ["M9", 212.080, 145.12], ["M9", 212.080, 147.12], ["M9", 212.080, 149.12], ["M9", 212.080, 151.12],
  ["M9", 212.080, 153.12], ["M9", 212.080, 155.12], ["M9", 212.080, 157.12], ["M9", 212.080, 159.12],
  ["M9", 4.880, 193.12], ["M9", 4.880, 195.12], ["M9", 4.880, 197.12], ["M9", 4.880, 199.12],
  ["M9", 4.880, 201.12], ["M9", 4.880, 203.12], ["M9", 4.880, 205.12], ["M9", 4.880, 207.12],
  ["M9", 4.880, 209.12], ["M9", 10.480, 193.12], ["M9", 10.480, 195.12], ["M9", 10.480, 197.12],
  ["M9", 10.480, 199.12], ["M9", 10.480, 201.12], ["M9", 10.480, 203.12], ["M9", 10.480, 205.12],
  ["M9", 10.480, 207.12], ["M9", 10.480, 209.12], ["M9", 49.680, 193.12], ["M9", 49.680, 195.12],
  ["M9", 49.680, 197.12], ["M9", 49.680, 199.12], ["M9", 49.680, 201.12], ["M9", 49.680, 203.12],
  ["M9", 49.680, 205.12], ["M9", 49.680, 207.12], ["M9", 49.680, 209.12], ["M9", 55.280, 193.12],
  ["M9", 55.280, 195.12], ["M9", 55.280, 197.12], ["M9", 55.280, 199.12], ["M9", 55.280, 201.12],
  ["M9", 55.280, 203.12], ["M9", 55.280, 205.12], ["M9", 55.280, 207.12], ["M9", 55.280, 209.12],
  ["M9", 60.880, 193.12], ["M9", 60.880, 195.12], ["M9", 60.880, 197.12], ["M9", 60.880, 199.12],
  ["M9", 60.880, 201.12], ["M9", 60.880, 203.12], ["M9", 60.880, 205.12], ["M9", 60.880, 207.12],
  ["M9", 60.880, 209.12], ["M9", 100.080, 193.12], ["M9", 100.080, 195.12], ["M9", 100.080, 197.12],
  ["M9", 100.080, 199.12], ["M9", 100.080, 201.12], ["M9", 100.080, 203.12], ["M9", 100.080, 205.12],
  ["M9", 100.080, 207.12], ["M9", 100.080, 209.12], ["M9", 105.680, 193.12], ["M9", 105.680, 195.12],
  ["M9", 105.680, 197.12], ["M9", 105.680, 199.12], ["M9", 105.680, 201.12], ["M9", 105.680, 203.12],
  ["M9", 105.680, 205.12], ["M9", 105.680, 207.12], ["M9", 105.680, 209.12], ["M9", 111.280, 193.12],
  ["M9", 111.280, 195.12], ["M9", 111.280, 197.12], ["M9", 111.280, 199.12], ["M9", 111.280, 201.12],
  ["M9", 111.280, 203.12], ["M9", 111.280, 205.12], ["M9", 111.280, 207.12], ["M9", 111.280, 209.12],
  ["M9", 150.480, 193.12], ["M9", 150.480, 195.12], ["M9", 150.480, 197.12], ["M9", 150.480, 199.12],
  ["M9", 150.480, 201.12], ["M9", 150.480, 203.12], ["M9", 150.480, 205.12], ["M9", 150.480, 207.12],
  ["M9", 150.480, 209.12], ["M9", 156.080, 193.12], ["M9", 156.080, 195.12], ["M9", 156.080, 197.12],
  ["M9", 156.080, 199.12], ["M9", 156.080, 201.12], ["M9", 156.080, 203.12], ["M9", 156.080, 205.12],
  ["M9", 156.080, 207.12], ["M9", 156.080, 209.12], ["M9", 161.680, 193.12], ["M9", 161.680, 195.12],
  ["M9", 161.680, 197.12], ["M9", 161.680, 199.12], ["M9", 161.680, 201.12], ["M9", 161.680, 203.12],
  ["M9", 161.680, 205.12], ["M9", 161.680, 207.12], ["M9", 161.680, 209.12], ["M9", 200.880, 193.12],
  ["M9", 200.880, 195.12], ["M9", 200.880, 197.12], ["M9", 200.880, 199.12], ["M9", 200.880, 201.12],
  ["M9", 200.880, 203.12], ["M9", 200.880, 205.12], ["M9", 200.880, 207.12], ["M9", 200.880, 209.12],
  ["M9", 206.480, 193.12], ["M9", 206.480, 195.12], ["M9", 206.480, 197.12], ["M9", 206.480, 199.12],
  ["M9", 206.480, 201.12], ["M9", 206.480, 203.12], ["M9", 206.480, 205.12], ["M9", 206.480, 207.12],
  ["M9", 206.480, 209.12], ["M9", 212.080, 193.12], ["M9", 212.080, 195.12], ["M9", 212.080, 197.12],
  ["M9", 212.080, 199.12], ["M9", 212.080, 201.12], ["M9", 212.080, 203.12], ["M9", 212.080, 205.12],
  ["M9", 212.080, 207.12], ["M9", 212.080, 209.12], ["M9", 4.880, 243.12], ["M9", 4.880, 245.12],
  ["M9", 4.880, 247.12], ["M9", 4.880, 249.12], ["M9", 4.880, 251.12], ["M9", 4.880, 253.12],
  ["M9", 4.880, 255.12], ["M9", 4.880, 257.12], ["M9", 4.880, 259.12], ["M9", 10.480, 243.12],
  ["M9", 10.480, 245.12], ["M9", 10.480, 247.12], ["M9", 10.480, 249.12], ["M9", 10.480, 251.12],
  ["M9", 10.480, 253.12], ["M9", 10.480, 255.12], ["M9", 10.480, 257.12], ["M9", 10.480, 259.12],
  ["M9", 49.680, 243.12], ["M9", 49.680, 245.12], ["M9", 49.680, 247.12], ["M9", 49.680, 249.12],
  ["M9", 49.680, 251.12], ["M9", 49.680, 253.12], ["M9", 49.680, 255.12], ["M9", 49.680, 257.12],
  ["M9", 49.680, 259.12], ["M9", 55.280, 243.12], ["M9", 55.280, 245.12], ["M9", 55.280, 247.12],
  ["M9", 55.280, 249.12], ["M9", 55.280, 251.12], ["M9", 55.280, 253.12], ["M9", 55.280, 255.12],
  ["M9", 55.280, 257.12], ["M9", 55.280, 259.12], ["M9", 60.880, 243.12], ["M9", 60.880, 245.12],
  ["M9", 60.880, 247.12], ["M9", 60.880, 249.12], ["M9", 60.880, 251.12], ["M9", 60.880, 253.12],
  ["M9", 60.880, 255.12], ["M9", 60.880, 257.12], ["M9", 60.880, 259.12], ["M9", 100.080, 243.12],
  ["M9", 100.080, 245.12], ["M9", 100.080, 247.12], ["M9", 100.080, 249.12], ["M9", 100.080, 251.12],
  ["M9", 100.080, 253.12], ["M9", 100.080, 255.12], ["M9", 100.080, 257.12], ["M9", 100.080, 259.12],
  ["M9", 105.680, 243.12], ["M9", 105.680, 245.12], ["M9", 105.680, 247.12], ["M9", 105.680, 249.12],
  ["M9", 105.680, 251.12], ["M9", 105.680, 253.12], ["M9", 105.680, 255.12], ["M9", 105.680, 257.12],
  ["M9", 105.680, 259.12], ["M9", 111.280, 243.12], ["M9", 111.280, 245.12], ["M9", 111.280, 247.12],
  ["M9", 111.280, 249.12], ["M9", 111.280, 251.12], ["M9", 111.280, 253.12], ["M9", 111.280, 255.12],
  ["M9", 111.280, 257.12], ["M9", 111.280, 259.12], ["M9", 150.480, 243.12], ["M9", 150.480, 245.12],
  ["M9", 150.480, 247.12], ["M9", 150.480, 249.12], ["M9", 150.480, 251.12], ["M9", 150.480, 253.12],
  ["M9", 150.480, 255.12], ["M9", 150.480, 257.12], ["M9", 150.480, 259.12], ["M9", 156.080, 243.12],
  ["M9", 156.080, 245.12], ["M9", 156.080, 247.12], ["M9", 156.080, 249.12], ["M9", 156.080, 251.12],
  ["M9", 156.080, 253.12], ["M9", 156.080, 255.12], ["M9", 156.080, 257.12], ["M9", 156.080, 259.12],
  ["M9", 161.680, 243.12], ["M9", 161.680, 245.12], ["M9", 161.680, 247.12], ["M9", 161.680, 249.12],
  ["M9", 161.680, 251.12], ["M9", 161.680, 253.12], ["M9", 161.680, 255.12], ["M9", 161.680, 257.12],
  ["M9", 161.680, 259.12], ["M9", 200.880, 243.12], ["M9", 200.880, 245.12], ["M9", 200.880, 247.12],
  ["M9", 200.880, 249.12], ["M9", 200.880, 251.12], ["M9", 200.880, 253.12], ["M9", 200.880, 255.12],
  ["M9", 200.880, 257.12], ["M9", 200.880, 259.12], ["M9", 206.480, 243.12], ["M9", 206.480, 245.12],
  ["M9", 206.480, 247.12], ["M9", 206.480, 249.12], ["M9", 206.480, 251.12], ["M9", 206.480, 253.12],
  ["M9", 206.480, 255.12], ["M9", 206.480, 257.12], ["M9", 206.480, 259.12], ["M9", 212.080, 243.12],
  ["M9", 212.080, 245.12], ["M9", 212.080, 247.12], ["M9", 212.080, 249.12], ["M9", 212.080, 251.12],
  ["M9", 212.080, 253.12], ["M9", 212.080, 255.12], ["M9", 212.080, 257.12], ["M9", 212.080, 259.12],
  ["M9", 4.880, 293.12], ["M9", 4.880, 295.12], ["M9", 4.880, 297.12], ["M9", 4.880, 299.12],
  ["M9", 4.880, 301.12], ["M9", 4.880, 303.12], ["M9", 4.880, 305.12], ["M9", 4.880, 307.12],
  ["M9", 4.880, 309.12], ["M9", 10.480, 293.12], ["M9", 10.480, 295.12], ["M9", 10.480, 297.12],
  ["M9", 10.480, 299.12], ["M9", 10.480, 301.12], ["M9", 10.480, 303.12], ["M9", 10.480, 305.12],
  ["M9", 10.480, 307.12], ["M9", 10.480, 309.12], ["M9", 49.680, 293.12], ["M9", 49.680, 295.12],
  ["M9", 49.680, 297.12], ["M9", 49.680, 299.12], ["M9", 49.680, 301.12], ["M9", 49.680, 303.12],
  ["M9", 49.680, 305.12], ["M9", 49.680, 307.12], ["M9", 49.680, 309.12], ["M9", 55.280, 293.12],
  ["M9", 55.280, 295.12], ["M9", 55.280, 297.12], ["M9", 55.280, 299.12], ["M9", 55.280, 301.12],
  ["M9", 55.280, 303.12], ["M9", 55.280, 305.12], ["M9", 55.280, 307.12], ["M9", 55.280, 309.12],
  ["M9", 60.880, 293.12], ["M9", 60.880, 295.12], ["M9", 60.880, 297.12], ["M9", 60.880, 299.12],
  ["M9", 60.880, 301.12], ["M9", 60.880, 303.12], ["M9", 60.880, 305.12], ["M9", 60.880, 307.12],
  ["M9", 60.880, 309.12], ["M9", 100.080, 293.12], ["M9", 100.080, 295.12], ["M9", 100.080, 297.12],
  ["M9", 100.080, 299.12], ["M9", 100.080, 301.12], ["M9", 100.080, 303.12], ["M9", 100.080, 305.12],
  ["M9", 100.080, 307.12], ["M9", 100.080, 309.12], ["M9", 105.680, 293.12], ["M9", 105.680, 295.12],
  ["M9", 105.680, 297.12], ["M9", 105.680, 299.12], ["M9", 105.680, 301.12], ["M9", 105.680, 303.12],
  ["M9", 105.680, 305.12], ["M9", 105.680, 307.12], ["M9", 105.680, 309.12], ["M9", 111.280, 293.12],
  ["M9", 111.280, 295.12], ["M9", 111.280, 297.12], ["M9", 111.280, 299.12], ["M9", 111.280, 301.12],
  ["M9", 111.280, 303.12], ["M9", 111.280, 305.12], ["M9", 111.280, 307.12], ["M9", 111.280, 309.12],
  ["M9", 150.480, 293.12], ["M9", 150.480, 295.12], ["M9", 150.480, 297.12], ["M9", 150.480, 299.12],
  ["M9", 150.480, 301.12], ["M9", 150.480, 303.12], ["M9", 150.480, 305.12], ["M9", 150.480, 307.12],
  ["M9", 150.480, 309.12], ["M9", 156.080, 293.12], ["M9", 156.080, 295.12], ["M9", 156.080, 297.12],
  ["M9", 156.080, 299.12], ["M9", 156.080, 301.12], ["M9", 156.080, 303.12], ["M9", 156.080, 305.12],
  ["M9", 156.080, 307.12], ["M9", 156.080, 309.12], ["M9", 161.680, 293.12], ["M9", 161.680, 295.12],
  ["M9", 161.680, 297.12], ["M9", 161.680, 299.12], ["M9", 161.680, 301.12], ["M9", 161.680, 303.12],
  ["M9", 161.680, 305.12], ["M9", 161.680, 307.12], ["M9", 161.680, 309.12], ["M9", 200.880, 293.12],
  ["M9", 200.880, 295.12], ["M9", 200.880, 297.12], ["M9", 200.880, 299.12], ["M9", 200.880, 301.12],
  ["M9", 200.880, 303.12], ["M9", 200.880, 305.12], ["M9", 200.880, 307.12], ["M9", 200.880, 309.12],
  ["M9", 206.480, 293.12], ["M9", 206.480, 295.12], ["M9", 206.480, 297.12], ["M9", 206.480, 299.12],
  ["M9", 206.480, 301.12], ["M9", 206.480, 303.12], ["M9", 206.480, 305.12], ["M9", 206.480, 307.12],
  ["M9", 206.480, 309.12], ["M9", 212.080, 293.12], ["M9", 212.080, 295.12], ["M9", 212.080, 297.12],
  ["M9", 212.080, 299.12], ["M9", 212.080, 301.12], ["M9", 212.080, 303.12], ["M9", 212.080, 305.12],
  ["M9", 212.080, 307.12], ["M9", 212.080, 309.12],
]
sources.VSS = [
  ["M9", 24.480, 18.12], ["M9", 24.480, 20.12], ["M9", 24.480, 22.12], ["M9", 24.480, 24.12],
  ["M9", 24.480, 26.12], ["M9", 24.480, 28.12], ["M9", 24.480, 30.12], ["M9", 24.480, 32.12],
  ["M9", 24.480, 34.12], ["M9", 30.080, 18.12], ["M9", 30.080, 20.12], ["M9", 30.080, 22.12],
  ["M9", 30.080, 24.12], ["M9", 30.080, 26.12], ["M9", 30.080, 28.12], ["M9", 30.080, 30.12],
  ["M9", 30.080, 32.12], ["M9", 30.080, 34.12], ["M9", 35.680, 18.12], ["M9", 35.680, 20.12],
  ["M9", 35.680, 22.12], ["M9", 35.680, 24.12], ["M9", 35.680, 26.12], ["M9", 35.680, 28.12],
  ["M9", 35.680, 30.12], ["M9", 35.680, 32.12], ["M9", 35.680, 34.12], ["M9", 74.880, 18.12],
  ["M9", 74.880, 20.12], ["M9", 74.880, 22.12], ["M9", 74.880, 24.12], ["M9", 74.880, 26.12],
  ["M9", 74.880, 28.12], ["M9", 74.880, 30.12], ["M9", 74.880, 32.12], ["M9", 74.880, 34.12],
  ["M9", 80.480, 18.12], ["M9", 80.480, 20.12], ["M9", 80.480, 22.12], ["M9", 80.480, 24.12],
  ["M9", 80.480, 26.12], ["M9", 80.480, 28.12], ["M9", 80.480, 30.12], ["M9", 80.480, 32.12],
  ["M9", 80.480, 34.12], ["M9", 86.080, 18.12], ["M9", 86.080, 20.12], ["M9", 86.080, 22.12],
  ["M9", 86.080, 24.12], ["M9", 86.080, 26.12], ["M9", 86.080, 28.12], ["M9", 86.080, 30.12],
  ["M9", 86.080, 32.12], ["M9", 86.080, 34.12], ["M9", 125.280, 18.12], ["M9", 125.280, 20.12],
  ["M9", 125.280, 22.12], ["M9", 125.280, 24.12], ["M9", 125.280, 26.12], ["M9", 125.280, 28.12],
  ["M9", 125.280, 30.12], ["M9", 125.280, 32.12], ["M9", 125.280, 34.12], ["M9", 130.880, 18.12],
  ["M9", 130.880, 20.12], ["M9", 130.880, 22.12], ["M9", 130.880, 24.12], ["M9", 130.880, 26.12],
  ["M9", 130.880, 28.12], ["M9", 130.880, 30.12], ["M9", 130.880, 32.12], ["M9", 130.880, 34.12],
  ["M9", 136.480, 18.12], ["M9", 136.480, 20.12], ["M9", 136.480, 22.12], ["M9", 136.480, 24.12],
  ["M9", 136.480, 26.12], ["M9", 136.480, 28.12], ["M9", 136.480, 30.12], ["M9", 136.480, 32.12],
  ["M9", 136.480, 34.12], ["M9", 175.680, 18.12], ["M9", 175.680, 20.12], ["M9", 175.680, 22.12],
  ["M9", 175.680, 24.12], ["M9", 175.680, 26.12], ["M9", 175.680, 28.12], ["M9", 175.680, 30.12],
  ["M9", 175.680, 32.12], ["M9", 175.680, 34.12], ["M9", 181.280, 18.12], ["M9", 181.280, 20.12],
  ["M9", 181.280, 22.12], ["M9", 181.280, 24.12], ["M9", 181.280, 26.12], ["M9", 181.280, 28.12],
  ["M9", 181.280, 30.12], ["M9", 181.280, 32.12], ["M9", 181.280, 34.12], ["M9", 186.880, 18.12],
  ["M9", 186.880, 20.12], ["M9", 186.880, 22.12], ["M9", 186.880, 24.12], ["M9", 186.880, 26.12],
  ["M9", 186.880, 28.12], ["M9", 186.880, 30.12], ["M9", 186.880, 32.12], ["M9", 186.880, 34.12],
  ["M9", 226.080, 18.12], ["M9", 226.080, 20.12], ["M9", 226.080, 22.12], ["M9", 226.080, 24.12],
  ["M9", 226.080, 26.12], ["M9", 226.080, 28.12], ["M9", 226.080, 30.12], ["M9", 226.080, 32.12],
  ["M9", 226.080, 34.12], ["M9", 231.680, 18.12], ["M9", 231.680, 20.12], ["M9", 231.680, 22.12],
  ["M9", 231.680, 24.12], ["M9", 231.680, 26.12], ["M9", 231.680, 28.12], ["M9", 231.680, 30.12],
  ["M9", 231.680, 32.12], ["M9", 231.680, 34.12], ["M9", 24.480, 68.12], ["M9", 24.480, 70.12],
  ["M9", 24.480, 72.12], ["M9", 24.480, 74.12], ["M9", 24.480, 76.12], ["M9", 24.480, 78.12],
  ["M9", 24.480, 80.12], ["M9", 24.480, 82.12], ["M9", 24.480, 84.12], ["M9", 30.080, 68.12],
  ["M9", 30.080, 70.12], ["M9", 30.080, 72.12], ["M9", 30.080, 74.12], ["M9", 30.080, 76.12],
  ["M9", 30.080, 78.12], ["M9", 30.080, 80.12], ["M9", 30.080, 82.12], ["M9", 30.080, 84.12],
  ["M9", 35.680, 68.12], ["M9", 35.680, 70.12], ["M9", 35.680, 72.12], ["M9", 35.680, 74.12],
  ["M9", 35.680, 76.12], ["M9", 35.680, 78.12], ["M9", 35.680, 80.12], ["M9", 35.680, 82.12],
  ["M9", 35.680, 84.12], ["M9", 74.880, 68.12], ["M9", 74.880, 70.12], ["M9", 74.880, 72.12],
  ["M9", 74.880, 74.12], ["M9", 74.880, 76.12], ["M9", 74.880, 78.12], ["M9", 74.880, 80.12],
  ["M9", 74.880, 82.12], ["M9", 74.880, 84.12], ["M9", 80.480, 68.12], ["M9", 80.480, 70.12],
  ["M9", 80.480, 72.12], ["M9", 80.480, 74.12], ["M9", 80.480, 76.12], ["M9", 80.480, 78.12],
  ["M9", 80.480, 80.12], ["M9", 80.480, 82.12], ["M9", 80.480, 84.12], ["M9", 86.080, 68.12],
  ["M9", 86.080, 70.12], ["M9", 86.080, 72.12], ["M9", 86.080, 74.12], ["M9", 86.080, 76.12],
  ["M9", 86.080, 78.12], ["M9", 86.080, 80.12], ["M9", 86.080, 82.12], ["M9", 86.080, 84.12],
  ["M9", 125.280, 68.12], ["M9", 125.280, 70.12], ["M9", 125.280, 72.12], ["M9", 125.280, 74.12],
  ["M9", 125.280, 76.12], ["M9", 125.280, 78.12], ["M9", 125.280, 80.12], ["M9", 125.280, 82.12],
  ["M9", 125.280, 84.12], ["M9", 130.880, 68.12], ["M9", 130.880, 70.12], ["M9", 130.880, 72.12],
  ["M9", 130.880, 74.12], ["M9", 130.880, 76.12], ["M9", 130.880, 78.12], ["M9", 130.880, 80.12],
  ["M9", 130.880, 82.12], ["M9", 130.880, 84.12], ["M9", 136.480, 68.12], ["M9", 136.480, 70.12],
  ["M9", 136.480, 72.12], ["M9", 136.480, 74.12], ["M9", 136.480, 76.12], ["M9", 136.480, 78.12],
  ["M9", 136.480, 80.12], ["M9", 136.480, 82.12], ["M9", 136.480, 84.12], ["M9", 175.680, 68.12],
  ["M9", 175.680, 70.12], ["M9", 175.680, 72.12], ["M9", 175.680, 74.12], ["M9", 175.680, 76.12],
  ["M9", 175.680, 78.12], ["M9", 175.680, 80.12], ["M9", 175.680, 82.12], ["M9", 175.680, 84.12],
  ["M9", 181.280, 68.12], ["M9", 181.280, 70.12], ["M9", 181.280, 72.12], ["M9", 181.280, 74.12],
  ["M9", 181.280, 76.12], ["M9", 181.280, 78.12], ["M9", 181.280, 80.12], ["M9", 181.280, 82.12],
  ["M9", 181.280, 84.12], ["M9", 186.880, 68.12], ["M9", 186.880, 70.12], ["M9", 186.880, 72.12],
  ["M9", 186.880, 74.12], ["M9", 186.880, 76.12], ["M9", 186.880, 78.12], ["M9", 186.880, 80.12],
  ["M9", 186.880, 82.12], ["M9", 186.880, 84.12], ["M9", 226.080, 68.12], ["M9", 226.080, 70.12],
  ["M9", 226.080, 72.12], ["M9", 226.080, 74.12], ["M9", 226.080, 76.12], ["M9", 226.080, 78.12],
  ["M9", 226.080, 80.12], ["M9", 226.080, 82.12], ["M9", 226.080, 84.12], ["M9", 231.680, 68.12],
  ["M9", 231.680, 70.12], ["M9", 231.680, 72.12], ["M9", 231.680, 74.12], ["M9", 231.680, 76.12],
  ["M9", 231.680, 78.12], ["M9", 231.680, 80.12], ["M9", 231.680, 82.12], ["M9", 231.680, 84.12],
  ["M9", 24.480, 118.12], ["M9", 24.480, 120.12], ["M9", 24.480, 122.12], ["M9", 24.480, 124.12],
  ["M9", 24.480, 126.12], ["M9", 24.480, 128.12], ["M9", 24.480, 130.12], ["M9", 24.480, 132.12],
  ["M9", 24.480, 134.12], ["M9", 30.080, 118.12], ["M9", 30.080, 120.12], ["M9", 30.080, 122.12],
  ["M9", 30.080, 124.12], ["M9", 30.080, 126.12], ["M9", 30.080, 128.12], ["M9", 30.080, 130.12],
  ["M9", 30.080, 132.12], ["M9", 30.080, 134.12], ["M9", 35.680, 118.12], ["M9", 35.680, 120.12],
  ["M9", 35.680, 122.12], ["M9", 35.680, 124.12], ["M9", 35.680, 126.12], ["M9", 35.680, 128.12],
  ["M9", 35.680, 130.12], ["M9", 35.680, 132.12], ["M9", 35.680, 134.12], ["M9", 74.880, 118.12],
  ["M9", 74.880, 120.12], ["M9", 74.880, 122.12], ["M9", 74.880, 124.12], ["M9", 74.880, 126.12],
  ["M9", 74.880, 128.12], ["M9", 74.880, 130.12], ["M9", 74.880, 132.12], ["M9", 74.880, 134.12],
  ["M9", 80.480, 118.12], ["M9", 80.480, 120.12], ["M9", 80.480, 122.12], ["M9", 80.480, 124.12],
  ["M9", 80.480, 126.12], ["M9", 80.480, 128.12], ["M9", 80.480, 130.12], ["M9", 80.480, 132.12],
  ["M9", 80.480, 134.12], ["M9", 86.080, 118.12], ["M9", 86.080, 120.12], ["M9", 86.080, 122.12],
  ["M9", 86.080, 124.12], ["M9", 86.080, 126.12], ["M9", 86.080, 128.12], ["M9", 86.080, 130.12],
  ["M9", 86.080, 132.12], ["M9", 86.080, 134.12], ["M9", 125.280, 118.12], ["M9", 125.280, 120.12],
  ["M9", 125.280, 122.12], ["M9", 125.280, 124.12], ["M9", 125.280, 126.12], ["M9", 125.280, 128.12],
  ["M9", 125.280, 130.12], ["M9", 125.280, 132.12], ["M9", 125.280, 134.12], ["M9", 130.880, 118.12],
  ["M9", 130.880, 120.12], ["M9", 130.880, 122.12], ["M9", 130.880, 124.12], ["M9", 130.880, 126.12],
  ["M9", 130.880, 128.12], ["M9", 130.880, 130.12], ["M9", 130.880, 132.12], ["M9", 130.880, 134.12],
  ["M9", 136.480, 118.12], ["M9", 136.480, 120.12], ["M9", 136.480, 122.12], ["M9", 136.480, 124.12],
  ["M9", 136.480, 126.12], ["M9", 136.480, 128.12], ["M9", 136.480, 130.12], ["M9", 136.480, 132.12],
  ["M9", 136.480, 134.12], ["M9", 175.680, 118.12], ["M9", 175.680, 120.12], ["M9", 175.680, 122.12],
  ["M9", 175.680, 124.12], ["M9", 175.680, 126.12], ["M9", 175.680, 128.12], ["M9", 175.680, 130.12],
  ["M9", 175.680, 132.12], ["M9", 175.680, 134.12], ["M9", 181.280, 118.12], ["M9", 181.280, 120.12],
  ["M9", 181.280, 122.12], ["M9", 181.280, 124.12], ["M9", 181.280, 126.12], ["M9", 181.280, 128.12],
  ["M9", 181.280, 130.12], ["M9", 181.280, 132.12], ["M9", 181.280, 134.12], ["M9", 186.880, 118.12],
  ["M9", 186.880, 120.12], ["M9", 186.880, 122.12], ["M9", 186.880, 124.12], ["M9", 186.880, 126.12],
  ["M9", 186.880, 128.12], ["M9", 186.880, 130.12], ["M9", 186.880, 132.12], ["M9", 186.880, 134.12],
  ["M9", 226.080, 118.12], ["M9", 226.080, 120.12], ["M9", 226.080, 122.12], ["M9", 226.080, 124.12],
  ["M9", 226.080, 126.12], ["M9", 226.080, 128.12], ["M9", 226.080, 130.12], ["M9", 226.080, 132.12],
  ["M9", 226.080, 134.12], ["M9", 231.680, 118.12], ["M9", 231.680, 120.12], ["M9", 231.680, 122.12],
  ["M9", 231.680, 124.12], ["M9", 231.680, 126.12], ["M9", 231.680, 128.12], ["M9", 231.680, 130.12],
  ["M9", 231.680, 132.12], ["M9", 231.680, 134.12], ["M9", 24.480, 168.12], ["M9", 24.480, 170.12],
  ["M9", 24.480, 172.12], ["M9", 24.480, 174.12], ["M9", 24.480, 176.12], ["M9", 24.480, 178.12],
  ["M9", 24.480, 180.12], ["M9", 24.480, 182.12], ["M9", 24.480, 184.12], ["M9", 30.080, 168.12],
  ["M9", 30.080, 170.12], ["M9", 30.080, 172.12], ["M9", 30.080, 174.12], ["M9", 30.080, 176.12],
  ["M9", 30.080, 178.12], ["M9", 30.080, 180.12], ["M9", 30.080, 182.12], ["M9", 30.080, 184.12],
  ["M9", 35.680, 168.12], ["M9", 35.680, 170.12], ["M9", 35.680, 172.12], ["M9", 35.680, 174.12],
  ["M9", 35.680, 176.12], ["M9", 35.680, 178.12], ["M9", 35.680, 180.12], ["M9", 35.680, 182.12],
  ["M9", 35.680, 184.12], ["M9", 74.880, 168.12], ["M9", 74.880, 170.12], ["M9", 74.880, 172.12],
  ["M9", 74.880, 174.12], ["M9", 74.880, 176.12], ["M9", 74.880, 178.12], ["M9", 74.880, 180.12],
  ["M9", 74.880, 182.12], ["M9", 74.880, 184.12], ["M9", 80.480, 168.12], ["M9", 80.480, 170.12],
  ["M9", 80.480, 172.12], ["M9", 80.480, 174.12], ["M9", 80.480, 176.12], ["M9", 80.480, 178.12],
  ["M9", 80.480, 180.12], ["M9", 80.480, 182.12], ["M9", 80.480, 184.12], ["M9", 86.080, 168.12],
  ["M9", 86.080, 170.12], ["M9", 86.080, 172.12], ["M9", 86.080, 174.12], ["M9", 86.080, 176.12],
  ["M9", 86.080, 178.12], ["M9", 86.080, 180.12], ["M9", 86.080, 182.12], ["M9", 86.080, 184.12],
  ["M9", 125.280, 168.12], ["M9", 125.280, 170.12], ["M9", 125.280, 172.12], ["M9", 125.280, 174.12],
  ["M9", 125.280, 176.12], ["M9", 125.280, 178.12], ["M9", 125.280, 180.12], ["M9", 125.280, 182.12],
  ["M9", 125.280, 184.12], ["M9", 130.880, 168.12], ["M9", 130.880, 170.12], ["M9", 130.880, 172.12],
  ["M9", 130.880, 174.12], ["M9", 130.880, 176.12], ["M9", 130.880, 178.12], ["M9", 130.880, 180.12],
  ["M9", 130.880, 182.12], ["M9", 130.880, 184.12], ["M9", 136.480, 168.12], ["M9", 136.480, 170.12],
  ["M9", 136.480, 172.12], ["M9", 136.480, 174.12], ["M9", 136.480, 176.12], ["M9", 136.480, 178.12],
  ["M9", 136.480, 180.12], ["M9", 136.480, 182.12], ["M9", 136.480, 184.12], ["M9", 175.680, 168.12],
  ["M9", 175.680, 170.12], ["M9", 175.680, 172.12], ["M9", 175.680, 174.12], ["M9", 175.680, 176.12],
  ["M9", 175.680, 178.12], ["M9", 175.680, 180.12], ["M9", 175.680, 182.12], ["M9", 175.680, 184.12],
  ["M9", 181.280, 168.12], ["M9", 181.280, 170.12], ["M9", 181.280, 172.12], ["M9", 181.280, 174.12],
  ["M9", 181.280, 176.12], ["M9", 181.280, 178.12], ["M9", 181.280, 180.12], ["M9", 181.280, 182.12],
  ["M9", 181.280, 184.12], ["M9", 186.880, 168.12], ["M9", 186.880, 170.12], ["M9", 186.880, 172.12],
  ["M9", 186.880, 174.12], ["M9", 186.880, 176.12], ["M9", 186.880, 178.12], ["M9", 186.880, 180.12],
  ["M9", 186.880, 182.12], ["M9", 186.880, 184.12], ["M9", 226.080, 168.12], ["M9", 226.080, 170.12],
  ["M9", 226.080, 172.12], ["M9", 226.080, 174.12], ["M9", 226.080, 176.12], ["M9", 226.080, 178.12],
  ["M9", 226.080, 180.12], ["M9", 226.080, 182.12], ["M9", 226.080, 184.12], ["M9", 231.680, 168.12],
  ["M9", 231.680, 170.12], ["M9", 231.680, 172.12], ["M9", 231.680, 174.12], ["M9", 231.680, 176.12],
  ["M9", 231.680, 178.12], ["M9", 231.680, 180.12], ["M9", 231.680, 182.12], ["M9", 231.680, 184.12],
  ["M9", 24.480, 218.12], ["M9", 24.480, 220.12], ["M9", 24.480, 222.12], ["M9", 24.480, 224.12],
  ["M9", 24.480, 226.12], ["M9", 24.480, 228.12], ["M9", 24.480, 230.12], ["M9", 24.480, 232.12],
  ["M9", 24.480, 234.12], ["M9", 30.080, 218.12], ["M9", 30.080, 220.12], ["M9", 30.080, 222.12],
  ["M9", 30.080, 224.12], ["M9", 30.080, 226.12], ["M9", 30.080, 228.12], ["M9", 30.080, 230.12],
  ["M9", 30.080, 232.12], ["M9", 30.080, 234.12], ["M9", 35.680, 218.12], ["M9", 35.680, 220.12],
  ["M9", 35.680, 222.12], ["M9", 35.680, 224.12], ["M9", 35.680, 226.12], ["M9", 35.680, 228.12],
  ["M9", 35.680, 230.12], ["M9", 35.680, 232.12], ["M9", 35.680, 234.12], ["M9", 74.880, 218.12],
  ["M9", 74.880, 220.12], ["M9", 74.880, 222.12], ["M9", 74.880, 224.12], ["M9", 74.880, 226.12],
  ["M9", 74.880, 228.12], ["M9", 74.880, 230.12], ["M9", 74.880, 232.12], ["M9", 74.880, 234.12],
  ["M9", 80.480, 218.12], ["M9", 80.480, 220.12], ["M9", 80.480, 222.12], ["M9", 80.480, 224.12],
  ["M9", 80.480, 226.12], ["M9", 80.480, 228.12], ["M9", 80.480, 230.12], ["M9", 80.480, 232.12],
  ["M9", 80.480, 234.12], ["M9", 86.080, 218.12], ["M9", 86.080, 220.12], ["M9", 86.080, 222.12],
  ["M9", 86.080, 224.12], ["M9", 86.080, 226.12], ["M9", 86.080, 228.12], ["M9", 86.080, 230.12],
  ["M9", 86.080, 232.12], ["M9", 86.080, 234.12], ["M9", 125.280, 218.12], ["M9", 125.280, 220.12],
  ["M9", 125.280, 222.12], ["M9", 125.280, 224.12], ["M9", 125.280, 226.12], ["M9", 125.280, 228.12],
  ["M9", 125.280, 230.12], ["M9", 125.280, 232.12], ["M9", 125.280, 234.12], ["M9", 130.880, 218.12],
  ["M9", 130.880, 220.12], ["M9", 130.880, 222.12], ["M9", 130.880, 224.12], ["M9", 130.880, 226.12],
  ["M9", 130.880, 228.12], ["M9", 130.880, 230.12], ["M9", 130.880, 232.12], ["M9", 130.880, 234.12],
  ["M9", 136.480, 218.12], ["M9", 136.480, 220.12], ["M9", 136.480, 222.12], ["M9", 136.480, 224.12],
  ["M9", 136.480, 226.12], ["M9", 136.480, 228.12], ["M9", 136.480, 230.12], ["M9", 136.480, 232.12],
  ["M9", 136.480, 234.12], ["M9", 175.680, 218.12], ["M9", 175.680, 220.12], ["M9", 175.680, 222.12],
  ["M9", 175.680, 224.12], ["M9", 175.680, 226.12], ["M9", 175.680, 228.12], ["M9", 175.680, 230.12],
  ["M9", 175.680, 232.12], ["M9", 175.680, 234.12], ["M9", 181.280, 218.12], ["M9", 181.280, 220.12],
  ["M9", 181.280, 222.12], ["M9", 181.280, 224.12], ["M9", 181.280, 226.12], ["M9", 181.280, 228.12],
  ["M9", 181.280, 230.12], ["M9", 181.280, 232.12], ["M9", 181.280, 234.12], ["M9", 186.880, 218.12],
  ["M9", 186.880, 220.12], ["M9", 186.880, 222.12], ["M9", 186.880, 224.12], ["M9", 186.880, 226.12],
  ["M9", 186.880, 228.12], ["M9", 186.880, 230.12], ["M9", 186.880, 232.12], ["M9", 186.880, 234.12],
  ["M9", 226.080, 218.12], ["M9", 226.080, 220.12], ["M9", 226.080, 222.12], ["M9", 226.080, 224.12],
  ["M9", 226.080, 226.12], ["M9", 226.080, 228.12], ["M9", 226.080, 230.12], ["M9", 226.080, 232.12],
  ["M9", 226.080, 234.12], ["M9", 231.680, 218.12], ["M9", 231.680, 220.12], ["M9", 231.680, 222.12],
  ["M9", 231.680, 224.12], ["M9", 231.680, 226.12], ["M9", 231.680, 228.12], ["M9", 231.680, 230.12],
  ["M9", 231.680, 232.12], ["M9", 231.680, 234.12], ["M9", 24.480, 268.12], ["M9", 24.480, 270.12],
  ["M9", 24.480, 272.12], ["M9", 24.480, 274.12], ["M9", 24.480, 276.12], ["M9", 24.480, 278.12],
  ["M9", 24.480, 280.12], ["M9", 24.480, 282.12], ["M9", 24.480, 284.12], ["M9", 30.080, 268.12],
  ["M9", 30.080, 270.12], ["M9", 30.080, 272.12], ["M9", 30.080, 274.12], ["M9", 30.080, 276.12],
  ["M9", 30.080, 278.12], ["M9", 30.080, 280.12], ["M9", 30.080, 282.12], ["M9", 30.080, 284.12],
  ["M9", 35.680, 268.12], ["M9", 35.680, 270.12], ["M9", 35.680, 272.12], ["M9", 35.680, 274.12],
  ["M9", 35.680, 276.12], ["M9", 35.680, 278.12], ["M9", 35.680, 280.12], ["M9", 35.680, 282.12],
  ["M9", 35.680, 284.12], ["M9", 74.880, 268.12], ["M9", 74.880, 270.12], ["M9", 74.880, 272.12],
  ["M9", 74.880, 274.12], ["M9", 74.880, 276.12], ["M9", 74.880, 278.12], ["M9", 74.880, 280.12],
  ["M9", 74.880, 282.12], ["M9", 74.880, 284.12], ["M9", 80.480, 268.12], ["M9", 80.480, 270.12],
  ["M9", 80.480, 272.12], ["M9", 80.480, 274.12], ["M9", 80.480, 276.12], ["M9", 80.480, 278.12],
  ["M9", 80.480, 280.12], ["M9", 80.480, 282.12], ["M9", 80.480, 284.12], ["M9", 86.080, 268.12],
  ["M9", 86.080, 270.12], ["M9", 86.080, 272.12], ["M9", 86.080, 274.12], ["M9", 86.080, 276.12],
  ["M9", 86.080, 278.12], ["M9", 86.080, 280.12], ["M9", 86.080, 282.12], ["M9", 86.080, 284.12],
  ["M9", 125.280, 268.12], ["M9", 125.280, 270.12], ["M9", 125.280, 272.12], ["M9", 125.280, 274.12],
  ["M9", 125.280, 276.12], ["M9", 125.280, 278.12], ["M9", 125.280, 280.12], ["M9", 125.280, 282.12],
  ["M9", 125.280, 284.12], ["M9", 130.880, 268.12], ["M9", 130.880, 270.12], ["M9", 130.880, 272.12],
  ["M9", 130.880, 274.12], ["M9", 130.880, 276.12], ["M9", 130.880, 278.12], ["M9", 130.880, 280.12],
  ["M9", 130.880, 282.12], ["M9", 130.880, 284.12], ["M9", 136.480, 268.12], ["M9", 136.480, 270.12],
  ["M9", 136.480, 272.12], ["M9", 136.480, 274.12], ["M9", 136.480, 276.12], ["M9", 136.480, 278.12],
  ["M9", 136.480, 280.12], ["M9", 136.480, 282.12], ["M9", 136.480, 284.12], ["M9", 175.680, 268.12],
  ["M9", 175.680, 270.12], ["M9", 175.680, 272.12], ["M9", 175.680, 274.12], ["M9", 175.680, 276.12],
  ["M9", 175.680, 278.12], ["M9", 175.680, 280.12], ["M9", 175.680, 282.12], ["M9", 175.680, 284.12],
  ["M9", 181.280, 268.12], ["M9", 181.280, 270.12], ["M9", 181.280, 272.12], ["M9", 181.280, 274.12],
  ["M9", 181.280, 276.12], ["M9", 181.280, 278.12], ["M9", 181.280, 280.12], ["M9", 181.280, 282.12],
  ["M9", 181.280, 284.12], ["M9", 186.880, 268.12], ["M9", 186.880, 270.12], ["M9", 186.880, 272.12],
  ["M9", 186.880, 274.12], ["M9", 186.880, 276.12], ["M9", 186.880, 278.12], ["M9", 186.880, 280.12],
  ["M9", 186.880, 282.12], ["M9", 186.880, 284.12], ["M9", 226.080, 268.12], ["M9", 226.080, 270.12],
  ["M9", 226.080, 272.12], ["M9", 226.080, 274.12], ["M9", 226.080, 276.12], ["M9", 226.080, 278.12],
  ["M9", 226.080, 280.12], ["M9", 226.080, 282.12], ["M9", 226.080, 284.12], ["M9", 231.680, 268.12],
  ["M9", 231.680, 270.12], ["M9", 231.680, 272.12], ["M9", 231.680, 274.12], ["M9", 231.680, 276.12],
  ["M9", 231.680, 278.12], ["M9", 231.680, 280.12], ["M9", 231.680, 282.12], ["M9", 231.680, 284.12],
  ["M9", 24.480, 318.12], ["M9", 24.480, 320.12], ["M9", 24.480, 322.12], ["M9", 24.480, 324.12],
  ["M9", 24.480, 326.12], ["M9", 30.080, 318.12], ["M9", 30.080, 320.12], ["M9", 30.080, 322.12],
  ["M9", 30.080, 324.12], ["M9", 30.080, 326.12], ["M9", 35.680, 318.12], ["M9", 35.680, 320.12],
  ["M9", 35.680, 322.12], ["M9", 35.680, 324.12], ["M9", 35.680, 326.12], ["M9", 74.880, 318.12],
  ["M9", 74.880, 320.12], ["M9", 74.880, 322.12], ["M9", 74.880, 324.12], ["M9", 74.880, 326.12],
  ["M9", 80.480, 318.12], ["M9", 80.480, 320.12], ["M9", 80.480, 322.12], ["M9", 80.480, 324.12],
  ["M9", 80.480, 326.12], ["M9", 86.080, 318.12], ["M9", 86.080, 320.12], ["M9", 86.080, 322.12],
  ["M9", 86.080, 324.12], ["M9", 86.080, 326.12], ["M9", 125.280, 318.12], ["M9", 125.280, 320.12],
  ["M9", 125.280, 322.12], ["M9", 125.280, 324.12], ["M9", 125.280, 326.12], ["M9", 130.880, 318.12],
  ["M9", 130.880, 320.12], ["M9", 130.880, 322.12], ["M9", 130.880, 324.12], ["M9", 130.880, 326.12],
  ["M9", 136.480, 318.12], ["M9", 136.480, 320.12], ["M9", 136.480, 322.12], ["M9", 136.480, 324.12],
  ["M9", 136.480, 326.12], ["M9", 175.680, 318.12], ["M9", 175.680, 320.12], ["M9", 175.680, 322.12],
  ["M9", 175.680, 324.12], ["M9", 175.680, 326.12], ["M9", 181.280, 318.12], ["M9", 181.280, 320.12],
  ["M9", 181.280, 322.12], ["M9", 181.280, 324.12], ["M9", 181.280, 326.12], ["M9", 186.880, 318.12],
  ["M9", 186.880, 320.12], ["M9", 186.880, 322.12], ["M9", 186.880, 324.12], ["M9", 186.880, 326.12],
  ["M9", 226.080, 318.12], ["M9", 226.080, 320.12], ["M9", 226.080, 322.12], ["M9", 226.080, 324.12],
  ["M9", 226.080, 326.12], ["M9", 231.680, 318.12], ["M9", 231.680, 320.12], ["M9", 231.680, 322.12],
  ["M9", 231.680, 324.12], ["M9", 231.680, 326.12],
]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["fab_in_data[224]", "fab_in_data[225]", "fab_in_data[226]", "fab_in_data[227]", "fab_in_data[228]", "fab_in_data[229]", "fab_in_data[230]", "fab_in_data[231]", "fab_in_data[232]", "fab_in_data[233]", "fab_in_data[234]", "fab_in_data[235]", "fab_in_data[236]", "fab_in_data[237]", "fab_in_data[238]", "fab_in_data[239]", "fab_in_data[240]", "fab_in_data[241]", "fab_in_data[242]", "fab_in_data[243]", "fab_in_data[244]", "fab_in_data[245]", "fab_in_data[246]", "fab_in_data[247]", "fab_in_data[248]", "fab_in_data[249]", "fab_in_data[250]", "fab_in_data[251]", "fab_in_data[252]", "fab_in_data[253]", "fab_in_data[254]", "fab_in_data[255]"]
reason = "the port computes the CRC field of every injected flit itself, so the fabric's bits there are ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "an access starts in the setup phase on apb_psel and ends on apb_pready, so the access phase adds nothing"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.wr_gray", "u_rx_core.g_lane[*].u_lane_sync.rd_gray"]
reason = "elastic buffer pointers, Gray coded, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane_rx.locked", "u_apb_regs.acknowledge", "u_apb_regs.request_toggle"]
reason = "single-bit levels and toggles of the lane lock and the APB request and acknowledge handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.am_interval"]
reason = "static while the lanes run: a torn sample of AM_INTERVAL misplaces at most one expected marker"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane_rx.g_entry[*].entry"]
to = ["u_rx_core.g_lane[*].u_lane_sync.word"]
reason = "elastic buffer words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_write", "u_apb_regs.request_wdata", "u_apb_regs.request_address"]
to = ["u_apb_regs.capture_write", "u_apb_regs.capture_wdata", "u_apb_regs.capture_address"]
reason = "APB request held until the synchronized request toggle captures it in core_clk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data", "u_apb_regs.response_error"]
to = ["u_apb_regs.read_data", "u_apb_regs.error"]
reason = "core response held until the synchronized acknowledge toggle captures it in apb_clk"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n", "rx_rst_n*"]
reason = "asynchronous reset inputs, each into its own domain's reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["g_lane_reset[*].u_reset.stage2", "u_apb_reset.stage2", "u_core_reset.stage2"]
reason = "a domain's synchronized reset level, synchronized again where another domain clears what it shares"
