include = "signoff/cwa_top.limits.toml"
name = "cwa_top-final"
design = "designs/final/cwa_top.json"

[files]
synth = "build/final/cwa_top/1_synth.v"
def = "build/final/cwa_top/6_final.def"
gds = "build/final/cwa_top/6_final.gds"

# the final revision keeps the base revision's outline, ports and pins
[frozen]
start = "build/cwa_top/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is laid out anew in the base revision's outline, with its pins, pin order and ports unchanged"

[[mode]]
name = "func"
sdc = ["constraints/cwa_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwa_top.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[macro]]
name = "fakeregfile_64x64"
model = ["build/final/rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["build/final/rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/final/rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "cwa_bank"
lef = "build/final/cwa_bank/cwa_bank.lef"
gds = "build/final/cwa_bank/6_final.gds"
lib = { slow = "build/final/cwa_bank/cwa_bank_ss.lib", typical = "build/final/cwa_bank/cwa_bank_tt.lib", fast = "build/final/cwa_bank/cwa_bank_ff.lib" }
report = "build/signoff/cwa_bank-final/report.json"

[[macro]]
name = "cwa_codec"
lef = "build/final/cwa_codec/cwa_codec.lef"
gds = "build/final/cwa_codec/6_final.gds"
lib = { slow = "build/final/cwa_codec/cwa_codec_ss.lib", typical = "build/final/cwa_codec/cwa_codec_tt.lib", fast = "build/final/cwa_codec/cwa_codec_ff.lib" }
report = "build/signoff/cwa_codec-final/report.json"

# the tester's scan ports, budgeted against the shift clock's edge
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# fields that the interface keeps constant: every transfer is 32-byte aligned and at most 8 beats long, AW carries
# IDs 0 and 1 and AR IDs 2 and 3, so ID bits 3 to 1 never change
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
  "m_axi_arid[1]", "m_axi_arid[2]", "m_axi_arid[3]", "m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]",
  "m_axi_arlen[3]", "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]", "m_axi_awlen[3]", "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]"]
reason = "AXI4 transfers are 32-byte aligned bursts of at most 8 beats, with IDs 0 and 1 on AW and 2 and 3 on AR, as the interface gives them"

# inputs that the interface ignores: the byte offset within a line, the AHB-Lite address above the register block,
# and the burst, protection and sequential bits of AHB-Lite, which single register transfers don't use
[[allow]]
what = "unread_input"
names = ["cw_addr[0]", "cw_addr[1]", "cw_addr[2]", "cw_addr[3]", "cw_addr[4]", "cw_addr[5]", "cr_addr[0]", "cr_addr[1]", "cr_addr[2]", "cr_addr[3]", "cr_addr[4]", "cr_addr[5]", "ahb_addr[8]", "ahb_addr[9]", "ahb_addr[10]", "ahb_addr[11]", "ahb_addr[12]", "ahb_addr[13]", "ahb_addr[14]", "ahb_addr[15]", "ahb_addr[16]", "ahb_addr[17]", "ahb_addr[18]", "ahb_addr[19]", "ahb_addr[20]", "ahb_addr[21]", "ahb_addr[22]", "ahb_addr[23]", "ahb_addr[24]", "ahb_addr[25]", "ahb_addr[26]", "ahb_addr[27]", "ahb_addr[28]", "ahb_addr[29]", "ahb_addr[30]", "ahb_addr[31]",
  "ahb_burst[0]", "ahb_burst[1]", "ahb_burst[2]", "ahb_prot[0]", "ahb_prot[1]", "ahb_prot[2]", "ahb_prot[3]", "ahb_trans[0]"]
reason = "cache addresses are line addresses, the registers decode ahb_addr[7:0], and HBURST, HPROT and the SEQ bit of HTRANS change nothing in a register slave"

# clock-domain crossings
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_n", "hresetn"]
reason = "in test mode the reset synchronizers pass the tester's resets straight through, and the tester holds them"

[[crossing]]
scheme = "synchroniser"
from = ["u_backend.u_config_cdc.request_q", "u_backend.u_config_cdc.request_seen_q", "u_backend.u_config_cdc.configured_q", "u_backend.u_status_cdc.request_q", "u_backend.u_status_cdc.request_seen_q"]
reason = "four-phase request and acknowledge of the configuration and status transfers, and the core's flag that it holds a configuration, each through a two-flop cwa_sync"

[[crossing]]
scheme = "qualified"
from = ["u_backend.u_config_cdc.hold_*", "u_backend.u_status_cdc.hold_*"]
reason = "held configuration and status words, loaded only with the request and acknowledge low and captured under the synchronized request"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "hresetn"]
reason = "both resets enter through cwa_reset_sync chains, asserted asynchronously and released on the second edge of their clock; a chain's output is a term only of registers that it clears, and registers that it does not clear read its copy asserted at a clock edge (own check reset_terms)"
