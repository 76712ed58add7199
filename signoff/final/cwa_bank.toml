include = "signoff/cwa_bank.limits.toml"
name = "cwa_bank-final"
design = "designs/final/cwa_bank.json"

[files]
synth = "build/final/cwa_bank/1_synth.v"
def = "build/final/cwa_bank/6_final.def"
gds = "build/final/cwa_bank/6_final.gds"

# the final revision keeps the base revision's outline, ports and pins
[frozen]
start = "build/cwa_bank/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the final revision is laid out anew in the base revision's outline, with its pins, pin order and ports unchanged"

[[mode]]
name = "func"
sdc = ["constraints/cwa_bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwa_bank.sdc"]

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

# every port is driven by a top flop beside the partition or feeds one
[[timing.port]]
name = "*"
input_ns = [0.044, 0.266]
output_ns = [0.0, 0.577]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4


# the bank has no reset synchronizer or test mux, so test mode reaches nothing inside it
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the bank's port list carries test_mode like every partition, and nothing in the bank is bypassed in test mode"
