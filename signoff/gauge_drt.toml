include = "signoff/gauge_drt.limits.toml"
design = "design.json"

[files]
synth = "build/gauge_drt/1_synth.v"
odb = "build/gauge_drt/final.odb"
gds = "build/gauge_drt/final.gds"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/gauge_drt.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gauge_drt.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains after placement by the project's own scripts"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "registers are 32-bit words, so APB byte address bits 1 and 0 are ignored; requests name 64-byte lines, so byte address bits 5 to 0 are ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "core reset, asynchronous at its port, synchronized in the core domain"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_apb_reset.stage"]
modes = ["func"]
reason = "APB reset, asynchronous at its port, synchronized in the APB domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_request", "u_regs.core_ack", "u_core_reset.stage[2]"]
reason = "the register handshake's request and acknowledge levels, and the core domain's reset state seen by the APB side"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_request_write", "u_apb.apb_request_address", "u_apb.apb_request_wdata"]
reason = "held with the request from before it rises until the acknowledge is seen, and captured by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata", "u_regs.core_ack_error"]
reason = "held with the acknowledge until the request falls, and captured by the APB side only after the synchronized acknowledge"
