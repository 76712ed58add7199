include = "signoff/cwa_codec.limits.toml"
name = "cwa_codec-final"
design = "designs/final/cwa_codec.json"

[files]
synth = "build/final/cwa_codec/1_synth.v"
def = "build/final/cwa_codec/6_final.def"
gds = "build/final/cwa_codec/6_final.gds"

# The final revision leaves the codec unchanged, and its rebuilt layout equals the base revision's byte for byte, which
# make final-codec-unchanged checks. A [frozen] table would compare the layout with itself, which the command rejects.

[[mode]]
name = "func"
sdc = ["constraints/cwa_codec.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cwa_codec.sdc"]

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

# inputs that reach no cell of the codec
[[allow]]
what = "unread_input"
names = ["test_mode", "rsec_last"]
reason = "the codec's port list carries test_mode like every partition, and nothing in the codec is bypassed in test mode; the fill path counts each read's beats itself, and an assertion alone compares rsec_last with that count"
