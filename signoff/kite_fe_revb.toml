# Fill/evict partition, stepping-B ECO revision: the signed-off base layout repaired to the revised hold
# margin (10 ps) and transition limit (110 ps) of its own constraints, under the same locked limits
# the IR run is fed only where the top's M7 straps cross the partition's M6 straps (generated feed points)
include = ["signoff/kite_fe.limits.toml", "signoff/kite_fe.power.toml"]
design = "designs/kite_fe.json"

# base_variant is the signed-off base layout that the revision starts from (make revb-kite_fe REVB_FROM=...),
# and base_setup_slack_ns that layout's setup_slack_ns from its own sign-off run, which the revision may not lose
[vars]
base_variant = "base"
base_setup_slack_ns = "0.0"
# the layout signed off: the revision itself; the base layout names its own variant here to be timed at the
# revised margins for the ECO note's figures before the ECO (checks slack, electrical and clocks alone)
revision_variant = "revb"

[files]
synth = "build/flow/kite_fe/results/asap7/kite_fe/base/1_2_yosys.v"
odb = "build/flow/kite_fe/results/asap7/kite_fe/$revision_variant/6_final.odb"
gds = "build/flow/kite_fe/results/asap7/kite_fe/$revision_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kite_fe_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kite_fe_revb_shift.sdc"]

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
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]
lib = { slow = "build/regfile/fakeregfile_64x64.lib", typical = "build/regfile/fakeregfile_64x64.lib", fast = "build/regfile/fakeregfile_64x64.lib" }

# The slices' register files, for the top's bench, in which this partition is tested where it stands.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan, and the chains are stitched after global placement"

# Each line is one AXI burst of two 32-byte beats at a 64-byte aligned address (the interface, section AXI4
# transactions), so bits 5:0 of every read and write address are zero.
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]"]
reason = "every line address is 64-byte aligned, one burst of two 32-byte beats a line"

# The read path counts each slot's two R beats itself (the upper half first), by read ID, since read data may
# interleave across IDs; RLAST would repeat that count.
[[allow]]
what = "unread_input"
names = ["m_axi_rlast"]
reason = "the fill path counts the two beats of each read ID itself, so the last-beat flag is not needed"

# RTL, macros, flops and the clock tree are frozen: the revision only adds hold buffers and repeaters and
# resizes other cells, so logic, clock tree, pins and outline stay those of the base layout.
[frozen]
start = "build/flow/kite_fe/results/asap7/kite_fe/$base_variant/6_final.odb"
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
