include = "signoff/kudu_sgw_base.limits.toml"
design = "designs/kudu_sgw_base.json"

[files]
synth = "build/kudu_sgw_base/synth/kudu_sgw.v"
def = "build/kudu_sgw_base/final.def"
gds = "build/kudu_sgw_base/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["sim/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

# PORTS THAT THE SPECIFICATION'S LIMITS LEAVE OUT
# Clocks, resets and the test-mode pin have no budget, only the common driver.
[[timing.port]]
name = "clk_*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rst_*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"

# Scan data is idle in functional mode; half a core period keeps it constrained.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Functional ports keep their functional budgets while shifting.
[[timing.port]]
name = "lnk_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "l2_*"
modes = ["shift"]
input_ns = [0.0, 0.680]
output_ns = [0.0, 0.625]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func"]
reason = "each reset pin enters two-flop synchronizers, and the synchronized reset is used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_out", "u_reg_port.req_level", "u_reg_file.ack_level"]
reason = "the core reset state, the register request level and the core acknowledge level each enter a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.we", "u_reg_port.addr", "u_reg_port.wdata", "u_reg_file.rdata"]
reason = "write enable, address and write data are held while the synchronized request is high, and read data while the synchronized acknowledge is high"
