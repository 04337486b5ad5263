include = ["signoff/capim_td.limits.toml", "signoff/capim_td.bumps.toml", "signoff/capim_td.$variant.toml"]
name = "capim_td-$variant"
# The timing audit of the routed base ran past 60 minutes in each mode (patience 3), and alone
# on the machine its functional-mode pass had checked 2,035 of 2,827 ports after 63 minutes,
# so every tool gets nine times its default (three hours).
patience = 9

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

[[allow]]
what = "constant_output"
names = [
    "ras_data[0]", "ras_data[1]", "ras_data[2]", "ras_data[3]", "ras_data[4]", "ras_data[5]",
    "ras_data[6]", "ras_data[7]", "ras_data[8]", "ras_data[9]", "ras_data[10]", "ras_data[11]",
    "ras_data[12]", "ras_data[13]", "ras_data[14]", "ras_data[15]", "ras_data[16]", "ras_data[17]",
    "ras_data[18]", "ras_data[64]", "ras_data[65]", "ras_data[66]", "ras_data[67]", "ras_data[68]",
    "ras_data[69]", "ras_data[70]", "ras_data[71]", "ras_data[72]", "ras_data[73]", "ras_data[74]",
    "ras_data[75]", "ras_data[76]", "ras_data[77]", "ras_data[78]", "ras_data[79]", "ras_data[80]",
    "ras_data[81]", "ras_data[82]", "ras_data[128]", "ras_data[129]", "ras_data[130]",
    "ras_data[131]", "ras_data[132]", "ras_data[133]", "ras_data[134]", "ras_data[135]",
    "ras_data[136]", "ras_data[137]", "ras_data[138]", "ras_data[139]", "ras_data[140]",
    "ras_data[141]", "ras_data[142]", "ras_data[143]", "ras_data[144]", "ras_data[145]",
    "ras_data[146]", "ras_data[192]", "ras_data[193]", "ras_data[194]", "ras_data[195]",
    "ras_data[196]", "ras_data[197]", "ras_data[198]", "ras_data[199]", "ras_data[200]",
    "ras_data[201]", "ras_data[202]", "ras_data[203]", "ras_data[204]", "ras_data[205]",
    "ras_data[206]", "ras_data[207]", "ras_data[208]", "ras_data[209]", "ras_data[210]",
]
reason = "bits 18:0 of each 64-bit raster record are reserved and driven low (interface, raster output)"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.apb_request", "u_ctrl.core_acknowledge"]
reason = "request and acknowledge levels of the APB handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_in_reset"]
reason = "the core reset flag, which the APB side sees through a two-flop synchronizer of its own"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.apb_addr_hold", "u_ctrl.apb_write_hold", "u_ctrl.apb_wdata_hold"]
to = ["u_ctrl.core_addr", "u_ctrl.core_write", "u_ctrl.core_wdata"]
reason = "held while the request is open, and loaded in core_clk only once the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.core_rdata_hold", "u_ctrl.core_error_hold"]
to = ["u_ctrl.apb_prdata", "u_ctrl.apb_pslverr"]
reason = "held while the acknowledge is raised, and loaded in apb_clk only once the synchronized acknowledge rises"
