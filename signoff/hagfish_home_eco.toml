include = ["signoff/hagfish_home_eco.limits.toml", "signoff/hagfish_home.bumps.toml"]
design = "design.json"
patience = 4

[vars]
eco = "build/hagfish_home_eco"
kit = "build/hagfish_home/kit_update/asap7"
frozen = "build/hagfish_home/results/asap7/hagfish_home/base"

[files]
synth = "$eco/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# FROZEN DATABASE
# The ECO may size, buffer and swap, so placement and routing are left to
# scripts/check_eco.tcl, which allows one instance in ten to move.
[frozen]
start = "$frozen/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "kit-update ECO on the frozen routed database"

# UPDATED KIT
# Liberty with the update's dont_use marks and extraction rules with the raised capacitance.
[[corner]]
name = "SS"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_*VT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_*VT_SS_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_*VT_SS_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_SS_nldm_211120.lib.gz"
]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_*VT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_*VT_TT_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_*VT_TT_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_TT_nldm_211120.lib.gz"
]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = [
  "$kit/lib/NLDM/asap7sc7p5t_AO_*VT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_INVBUF_*VT_FF_nldm_220122.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_OA_*VT_FF_nldm_211120.lib.gz",
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_*VT_FF_nldm_220123.lib",
  "$kit/lib/NLDM/asap7sc7p5t_SIMPLE_*VT_FF_nldm_211120.lib.gz"
]
rcx = "$kit/rcx_patterns.rules"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/hagfish_home.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/hagfish_home.sdc"]
vars = { MODE = "shift" }

# PORTS THAT THE LOCKED BUDGETS LEAVE OUT
# home_up and home_drained sit with the directory ports on the west edge and share their budget.
[[timing.port]]
name = ["home_up", "home_drained"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan ports are endpoints in functional mode too; the SDC gives them 40% of the period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clock and reset get the boundary model only. rst_home_n is bounded by set_max_delay.
[[timing.port]]
name = ["clk_home", "rst_home_n"]
modes = ["func"]
input_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# In shift mode every port keeps the boundary model and at least the smallest functional budget.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# CONSTANT AND UNREAD PORT BITS
# Fields that the interface defines as zero, ignored or fixed by the port.
[[allow]]
what = "constant_output"
names = [
  "cpl_data[2]"
]
reason = "completion status bit 2 is 0 in every status code (0, 1, 2, 8, 9, 10)"

[[allow]]
what = "constant_output"
names = [
  "cpl_data[62]", "cpl_data[63]", "dat_out_hdr[60]", "dat_out_hdr[61]",
  "dat_out_hdr[62]", "dat_out_hdr[63]"
]
reason = "zero fields of the completion and the outgoing data header"

[[allow]]
what = "constant_output"
names = [
  "snp_prb*_data[71]", "snp_prb*_data[72]", "snp_prb*_data[73]", "snp_prb*_data[74]",
  "snp_prb*_data[75]", "snp_prb*_data[76]", "snp_prb*_data[77]", "snp_prb*_data[78]",
  "snp_prb*_data[79]", "snp_prb*_data[80]", "snp_prb*_data[81]", "snp_prb*_data[82]",
  "snp_prb*_data[83]", "snp_prb*_data[84]", "snp_prb*_data[85]", "snp_prb*_data[86]",
  "snp_prb*_data[87]", "snp_prb*_data[88]", "snp_prb*_data[89]", "snp_prb*_data[90]",
  "snp_prb*_data[91]", "snp_prb*_data[92]", "snp_prb*_data[93]", "snp_prb*_data[94]",
  "snp_prb*_data[95]"
]
reason = "zero field of the probe"

[[allow]]
what = "constant_output"
names = [
  "snp_prb*_data[69]", "snp_prb*_data[70]"
]
reason = "the target cluster's quadrant bits equal the port's quadrant number"

[[allow]]
what = "unread_input"
names = [
  "req_data[130]", "req_data[131]", "req_data[132]", "req_data[133]", "req_data[134]",
  "req_data[135]", "req_data[136]", "req_data[137]", "req_data[138]", "req_data[139]",
  "req_data[140]", "req_data[141]", "req_data[142]", "req_data[143]", "req_data[144]",
  "req_data[145]", "req_data[146]", "req_data[147]", "req_data[148]", "req_data[149]",
  "req_data[150]", "req_data[151]", "req_data[152]", "req_data[153]", "req_data[154]",
  "req_data[155]", "req_data[156]", "req_data[157]", "req_data[158]", "req_data[159]"
]
reason = "zero field of the request"

[[allow]]
what = "unread_input"
names = [
  "snp_rsp*_data[9]", "snp_rsp*_data[10]", "snp_rsp*_data[11]", "snp_rsp*_data[12]",
  "snp_rsp*_data[13]", "snp_rsp*_data[14]", "snp_rsp*_data[15]", "snp_rsp*_data[16]",
  "snp_rsp*_data[17]", "snp_rsp*_data[18]", "snp_rsp*_data[19]", "snp_rsp*_data[20]",
  "snp_rsp*_data[21]", "snp_rsp*_data[22]", "snp_rsp*_data[23]", "snp_rsp*_data[24]",
  "snp_rsp*_data[25]", "snp_rsp*_data[26]", "snp_rsp*_data[27]", "snp_rsp*_data[28]",
  "snp_rsp*_data[29]", "snp_rsp*_data[30]", "snp_rsp*_data[31]", "snp_rsp*_data[32]",
  "snp_rsp*_data[33]", "snp_rsp*_data[34]", "snp_rsp*_data[35]", "snp_rsp*_data[36]",
  "snp_rsp*_data[37]", "snp_rsp*_data[38]", "snp_rsp*_data[39]", "snp_rsp*_data[40]",
  "snp_rsp*_data[41]", "snp_rsp*_data[42]", "snp_rsp*_data[43]", "snp_rsp*_data[44]",
  "snp_rsp*_data[45]", "snp_rsp*_data[46]", "snp_rsp*_data[47]"
]
reason = "responder cluster and ignored bits of the response"

[[allow]]
what = "unread_input"
names = [
  "dat_in_hdr[1]", "dat_in_hdr[48]", "dat_in_hdr[49]", "dat_in_hdr[50]",
  "dat_in_hdr[51]", "dat_in_hdr[52]", "dat_in_hdr[53]", "dat_in_hdr[54]",
  "dat_in_hdr[55]", "dat_in_hdr[56]", "dat_in_hdr[57]", "dat_in_hdr[58]",
  "dat_in_hdr[59]", "dat_in_hdr[60]", "dat_in_hdr[61]", "dat_in_hdr[62]",
  "dat_in_hdr[63]"
]
reason = "kind bit 1 (kinds are 0 and 1) and the ignored bits of the incoming data header"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"

# REGISTERS THAT SYNTHESIS REPLACES BY A CONSTANT
# Each loads a constant 1 and has no reset, so synthesis ties its output to 1:
# bits 69 and 70 of a probe carry the port's own quadrant number, and bit 0 of
# record group 4 is the record's active bit, which a restart always sets.
[[retimed]]
registers = ["snp_prb1_data[69]", "snp_prb2_data[70]", "snp_prb3_data[69]", "snp_prb3_data[70]", "u_tracker.g_record[4].restart_group[0]"]
reason = "flops that load a constant 1 and have no reset are replaced by the constant in synthesis"

# Reset synchroniser on rst_home_n in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_home_n"]
modes = ["func"]
reason = "asynchronous assertion, released through the two-flop home_reset_sync"

# test_mode bypasses the synchroniser, so the raw reset drives the reset logic directly
[[crossing]]
scheme = "other"
from = ["rst_home_n"]
modes = ["shift"]
reason = "in test_mode the tester drives rst_home_n synchronously and the synchroniser is bypassed"
