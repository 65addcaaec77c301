# Hollandite-INV sign-off, release 1.2: the block rebuilt from its sources with ECO 1 in the RTL and the scan stitching
include = ["signoff/hollandite_inv.limits.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/hollandite_inv.synth.v"
odb = "build/flow/final/hollandite_inv.odb"
gds = "build/flow/final/hollandite_inv.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*"]
stage = "layout"
reason = "scan chains are stitched by placement after global placement and end in an AND2 with scan_en; with scan_en low each scan_out gate gives 0, as the RTL does"

# The project's own goals for release 1.2, against release 1.0's sign-off figures (runs/signoff.csv of 65d20d7)
# Cell area with the spare cells, under 1.0's 12,504.9 um2
[[goal]]
figure = "cell_area_um2"
max = 12504.9

# Power at the sign-off workload, under 1.0's 142.66 mW
[[goal]]
figure = "power_mw"
max = 142.66

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# Memories: the kit's fakeregfile models have other ports and fakeram7_64x256 ships none
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macro_models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macro_models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macro_models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.v"]

[power]
workload = "test=workload"

# Fixed and reserved packet fields
[[allow]]
what = "constant_output"
names = ["cpl_out_data[0]", "cpl_out_data[1]", "cpl_out_data[2]", "cpl_out_data[3]", "cpl_out_data[4]",
  "cpl_out_data[5]", "cpl_out_data[6]", "cpl_out_data[7]", "cpl_out_data[8]", "cpl_out_data[9]",
  "cpl_out_data[10]", "cpl_out_data[11]", "cpl_out_data[12]", "cpl_out_data[13]", "cpl_out_data[14]",
  "cpl_out_data[15]", "cpl_out_data[64]", "cpl_out_data[65]", "cpl_out_data[66]", "cpl_out_data[67]",
  "cpl_out_data[68]", "cpl_out_data[69]", "cpl_out_data[70]", "cpl_out_data[71]", "cpl_out_data[72]",
  "cpl_out_data[73]", "cpl_out_data[74]", "cpl_out_data[75]", "cpl_out_data[76]", "cpl_out_data[77]",
  "cpl_out_data[78]", "cpl_out_data[79]", "cpl_out_data[97]", "cpl_out_data[98]", "cpl_out_data[99]",
  "cpl_out_data[100]", "cpl_out_data[101]", "cpl_out_data[102]", "cpl_out_data[103]", "cpl_out_data[104]",
  "cpl_out_data[105]", "cpl_out_data[106]", "cpl_out_data[107]", "cpl_out_data[108]", "cpl_out_data[109]",
  "cpl_out_data[110]", "cpl_out_data[111]", "cpl_out_data[112]", "cpl_out_data[113]", "cpl_out_data[114]",
  "cpl_out_data[115]", "cpl_out_data[116]", "cpl_out_data[117]", "cpl_out_data[118]", "cpl_out_data[119]",
  "cpl_out_data[120]", "cpl_out_data[121]", "cpl_out_data[122]", "cpl_out_data[123]", "cpl_out_data[124]",
  "cpl_out_data[125]", "cpl_out_data[126]", "cpl_out_data[127]"]
reason = "Completion to the host: the format and type byte and message code are fixed (8'h32, 8'h02), CC is always 1 with bits [79:67] zero, and bits [127:97] are zero (Hollandite-INV Interface, Packet formats)."

[[allow]]
what = "constant_output"
names = ["inv_out_data[0]", "inv_out_data[1]", "inv_out_data[2]", "inv_out_data[3]", "inv_out_data[4]",
  "inv_out_data[5]", "inv_out_data[6]", "inv_out_data[7]", "inv_out_data[8]", "inv_out_data[9]",
  "inv_out_data[10]", "inv_out_data[11]", "inv_out_data[12]", "inv_out_data[13]", "inv_out_data[14]",
  "inv_out_data[15]", "inv_out_data[37]", "inv_out_data[38]", "inv_out_data[39]", "inv_out_data[40]",
  "inv_out_data[41]", "inv_out_data[42]", "inv_out_data[43]", "inv_out_data[44]", "inv_out_data[45]",
  "inv_out_data[46]", "inv_out_data[47]", "inv_out_data[48]", "inv_out_data[49]", "inv_out_data[50]",
  "inv_out_data[51]", "inv_out_data[52]", "inv_out_data[53]", "inv_out_data[54]", "inv_out_data[55]",
  "inv_out_data[56]", "inv_out_data[57]", "inv_out_data[58]", "inv_out_data[59]", "inv_out_data[60]",
  "inv_out_data[61]", "inv_out_data[62]", "inv_out_data[63]", "inv_out_data[80]", "inv_out_data[81]",
  "inv_out_data[82]", "inv_out_data[83]", "inv_out_data[84]", "inv_out_data[85]", "inv_out_data[86]",
  "inv_out_data[87]", "inv_out_data[88]", "inv_out_data[89]", "inv_out_data[90]", "inv_out_data[91]",
  "inv_out_data[92]", "inv_out_data[93]", "inv_out_data[94]", "inv_out_data[95]", "inv_out_data[96]",
  "inv_out_data[97]", "inv_out_data[98]", "inv_out_data[99]", "inv_out_data[100]", "inv_out_data[101]",
  "inv_out_data[102]", "inv_out_data[103]", "inv_out_data[104]", "inv_out_data[105]", "inv_out_data[106]",
  "inv_out_data[107]", "inv_out_data[108]", "inv_out_data[109]", "inv_out_data[110]", "inv_out_data[111]",
  "inv_out_data[112]", "inv_out_data[113]", "inv_out_data[114]", "inv_out_data[115]", "inv_out_data[116]",
  "inv_out_data[117]", "inv_out_data[118]", "inv_out_data[119]", "inv_out_data[120]", "inv_out_data[121]",
  "inv_out_data[122]", "inv_out_data[123]", "inv_out_data[124]", "inv_out_data[125]", "inv_out_data[126]",
  "inv_out_data[127]", "inv_out_data[129]", "inv_out_data[130]", "inv_out_data[131]", "inv_out_data[132]",
  "inv_out_data[133]", "inv_out_data[134]", "inv_out_data[135]", "inv_out_data[136]", "inv_out_data[137]",
  "inv_out_data[138]", "inv_out_data[192]", "inv_out_data[193]", "inv_out_data[194]", "inv_out_data[195]",
  "inv_out_data[196]", "inv_out_data[197]", "inv_out_data[198]", "inv_out_data[199]", "inv_out_data[200]",
  "inv_out_data[201]", "inv_out_data[202]", "inv_out_data[203]", "inv_out_data[204]", "inv_out_data[205]",
  "inv_out_data[206]", "inv_out_data[207]", "inv_out_data[208]", "inv_out_data[209]", "inv_out_data[210]",
  "inv_out_data[211]", "inv_out_data[212]", "inv_out_data[213]", "inv_out_data[214]", "inv_out_data[215]",
  "inv_out_data[216]", "inv_out_data[217]", "inv_out_data[218]", "inv_out_data[219]", "inv_out_data[220]",
  "inv_out_data[221]", "inv_out_data[222]", "inv_out_data[223]", "inv_out_data[246]", "inv_out_data[247]",
  "inv_out_data[248]", "inv_out_data[249]", "inv_out_data[250]", "inv_out_data[251]", "inv_out_data[252]",
  "inv_out_data[253]", "inv_out_data[254]"]
reason = "Invalidate Request to a downstream port: only well-formed requests (8'h72, 8'h01) are forwarded, so the format and type byte and message code are fixed, and the reserved fields are driven to zero (Hollandite-INV Interface, Packet formats)."

[[allow]]
what = "unread_input"
names = ["cpl_in_data[16]", "cpl_in_data[17]", "cpl_in_data[18]", "cpl_in_data[19]", "cpl_in_data[20]",
  "cpl_in_data[21]", "cpl_in_data[22]", "cpl_in_data[23]", "cpl_in_data[24]", "cpl_in_data[25]",
  "cpl_in_data[26]", "cpl_in_data[27]", "cpl_in_data[28]", "cpl_in_data[29]", "cpl_in_data[30]",
  "cpl_in_data[31]", "cpl_in_data[67]", "cpl_in_data[68]", "cpl_in_data[69]", "cpl_in_data[70]",
  "cpl_in_data[71]", "cpl_in_data[72]", "cpl_in_data[73]", "cpl_in_data[74]", "cpl_in_data[75]",
  "cpl_in_data[76]", "cpl_in_data[77]", "cpl_in_data[78]", "cpl_in_data[79]", "cpl_in_data[80]",
  "cpl_in_data[81]", "cpl_in_data[82]", "cpl_in_data[83]", "cpl_in_data[84]", "cpl_in_data[85]",
  "cpl_in_data[86]", "cpl_in_data[87]", "cpl_in_data[88]", "cpl_in_data[89]", "cpl_in_data[90]",
  "cpl_in_data[91]", "cpl_in_data[92]", "cpl_in_data[93]", "cpl_in_data[94]", "cpl_in_data[95]",
  "cpl_in_data[96]", "cpl_in_data[97]", "cpl_in_data[98]", "cpl_in_data[99]", "cpl_in_data[100]",
  "cpl_in_data[101]", "cpl_in_data[102]", "cpl_in_data[103]", "cpl_in_data[104]", "cpl_in_data[105]",
  "cpl_in_data[106]", "cpl_in_data[107]", "cpl_in_data[108]", "cpl_in_data[109]", "cpl_in_data[110]",
  "cpl_in_data[111]", "cpl_in_data[112]", "cpl_in_data[113]", "cpl_in_data[114]", "cpl_in_data[115]",
  "cpl_in_data[116]", "cpl_in_data[117]", "cpl_in_data[118]", "cpl_in_data[119]", "cpl_in_data[120]",
  "cpl_in_data[121]", "cpl_in_data[122]", "cpl_in_data[123]", "cpl_in_data[124]", "cpl_in_data[125]",
  "cpl_in_data[126]", "cpl_in_data[127]", "cpl_in_data[133]", "cpl_in_data[134]", "cpl_in_data[135]",
  "cpl_in_data[136]", "cpl_in_data[137]", "cpl_in_data[138]", "cpl_in_data[139]", "cpl_in_data[140]",
  "cpl_in_data[141]", "cpl_in_data[142]", "cpl_in_data[143]", "cpl_in_data[156]", "cpl_in_data[157]",
  "cpl_in_data[158]", "cpl_in_data[159]", "cpl_in_data[160]", "cpl_in_data[161]", "cpl_in_data[162]",
  "cpl_in_data[163]", "cpl_in_data[164]", "cpl_in_data[165]", "cpl_in_data[166]", "cpl_in_data[167]",
  "cpl_in_data[168]", "cpl_in_data[169]", "cpl_in_data[170]", "cpl_in_data[171]", "cpl_in_data[172]",
  "cpl_in_data[173]", "cpl_in_data[174]", "cpl_in_data[175]", "cpl_in_data[176]", "cpl_in_data[177]",
  "cpl_in_data[178]", "cpl_in_data[179]", "cpl_in_data[180]", "cpl_in_data[181]", "cpl_in_data[182]",
  "cpl_in_data[183]", "cpl_in_data[184]", "cpl_in_data[185]", "cpl_in_data[186]", "cpl_in_data[187]",
  "cpl_in_data[188]", "cpl_in_data[189]", "cpl_in_data[190]", "cpl_in_data[191]", "cpl_in_data[192]",
  "cpl_in_data[193]", "cpl_in_data[194]", "cpl_in_data[195]", "cpl_in_data[196]", "cpl_in_data[197]",
  "cpl_in_data[198]", "cpl_in_data[199]", "cpl_in_data[200]", "cpl_in_data[201]", "cpl_in_data[202]",
  "cpl_in_data[203]", "cpl_in_data[204]", "cpl_in_data[205]", "cpl_in_data[206]", "cpl_in_data[207]",
  "cpl_in_data[208]", "cpl_in_data[209]", "cpl_in_data[210]", "cpl_in_data[211]", "cpl_in_data[212]",
  "cpl_in_data[213]", "cpl_in_data[214]", "cpl_in_data[215]", "cpl_in_data[216]", "cpl_in_data[217]",
  "cpl_in_data[218]", "cpl_in_data[219]", "cpl_in_data[220]", "cpl_in_data[221]", "cpl_in_data[222]",
  "cpl_in_data[223]", "cpl_in_data[224]", "cpl_in_data[225]", "cpl_in_data[226]", "cpl_in_data[227]",
  "cpl_in_data[228]", "cpl_in_data[229]", "cpl_in_data[230]", "cpl_in_data[231]", "cpl_in_data[232]",
  "cpl_in_data[233]", "cpl_in_data[234]", "cpl_in_data[235]", "cpl_in_data[236]", "cpl_in_data[237]",
  "cpl_in_data[238]", "cpl_in_data[239]", "cpl_in_data[240]", "cpl_in_data[241]", "cpl_in_data[242]",
  "cpl_in_data[243]", "cpl_in_data[244]", "cpl_in_data[245]", "cpl_in_data[246]", "cpl_in_data[247]",
  "cpl_in_data[248]", "cpl_in_data[249]", "cpl_in_data[250]", "cpl_in_data[251]", "cpl_in_data[252]",
  "cpl_in_data[253]", "cpl_in_data[254]", "cpl_in_data[255]"]
reason = "Invalidate Completion: the answering function's requester ID is ignored and the reserved fields are not read (Hollandite-INV Interface, Packet formats)."

[[allow]]
what = "unread_input"
names = ["req_in_data[37]", "req_in_data[38]", "req_in_data[39]", "req_in_data[40]", "req_in_data[41]",
  "req_in_data[42]", "req_in_data[43]", "req_in_data[44]", "req_in_data[45]", "req_in_data[46]",
  "req_in_data[47]", "req_in_data[48]", "req_in_data[49]", "req_in_data[50]", "req_in_data[51]",
  "req_in_data[52]", "req_in_data[53]", "req_in_data[54]", "req_in_data[55]", "req_in_data[56]",
  "req_in_data[57]", "req_in_data[58]", "req_in_data[59]", "req_in_data[60]", "req_in_data[61]",
  "req_in_data[62]", "req_in_data[63]", "req_in_data[80]", "req_in_data[81]", "req_in_data[82]",
  "req_in_data[83]", "req_in_data[84]", "req_in_data[85]", "req_in_data[86]", "req_in_data[87]",
  "req_in_data[88]", "req_in_data[89]", "req_in_data[90]", "req_in_data[91]", "req_in_data[92]",
  "req_in_data[93]", "req_in_data[94]", "req_in_data[95]", "req_in_data[96]", "req_in_data[97]",
  "req_in_data[98]", "req_in_data[99]", "req_in_data[100]", "req_in_data[101]", "req_in_data[102]",
  "req_in_data[103]", "req_in_data[104]", "req_in_data[105]", "req_in_data[106]", "req_in_data[107]",
  "req_in_data[108]", "req_in_data[109]", "req_in_data[110]", "req_in_data[111]", "req_in_data[112]",
  "req_in_data[113]", "req_in_data[114]", "req_in_data[115]", "req_in_data[116]", "req_in_data[117]",
  "req_in_data[118]", "req_in_data[119]", "req_in_data[120]", "req_in_data[121]", "req_in_data[122]",
  "req_in_data[123]", "req_in_data[124]", "req_in_data[125]", "req_in_data[126]", "req_in_data[127]",
  "req_in_data[129]", "req_in_data[130]", "req_in_data[131]", "req_in_data[132]", "req_in_data[133]",
  "req_in_data[134]", "req_in_data[135]", "req_in_data[136]", "req_in_data[137]", "req_in_data[138]",
  "req_in_data[192]", "req_in_data[193]", "req_in_data[194]", "req_in_data[195]", "req_in_data[196]",
  "req_in_data[197]", "req_in_data[198]", "req_in_data[199]", "req_in_data[200]", "req_in_data[201]",
  "req_in_data[202]", "req_in_data[203]", "req_in_data[204]", "req_in_data[205]", "req_in_data[206]",
  "req_in_data[207]", "req_in_data[208]", "req_in_data[209]", "req_in_data[210]", "req_in_data[211]",
  "req_in_data[212]", "req_in_data[213]", "req_in_data[214]", "req_in_data[215]", "req_in_data[216]",
  "req_in_data[217]", "req_in_data[218]", "req_in_data[219]", "req_in_data[220]", "req_in_data[221]",
  "req_in_data[222]", "req_in_data[223]", "req_in_data[246]", "req_in_data[247]", "req_in_data[248]",
  "req_in_data[249]", "req_in_data[250]", "req_in_data[251]", "req_in_data[252]", "req_in_data[253]",
  "req_in_data[254]"]
reason = "Host Invalidate Request: the reserved fields are not read (Hollandite-INV Interface, Packet formats)."
# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.gray_count", "u_timebase.gray_binary[15]"]
reason = "16-bit Gray count of the timebase into core_clk, two stages a bit; synthesis merges the top Gray bit with the equal top bit of the binary count"

[[crossing]]
scheme = "synchroniser"
from = ["ring_access_req", "ring_access_ack"]
reason = "register access handshake between ring_clk and core_clk; each side holds its level until the other side's answer returns"

[[crossing]]
scheme = "synchroniser"
from = ["core_in_reset", "u_timebase.tb_reset_status"]
reason = "reset status of the core into ring_clk and of the timebase into core_clk, levels that last many cycles"

[[crossing]]
scheme = "qualified"
from = ["ring_access_addr", "ring_access_wdata", "ring_access_write"]
reason = "ring access address, data and direction, held on ring_clk from the request until the acknowledge; core_clk takes them once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["ring_access_rdata"]
reason = "read data, held on core_clk from the acknowledge until the request falls; ring_clk takes it once the synchronized acknowledge is seen"

# The reset pins cross in shift mode too, since scan_en is left free there and the synchronizers' D paths are timed
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.reset_sync_stage1"]
modes = ["func", "shift"]
reason = "asynchronous core reset pin into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.reset_sync_stage1"]
modes = ["func", "shift"]
reason = "asynchronous ring reset pin into its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["tb_rst_n"]
to = ["u_tb_rst_sync.reset_sync_stage1"]
modes = ["func", "shift"]
reason = "asynchronous timebase reset pin into its two-stage synchronizer"
