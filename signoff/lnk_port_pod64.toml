include = "signoff/lnk_port_pod64.limits.toml"
design = "build/pod64/design.json"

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

# Release 1.1's RTL at DESTS = 64, synthesized by the block's own script, on the derivative's own outline.
[files]
synth = "build/pod64/synth/lnk_port.v"
def = "build/pod64/flow/eco.def"
gds = "build/pod64/flow/lnk_port.gds"

# HAND-OFF VIEWS
# The committed LEF and timing models of release 2.0 equal those that make pod64_views builds from its routed
# layout. They stand in views/pod64, where no name of release 1.0 or 1.1 reaches.
[[rebuilt]]
committed = "views/pod64/lnk_port.lef"
built = "build/pod64/flow/views/lnk_port.lef"

[[rebuilt]]
committed = "views/pod64/lnk_port_*.lib"
built = "build/pod64/flow/views/lnk_port_*.lib"

# SUPPLY
# The die's bumps feed the grid, every 50 um for each net. flow/bump_sources.py writes this table from the
# routed DEF.
[power]
sources.VDD = [
  ["M9", 4.880, 1.60], ["M9", 4.880, 3.60], ["M9", 4.880, 5.60], ["M9", 4.880, 7.60],
  ["M9", 4.880, 9.60], ["M9", 4.880, 11.60], ["M9", 4.880, 13.60], ["M9", 4.880, 15.60],
  ["M9", 10.480, 1.60], ["M9", 10.480, 3.60], ["M9", 10.480, 5.60], ["M9", 10.480, 7.60],
  ["M9", 10.480, 9.60], ["M9", 10.480, 11.60], ["M9", 10.480, 13.60], ["M9", 10.480, 15.60],
  ["M9", 16.080, 1.60], ["M9", 16.080, 3.60], ["M9", 16.080, 5.60], ["M9", 16.080, 7.60],
  ["M9", 16.080, 9.60], ["M9", 16.080, 11.60], ["M9", 16.080, 13.60], ["M9", 16.080, 15.60],
  ["M9", 55.280, 1.60], ["M9", 55.280, 3.60], ["M9", 55.280, 5.60], ["M9", 55.280, 7.60],
  ["M9", 55.280, 9.60], ["M9", 55.280, 11.60], ["M9", 55.280, 13.60], ["M9", 55.280, 15.60],
  ["M9", 60.880, 1.60], ["M9", 60.880, 3.60], ["M9", 60.880, 5.60], ["M9", 60.880, 7.60],
  ["M9", 60.880, 9.60], ["M9", 60.880, 11.60], ["M9", 60.880, 13.60], ["M9", 60.880, 15.60],
  ["M9", 66.480, 1.60], ["M9", 66.480, 3.60], ["M9", 66.480, 5.60], ["M9", 66.480, 7.60],
  ["M9", 66.480, 9.60], ["M9", 66.480, 11.60], ["M9", 66.480, 13.60], ["M9", 66.480, 15.60],
  ["M9", 105.680, 1.60], ["M9", 105.680, 3.60], ["M9", 105.680, 5.60], ["M9", 105.680, 7.60],
  ["M9", 105.680, 9.60], ["M9", 105.680, 11.60], ["M9", 105.680, 13.60], ["M9", 105.680, 15.60],
  ["M9", 111.280, 1.60], ["M9", 111.280, 3.60], ["M9", 111.280, 5.60], ["M9", 111.280, 7.60],
  ["M9", 111.280, 9.60], ["M9", 111.280, 11.60], ["M9", 111.280, 13.60], ["M9", 111.280, 15.60],
  ["M9", 116.880, 1.60], ["M9", 116.880, 3.60], ["M9", 116.880, 5.60], ["M9", 116.880, 7.60],
  ["M9", 116.880, 9.60], ["M9", 116.880, 11.60], ["M9", 116.880, 13.60], ["M9", 116.880, 15.60],
  ["M9", 156.080, 1.60], ["M9", 156.080, 3.60], ["M9", 156.080, 5.60], ["M9", 156.080, 7.60],
  ["M9", 156.080, 9.60], ["M9", 156.080, 11.60], ["M9", 156.080, 13.60], ["M9", 156.080, 15.60],
  ["M9", 161.680, 1.60], ["M9", 161.680, 3.60], ["M9", 161.680, 5.60], ["M9", 161.680, 7.60],
  ["M9", 161.680, 9.60], ["M9", 161.680, 11.60], ["M9", 161.680, 13.60], ["M9", 161.680, 15.60],
  ["M9", 167.280, 1.60], ["M9", 167.280, 3.60], ["M9", 167.280, 5.60], ["M9", 167.280, 7.60],
  ["M9", 167.280, 9.60], ["M9", 167.280, 11.60], ["M9", 167.280, 13.60], ["M9", 167.280, 15.60],
  ["M9", 206.480, 1.60], ["M9", 206.480, 3.60], ["M9", 206.480, 5.60], ["M9", 206.480, 7.60],
  ["M9", 206.480, 9.60], ["M9", 206.480, 11.60], ["M9", 206.480, 13.60], ["M9", 206.480, 15.60],
  ["M9", 212.080, 1.60], ["M9", 212.080, 3.60], ["M9", 212.080, 5.60], ["M9", 212.080, 7.60],
  ["M9", 212.080, 9.60], ["M9", 212.080, 11.60], ["M9", 212.080, 13.60], ["M9", 212.080, 15.60],
  ["M9", 4.880, 49.60], ["M9", 4.880, 51.60], ["M9", 4.880, 53.60], ["M9", 4.880, 55.60],
  ["M9", 4.880, 57.60], ["M9", 4.880, 59.60], ["M9", 4.880, 61.60], ["M9", 4.880, 63.60],
  ["M9", 4.880, 65.60], ["M9", 10.480, 49.60], ["M9", 10.480, 51.60], ["M9", 10.480, 53.60],
  ["M9", 10.480, 55.60], ["M9", 10.480, 57.60], ["M9", 10.480, 59.60], ["M9", 10.480, 61.60],
  ["M9", 10.480, 63.60], ["M9", 10.480, 65.60], ["M9", 16.080, 49.60], ["M9", 16.080, 51.60],
  ["M9", 16.080, 53.60], ["M9", 16.080, 55.60], ["M9", 16.080, 57.60], ["M9", 16.080, 59.60],
  ["M9", 16.080, 61.60], ["M9", 16.080, 63.60], ["M9", 16.080, 65.60], ["M9", 55.280, 49.60],
  ["M9", 55.280, 51.60], ["M9", 55.280, 53.60], ["M9", 55.280, 55.60], ["M9", 55.280, 57.60],
  ["M9", 55.280, 59.60], ["M9", 55.280, 61.60], ["M9", 55.280, 63.60], ["M9", 55.280, 65.60],
  ["M9", 60.880, 49.60], ["M9", 60.880, 51.60], ["M9", 60.880, 53.60], ["M9", 60.880, 55.60],
  ["M9", 60.880, 57.60], ["M9", 60.880, 59.60], ["M9", 60.880, 61.60], ["M9", 60.880, 63.60],
  ["M9", 60.880, 65.60], ["M9", 66.480, 49.60], ["M9", 66.480, 51.60], ["M9", 66.480, 53.60],
  ["M9", 66.480, 55.60], ["M9", 66.480, 57.60], ["M9", 66.480, 59.60], ["M9", 66.480, 61.60],
  ["M9", 66.480, 63.60], ["M9", 66.480, 65.60], ["M9", 105.680, 49.60], ["M9", 105.680, 51.60],
  ["M9", 105.680, 53.60], ["M9", 105.680, 55.60], ["M9", 105.680, 57.60], ["M9", 105.680, 59.60],
  ["M9", 105.680, 61.60], ["M9", 105.680, 63.60], ["M9", 105.680, 65.60], ["M9", 111.280, 49.60],
  ["M9", 111.280, 51.60], ["M9", 111.280, 53.60], ["M9", 111.280, 55.60], ["M9", 111.280, 57.60],
  ["M9", 111.280, 59.60], ["M9", 111.280, 61.60], ["M9", 111.280, 63.60], ["M9", 111.280, 65.60],
  ["M9", 116.880, 49.60], ["M9", 116.880, 51.60], ["M9", 116.880, 53.60], ["M9", 116.880, 55.60],
  ["M9", 116.880, 57.60], ["M9", 116.880, 59.60], ["M9", 116.880, 61.60], ["M9", 116.880, 63.60],
  ["M9", 116.880, 65.60], ["M9", 156.080, 49.60], ["M9", 156.080, 51.60], ["M9", 156.080, 53.60],
  ["M9", 156.080, 55.60], ["M9", 156.080, 57.60], ["M9", 156.080, 59.60], ["M9", 156.080, 61.60],
  ["M9", 156.080, 63.60], ["M9", 156.080, 65.60], ["M9", 161.680, 49.60], ["M9", 161.680, 51.60],
  ["M9", 161.680, 53.60], ["M9", 161.680, 55.60], ["M9", 161.680, 57.60], ["M9", 161.680, 59.60],
  ["M9", 161.680, 61.60], ["M9", 161.680, 63.60], ["M9", 161.680, 65.60], ["M9", 167.280, 49.60],
  ["M9", 167.280, 51.60], ["M9", 167.280, 53.60], ["M9", 167.280, 55.60], ["M9", 167.280, 57.60],
  ["M9", 167.280, 59.60], ["M9", 167.280, 61.60], ["M9", 167.280, 63.60], ["M9", 167.280, 65.60],
  ["M9", 206.480, 49.60], ["M9", 206.480, 51.60], ["M9", 206.480, 53.60], ["M9", 206.480, 55.60],
  ["M9", 206.480, 57.60], ["M9", 206.480, 59.60], ["M9", 206.480, 61.60], ["M9", 206.480, 63.60],
  ["M9", 206.480, 65.60], ["M9", 212.080, 49.60], ["M9", 212.080, 51.60], ["M9", 212.080, 53.60],
  ["M9", 212.080, 55.60], ["M9", 212.080, 57.60], ["M9", 212.080, 59.60], ["M9", 212.080, 61.60],
  ["M9", 212.080, 63.60], ["M9", 212.080, 65.60], ["M9", 4.880, 99.60], ["M9", 4.880, 101.60],
  ["M9", 4.880, 103.60], ["M9", 4.880, 105.60], ["M9", 4.880, 107.60], ["M9", 4.880, 109.60],
  ["M9", 4.880, 111.60], ["M9", 4.880, 113.60], ["M9", 4.880, 115.60], ["M9", 10.480, 99.60],
  ["M9", 10.480, 101.60], ["M9", 10.480, 103.60], ["M9", 10.480, 105.60], ["M9", 10.480, 107.60],
  ["M9", 10.480, 109.60], ["M9", 10.480, 111.60], ["M9", 10.480, 113.60], ["M9", 10.480, 115.60],
  ["M9", 16.080, 99.60], ["M9", 16.080, 101.60], ["M9", 16.080, 103.60], ["M9", 16.080, 105.60],
  ["M9", 16.080, 107.60], ["M9", 16.080, 109.60], ["M9", 16.080, 111.60], ["M9", 16.080, 113.60],
  ["M9", 16.080, 115.60], ["M9", 55.280, 99.60], ["M9", 55.280, 101.60], ["M9", 55.280, 103.60],
  ["M9", 55.280, 105.60], ["M9", 55.280, 107.60], ["M9", 55.280, 109.60], ["M9", 55.280, 111.60],
  ["M9", 55.280, 113.60], ["M9", 55.280, 115.60], ["M9", 60.880, 99.60], ["M9", 60.880, 101.60],
  ["M9", 60.880, 103.60], ["M9", 60.880, 105.60], ["M9", 60.880, 107.60], ["M9", 60.880, 109.60],
  ["M9", 60.880, 111.60], ["M9", 60.880, 113.60], ["M9", 60.880, 115.60], ["M9", 66.480, 99.60],
  ["M9", 66.480, 101.60], ["M9", 66.480, 103.60], ["M9", 66.480, 105.60], ["M9", 66.480, 107.60],
  ["M9", 66.480, 109.60], ["M9", 66.480, 111.60], ["M9", 66.480, 113.60], ["M9", 66.480, 115.60],
  ["M9", 105.680, 99.60], ["M9", 105.680, 101.60], ["M9", 105.680, 103.60], ["M9", 105.680, 105.60],
  ["M9", 105.680, 107.60], ["M9", 105.680, 109.60], ["M9", 105.680, 111.60], ["M9", 105.680, 113.60],
  ["M9", 105.680, 115.60], ["M9", 111.280, 99.60], ["M9", 111.280, 101.60], ["M9", 111.280, 103.60],
  ["M9", 111.280, 105.60], ["M9", 111.280, 107.60], ["M9", 111.280, 109.60], ["M9", 111.280, 111.60],
  ["M9", 111.280, 113.60], ["M9", 111.280, 115.60], ["M9", 116.880, 99.60], ["M9", 116.880, 101.60],
  ["M9", 116.880, 103.60], ["M9", 116.880, 105.60], ["M9", 116.880, 107.60], ["M9", 116.880, 109.60],
  ["M9", 116.880, 111.60], ["M9", 116.880, 113.60], ["M9", 116.880, 115.60], ["M9", 156.080, 99.60],
  ["M9", 156.080, 101.60], ["M9", 156.080, 103.60], ["M9", 156.080, 105.60], ["M9", 156.080, 107.60],
  ["M9", 156.080, 109.60], ["M9", 156.080, 111.60], ["M9", 156.080, 113.60], ["M9", 156.080, 115.60],
  ["M9", 161.680, 99.60], ["M9", 161.680, 101.60], ["M9", 161.680, 103.60], ["M9", 161.680, 105.60],
  ["M9", 161.680, 107.60], ["M9", 161.680, 109.60], ["M9", 161.680, 111.60], ["M9", 161.680, 113.60],
  ["M9", 161.680, 115.60], ["M9", 167.280, 99.60], ["M9", 167.280, 101.60], ["M9", 167.280, 103.60],
  ["M9", 167.280, 105.60], ["M9", 167.280, 107.60], ["M9", 167.280, 109.60], ["M9", 167.280, 111.60],
  ["M9", 167.280, 113.60], ["M9", 167.280, 115.60], ["M9", 206.480, 99.60], ["M9", 206.480, 101.60],
  ["M9", 206.480, 103.60], ["M9", 206.480, 105.60], ["M9", 206.480, 107.60], ["M9", 206.480, 109.60],
  ["M9", 206.480, 111.60], ["M9", 206.480, 113.60], ["M9", 206.480, 115.60], ["M9", 212.080, 99.60],
  ["M9", 212.080, 101.60], ["M9", 212.080, 103.60], ["M9", 212.080, 105.60], ["M9", 212.080, 107.60],
  ["M9", 212.080, 109.60], ["M9", 212.080, 111.60], ["M9", 212.080, 113.60], ["M9", 212.080, 115.60],
  ["M9", 4.880, 149.60], ["M9", 4.880, 151.60], ["M9", 4.880, 153.60], ["M9", 4.880, 155.60],
  ["M9", 4.880, 157.60], ["M9", 4.880, 159.60], ["M9", 4.880, 161.60], ["M9", 4.880, 163.60],
  ["M9", 4.880, 165.60], ["M9", 10.480, 149.60], ["M9", 10.480, 151.60], ["M9", 10.480, 153.60],
  ["M9", 10.480, 155.60], ["M9", 10.480, 157.60], ["M9", 10.480, 159.60], ["M9", 10.480, 161.60],
  ["M9", 10.480, 163.60], ["M9", 10.480, 165.60], ["M9", 16.080, 149.60], ["M9", 16.080, 151.60],
  ["M9", 16.080, 153.60], ["M9", 16.080, 155.60], ["M9", 16.080, 157.60], ["M9", 16.080, 159.60],
  ["M9", 16.080, 161.60], ["M9", 16.080, 163.60], ["M9", 16.080, 165.60], ["M9", 55.280, 149.60],
  ["M9", 55.280, 151.60], ["M9", 55.280, 153.60], ["M9", 55.280, 155.60], ["M9", 55.280, 157.60],
  ["M9", 55.280, 159.60], ["M9", 55.280, 161.60], ["M9", 55.280, 163.60], ["M9", 55.280, 165.60],
  ["M9", 60.880, 149.60], ["M9", 60.880, 151.60], ["M9", 60.880, 153.60], ["M9", 60.880, 155.60],
  ["M9", 60.880, 157.60], ["M9", 60.880, 159.60], ["M9", 60.880, 161.60], ["M9", 60.880, 163.60],
  ["M9", 60.880, 165.60], ["M9", 66.480, 149.60], ["M9", 66.480, 151.60], ["M9", 66.480, 153.60],
  ["M9", 66.480, 155.60], ["M9", 66.480, 157.60], ["M9", 66.480, 159.60], ["M9", 66.480, 161.60],
  ["M9", 66.480, 163.60], ["M9", 66.480, 165.60], ["M9", 105.680, 149.60], ["M9", 105.680, 151.60],
  ["M9", 105.680, 153.60], ["M9", 105.680, 155.60], ["M9", 105.680, 157.60], ["M9", 105.680, 159.60],
  ["M9", 105.680, 161.60], ["M9", 105.680, 163.60], ["M9", 105.680, 165.60], ["M9", 111.280, 149.60],
  ["M9", 111.280, 151.60], ["M9", 111.280, 153.60], ["M9", 111.280, 155.60], ["M9", 111.280, 157.60],
  ["M9", 111.280, 159.60], ["M9", 111.280, 161.60], ["M9", 111.280, 163.60], ["M9", 111.280, 165.60],
  ["M9", 116.880, 149.60], ["M9", 116.880, 151.60], ["M9", 116.880, 153.60], ["M9", 116.880, 155.60],
  ["M9", 116.880, 157.60], ["M9", 116.880, 159.60], ["M9", 116.880, 161.60], ["M9", 116.880, 163.60],
  ["M9", 116.880, 165.60], ["M9", 156.080, 149.60], ["M9", 156.080, 151.60], ["M9", 156.080, 153.60],
  ["M9", 156.080, 155.60], ["M9", 156.080, 157.60], ["M9", 156.080, 159.60], ["M9", 156.080, 161.60],
  ["M9", 156.080, 163.60], ["M9", 156.080, 165.60], ["M9", 161.680, 149.60], ["M9", 161.680, 151.60],
  ["M9", 161.680, 153.60], ["M9", 161.680, 155.60], ["M9", 161.680, 157.60], ["M9", 161.680, 159.60],
  ["M9", 161.680, 161.60], ["M9", 161.680, 163.60], ["M9", 161.680, 165.60], ["M9", 167.280, 149.60],
  ["M9", 167.280, 151.60], ["M9", 167.280, 153.60], ["M9", 167.280, 155.60], ["M9", 167.280, 157.60],
  ["M9", 167.280, 159.60], ["M9", 167.280, 161.60], ["M9", 167.280, 163.60], ["M9", 167.280, 165.60],
  ["M9", 206.480, 149.60], ["M9", 206.480, 151.60], ["M9", 206.480, 153.60], ["M9", 206.480, 155.60],
  ["M9", 206.480, 157.60], ["M9", 206.480, 159.60], ["M9", 206.480, 161.60], ["M9", 206.480, 163.60],
  ["M9", 206.480, 165.60], ["M9", 212.080, 149.60], ["M9", 212.080, 151.60], ["M9", 212.080, 153.60],
  ["M9", 212.080, 155.60], ["M9", 212.080, 157.60], ["M9", 212.080, 159.60], ["M9", 212.080, 161.60],
  ["M9", 212.080, 163.60], ["M9", 212.080, 165.60], ["M9", 4.880, 199.60], ["M9", 4.880, 201.60],
  ["M9", 4.880, 203.60], ["M9", 4.880, 205.60], ["M9", 4.880, 207.60], ["M9", 4.880, 209.60],
  ["M9", 4.880, 211.60], ["M9", 4.880, 213.60], ["M9", 4.880, 215.60], ["M9", 10.480, 199.60],
  ["M9", 10.480, 201.60], ["M9", 10.480, 203.60], ["M9", 10.480, 205.60], ["M9", 10.480, 207.60],
  ["M9", 10.480, 209.60], ["M9", 10.480, 211.60], ["M9", 10.480, 213.60], ["M9", 10.480, 215.60],
  ["M9", 16.080, 199.60], ["M9", 16.080, 201.60], ["M9", 16.080, 203.60], ["M9", 16.080, 205.60],
  ["M9", 16.080, 207.60], ["M9", 16.080, 209.60], ["M9", 16.080, 211.60], ["M9", 16.080, 213.60],
  ["M9", 16.080, 215.60], ["M9", 55.280, 199.60], ["M9", 55.280, 201.60], ["M9", 55.280, 203.60],
  ["M9", 55.280, 205.60], ["M9", 55.280, 207.60], ["M9", 55.280, 209.60], ["M9", 55.280, 211.60],
  ["M9", 55.280, 213.60], ["M9", 55.280, 215.60], ["M9", 60.880, 199.60], ["M9", 60.880, 201.60],
  ["M9", 60.880, 203.60], ["M9", 60.880, 205.60], ["M9", 60.880, 207.60], ["M9", 60.880, 209.60],
  ["M9", 60.880, 211.60], ["M9", 60.880, 213.60], ["M9", 60.880, 215.60], ["M9", 66.480, 199.60],
  ["M9", 66.480, 201.60], ["M9", 66.480, 203.60], ["M9", 66.480, 205.60], ["M9", 66.480, 207.60],
  ["M9", 66.480, 209.60], ["M9", 66.480, 211.60], ["M9", 66.480, 213.60], ["M9", 66.480, 215.60],
  ["M9", 105.680, 199.60], ["M9", 105.680, 201.60], ["M9", 105.680, 203.60], ["M9", 105.680, 205.60],
  ["M9", 105.680, 207.60], ["M9", 105.680, 209.60], ["M9", 105.680, 211.60], ["M9", 105.680, 213.60],
  ["M9", 105.680, 215.60], ["M9", 111.280, 199.60], ["M9", 111.280, 201.60], ["M9", 111.280, 203.60],
  ["M9", 111.280, 205.60], ["M9", 111.280, 207.60], ["M9", 111.280, 209.60], ["M9", 111.280, 211.60],
  ["M9", 111.280, 213.60], ["M9", 111.280, 215.60], ["M9", 116.880, 199.60], ["M9", 116.880, 201.60],
  ["M9", 116.880, 203.60], ["M9", 116.880, 205.60], ["M9", 116.880, 207.60], ["M9", 116.880, 209.60],
  ["M9", 116.880, 211.60], ["M9", 116.880, 213.60], ["M9", 116.880, 215.60], ["M9", 156.080, 199.60],
  ["M9", 156.080, 201.60], ["M9", 156.080, 203.60], ["M9", 156.080, 205.60], ["M9", 156.080, 207.60],
  ["M9", 156.080, 209.60], ["M9", 156.080, 211.60], ["M9", 156.080, 213.60], ["M9", 156.080, 215.60],
  ["M9", 161.680, 199.60], ["M9", 161.680, 201.60], ["M9", 161.680, 203.60], ["M9", 161.680, 205.60],
  ["M9", 161.680, 207.60], ["M9", 161.680, 209.60], ["M9", 161.680, 211.60], ["M9", 161.680, 213.60],
  ["M9", 161.680, 215.60], ["M9", 167.280, 199.60], ["M9", 167.280, 201.60], ["M9", 167.280, 203.60],
  ["M9", 167.280, 205.60], ["M9", 167.280, 207.60], ["M9", 167.280, 209.60], ["M9", 167.280, 211.60],
  ["M9", 167.280, 213.60], ["M9", 167.280, 215.60], ["M9", 206.480, 199.60], ["M9", 206.480, 201.60],
  ["M9", 206.480, 203.60], ["M9", 206.480, 205.60], ["M9", 206.480, 207.60], ["M9", 206.480, 209.60],
  ["M9", 206.480, 211.60], ["M9", 206.480, 213.60], ["M9", 206.480, 215.60], ["M9", 212.080, 199.60],
  ["M9", 212.080, 201.60], ["M9", 212.080, 203.60], ["M9", 212.080, 205.60], ["M9", 212.080, 207.60],
  ["M9", 212.080, 209.60], ["M9", 212.080, 211.60], ["M9", 212.080, 213.60], ["M9", 212.080, 215.60],
  ["M9", 4.880, 249.60], ["M9", 4.880, 251.60], ["M9", 4.880, 253.60], ["M9", 4.880, 255.60],
  ["M9", 4.880, 257.60], ["M9", 4.880, 259.60], ["M9", 4.880, 261.60], ["M9", 4.880, 263.60],
  ["M9", 4.880, 265.60], ["M9", 10.480, 249.60], ["M9", 10.480, 251.60], ["M9", 10.480, 253.60],
  ["M9", 10.480, 255.60], ["M9", 10.480, 257.60], ["M9", 10.480, 259.60], ["M9", 10.480, 261.60],
  ["M9", 10.480, 263.60], ["M9", 10.480, 265.60], ["M9", 16.080, 249.60], ["M9", 16.080, 251.60],
  ["M9", 16.080, 253.60], ["M9", 16.080, 255.60], ["M9", 16.080, 257.60], ["M9", 16.080, 259.60],
  ["M9", 16.080, 261.60], ["M9", 16.080, 263.60], ["M9", 16.080, 265.60], ["M9", 55.280, 249.60],
  ["M9", 55.280, 251.60], ["M9", 55.280, 253.60], ["M9", 55.280, 255.60], ["M9", 55.280, 257.60],
  ["M9", 55.280, 259.60], ["M9", 55.280, 261.60], ["M9", 55.280, 263.60], ["M9", 55.280, 265.60],
  ["M9", 60.880, 249.60], ["M9", 60.880, 251.60], ["M9", 60.880, 253.60], ["M9", 60.880, 255.60],
  ["M9", 60.880, 257.60], ["M9", 60.880, 259.60], ["M9", 60.880, 261.60], ["M9", 60.880, 263.60],
  ["M9", 60.880, 265.60], ["M9", 66.480, 249.60], ["M9", 66.480, 251.60], ["M9", 66.480, 253.60],
  ["M9", 66.480, 255.60], ["M9", 66.480, 257.60], ["M9", 66.480, 259.60], ["M9", 66.480, 261.60],
  ["M9", 66.480, 263.60], ["M9", 66.480, 265.60], ["M9", 105.680, 249.60], ["M9", 105.680, 251.60],
  ["M9", 105.680, 253.60], ["M9", 105.680, 255.60], ["M9", 105.680, 257.60], ["M9", 105.680, 259.60],
  ["M9", 105.680, 261.60], ["M9", 105.680, 263.60], ["M9", 105.680, 265.60], ["M9", 111.280, 249.60],
  ["M9", 111.280, 251.60], ["M9", 111.280, 253.60], ["M9", 111.280, 255.60], ["M9", 111.280, 257.60],
  ["M9", 111.280, 259.60], ["M9", 111.280, 261.60], ["M9", 111.280, 263.60], ["M9", 111.280, 265.60],
  ["M9", 116.880, 249.60], ["M9", 116.880, 251.60], ["M9", 116.880, 253.60], ["M9", 116.880, 255.60],
  ["M9", 116.880, 257.60], ["M9", 116.880, 259.60], ["M9", 116.880, 261.60], ["M9", 116.880, 263.60],
  ["M9", 116.880, 265.60], ["M9", 156.080, 249.60], ["M9", 156.080, 251.60], ["M9", 156.080, 253.60],
  ["M9", 156.080, 255.60], ["M9", 156.080, 257.60], ["M9", 156.080, 259.60], ["M9", 156.080, 261.60],
  ["M9", 156.080, 263.60], ["M9", 156.080, 265.60], ["M9", 161.680, 249.60], ["M9", 161.680, 251.60],
  ["M9", 161.680, 253.60], ["M9", 161.680, 255.60], ["M9", 161.680, 257.60], ["M9", 161.680, 259.60],
  ["M9", 161.680, 261.60], ["M9", 161.680, 263.60], ["M9", 161.680, 265.60], ["M9", 167.280, 249.60],
  ["M9", 167.280, 251.60], ["M9", 167.280, 253.60], ["M9", 167.280, 255.60], ["M9", 167.280, 257.60],
  ["M9", 167.280, 259.60], ["M9", 167.280, 261.60], ["M9", 167.280, 263.60], ["M9", 167.280, 265.60],
  ["M9", 206.480, 249.60], ["M9", 206.480, 251.60], ["M9", 206.480, 253.60], ["M9", 206.480, 255.60],
  ["M9", 206.480, 257.60], ["M9", 206.480, 259.60], ["M9", 206.480, 261.60], ["M9", 206.480, 263.60],
  ["M9", 206.480, 265.60], ["M9", 212.080, 249.60], ["M9", 212.080, 251.60], ["M9", 212.080, 253.60],
  ["M9", 212.080, 255.60], ["M9", 212.080, 257.60], ["M9", 212.080, 259.60], ["M9", 212.080, 261.60],
  ["M9", 212.080, 263.60], ["M9", 212.080, 265.60], ["M9", 4.880, 299.60], ["M9", 4.880, 301.60],
  ["M9", 4.880, 303.60], ["M9", 4.880, 305.60], ["M9", 4.880, 307.60], ["M9", 4.880, 309.60],
  ["M9", 4.880, 311.60], ["M9", 4.880, 313.60], ["M9", 4.880, 315.60], ["M9", 10.480, 299.60],
  ["M9", 10.480, 301.60], ["M9", 10.480, 303.60], ["M9", 10.480, 305.60], ["M9", 10.480, 307.60],
  ["M9", 10.480, 309.60], ["M9", 10.480, 311.60], ["M9", 10.480, 313.60], ["M9", 10.480, 315.60],
  ["M9", 16.080, 299.60], ["M9", 16.080, 301.60], ["M9", 16.080, 303.60], ["M9", 16.080, 305.60],
  ["M9", 16.080, 307.60], ["M9", 16.080, 309.60], ["M9", 16.080, 311.60], ["M9", 16.080, 313.60],
  ["M9", 16.080, 315.60], ["M9", 55.280, 299.60], ["M9", 55.280, 301.60], ["M9", 55.280, 303.60],
  ["M9", 55.280, 305.60], ["M9", 55.280, 307.60], ["M9", 55.280, 309.60], ["M9", 55.280, 311.60],
  ["M9", 55.280, 313.60], ["M9", 55.280, 315.60], ["M9", 60.880, 299.60], ["M9", 60.880, 301.60],
  ["M9", 60.880, 303.60], ["M9", 60.880, 305.60], ["M9", 60.880, 307.60], ["M9", 60.880, 309.60],
  ["M9", 60.880, 311.60], ["M9", 60.880, 313.60], ["M9", 60.880, 315.60], ["M9", 66.480, 299.60],
  ["M9", 66.480, 301.60], ["M9", 66.480, 303.60], ["M9", 66.480, 305.60], ["M9", 66.480, 307.60],
  ["M9", 66.480, 309.60], ["M9", 66.480, 311.60], ["M9", 66.480, 313.60], ["M9", 66.480, 315.60],
  ["M9", 105.680, 299.60], ["M9", 105.680, 301.60], ["M9", 105.680, 303.60], ["M9", 105.680, 305.60],
  ["M9", 105.680, 307.60], ["M9", 105.680, 309.60], ["M9", 105.680, 311.60], ["M9", 105.680, 313.60],
  ["M9", 105.680, 315.60], ["M9", 111.280, 299.60], ["M9", 111.280, 301.60], ["M9", 111.280, 303.60],
  ["M9", 111.280, 305.60], ["M9", 111.280, 307.60], ["M9", 111.280, 309.60], ["M9", 111.280, 311.60],
  ["M9", 111.280, 313.60], ["M9", 111.280, 315.60], ["M9", 116.880, 299.60], ["M9", 116.880, 301.60],
  ["M9", 116.880, 303.60], ["M9", 116.880, 305.60], ["M9", 116.880, 307.60], ["M9", 116.880, 309.60],
  ["M9", 116.880, 311.60], ["M9", 116.880, 313.60], ["M9", 116.880, 315.60], ["M9", 156.080, 299.60],
  ["M9", 156.080, 301.60], ["M9", 156.080, 303.60], ["M9", 156.080, 305.60], ["M9", 156.080, 307.60],
  ["M9", 156.080, 309.60], ["M9", 156.080, 311.60], ["M9", 156.080, 313.60], ["M9", 156.080, 315.60],
  ["M9", 161.680, 299.60], ["M9", 161.680, 301.60], ["M9", 161.680, 303.60], ["M9", 161.680, 305.60],
  ["M9", 161.680, 307.60], ["M9", 161.680, 309.60], ["M9", 161.680, 311.60], ["M9", 161.680, 313.60],
  ["M9", 161.680, 315.60], ["M9", 167.280, 299.60], ["M9", 167.280, 301.60], ["M9", 167.280, 303.60],
  ["M9", 167.280, 305.60], ["M9", 167.280, 307.60], ["M9", 167.280, 309.60], ["M9", 167.280, 311.60],
  ["M9", 167.280, 313.60], ["M9", 167.280, 315.60], ["M9", 206.480, 299.60], ["M9", 206.480, 301.60],
  ["M9", 206.480, 303.60], ["M9", 206.480, 305.60], ["M9", 206.480, 307.60], ["M9", 206.480, 309.60],
  ["M9", 206.480, 311.60], ["M9", 206.480, 313.60], ["M9", 206.480, 315.60], ["M9", 212.080, 299.60],
  ["M9", 212.080, 301.60], ["M9", 212.080, 303.60], ["M9", 212.080, 305.60], ["M9", 212.080, 307.60],
  ["M9", 212.080, 309.60], ["M9", 212.080, 311.60], ["M9", 212.080, 313.60], ["M9", 212.080, 315.60],
]
sources.VSS = [
  ["M9", 30.080, 24.60], ["M9", 30.080, 26.60], ["M9", 30.080, 28.60], ["M9", 30.080, 30.60],
  ["M9", 30.080, 32.60], ["M9", 30.080, 34.60], ["M9", 30.080, 36.60], ["M9", 30.080, 38.60],
  ["M9", 30.080, 40.60], ["M9", 35.680, 24.60], ["M9", 35.680, 26.60], ["M9", 35.680, 28.60],
  ["M9", 35.680, 30.60], ["M9", 35.680, 32.60], ["M9", 35.680, 34.60], ["M9", 35.680, 36.60],
  ["M9", 35.680, 38.60], ["M9", 35.680, 40.60], ["M9", 41.280, 24.60], ["M9", 41.280, 26.60],
  ["M9", 41.280, 28.60], ["M9", 41.280, 30.60], ["M9", 41.280, 32.60], ["M9", 41.280, 34.60],
  ["M9", 41.280, 36.60], ["M9", 41.280, 38.60], ["M9", 41.280, 40.60], ["M9", 80.480, 24.60],
  ["M9", 80.480, 26.60], ["M9", 80.480, 28.60], ["M9", 80.480, 30.60], ["M9", 80.480, 32.60],
  ["M9", 80.480, 34.60], ["M9", 80.480, 36.60], ["M9", 80.480, 38.60], ["M9", 80.480, 40.60],
  ["M9", 86.080, 24.60], ["M9", 86.080, 26.60], ["M9", 86.080, 28.60], ["M9", 86.080, 30.60],
  ["M9", 86.080, 32.60], ["M9", 86.080, 34.60], ["M9", 86.080, 36.60], ["M9", 86.080, 38.60],
  ["M9", 86.080, 40.60], ["M9", 91.680, 24.60], ["M9", 91.680, 26.60], ["M9", 91.680, 28.60],
  ["M9", 91.680, 30.60], ["M9", 91.680, 32.60], ["M9", 91.680, 34.60], ["M9", 91.680, 36.60],
  ["M9", 91.680, 38.60], ["M9", 91.680, 40.60], ["M9", 130.880, 24.60], ["M9", 130.880, 26.60],
  ["M9", 130.880, 28.60], ["M9", 130.880, 30.60], ["M9", 130.880, 32.60], ["M9", 130.880, 34.60],
  ["M9", 130.880, 36.60], ["M9", 130.880, 38.60], ["M9", 130.880, 40.60], ["M9", 136.480, 24.60],
  ["M9", 136.480, 26.60], ["M9", 136.480, 28.60], ["M9", 136.480, 30.60], ["M9", 136.480, 32.60],
  ["M9", 136.480, 34.60], ["M9", 136.480, 36.60], ["M9", 136.480, 38.60], ["M9", 136.480, 40.60],
  ["M9", 142.080, 24.60], ["M9", 142.080, 26.60], ["M9", 142.080, 28.60], ["M9", 142.080, 30.60],
  ["M9", 142.080, 32.60], ["M9", 142.080, 34.60], ["M9", 142.080, 36.60], ["M9", 142.080, 38.60],
  ["M9", 142.080, 40.60], ["M9", 181.280, 24.60], ["M9", 181.280, 26.60], ["M9", 181.280, 28.60],
  ["M9", 181.280, 30.60], ["M9", 181.280, 32.60], ["M9", 181.280, 34.60], ["M9", 181.280, 36.60],
  ["M9", 181.280, 38.60], ["M9", 181.280, 40.60], ["M9", 186.880, 24.60], ["M9", 186.880, 26.60],
  ["M9", 186.880, 28.60], ["M9", 186.880, 30.60], ["M9", 186.880, 32.60], ["M9", 186.880, 34.60],
  ["M9", 186.880, 36.60], ["M9", 186.880, 38.60], ["M9", 186.880, 40.60], ["M9", 231.680, 24.60],
  ["M9", 231.680, 26.60], ["M9", 231.680, 28.60], ["M9", 231.680, 30.60], ["M9", 231.680, 32.60],
  ["M9", 231.680, 34.60], ["M9", 231.680, 36.60], ["M9", 231.680, 38.60], ["M9", 231.680, 40.60],
  ["M9", 237.280, 24.60], ["M9", 237.280, 26.60], ["M9", 237.280, 28.60], ["M9", 237.280, 30.60],
  ["M9", 237.280, 32.60], ["M9", 237.280, 34.60], ["M9", 237.280, 36.60], ["M9", 237.280, 38.60],
  ["M9", 237.280, 40.60], ["M9", 30.080, 74.60], ["M9", 30.080, 76.60], ["M9", 30.080, 78.60],
  ["M9", 30.080, 80.60], ["M9", 30.080, 82.60], ["M9", 30.080, 84.60], ["M9", 30.080, 86.60],
  ["M9", 30.080, 88.60], ["M9", 30.080, 90.60], ["M9", 35.680, 74.60], ["M9", 35.680, 76.60],
  ["M9", 35.680, 78.60], ["M9", 35.680, 80.60], ["M9", 35.680, 82.60], ["M9", 35.680, 84.60],
  ["M9", 35.680, 86.60], ["M9", 35.680, 88.60], ["M9", 35.680, 90.60], ["M9", 41.280, 74.60],
  ["M9", 41.280, 76.60], ["M9", 41.280, 78.60], ["M9", 41.280, 80.60], ["M9", 41.280, 82.60],
  ["M9", 41.280, 84.60], ["M9", 41.280, 86.60], ["M9", 41.280, 88.60], ["M9", 41.280, 90.60],
  ["M9", 80.480, 74.60], ["M9", 80.480, 76.60], ["M9", 80.480, 78.60], ["M9", 80.480, 80.60],
  ["M9", 80.480, 82.60], ["M9", 80.480, 84.60], ["M9", 80.480, 86.60], ["M9", 80.480, 88.60],
  ["M9", 80.480, 90.60], ["M9", 86.080, 74.60], ["M9", 86.080, 76.60], ["M9", 86.080, 78.60],
  ["M9", 86.080, 80.60], ["M9", 86.080, 82.60], ["M9", 86.080, 84.60], ["M9", 86.080, 86.60],
  ["M9", 86.080, 88.60], ["M9", 86.080, 90.60], ["M9", 91.680, 74.60], ["M9", 91.680, 76.60],
  ["M9", 91.680, 78.60], ["M9", 91.680, 80.60], ["M9", 91.680, 82.60], ["M9", 91.680, 84.60],
  ["M9", 91.680, 86.60], ["M9", 91.680, 88.60], ["M9", 91.680, 90.60], ["M9", 130.880, 74.60],
  ["M9", 130.880, 76.60], ["M9", 130.880, 78.60], ["M9", 130.880, 80.60], ["M9", 130.880, 82.60],
  ["M9", 130.880, 84.60], ["M9", 130.880, 86.60], ["M9", 130.880, 88.60], ["M9", 130.880, 90.60],
  ["M9", 136.480, 74.60], ["M9", 136.480, 76.60], ["M9", 136.480, 78.60], ["M9", 136.480, 80.60],
  ["M9", 136.480, 82.60], ["M9", 136.480, 84.60], ["M9", 136.480, 86.60], ["M9", 136.480, 88.60],
  ["M9", 136.480, 90.60], ["M9", 142.080, 74.60], ["M9", 142.080, 76.60], ["M9", 142.080, 78.60],
  ["M9", 142.080, 80.60], ["M9", 142.080, 82.60], ["M9", 142.080, 84.60], ["M9", 142.080, 86.60],
  ["M9", 142.080, 88.60], ["M9", 142.080, 90.60], ["M9", 181.280, 74.60], ["M9", 181.280, 76.60],
  ["M9", 181.280, 78.60], ["M9", 181.280, 80.60], ["M9", 181.280, 82.60], ["M9", 181.280, 84.60],
  ["M9", 181.280, 86.60], ["M9", 181.280, 88.60], ["M9", 181.280, 90.60], ["M9", 186.880, 74.60],
  ["M9", 186.880, 76.60], ["M9", 186.880, 78.60], ["M9", 186.880, 80.60], ["M9", 186.880, 82.60],
  ["M9", 186.880, 84.60], ["M9", 186.880, 86.60], ["M9", 186.880, 88.60], ["M9", 186.880, 90.60],
  ["M9", 231.680, 74.60], ["M9", 231.680, 76.60], ["M9", 231.680, 78.60], ["M9", 231.680, 80.60],
  ["M9", 231.680, 82.60], ["M9", 231.680, 84.60], ["M9", 231.680, 86.60], ["M9", 231.680, 88.60],
  ["M9", 231.680, 90.60], ["M9", 237.280, 74.60], ["M9", 237.280, 76.60], ["M9", 237.280, 78.60],
  ["M9", 237.280, 80.60], ["M9", 237.280, 82.60], ["M9", 237.280, 84.60], ["M9", 237.280, 86.60],
  ["M9", 237.280, 88.60], ["M9", 237.280, 90.60], ["M9", 30.080, 124.60], ["M9", 30.080, 126.60],
  ["M9", 30.080, 128.60], ["M9", 30.080, 130.60], ["M9", 30.080, 132.60], ["M9", 30.080, 134.60],
  ["M9", 30.080, 136.60], ["M9", 30.080, 138.60], ["M9", 30.080, 140.60], ["M9", 35.680, 124.60],
  ["M9", 35.680, 126.60], ["M9", 35.680, 128.60], ["M9", 35.680, 130.60], ["M9", 35.680, 132.60],
  ["M9", 35.680, 134.60], ["M9", 35.680, 136.60], ["M9", 35.680, 138.60], ["M9", 35.680, 140.60],
  ["M9", 41.280, 124.60], ["M9", 41.280, 126.60], ["M9", 41.280, 128.60], ["M9", 41.280, 130.60],
  ["M9", 41.280, 132.60], ["M9", 41.280, 134.60], ["M9", 41.280, 136.60], ["M9", 41.280, 138.60],
  ["M9", 41.280, 140.60], ["M9", 80.480, 124.60], ["M9", 80.480, 126.60], ["M9", 80.480, 128.60],
  ["M9", 80.480, 130.60], ["M9", 80.480, 132.60], ["M9", 80.480, 134.60], ["M9", 80.480, 136.60],
  ["M9", 80.480, 138.60], ["M9", 80.480, 140.60], ["M9", 86.080, 124.60], ["M9", 86.080, 126.60],
  ["M9", 86.080, 128.60], ["M9", 86.080, 130.60], ["M9", 86.080, 132.60], ["M9", 86.080, 134.60],
  ["M9", 86.080, 136.60], ["M9", 86.080, 138.60], ["M9", 86.080, 140.60], ["M9", 91.680, 124.60],
  ["M9", 91.680, 126.60], ["M9", 91.680, 128.60], ["M9", 91.680, 130.60], ["M9", 91.680, 132.60],
  ["M9", 91.680, 134.60], ["M9", 91.680, 136.60], ["M9", 91.680, 138.60], ["M9", 91.680, 140.60],
  ["M9", 130.880, 124.60], ["M9", 130.880, 126.60], ["M9", 130.880, 128.60], ["M9", 130.880, 130.60],
  ["M9", 130.880, 132.60], ["M9", 130.880, 134.60], ["M9", 130.880, 136.60], ["M9", 130.880, 138.60],
  ["M9", 130.880, 140.60], ["M9", 136.480, 124.60], ["M9", 136.480, 126.60], ["M9", 136.480, 128.60],
  ["M9", 136.480, 130.60], ["M9", 136.480, 132.60], ["M9", 136.480, 134.60], ["M9", 136.480, 136.60],
  ["M9", 136.480, 138.60], ["M9", 136.480, 140.60], ["M9", 142.080, 124.60], ["M9", 142.080, 126.60],
  ["M9", 142.080, 128.60], ["M9", 142.080, 130.60], ["M9", 142.080, 132.60], ["M9", 142.080, 134.60],
  ["M9", 142.080, 136.60], ["M9", 142.080, 138.60], ["M9", 142.080, 140.60], ["M9", 181.280, 124.60],
  ["M9", 181.280, 126.60], ["M9", 181.280, 128.60], ["M9", 181.280, 130.60], ["M9", 181.280, 132.60],
  ["M9", 181.280, 134.60], ["M9", 181.280, 136.60], ["M9", 181.280, 138.60], ["M9", 181.280, 140.60],
  ["M9", 186.880, 124.60], ["M9", 186.880, 126.60], ["M9", 186.880, 128.60], ["M9", 186.880, 130.60],
  ["M9", 186.880, 132.60], ["M9", 186.880, 134.60], ["M9", 186.880, 136.60], ["M9", 186.880, 138.60],
  ["M9", 186.880, 140.60], ["M9", 231.680, 124.60], ["M9", 231.680, 126.60], ["M9", 231.680, 128.60],
  ["M9", 231.680, 130.60], ["M9", 231.680, 132.60], ["M9", 231.680, 134.60], ["M9", 231.680, 136.60],
  ["M9", 231.680, 138.60], ["M9", 231.680, 140.60], ["M9", 237.280, 124.60], ["M9", 237.280, 126.60],
  ["M9", 237.280, 128.60], ["M9", 237.280, 130.60], ["M9", 237.280, 132.60], ["M9", 237.280, 134.60],
  ["M9", 237.280, 136.60], ["M9", 237.280, 138.60], ["M9", 237.280, 140.60], ["M9", 30.080, 174.60],
  ["M9", 30.080, 176.60], ["M9", 30.080, 178.60], ["M9", 30.080, 180.60], ["M9", 30.080, 182.60],
  ["M9", 30.080, 184.60], ["M9", 30.080, 186.60], ["M9", 30.080, 188.60], ["M9", 30.080, 190.60],
  ["M9", 35.680, 174.60], ["M9", 35.680, 176.60], ["M9", 35.680, 178.60], ["M9", 35.680, 180.60],
  ["M9", 35.680, 182.60], ["M9", 35.680, 184.60], ["M9", 35.680, 186.60], ["M9", 35.680, 188.60],
  ["M9", 35.680, 190.60], ["M9", 41.280, 174.60], ["M9", 41.280, 176.60], ["M9", 41.280, 178.60],
  ["M9", 41.280, 180.60], ["M9", 41.280, 182.60], ["M9", 41.280, 184.60], ["M9", 41.280, 186.60],
  ["M9", 41.280, 188.60], ["M9", 41.280, 190.60], ["M9", 80.480, 174.60], ["M9", 80.480, 176.60],
  ["M9", 80.480, 178.60], ["M9", 80.480, 180.60], ["M9", 80.480, 182.60], ["M9", 80.480, 184.60],
  ["M9", 80.480, 186.60], ["M9", 80.480, 188.60], ["M9", 80.480, 190.60], ["M9", 86.080, 174.60],
  ["M9", 86.080, 176.60], ["M9", 86.080, 178.60], ["M9", 86.080, 180.60], ["M9", 86.080, 182.60],
  ["M9", 86.080, 184.60], ["M9", 86.080, 186.60], ["M9", 86.080, 188.60], ["M9", 86.080, 190.60],
  ["M9", 91.680, 174.60], ["M9", 91.680, 176.60], ["M9", 91.680, 178.60], ["M9", 91.680, 180.60],
  ["M9", 91.680, 182.60], ["M9", 91.680, 184.60], ["M9", 91.680, 186.60], ["M9", 91.680, 188.60],
  ["M9", 91.680, 190.60], ["M9", 130.880, 174.60], ["M9", 130.880, 176.60], ["M9", 130.880, 178.60],
  ["M9", 130.880, 180.60], ["M9", 130.880, 182.60], ["M9", 130.880, 184.60], ["M9", 130.880, 186.60],
  ["M9", 130.880, 188.60], ["M9", 130.880, 190.60], ["M9", 136.480, 174.60], ["M9", 136.480, 176.60],
  ["M9", 136.480, 178.60], ["M9", 136.480, 180.60], ["M9", 136.480, 182.60], ["M9", 136.480, 184.60],
  ["M9", 136.480, 186.60], ["M9", 136.480, 188.60], ["M9", 136.480, 190.60], ["M9", 142.080, 174.60],
  ["M9", 142.080, 176.60], ["M9", 142.080, 178.60], ["M9", 142.080, 180.60], ["M9", 142.080, 182.60],
  ["M9", 142.080, 184.60], ["M9", 142.080, 186.60], ["M9", 142.080, 188.60], ["M9", 142.080, 190.60],
  ["M9", 181.280, 174.60], ["M9", 181.280, 176.60], ["M9", 181.280, 178.60], ["M9", 181.280, 180.60],
  ["M9", 181.280, 182.60], ["M9", 181.280, 184.60], ["M9", 181.280, 186.60], ["M9", 181.280, 188.60],
  ["M9", 181.280, 190.60], ["M9", 186.880, 174.60], ["M9", 186.880, 176.60], ["M9", 186.880, 178.60],
  ["M9", 186.880, 180.60], ["M9", 186.880, 182.60], ["M9", 186.880, 184.60], ["M9", 186.880, 186.60],
  ["M9", 186.880, 188.60], ["M9", 186.880, 190.60], ["M9", 231.680, 174.60], ["M9", 231.680, 176.60],
  ["M9", 231.680, 178.60], ["M9", 231.680, 180.60], ["M9", 231.680, 182.60], ["M9", 231.680, 184.60],
  ["M9", 231.680, 186.60], ["M9", 231.680, 188.60], ["M9", 231.680, 190.60], ["M9", 237.280, 174.60],
  ["M9", 237.280, 176.60], ["M9", 237.280, 178.60], ["M9", 237.280, 180.60], ["M9", 237.280, 182.60],
  ["M9", 237.280, 184.60], ["M9", 237.280, 186.60], ["M9", 237.280, 188.60], ["M9", 237.280, 190.60],
  ["M9", 30.080, 224.60], ["M9", 30.080, 226.60], ["M9", 30.080, 228.60], ["M9", 30.080, 230.60],
  ["M9", 30.080, 232.60], ["M9", 30.080, 234.60], ["M9", 30.080, 236.60], ["M9", 30.080, 238.60],
  ["M9", 30.080, 240.60], ["M9", 35.680, 224.60], ["M9", 35.680, 226.60], ["M9", 35.680, 228.60],
  ["M9", 35.680, 230.60], ["M9", 35.680, 232.60], ["M9", 35.680, 234.60], ["M9", 35.680, 236.60],
  ["M9", 35.680, 238.60], ["M9", 35.680, 240.60], ["M9", 41.280, 224.60], ["M9", 41.280, 226.60],
  ["M9", 41.280, 228.60], ["M9", 41.280, 230.60], ["M9", 41.280, 232.60], ["M9", 41.280, 234.60],
  ["M9", 41.280, 236.60], ["M9", 41.280, 238.60], ["M9", 41.280, 240.60], ["M9", 80.480, 224.60],
  ["M9", 80.480, 226.60], ["M9", 80.480, 228.60], ["M9", 80.480, 230.60], ["M9", 80.480, 232.60],
  ["M9", 80.480, 234.60], ["M9", 80.480, 236.60], ["M9", 80.480, 238.60], ["M9", 80.480, 240.60],
  ["M9", 86.080, 224.60], ["M9", 86.080, 226.60], ["M9", 86.080, 228.60], ["M9", 86.080, 230.60],
  ["M9", 86.080, 232.60], ["M9", 86.080, 234.60], ["M9", 86.080, 236.60], ["M9", 86.080, 238.60],
  ["M9", 86.080, 240.60], ["M9", 91.680, 224.60], ["M9", 91.680, 226.60], ["M9", 91.680, 228.60],
  ["M9", 91.680, 230.60], ["M9", 91.680, 232.60], ["M9", 91.680, 234.60], ["M9", 91.680, 236.60],
  ["M9", 91.680, 238.60], ["M9", 91.680, 240.60], ["M9", 130.880, 224.60], ["M9", 130.880, 226.60],
  ["M9", 130.880, 228.60], ["M9", 130.880, 230.60], ["M9", 130.880, 232.60], ["M9", 130.880, 234.60],
  ["M9", 130.880, 236.60], ["M9", 130.880, 238.60], ["M9", 130.880, 240.60], ["M9", 136.480, 224.60],
  ["M9", 136.480, 226.60], ["M9", 136.480, 228.60], ["M9", 136.480, 230.60], ["M9", 136.480, 232.60],
  ["M9", 136.480, 234.60], ["M9", 136.480, 236.60], ["M9", 136.480, 238.60], ["M9", 136.480, 240.60],
  ["M9", 142.080, 224.60], ["M9", 142.080, 226.60], ["M9", 142.080, 228.60], ["M9", 142.080, 230.60],
  ["M9", 142.080, 232.60], ["M9", 142.080, 234.60], ["M9", 142.080, 236.60], ["M9", 142.080, 238.60],
  ["M9", 142.080, 240.60], ["M9", 181.280, 224.60], ["M9", 181.280, 226.60], ["M9", 181.280, 228.60],
  ["M9", 181.280, 230.60], ["M9", 181.280, 232.60], ["M9", 181.280, 234.60], ["M9", 181.280, 236.60],
  ["M9", 181.280, 238.60], ["M9", 181.280, 240.60], ["M9", 186.880, 224.60], ["M9", 186.880, 226.60],
  ["M9", 186.880, 228.60], ["M9", 186.880, 230.60], ["M9", 186.880, 232.60], ["M9", 186.880, 234.60],
  ["M9", 186.880, 236.60], ["M9", 186.880, 238.60], ["M9", 186.880, 240.60], ["M9", 231.680, 224.60],
  ["M9", 231.680, 226.60], ["M9", 231.680, 228.60], ["M9", 231.680, 230.60], ["M9", 231.680, 232.60],
  ["M9", 231.680, 234.60], ["M9", 231.680, 236.60], ["M9", 231.680, 238.60], ["M9", 231.680, 240.60],
  ["M9", 237.280, 224.60], ["M9", 237.280, 226.60], ["M9", 237.280, 228.60], ["M9", 237.280, 230.60],
  ["M9", 237.280, 232.60], ["M9", 237.280, 234.60], ["M9", 237.280, 236.60], ["M9", 237.280, 238.60],
  ["M9", 237.280, 240.60], ["M9", 30.080, 274.60], ["M9", 30.080, 276.60], ["M9", 30.080, 278.60],
  ["M9", 30.080, 280.60], ["M9", 30.080, 282.60], ["M9", 30.080, 284.60], ["M9", 30.080, 286.60],
  ["M9", 30.080, 288.60], ["M9", 30.080, 290.60], ["M9", 35.680, 274.60], ["M9", 35.680, 276.60],
  ["M9", 35.680, 278.60], ["M9", 35.680, 280.60], ["M9", 35.680, 282.60], ["M9", 35.680, 284.60],
  ["M9", 35.680, 286.60], ["M9", 35.680, 288.60], ["M9", 35.680, 290.60], ["M9", 41.280, 274.60],
  ["M9", 41.280, 276.60], ["M9", 41.280, 278.60], ["M9", 41.280, 280.60], ["M9", 41.280, 282.60],
  ["M9", 41.280, 284.60], ["M9", 41.280, 286.60], ["M9", 41.280, 288.60], ["M9", 41.280, 290.60],
  ["M9", 80.480, 274.60], ["M9", 80.480, 276.60], ["M9", 80.480, 278.60], ["M9", 80.480, 280.60],
  ["M9", 80.480, 282.60], ["M9", 80.480, 284.60], ["M9", 80.480, 286.60], ["M9", 80.480, 288.60],
  ["M9", 80.480, 290.60], ["M9", 86.080, 274.60], ["M9", 86.080, 276.60], ["M9", 86.080, 278.60],
  ["M9", 86.080, 280.60], ["M9", 86.080, 282.60], ["M9", 86.080, 284.60], ["M9", 86.080, 286.60],
  ["M9", 86.080, 288.60], ["M9", 86.080, 290.60], ["M9", 91.680, 274.60], ["M9", 91.680, 276.60],
  ["M9", 91.680, 278.60], ["M9", 91.680, 280.60], ["M9", 91.680, 282.60], ["M9", 91.680, 284.60],
  ["M9", 91.680, 286.60], ["M9", 91.680, 288.60], ["M9", 91.680, 290.60], ["M9", 130.880, 274.60],
  ["M9", 130.880, 276.60], ["M9", 130.880, 278.60], ["M9", 130.880, 280.60], ["M9", 130.880, 282.60],
  ["M9", 130.880, 284.60], ["M9", 130.880, 286.60], ["M9", 130.880, 288.60], ["M9", 130.880, 290.60],
  ["M9", 136.480, 274.60], ["M9", 136.480, 276.60], ["M9", 136.480, 278.60], ["M9", 136.480, 280.60],
  ["M9", 136.480, 282.60], ["M9", 136.480, 284.60], ["M9", 136.480, 286.60], ["M9", 136.480, 288.60],
  ["M9", 136.480, 290.60], ["M9", 142.080, 274.60], ["M9", 142.080, 276.60], ["M9", 142.080, 278.60],
  ["M9", 142.080, 280.60], ["M9", 142.080, 282.60], ["M9", 142.080, 284.60], ["M9", 142.080, 286.60],
  ["M9", 142.080, 288.60], ["M9", 142.080, 290.60], ["M9", 181.280, 274.60], ["M9", 181.280, 276.60],
  ["M9", 181.280, 278.60], ["M9", 181.280, 280.60], ["M9", 181.280, 282.60], ["M9", 181.280, 284.60],
  ["M9", 181.280, 286.60], ["M9", 181.280, 288.60], ["M9", 181.280, 290.60], ["M9", 186.880, 274.60],
  ["M9", 186.880, 276.60], ["M9", 186.880, 278.60], ["M9", 186.880, 280.60], ["M9", 186.880, 282.60],
  ["M9", 186.880, 284.60], ["M9", 186.880, 286.60], ["M9", 186.880, 288.60], ["M9", 186.880, 290.60],
  ["M9", 231.680, 274.60], ["M9", 231.680, 276.60], ["M9", 231.680, 278.60], ["M9", 231.680, 280.60],
  ["M9", 231.680, 282.60], ["M9", 231.680, 284.60], ["M9", 231.680, 286.60], ["M9", 231.680, 288.60],
  ["M9", 231.680, 290.60], ["M9", 237.280, 274.60], ["M9", 237.280, 276.60], ["M9", 237.280, 278.60],
  ["M9", 237.280, 280.60], ["M9", 237.280, 282.60], ["M9", 237.280, 284.60], ["M9", 237.280, 286.60],
  ["M9", 237.280, 288.60], ["M9", 237.280, 290.60], ["M9", 30.080, 324.60], ["M9", 30.080, 326.60],
  ["M9", 30.080, 328.60], ["M9", 30.080, 330.60], ["M9", 30.080, 332.60], ["M9", 30.080, 334.60],
  ["M9", 30.080, 336.60], ["M9", 30.080, 338.60], ["M9", 35.680, 324.60], ["M9", 35.680, 326.60],
  ["M9", 35.680, 328.60], ["M9", 35.680, 330.60], ["M9", 35.680, 332.60], ["M9", 35.680, 334.60],
  ["M9", 35.680, 336.60], ["M9", 35.680, 338.60], ["M9", 41.280, 324.60], ["M9", 41.280, 326.60],
  ["M9", 41.280, 328.60], ["M9", 41.280, 330.60], ["M9", 41.280, 332.60], ["M9", 41.280, 334.60],
  ["M9", 41.280, 336.60], ["M9", 41.280, 338.60], ["M9", 80.480, 324.60], ["M9", 80.480, 326.60],
  ["M9", 80.480, 328.60], ["M9", 80.480, 330.60], ["M9", 80.480, 332.60], ["M9", 80.480, 334.60],
  ["M9", 80.480, 336.60], ["M9", 80.480, 338.60], ["M9", 86.080, 324.60], ["M9", 86.080, 326.60],
  ["M9", 86.080, 328.60], ["M9", 86.080, 330.60], ["M9", 86.080, 332.60], ["M9", 86.080, 334.60],
  ["M9", 86.080, 336.60], ["M9", 86.080, 338.60], ["M9", 91.680, 324.60], ["M9", 91.680, 326.60],
  ["M9", 91.680, 328.60], ["M9", 91.680, 330.60], ["M9", 91.680, 332.60], ["M9", 91.680, 334.60],
  ["M9", 91.680, 336.60], ["M9", 91.680, 338.60], ["M9", 130.880, 324.60], ["M9", 130.880, 326.60],
  ["M9", 130.880, 328.60], ["M9", 130.880, 330.60], ["M9", 130.880, 332.60], ["M9", 130.880, 334.60],
  ["M9", 130.880, 336.60], ["M9", 130.880, 338.60], ["M9", 136.480, 324.60], ["M9", 136.480, 326.60],
  ["M9", 136.480, 328.60], ["M9", 136.480, 330.60], ["M9", 136.480, 332.60], ["M9", 136.480, 334.60],
  ["M9", 136.480, 336.60], ["M9", 136.480, 338.60], ["M9", 142.080, 324.60], ["M9", 142.080, 326.60],
  ["M9", 142.080, 328.60], ["M9", 142.080, 330.60], ["M9", 142.080, 332.60], ["M9", 142.080, 334.60],
  ["M9", 142.080, 336.60], ["M9", 142.080, 338.60], ["M9", 181.280, 324.60], ["M9", 181.280, 326.60],
  ["M9", 181.280, 328.60], ["M9", 181.280, 330.60], ["M9", 181.280, 332.60], ["M9", 181.280, 334.60],
  ["M9", 181.280, 336.60], ["M9", 181.280, 338.60], ["M9", 186.880, 324.60], ["M9", 186.880, 326.60],
  ["M9", 186.880, 328.60], ["M9", 186.880, 330.60], ["M9", 186.880, 332.60], ["M9", 186.880, 334.60],
  ["M9", 186.880, 336.60], ["M9", 186.880, 338.60], ["M9", 231.680, 324.60], ["M9", 231.680, 326.60],
  ["M9", 231.680, 328.60], ["M9", 231.680, 330.60], ["M9", 231.680, 332.60], ["M9", 231.680, 334.60],
  ["M9", 231.680, 336.60], ["M9", 231.680, 338.60], ["M9", 237.280, 324.60], ["M9", 237.280, 326.60],
  ["M9", 237.280, 328.60], ["M9", 237.280, 330.60], ["M9", 237.280, 332.60], ["M9", 237.280, 334.60],
  ["M9", 237.280, 336.60], ["M9", 237.280, 338.60],
]

# STRUCTURE
# The spare cells add no finding: their inputs are tied, their open outputs drive nothing, and their flops
# are on the chains (record 24).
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
reason = "static: AM_INTERVAL is written only while CTRL.enable is 0, long before the lanes use it"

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
