# ZS slice partition: implementation settings beside the locked limits
# the IR run is fed only where the top's M7 straps cross the slice's M6 straps (generated feed points)
include = ["signoff/kite_zs.limits.toml", "signoff/kite_zs.power.toml"]
design = "designs/kite_zs.json"

# the layout comes from the flow (variant "base") or from the ECO stage (-D variant=eco)
[vars]
variant = "base"

[files]
synth = "build/flow/kite_zs/results/asap7/kite_zs/base/1_2_yosys.v"
odb = "build/flow/kite_zs/results/asap7/kite_zs/$variant/6_final.odb"
gds = "build/flow/kite_zs/results/asap7/kite_zs/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kite_zs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kite_zs_shift.sdc"]

# Partition ports: every path is flop to pin or pin to flop, and each side of the boundary keeps at most
# 30% of the 943 ps period, so 660 ps lies outside the partition.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.660]
output_ns = [0.0, 0.660]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan shift: 2 ns of the 5 ns shift period outside, as at the top's pins.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# The register files' Liberty for sign-off is the kit's with no power of its own (flow/regfile_lib.py, built by
# make regfile-libs), so that each instance counts at the locked power.macro_mw figure, the requirements'
# macro power; its timing is the kit's.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
lib = { slow = "build/regfile/fakeregfile_128x64.lib", typical = "build/regfile/fakeregfile_128x64.lib", fast = "build/regfile/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
lib = { slow = "build/regfile/fakeregfile_64x64.lib", typical = "build/regfile/fakeregfile_64x64.lib", fast = "build/regfile/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]
lib = { slow = "build/regfile/fakeregfile_32x46.lib", typical = "build/regfile/fakeregfile_32x46.lib", fast = "build/regfile/fakeregfile_32x46.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan, and the chains are stitched after global placement"

# The register bus carries 32-bit values to every partition; the slice's test-state copies are 28 bits wide
# (the widest field, a stencil state, ends at bit 27), so bits 31:28 of the bus are not read here.
[[allow]]
what = "unread_input"
names = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "the slice's test-state register copies hold bits 27:0 of the 32-bit register bus"
