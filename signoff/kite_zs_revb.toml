# ZS slice partition, stepping-B ECO revision: the signed-off base layout repaired to the revised hold margin
# (10 ps) and transition limit (110 ps) of its own constraints, under the same locked limits
# the IR run is fed only where the top's M7 straps cross the slice's M6 straps (generated feed points)
include = ["signoff/kite_zs.limits.toml", "signoff/kite_zs.power.toml"]
design = "designs/kite_zs.json"

# base_variant is the signed-off base layout that the revision starts from (make revb-kite_zs REVB_FROM=...),
# and base_setup_slack_ns that layout's setup_slack_ns from its own sign-off run, which the revision may not lose
[vars]
base_variant = "base"
base_setup_slack_ns = "0.0"
# the layout signed off: the revision itself; the base layout names its own variant here to be timed at the
# revised margins for the ECO note's figures before the ECO (checks slack, electrical and clocks alone)
revision_variant = "revb"

[files]
synth = "build/flow/kite_zs/results/asap7/kite_zs/base/1_2_yosys.v"
odb = "build/flow/kite_zs/results/asap7/kite_zs/$revision_variant/6_final.odb"
gds = "build/flow/kite_zs/results/asap7/kite_zs/$revision_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kite_zs_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kite_zs_revb_shift.sdc"]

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

# RTL, macros, flops and the clock tree are frozen: the revision only adds hold buffers and repeaters and
# resizes other cells, so logic, clock tree, pins and outline stay those of the base layout.
[frozen]
start = "build/flow/kite_zs/results/asap7/kite_zs/$base_variant/6_final.odb"
keep = ["logic", "clock_tree", "pins", "pin_order", "outline"]

# At most 3% of the instances added or resized and 1% moved; the ECO script counts a removed cell as moved.
[[goal]]
figure = "revb_changed_pct"
value = "100.0 * (cells_added + cells_resized) / placed_cells"
max = 3.0

[[goal]]
figure = "revb_moved_pct"
value = "100.0 * (cells_moved + cells_removed) / placed_cells"
max = 1.0

# no setup loss against the base revision
[[goal]]
figure = "revb_setup_change_ns"
value = "setup_slack_ns - $base_setup_slack_ns"
min = 0.0
