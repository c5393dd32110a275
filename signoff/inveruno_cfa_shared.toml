# Implementation shared by both speed grades' configurations: one netlist,
# one routed database and one GDS, judged at 900 MHz and at 1.0 GHz

[files]
synth = "build/synth/inveruno_cfa.v"
def = "build/flow/final/inveruno_cfa.def"
gds = "build/flow/final/inveruno_cfa.gds"

# Hand-off views, committed and built again by make handoff
[[rebuilt]]
committed = "views/*.lef"
built = "build/handoff/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

[[rebuilt]]
committed = "views/*.sdc"
built = "build/handoff/*.sdc"

# Port budgets of the scan ports in both modes, as the constraints give them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Graded libraries from scripts/grade_liberty.tcl; the aged corners take the
# fresh corner's Liberty and differ only in their derates.
[[corner]]
name = "SS"
lib = ["build/grade/lib/SS/asap7sc7p5t_*.lib"]

[[corner]]
name = "SS_aged"
lib = ["build/grade/lib/SS/asap7sc7p5t_*.lib"]

[[corner]]
name = "FF"
lib = ["build/grade/lib/FF/asap7sc7p5t_*.lib"]

[[corner]]
name = "FF_aged"
lib = ["build/grade/lib/FF/asap7sc7p5t_*.lib"]

[[corner]]
name = "TT"
lib = ["build/grade/lib/TT/asap7sc7p5t_*.lib"]

# SRAM macros, with the project's own models
[[macro]]
name = "fakeram_256x64"
lib = { SS = "build/grade/lib/SS/fakeram_256x64.lib", SS_aged = "build/grade/lib/SS/fakeram_256x64.lib", FF = "build/grade/lib/FF/fakeram_256x64.lib", FF_aged = "build/grade/lib/FF/fakeram_256x64.lib", TT = "build/grade/lib/TT/fakeram_256x64.lib" }
model = ["sim/macros/cfa_sram_fault.sv", "sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
lib = { SS = "build/grade/lib/SS/fakeram7_64x256.lib", SS_aged = "build/grade/lib/SS/fakeram7_64x256.lib", FF = "build/grade/lib/FF/fakeram7_64x256.lib", FF_aged = "build/grade/lib/FF/fakeram7_64x256.lib", TT = "build/grade/lib/TT/fakeram7_64x256.lib" }
model = ["sim/macros/cfa_sram_fault.sv", "sim/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x21"
lib = { SS = "build/grade/lib/SS/fakeram7_64x21.lib", SS_aged = "build/grade/lib/SS/fakeram7_64x21.lib", FF = "build/grade/lib/FF/fakeram7_64x21.lib", FF_aged = "build/grade/lib/FF/fakeram7_64x21.lib", TT = "build/grade/lib/TT/fakeram7_64x21.lib" }
model = ["sim/macros/cfa_sram_fault.sv", "sim/macros/fakeram7_64x21.v"]

# Inputs that the agent does not read
[[allow]]
what = "unread_input"
names = [
  "mesh_req_in_flit[4]", "mesh_req_in_flit[5]", "mesh_req_in_flit[6]",
  "mesh_req_in_flit[7]", "mesh_req_in_flit[8]", "mesh_snp_in_flit[4]",
  "mesh_snp_in_flit[5]", "mesh_snp_in_flit[6]", "mesh_snp_in_flit[7]",
  "mesh_snp_in_flit[8]", "mesh_rsp_in_flit[4]", "mesh_rsp_in_flit[5]",
  "mesh_rsp_in_flit[6]", "mesh_rsp_in_flit[7]", "mesh_rsp_in_flit[8]",
  "mesh_dat_in_flit[4]", "mesh_dat_in_flit[5]", "mesh_dat_in_flit[6]",
  "mesh_dat_in_flit[7]", "mesh_dat_in_flit[8]"
]
reason = "destination agent field of every incoming flit, which only the mesh routes on"

[[allow]]
what = "unread_input"
names = [
  "mesh_req_in_flit[9]", "mesh_req_in_flit[10]", "mesh_req_in_flit[11]",
  "mesh_req_in_flit[12]", "mesh_req_in_flit[13]", "mesh_rsp_in_flit[9]",
  "mesh_rsp_in_flit[10]", "mesh_rsp_in_flit[11]", "mesh_rsp_in_flit[12]",
  "mesh_rsp_in_flit[13]"
]
reason = "source agent field of local requests, which always come from this stop's cluster, and of responses, which are matched by transaction ID"

[[allow]]
what = "unread_input"
names = [
  "mesh_rsp_in_flit[24]", "mesh_rsp_in_flit[25]", "mesh_rsp_in_flit[26]",
  "mesh_rsp_in_flit[27]", "mesh_rsp_in_flit[28]", "mesh_rsp_in_flit[29]",
  "mesh_rsp_in_flit[30]", "mesh_rsp_in_flit[31]", "mesh_rsp_in_flit[32]",
  "mesh_rsp_in_flit[33]", "mesh_rsp_in_flit[34]", "mesh_rsp_in_flit[35]",
  "mesh_rsp_in_flit[36]", "mesh_rsp_in_flit[37]", "mesh_rsp_in_flit[38]",
  "mesh_rsp_in_flit[39]", "mesh_rsp_in_flit[40]", "mesh_rsp_in_flit[41]",
  "mesh_rsp_in_flit[42]", "mesh_rsp_in_flit[43]", "mesh_rsp_in_flit[44]",
  "mesh_rsp_in_flit[45]", "mesh_rsp_in_flit[46]", "mesh_rsp_in_flit[47]",
  "mesh_rsp_in_flit[48]", "mesh_rsp_in_flit[49]", "mesh_rsp_in_flit[50]",
  "mesh_rsp_in_flit[51]", "mesh_rsp_in_flit[52]", "mesh_rsp_in_flit[53]",
  "mesh_rsp_in_flit[54]", "mesh_rsp_in_flit[55]", "mesh_rsp_in_flit[56]",
  "mesh_rsp_in_flit[57]", "mesh_rsp_in_flit[58]", "mesh_rsp_in_flit[59]",
  "mesh_rsp_in_flit[60]", "mesh_rsp_in_flit[61]", "mesh_rsp_in_flit[62]",
  "mesh_rsp_in_flit[63]"
]
reason = "line address of responses, which are matched by transaction ID"

[[allow]]
what = "unread_input"
names = [
  "mesh_req_in_flit[64]", "mesh_req_in_flit[65]", "mesh_req_in_flit[66]",
  "mesh_req_in_flit[67]", "mesh_req_in_flit[68]", "mesh_req_in_flit[69]",
  "mesh_req_in_flit[70]", "mesh_req_in_flit[71]", "mesh_req_in_flit[72]",
  "mesh_req_in_flit[73]", "mesh_req_in_flit[74]", "mesh_req_in_flit[75]",
  "mesh_req_in_flit[76]", "mesh_req_in_flit[77]", "mesh_req_in_flit[78]",
  "mesh_req_in_flit[79]", "mesh_req_in_flit[80]", "mesh_req_in_flit[81]",
  "mesh_req_in_flit[82]", "mesh_req_in_flit[83]", "mesh_req_in_flit[84]",
  "mesh_req_in_flit[85]", "mesh_req_in_flit[86]", "mesh_req_in_flit[87]",
  "mesh_req_in_flit[88]", "mesh_req_in_flit[89]", "mesh_req_in_flit[90]",
  "mesh_req_in_flit[91]", "mesh_req_in_flit[92]", "mesh_req_in_flit[93]",
  "mesh_req_in_flit[94]", "mesh_req_in_flit[95]", "mesh_req_in_flit[96]",
  "mesh_req_in_flit[97]", "mesh_req_in_flit[98]", "mesh_req_in_flit[99]",
  "mesh_req_in_flit[100]", "mesh_req_in_flit[101]", "mesh_req_in_flit[102]",
  "mesh_req_in_flit[103]", "mesh_req_in_flit[104]", "mesh_req_in_flit[105]",
  "mesh_req_in_flit[106]", "mesh_req_in_flit[107]", "mesh_req_in_flit[108]",
  "mesh_req_in_flit[109]", "mesh_req_in_flit[110]", "mesh_req_in_flit[111]",
  "mesh_req_in_flit[112]", "mesh_req_in_flit[113]", "mesh_req_in_flit[114]",
  "mesh_req_in_flit[115]", "mesh_req_in_flit[116]", "mesh_req_in_flit[117]",
  "mesh_req_in_flit[118]", "mesh_req_in_flit[119]", "mesh_req_in_flit[120]",
  "mesh_req_in_flit[121]", "mesh_req_in_flit[122]", "mesh_req_in_flit[123]",
  "mesh_req_in_flit[124]", "mesh_req_in_flit[125]", "mesh_req_in_flit[126]",
  "mesh_req_in_flit[127]", "mesh_snp_in_flit[79]", "mesh_snp_in_flit[80]",
  "mesh_snp_in_flit[81]", "mesh_snp_in_flit[82]", "mesh_snp_in_flit[83]",
  "mesh_snp_in_flit[84]", "mesh_snp_in_flit[85]", "mesh_snp_in_flit[86]",
  "mesh_snp_in_flit[87]", "mesh_snp_in_flit[88]", "mesh_snp_in_flit[89]",
  "mesh_snp_in_flit[90]", "mesh_snp_in_flit[91]", "mesh_snp_in_flit[92]",
  "mesh_snp_in_flit[93]", "mesh_snp_in_flit[94]", "mesh_snp_in_flit[95]",
  "mesh_snp_in_flit[96]", "mesh_snp_in_flit[97]", "mesh_snp_in_flit[98]",
  "mesh_snp_in_flit[99]", "mesh_snp_in_flit[100]", "mesh_snp_in_flit[101]",
  "mesh_snp_in_flit[102]", "mesh_snp_in_flit[103]", "mesh_snp_in_flit[104]",
  "mesh_snp_in_flit[105]", "mesh_snp_in_flit[106]", "mesh_snp_in_flit[107]",
  "mesh_snp_in_flit[108]", "mesh_snp_in_flit[109]", "mesh_snp_in_flit[110]",
  "mesh_snp_in_flit[111]", "mesh_snp_in_flit[112]", "mesh_snp_in_flit[113]",
  "mesh_snp_in_flit[114]", "mesh_snp_in_flit[115]", "mesh_snp_in_flit[116]",
  "mesh_snp_in_flit[117]", "mesh_snp_in_flit[118]", "mesh_snp_in_flit[119]",
  "mesh_snp_in_flit[120]", "mesh_snp_in_flit[121]", "mesh_snp_in_flit[122]",
  "mesh_snp_in_flit[123]", "mesh_snp_in_flit[124]", "mesh_snp_in_flit[125]",
  "mesh_snp_in_flit[126]", "mesh_snp_in_flit[127]", "mesh_dat_in_flit[27]",
  "mesh_dat_in_flit[28]", "mesh_dat_in_flit[29]", "mesh_dat_in_flit[30]",
  "mesh_dat_in_flit[31]", "mesh_dat_in_flit[32]", "mesh_dat_in_flit[33]",
  "mesh_dat_in_flit[34]", "mesh_dat_in_flit[35]", "mesh_dat_in_flit[36]",
  "mesh_dat_in_flit[37]", "mesh_dat_in_flit[38]", "mesh_dat_in_flit[39]",
  "mesh_dat_in_flit[40]", "mesh_dat_in_flit[41]", "mesh_dat_in_flit[42]",
  "mesh_dat_in_flit[43]", "mesh_dat_in_flit[44]", "mesh_dat_in_flit[45]",
  "mesh_dat_in_flit[46]", "mesh_dat_in_flit[47]", "mesh_dat_in_flit[48]",
  "mesh_dat_in_flit[49]", "mesh_dat_in_flit[50]", "mesh_dat_in_flit[51]",
  "mesh_dat_in_flit[52]", "mesh_dat_in_flit[53]", "mesh_dat_in_flit[54]",
  "mesh_dat_in_flit[55]", "mesh_dat_in_flit[56]", "mesh_dat_in_flit[57]",
  "mesh_dat_in_flit[58]", "mesh_dat_in_flit[59]", "mesh_dat_in_flit[60]",
  "mesh_dat_in_flit[61]", "mesh_dat_in_flit[62]", "mesh_dat_in_flit[63]"
]
reason = "flit bits that the interface specification defines as zero on these channels"

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]",
  "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
  "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]",
  "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]",
  "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"
]
reason = "no register has a writable bit above bit 11"

# Crossings
[[crossing]]
scheme = "reset"
from = ["mesh_rst_n", "mesh_cold_rst_n", "reg_rst_n"]
reason = "asynchronous reset pins, each released through two-flop reset synchronizers, which hold their resets released in test mode; mesh_rst_n has one on each clock, so that the register port sees the mesh reset as soon as it asserts"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.port_req*", "u_regs.mesh_ack*"]
reason = "register-port request and acknowledge levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.port_write*", "u_reg_port.port_addr*", "u_reg_port.port_wdata*", "u_regs.mesh_error*", "u_regs.mesh_rdata*"]
reason = "access and result words, held stable while the synchronized request or acknowledge level is high"

# Scan, stitched in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis"
