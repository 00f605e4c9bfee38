include = "signoff/kudu_sgw_final.limits.toml"
design = "designs/kudu_sgw_final.json"
# The timing audit visits the block's 1,009 ports one at a time, about six
# seconds each in each mode, so its tools get three times the usual time.
patience = 3

[files]
synth = "build/kudu_sgw_final/synth/kudu_sgw.v"
def = "build/kudu_sgw_final/final.def"
gds = "build/kudu_sgw_final/final.gds"

# FROZEN FROM THE BASE
# The final revision is placed and routed inside the base's outline, with its
# pins and its power-only layers unchanged. Macro places and the M5 to M7
# straps are compared by the project's floorplan check.
[frozen]
start = "build/kudu_sgw_base/final.def"
keep = ["pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]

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

# PORT BITS THAT ARE CONSTANT
[[allow]]
what = "constant_output"
names = [
  "l2_gnt_data[10]", "l2_gnt_data[11]", "l2_gnt_data[12]", "l2_gnt_data[13]", "l2_gnt_data[14]", "l2_gnt_data[15]", "l2_gnt_data[16]", "l2_gnt_data[17]",
  "l2_gnt_data[18]", "l2_gnt_data[19]", "l2_gnt_data[20]", "l2_gnt_data[21]", "l2_gnt_data[22]", "l2_gnt_data[23]", "l2_gnt_data[24]", "l2_gnt_data[25]",
  "l2_gnt_data[26]", "l2_gnt_data[27]", "l2_gnt_data[28]", "l2_gnt_data[29]", "l2_gnt_data[30]", "l2_gnt_data[31]", "l2_snp_data[58]", "l2_snp_data[59]",
  "l2_snp_data[60]", "l2_snp_data[61]", "l2_snp_data[62]", "l2_snp_data[63]", "l2_snp_data[64]", "l2_snp_data[65]", "l2_snp_data[66]", "l2_snp_data[67]",
  "l2_snp_data[68]", "l2_snp_data[69]", "l2_snp_data[70]", "l2_snp_data[71]", "l2_snp_data[72]", "l2_snp_data[73]", "l2_snp_data[74]", "l2_snp_data[75]",
  "l2_snp_data[76]", "l2_snp_data[77]", "l2_snp_data[78]", "l2_snp_data[79]", "l2_snp_data[80]", "l2_snp_data[81]", "l2_snp_data[82]", "l2_snp_data[83]",
  "l2_snp_data[84]", "l2_snp_data[85]", "l2_snp_data[86]", "l2_snp_data[87]", "l2_snp_data[88]", "l2_snp_data[89]", "l2_snp_data[90]", "l2_snp_data[91]",
  "l2_snp_data[92]", "l2_snp_data[93]", "l2_snp_data[94]", "l2_snp_data[95]", "lnk_req_data[60]", "lnk_req_data[61]", "lnk_req_data[62]", "lnk_req_data[63]",
  "lnk_req_data[64]", "lnk_req_data[65]", "lnk_req_data[66]", "lnk_req_data[67]", "lnk_req_data[68]", "lnk_req_data[69]", "lnk_req_data[70]", "lnk_req_data[71]",
  "lnk_req_data[72]", "lnk_req_data[73]", "lnk_req_data[74]", "lnk_req_data[75]", "lnk_req_data[76]", "lnk_req_data[77]", "lnk_req_data[78]", "lnk_req_data[79]",
  "lnk_req_data[80]", "lnk_req_data[81]", "lnk_req_data[82]", "lnk_req_data[83]", "lnk_req_data[84]", "lnk_req_data[85]", "lnk_req_data[86]", "lnk_req_data[87]",
  "lnk_req_data[88]", "lnk_req_data[89]", "lnk_req_data[90]", "lnk_req_data[91]", "lnk_req_data[92]", "lnk_req_data[93]", "lnk_req_data[94]", "lnk_req_data[95]",
  "lnk_rsp_data[16]", "lnk_rsp_data[17]", "lnk_rsp_data[18]", "lnk_rsp_data[19]", "lnk_rsp_data[20]", "lnk_rsp_data[21]", "lnk_rsp_data[22]", "lnk_rsp_data[23]",
  "lnk_rsp_data[24]", "lnk_rsp_data[25]", "lnk_rsp_data[26]", "lnk_rsp_data[27]", "lnk_rsp_data[28]", "lnk_rsp_data[29]", "lnk_rsp_data[30]", "lnk_rsp_data[31]",
]
reason = "message bits outside every field, which the interface sends as 0; their output registers held 0 from reset and synthesis ties the pins low"

[[allow]]
what = "constant_output"
names = [
  "lnk_req_data[53]",
]
reason = "op bit 2 of lnk_req, 0 for each of the three ops"

[[allow]]
what = "constant_output"
names = [
  "lnk_req_data[49]",
]
reason = "upgrade ID bit 5 is bit 5 of the table index, 0 at UPG_DEPTH 32 (the index has room for 48 entries)"

# PORT BITS THAT NOTHING READS
[[allow]]
what = "unread_input"
names = [
  "test_mode",
]
reason = "the clock gates take their test enable from scan_en and every reset is synchronous, so no logic needs a separate test-mode control; the pin stays for the chip's test controller"

[[allow]]
what = "unread_input"
names = [
  "l2_req_data[0]", "l2_req_data[1]", "l2_req_data[2]", "l2_req_data[3]", "lnk_snp_data[0]", "lnk_snp_data[1]", "lnk_snp_data[2]", "lnk_snp_data[3]",
]
reason = "line[3:0] selects the gateway upstream and is rebuilt from the gateway ID register where the gateway sends an address"

[[allow]]
what = "unread_input"
names = [
  "l2_req_data[53]", "l2_req_data[54]", "l2_req_data[55]", "l2_req_data[56]", "l2_req_data[57]", "l2_req_data[58]", "l2_req_data[59]", "l2_req_data[60]",
  "l2_req_data[61]", "l2_req_data[62]", "l2_req_data[63]", "l2_req_data[64]", "l2_req_data[65]", "l2_req_data[66]", "l2_req_data[67]", "l2_req_data[68]",
  "l2_req_data[69]", "l2_req_data[70]", "l2_req_data[71]", "l2_req_data[72]", "l2_req_data[73]", "l2_req_data[74]", "l2_req_data[75]", "l2_req_data[76]",
  "l2_req_data[77]", "l2_req_data[78]", "l2_req_data[79]", "l2_req_data[80]", "l2_req_data[81]", "l2_req_data[82]", "l2_req_data[83]", "l2_req_data[84]",
  "l2_req_data[85]", "l2_req_data[86]", "l2_req_data[87]", "l2_req_data[88]", "l2_req_data[89]", "l2_req_data[90]", "l2_req_data[91]", "l2_req_data[92]",
  "l2_req_data[93]", "l2_req_data[94]", "l2_req_data[95]", "lnk_snp_data[54]", "lnk_snp_data[55]", "lnk_snp_data[56]", "lnk_snp_data[57]", "lnk_snp_data[58]",
  "lnk_snp_data[59]", "lnk_snp_data[60]", "lnk_snp_data[61]", "lnk_snp_data[62]", "lnk_snp_data[63]", "lnk_snp_data[64]", "lnk_snp_data[65]", "lnk_snp_data[66]",
  "lnk_snp_data[67]", "lnk_snp_data[68]", "lnk_snp_data[69]", "lnk_snp_data[70]", "lnk_snp_data[71]", "lnk_snp_data[72]", "lnk_snp_data[73]", "lnk_snp_data[74]",
  "lnk_snp_data[75]", "lnk_snp_data[76]", "lnk_snp_data[77]", "lnk_snp_data[78]", "lnk_snp_data[79]", "lnk_snp_data[80]", "lnk_snp_data[81]", "lnk_snp_data[82]",
  "lnk_snp_data[83]", "lnk_snp_data[84]", "lnk_snp_data[85]", "lnk_snp_data[86]", "lnk_snp_data[87]", "lnk_snp_data[88]", "lnk_snp_data[89]", "lnk_snp_data[90]",
  "lnk_snp_data[91]", "lnk_snp_data[92]", "lnk_snp_data[93]", "lnk_snp_data[94]", "lnk_snp_data[95]", "l2_rsp_data[7]", "l2_rsp_data[8]", "l2_rsp_data[9]",
  "l2_rsp_data[10]", "l2_rsp_data[11]", "l2_rsp_data[12]", "l2_rsp_data[13]", "l2_rsp_data[14]", "l2_rsp_data[15]", "l2_rsp_data[16]", "l2_rsp_data[17]",
  "l2_rsp_data[18]", "l2_rsp_data[19]", "l2_rsp_data[20]", "l2_rsp_data[21]", "l2_rsp_data[22]", "l2_rsp_data[23]", "l2_rsp_data[24]", "l2_rsp_data[25]",
  "l2_rsp_data[26]", "l2_rsp_data[27]", "l2_rsp_data[28]", "l2_rsp_data[29]", "l2_rsp_data[30]", "l2_rsp_data[31]", "lnk_gnt_data[9]", "lnk_gnt_data[10]",
  "lnk_gnt_data[11]", "lnk_gnt_data[12]", "lnk_gnt_data[13]", "lnk_gnt_data[14]", "lnk_gnt_data[15]", "lnk_gnt_data[16]", "lnk_gnt_data[17]", "lnk_gnt_data[18]",
  "lnk_gnt_data[19]", "lnk_gnt_data[20]", "lnk_gnt_data[21]", "lnk_gnt_data[22]", "lnk_gnt_data[23]", "lnk_gnt_data[24]", "lnk_gnt_data[25]", "lnk_gnt_data[26]",
  "lnk_gnt_data[27]", "lnk_gnt_data[28]", "lnk_gnt_data[29]", "lnk_gnt_data[30]", "lnk_gnt_data[31]",
]
reason = "reserved message bits, which the interface says are ignored on receipt"
