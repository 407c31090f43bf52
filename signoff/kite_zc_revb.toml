# KITE-ZC top level, stepping-B ECO revision: the signed-off base layout repaired to the revised hold margin
# (10 ps) and transition limit (110 ps) of its own constraints, under the same locked limits
# the IR run is fed where the chip's assumed M8 straps cross the M7 supply pins (generated feed points)
include = ["signoff/kite_zc.limits.toml", "signoff/kite_zc.power.toml"]
design = "design.json"
# the assembled block holds about 107,000 cells and 68 macros, so every tool gets three times its time-out
patience = 3

# base_variant is the top's signed-off base layout that the revision starts from (make revb-kite_zc
# REVB_FROM=...), and base_setup_slack_ns that layout's setup_slack_ns from its own sign-off run, which the
# revision may not lose. The partitions are their own revisions, with views written by make revb-views-LEVEL.
[vars]
base_variant = "base"
base_setup_slack_ns = "0.0"
# the layout signed off: the revision itself; the base layout names its own variant here to be timed at the
# revised margins for the ECO note's figures before the ECO (checks slack, electrical and clocks alone)
revision_variant = "revb"

[files]
synth = "build/flow/kite_zc/results/asap7/kite_zc/base/1_2_yosys.v"
odb = "build/flow/kite_zc/results/asap7/kite_zc/$revision_variant/6_final.odb"
gds = "build/flow/kite_zc/results/asap7/kite_zc/$revision_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kite_zc_revb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kite_zc_revb_shift.sdc"]

# Hardened partitions at their revision: one timing view a corner, each written in its own session, and the
# levels check reads each partition's revision run.
[[macro]]
name = "kite_zs"
lef = "build/flow/kite_zs/revb_views/kite_zs.lef"
gds = "build/flow/kite_zs/results/asap7/kite_zs/revb/6_final.gds"
report = "build/signoff/kite_zs_revb/report.json"
lib = { slow = "build/flow/kite_zs/revb_views/kite_zs_slow.lib", typical = "build/flow/kite_zs/revb_views/kite_zs_typ.lib", fast = "build/flow/kite_zs/revb_views/kite_zs_fast.lib" }

[[macro]]
name = "kite_fe"
lef = "build/flow/kite_fe/revb_views/kite_fe.lef"
gds = "build/flow/kite_fe/results/asap7/kite_fe/revb/6_final.gds"
report = "build/signoff/kite_fe_revb/report.json"
lib = { slow = "build/flow/kite_fe/revb_views/kite_fe_slow.lib", typical = "build/flow/kite_fe/revb_views/kite_fe_typ.lib", fast = "build/flow/kite_fe/revb_views/kite_fe_fast.lib" }

# Register files inside the partitions.
[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.v"]

# Resets: both are asynchronous inputs, each released through its reset synchronizer.
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
reason = "asynchronous core and APB resets, asserted at once and released through two-stage reset synchronizers"

# APB crossing: a four-phase request and acknowledge handshake with the data held on each side. The final
# netlist names each crossing by its source register: the APB side's u_apb, the core side's u_regs and the APB
# reset synchronizer. Synthesis kept three of the read-data registers under numbered names (_39962_ to
# _39964_, read data bits 31, 29 and 28).
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb_reset_sync.rst_sync_n"]
reason = "request of the four-phase handshake and the APB domain's reset state, into the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "core_in_reset"]
reason = "acknowledge of the four-phase handshake and the core's reset state, into the APB clock"

[[crossing]]
scheme = "qualified"
from = ["u_apb.address", "u_apb.write", "u_apb.wdata"]
reason = "held by the APB side from the request until the acknowledge falls; the core takes them after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data", "u_regs.error", "_39962_", "_39963_", "_39964_"]
reason = "held by the core from the acknowledge until the request falls; the APB side takes them after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones after floorplan, and the top's own chains are stitched after global placement"

# Each line is one AXI burst of two 32-byte beats at a 64-byte aligned address (the interface, section AXI4
# transactions), so bits 5:0 of every read and write address are zero.
[[allow]]
what = "constant_output"
names = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]", "m_axi_awaddr[5]"]
reason = "every line address is 64-byte aligned, one burst of two 32-byte beats a line"

# Each line is one INCR burst of two full 32-byte beats (the interface, section AXI4 transactions), so the burst
# length, size and type and the write strobes are fixed at the top.
[[allow]]
what = "constant_output"
names = ["m_axi_arlen[*]", "m_axi_arsize[*]", "m_axi_arburst[*]", "m_axi_awlen[*]", "m_axi_awsize[*]", "m_axi_awburst[*]",
         "m_axi_wstrb[*]"]
reason = "every line is one INCR burst of two full 32-byte beats, so length 1, size 5, type INCR and all strobes set"

# The APB slave starts a transfer on PSEL in the setup phase and holds PREADY low until the core answers, so
# the access phase's PENABLE adds nothing.
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts each transfer on PSEL and completes it with PREADY, which the master samples only in the access phase"

# RTL, macros, flops and the clock tree are frozen: the revision only adds hold buffers and repeaters and
# resizes other cells, so logic, clock tree, pins and outline stay those of the base layout.
[frozen]
start = "build/flow/kite_zc/results/asap7/kite_zc/$base_variant/6_final.odb"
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
