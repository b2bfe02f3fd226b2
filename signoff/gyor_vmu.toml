include = ["signoff/gyor_vmu.limits.toml", "signoff/coverage_top.toml", "signoff/gyor_vmu.power.toml"]
design = "design.json"

[files]
synth = "build/gyor_vmu/results/asap7/gyor_vmu/base/1_2_yosys.v"
odb = "build/gyor_vmu/results/asap7/gyor_vmu/trim/6_final.odb"
gds = "build/gyor_vmu/results/asap7/gyor_vmu/trim/6_final.gds"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties the top's own scan outputs low"

[[allow]]
what = "constant_output"
names = ["l2_req_addr[0]", "l2_req_addr[1]", "l2_req_addr[34]", "l2_req_addr[35]", "l2_req_addr[68]", "l2_req_addr[69]", "l2_req_addr[102]", "l2_req_addr[103]"]
reason = "the two low bits of each bank's line address are that bank's number"

[[allow]]
what = "constant_output"
names = ["l2_req_id[1]", "l2_req_id[2]", "l2_req_id[4]", "l2_req_id[5]", "l2_req_id[7]", "l2_req_id[8]", "l2_req_id[10]", "l2_req_id[11]"]
reason = "a bank's request id is the index of its line buffer, and two line buffers need only bit 0 of the link's three"

[[allow]]
what = "unread_input"
names = ["l2_rsp_id[1]", "l2_rsp_id[2]", "l2_rsp_id[4]", "l2_rsp_id[5]", "l2_rsp_id[7]", "l2_rsp_id[8]", "l2_rsp_id[10]", "l2_rsp_id[11]"]
reason = "L2 answers with the ids that the banks sent, so the banks read only bit 0 of each response id"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CTRL holds three bits; the other write data bits are reserved"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.meta"]
reason = "the core reset, asserted at any time, is synchronized into clk"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset.u_apb_core_sync.meta", "u_reset.u_apb_sync.meta"]
reason = "the APB reset is synchronized into pclk and, for the handshake flops, into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack_toggle", "u_apb.count_enable", "u_apb.flush_toggle", "u_apb.invalidate_toggle", "u_apb.read_toggle", "u_apb.done_toggle"]
reason = "COUNT_EN is a level; the others are toggles of a request and acknowledge handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.snapshot"]
to = ["u_apb.apb_prdata"]
reason = "the counter snapshot is held until the next request and read on pclk only after its acknowledge toggle has crossed"

[[mode]]
name = "func"
sdc = ["flow/gyor_vmu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gyor_vmu/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "vmu_bank"
lef = "build/vmu_bank/results/asap7/vmu_bank/eco/vmu_bank.lef"
gds = "build/vmu_bank/results/asap7/vmu_bank/eco/6_final.gds"
lib = { slow = "build/vmu_bank/results/asap7/vmu_bank/eco/handoff/vmu_bank_slow.lib", typical = "build/vmu_bank/results/asap7/vmu_bank/eco/handoff/vmu_bank_typical.lib", fast = "build/vmu_bank/results/asap7/vmu_bank/eco/handoff/vmu_bank_fast.lib" }

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["seq_*", "rf_*", "scan_*", "test_mode", "ptw_*"]
modes = ["shift"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["l2_*"]
modes = ["shift"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
