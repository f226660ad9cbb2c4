include = "signoff/tcu_order.limits.toml"
design = "designs/tcu_order.json"

[vars]
build = "build"

[files]
synth = "$build/tcu_order/synth/synth.v"
odb = "$build/tcu_order/final/final.odb"
gds = "$build/tcu_order/final/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# Partition ports keep at most 30% of the cycle on each side, and an input changes no sooner than 20 ps
# (2.2% of the functional cycle) after the reference
[[timing.port]]
name = "*"
input_pct = [2.25, 70]
output_pct = [0, 70]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/tcu_order.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tcu_order.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in after the floorplan and stitched by location after global placement, and the RTL ties the scan outputs low."

# Static drop is judged at the slow corner, where timing is closed and the budget is counted in mV
[power]
corner = "SS"

[[allow]]
what = "unread_input"
names = ["mq_line[0]", "mq_line[1]", "mq_line[29]", "mq_line[30]", "mq_line[58]", "mq_line[59]", "mq_line[87]", "mq_line[88]"]
reason = "Bits 1:0 of each slice's line number are the slice number (address bits 12:11), which the port of the request already gives."

[[allow]]
what = "unread_input"
names = [
  "res_addr[8]", "res_addr[9]", "res_addr[10]", "res_addr[11]", "res_addr[12]", "res_addr[13]", "res_addr[14]", "res_addr[15]",
  "res_addr[16]", "res_addr[17]", "res_addr[18]", "res_addr[19]", "res_addr[20]", "res_addr[21]", "res_addr[22]", "res_addr[23]",
  "res_addr[24]", "res_addr[25]", "res_addr[26]", "res_addr[27]", "res_addr[28]", "res_addr[29]", "res_addr[30]", "res_addr[31]",
  "res_addr[32]", "res_addr[33]", "res_addr[34]", "res_addr[35]", "res_addr[44]", "res_addr[45]", "res_addr[46]", "res_addr[47]",
  "res_addr[48]", "res_addr[49]", "res_addr[50]", "res_addr[51]", "res_addr[52]", "res_addr[53]", "res_addr[54]", "res_addr[55]",
  "res_addr[56]", "res_addr[57]", "res_addr[58]", "res_addr[59]", "res_addr[60]", "res_addr[61]", "res_addr[62]", "res_addr[63]",
  "res_addr[64]", "res_addr[65]", "res_addr[66]", "res_addr[67]", "res_addr[68]", "res_addr[69]", "res_addr[70]", "res_addr[71]",
  "res_addr[80]", "res_addr[81]", "res_addr[82]", "res_addr[83]", "res_addr[84]", "res_addr[85]", "res_addr[86]", "res_addr[87]",
  "res_addr[88]", "res_addr[89]", "res_addr[90]", "res_addr[91]", "res_addr[92]", "res_addr[93]", "res_addr[94]", "res_addr[95]",
  "res_addr[96]", "res_addr[97]", "res_addr[98]", "res_addr[99]", "res_addr[100]", "res_addr[101]", "res_addr[102]", "res_addr[103]",
  "res_addr[104]", "res_addr[105]", "res_addr[106]", "res_addr[107]", "res_addr[116]", "res_addr[117]", "res_addr[118]", "res_addr[119]",
  "res_addr[120]", "res_addr[121]", "res_addr[122]", "res_addr[123]", "res_addr[124]", "res_addr[125]", "res_addr[126]", "res_addr[127]",
  "res_addr[128]", "res_addr[129]", "res_addr[130]", "res_addr[131]", "res_addr[132]", "res_addr[133]", "res_addr[134]", "res_addr[135]",
  "res_addr[136]", "res_addr[137]", "res_addr[138]", "res_addr[139]", "res_addr[140]", "res_addr[141]", "res_addr[142]", "res_addr[143]"
]
reason = "The table keeps address bits 11:4 of a failing granule. A burst never crosses a 4 KB page, so the fault report takes bits 39:12 from the burst's own address in the table."

[[allow]]
what = "unread_input"
names = ["wd_last", "nr_last", "tf_rlast"]
reason = "Write staging, read staging and the tag-fetch master count the beats of each burst from its length, so the last flags are not read."

[[allow]]
what = "constant_output"
names = ["tf_araddr[0]", "tf_araddr[1]", "tf_araddr[2]", "tf_araddr[3]", "tf_araddr[4]", "tf_araddr[5]"]
reason = "A tag fetch reads one whole 64-byte line, so its address is 64-byte aligned and bits 5:0 are zero."
