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

[[allow]]
what = "unread_input"
names = [
    "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
    "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
    "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
    "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]", "cmd_data[0]", "cmd_data[1]",
    "cmd_data[2]", "cmd_data[3]", "cmd_data[4]", "cmd_data[5]", "cmd_data[6]", "cmd_data[7]",
    "cmd_data[8]", "cmd_data[9]", "cmd_data[10]", "cmd_data[11]", "cmd_data[12]", "cmd_data[13]",
    "cmd_data[14]", "cmd_data[15]", "cmd_data[16]", "cmd_data[17]", "cmd_data[18]", "cmd_data[19]",
    "cmd_data[20]", "cmd_data[21]", "cmd_data[22]", "cmd_data[23]", "cmd_data[24]", "cmd_data[25]",
    "cmd_data[26]", "cmd_data[27]", "cmd_data[28]", "cmd_data[29]", "cmd_data[30]", "cmd_data[31]",
    "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]",
    "cmd_data[38]", "cmd_data[39]", "cmd_data[40]", "cmd_data[41]", "cmd_data[42]", "cmd_data[43]",
    "cmd_data[44]", "cmd_data[45]", "cmd_data[46]", "cmd_data[47]", "cmd_data[48]", "cmd_data[49]",
    "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]",
    "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]",
    "cmd_data[62]", "cmd_data[63]",
]
reason = "APB accesses are word aligned, no register has a writable bit above 15, and bits 63:0 of a draw record are reserved (interface, registers and command link)"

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
