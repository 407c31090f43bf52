# KITE-ZC top level: implementation settings beside the locked limits
# the IR run is fed where the chip's assumed M8 straps cross the M7 supply pins (generated feed points)
include = ["signoff/kite_zc.limits.toml", "signoff/kite_zc.power.toml"]
design = "design.json"
# the assembled block holds about 107,000 cells and 68 macros, so every tool gets three times its time-out
patience = 3

# each partition's layout comes from its flow (variant "base") or from its ECO stage (-D zs_variant=eco,
# -D fe_variant=eco); make signoff-views-LEVEL SIGNOFF_VIEW_VARIANT=... writes its views from the same variant,
# and the levels check reads the partition's own sign-off run of that variant in build/signoff/LEVEL_VARIANT;
# the top's own layout comes from its flow or from its ECO stage (-D top_variant=eco)
[vars]
zs_variant = "base"
fe_variant = "base"
top_variant = "base"

[files]
synth = "build/flow/kite_zc/results/asap7/kite_zc/base/1_2_yosys.v"
odb = "build/flow/kite_zc/results/asap7/kite_zc/$top_variant/6_final.odb"
gds = "build/flow/kite_zc/results/asap7/kite_zc/$top_variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kite_zc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kite_zc_shift.sdc"]

# Hardened partitions: one timing view a corner, each written in its own session.
[[macro]]
name = "kite_zs"
lef = "build/flow/kite_zs/signoff_views/kite_zs.lef"
gds = "build/flow/kite_zs/results/asap7/kite_zs/$zs_variant/6_final.gds"
report = "build/signoff/kite_zs_$zs_variant/report.json"
lib = { slow = "build/flow/kite_zs/signoff_views/kite_zs_slow.lib", typical = "build/flow/kite_zs/signoff_views/kite_zs_typ.lib", fast = "build/flow/kite_zs/signoff_views/kite_zs_fast.lib" }

[[macro]]
name = "kite_fe"
lef = "build/flow/kite_fe/signoff_views/kite_fe.lef"
gds = "build/flow/kite_fe/results/asap7/kite_fe/$fe_variant/6_final.gds"
report = "build/signoff/kite_fe_$fe_variant/report.json"
lib = { slow = "build/flow/kite_fe/signoff_views/kite_fe_slow.lib", typical = "build/flow/kite_fe/signoff_views/kite_fe_typ.lib", fast = "build/flow/kite_fe/signoff_views/kite_fe_fast.lib" }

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
reason = "held by the APB side from the request until the acknowledge falls or an APB reset clears them; that reset clears them only at a pclk edge, after the core has taken them on the synchronized request, because the clk period is at most a quarter of the pclk period"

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
