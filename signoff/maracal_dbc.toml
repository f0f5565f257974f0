include = "signoff/maracal_dbc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/backend/6_final.odb"
gds = "build/backend/6_final.gds"

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/maracal_dbc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/maracal_dbc_shift.sdc"]

# SHIFT-MODE PORT BUDGETS
# The limits budget the functional ports in func mode only. The shift SDC keeps the same budgets against the 10 ns
# shift clocks, and these entries hold it to them.
[[timing.port]]
name = "cmd_*"
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "bat*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "cpl*"
modes = ["shift"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "ret_*"
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplan; the RTL declares the scan ports and ties scan_out low"

# INPUTS WITHOUT LOADS
[[allow]]
what = "unread_input"
names = ["cmd_type[5]", "cmd_type[6]", "cmd_type[7]"]
reason = "the interface reserves cmd_type[7:5], which the block ignores"

[[allow]]
what = "unread_input"
names = ["reg_wdata[23]", "reg_wdata[31]"]
reason = "no register stores these bits: CREDIT keeps seven bits of each byte and CONFIG only [15:0]"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the test pin is declared for the tester and held at 0 in both modes; no logic of the block reads it"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stage1_q"]
reason = "the core reset is asserted and released through its own two-flop synchroniser on core_clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.stage1_q"]
reason = "the cfg reset is asserted and released through its own two-flop synchroniser on cfg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_q", "u_regs.core_acknowledge_q", "u_regs.core_running_q"]
reason = "request, acknowledge and core-running levels of the four-phase register handshake, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bundle_addr_q", "u_regs.bundle_we_q", "u_regs.bundle_wdata_q"]
reason = "the request bundle is launched with the request level and taken two core_clk edges later, on the synchronised request, and its paths are bounded to one core_clk period"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata_q"]
reason = "the read word is launched with the acknowledge level and taken two cfg_clk edges later, on the synchronised acknowledge, and its paths are bounded to one core_clk period"
