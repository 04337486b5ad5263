include = "signoff/capim_td.limits.toml"
name = "capim_td-$variant"
design = "design.json"

[vars]
variant = "base"

[files]
synth = "build/$variant/synth/capim_td.v"
odb = "build/$variant/final/capim_td.odb"
gds = "build/$variant/final/capim_td.gds"

[[mode]]
name = "func"
sdc = ["constraints/capim_td.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/capim_td.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_en drives the clock gates' test enables and the scan flops' selects"
