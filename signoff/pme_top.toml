include = ["signoff/pme_top.limits.toml", "signoff/pme_top.bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/pme_top/synth/pme_top.v"
def = "build/pme_top/final.def"
gds = "build/pme_top/final.gds"

[[macro]]
name = "pme_slice"
lef = "build/pme_slice/views/pme_slice.lef"
gds = "build/pme_slice/final.gds"
lib = { slow = "build/pme_slice/views/pme_slice_slow.lib", typical = "build/pme_slice/views/pme_slice_typical.lib", fast = "build/pme_slice/views/pme_slice_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[mode]]
name = "func"
sdc = ["constraints/pme_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pme_top.sdc"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_reset_sync.u_sync_core.sync_stage1*", "u_reset_sync.u_sync_apb.sync_stage1*"]
reason = "both resets are asynchronous at the pin, and each reaches only its own domain's synchronizer, behind which every register of that domain is reset; presetn also gates apb_pready, which ends at a port and no register: presetn is the APB bus reset and resets the master too, which ignores apb_pready while presetn is low, and the gate holds apb_pready low from the start of the reset, before the register file's synchronized reset arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.request", "u_apb_regs.status_ack"]
reason = "the request of a core command and the acknowledge of a status word, both four-phase, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack_taken", "u_apb_regs.ack_refused", "u_apb_regs.status_request", "u_reset_sync.regs_reset"]
reason = "the core's answer to a command, its status request and its reset state, into pclk"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.held_target", "u_apb_regs.held_value"]
reason = "the command word is held from before its request rises until the answer returns, and the core takes it under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.status_held"]
reason = "the status word is held while its request is high, and the register file takes it under the synchronized request"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "the core-command registers hold three bits at most (CTRL bit 0, SIZE bits 2 to 0, CMD bit 0), so the write data above bit 2 is ignored, as the register map gives"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice_*.scan_in"]
modes = ["func"]
reason = "scan data into the slices' chains is dead in function, where scan_en holds every scan flop on its functional input; shift mode times these pins against the 10 ns clocks"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan ports stand in the RTL with their outputs tied low, and the chains are stitched in layout"

[[timing.port]]
name = "gin_*"
modes = ["shift"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "pout_*"
modes = ["shift"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 3.3]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 3.3]
load_ff = 2.0

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 3.3]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "scan_mode"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "pclk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "presetn"
driver = "BUFx4_ASAP7_75t_L"
