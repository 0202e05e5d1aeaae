include = "signoff/eqs.limits.toml"
design = "design.json"
# The audit of func at SS (sdc, exceptions, constrained, clocks) searches
# from every port bit twice. In R09 the first pass took about 140 minutes,
# so the whole audit needs about five hours.
patience = 6

[files]
synth = "build/synth/eqs_top.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eqs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eqs_shift.sdc"]

# The layout is made with the flow's own copies of the memories' views, whose
# M4 supply bars stand 24 nm further back from the pins (flow/setup.tcl,
# MACRO VIEWS); pins, size and obstructions are the kit's.
[[macro]]
name = "fakeram_256x128"
lef = "build/pnr/fakeram_256x128.lef"

[[macro]]
name = "fakeram7_256x32"
lef = "build/pnr/fakeram7_256x32.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset, synchronized by two flip-flops in the clk domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "asynchronous APB reset, synchronized by two flip-flops in the pclk domain"

[power]
workload = "test=workload"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req"]
reason = "APB request level, held until the acknowledge is seen, synchronized into the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack"]
reason = "core acknowledge level, held until the request falls and kept through a core reset, synchronized into the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata", "u_apb.req_strb"]
reason = "held while the request level is high; read only after the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_err"]
reason = "held while the acknowledge level is high, which a core reset does not end (only the falling request drops it); read only after the synchronized acknowledge is seen"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "protection attributes carry no meaning for this slave; every access is allowed"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register has a field above bit 15; the interface note's register map has unused bits read 0 and writes to them ignored"

[[allow]]
what = "unread_input"
names = ["in_sb[30]", "in_sb[31]", "in_sb[32]", "in_sb[33]", "in_sb[34]", "in_sb[35]", "in_sb[36]", "in_sb[37]", "in_sb[38]", "in_sb[39]", "in_sb[40]", "in_sb[41]", "in_sb[42]", "in_sb[43]", "in_sb[44]", "in_sb[45]", "in_sb[46]", "in_sb[47]", "in_sb[48]", "in_sb[49]", "in_sb[50]", "in_sb[51]", "in_sb[52]", "in_sb[53]", "in_sb[54]", "in_sb[55]", "in_sb[56]", "in_sb[57]", "in_sb[58]", "in_sb[59]", "in_sb[60]", "in_sb[61]", "in_sb[62]", "in_sb[63]"]
reason = "ingress sideband bits 63:30 are ignored by the interface note's sideband format"

# Scan ports have no function in func, where scan_en is held at 0. They still
# carry a small budget, so the first flip-flop of each chain and each scan
# output stay timed in that mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

# Hand-off views, committed by make views-update and rebuilt by make views.
[[rebuilt]]
committed = "views/eqs_top.lef"
built = "build/views/eqs_top.lef"

[[rebuilt]]
committed = "views/eqs_top_*.lib"
built = "build/views/eqs_top_*.lib"

[[rebuilt]]
committed = "views/eqs_top_pins.*"
built = "build/views/eqs_top_pins.*"

[[rebuilt]]
committed = "doc/pin_order.rst"
built = "build/views/pin_order.rst"
