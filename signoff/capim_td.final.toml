# The final drop: occupancy-weighted cluster choice, the base with the patches in eco/ applied
# to a copy by make final-src
design = "build/final/src/design.json"

# Both revisions share the frozen outline and pin placement; the final drop is held to the
# routed base's pins, their order and the outline.
[frozen]
start = "build/base/final/capim_td.odb"
keep = ["pins", "pin_order", "outline"]

[[crossing]]
scheme = "qualified"
from = ["u_ctrl.apb_wdata_hold_high"]
to = ["u_ctrl.core_wdata_high"]
reason = "whether bits 31:16 of a write are non-zero, held with the write data while the request is open and loaded in core_clk only once the synchronized request rises"

[[allow]]
what = "unread_input"
names = [
    "apb_paddr[0]", "apb_paddr[1]", "cmd_data[0]", "cmd_data[1]",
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
reason = "APB accesses are word aligned, and bits 63:0 of a draw record are reserved (interface, registers and command link); bits 31:16 of a write are read, since a SPLIT_THRESHOLD write of 2,048 or more sets 2,047 (interface, registers)"
