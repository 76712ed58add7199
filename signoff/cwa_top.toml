include = "signoff/cwa_top.limits.toml"
design = "designs/cwa_top.json"

[files]
synth = "build/cwa_top/1_synth.v"
def = "build/cwa_top/6_final.def"
gds = "build/cwa_top/6_final.gds"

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
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "cwa_bank"
lef = "build/cwa_bank/cwa_bank.lef"
gds = "build/cwa_bank/6_final.gds"
lib = { slow = "build/cwa_bank/cwa_bank_ss.lib", typical = "build/cwa_bank/cwa_bank_tt.lib", fast = "build/cwa_bank/cwa_bank_ff.lib" }

[[macro]]
name = "cwa_codec"
lef = "build/cwa_codec/cwa_codec.lef"
gds = "build/cwa_codec/6_final.gds"
lib = { slow = "build/cwa_codec/cwa_codec_ss.lib", typical = "build/cwa_codec/cwa_codec_tt.lib", fast = "build/cwa_codec/cwa_codec_ff.lib" }

# the tester's scan ports, budgeted against the shift clock's edge
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# the base revision ties the forwarding bus low; the final revision drives it
[[allow]]
what = "constant_output"
names = ["fwd_data", "fwd_mask"]
reason = "the forwarding data and mask are tied low in the base revision, as the specification states"
