include = "signoff/eqs.limits.toml"
design = "design.json"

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

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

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
reason = "core acknowledge level, held until the request falls, synchronized into the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb.req_addr", "u_apb.req_write", "u_apb.req_wdata", "u_apb.req_strb"]
reason = "held while the request level is high; read only after the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.ack_rdata", "u_regs.ack_err"]
reason = "held while the acknowledge level is high; read only after the synchronized acknowledge is seen"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "protection attributes carry no meaning for this slave; every access is allowed"

# Scan ports have no function in func, where scan_en is held at 0. They still
# carry a small budget, so the first flip-flop of each chain and each scan
# output stay timed in that mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
