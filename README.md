# KITE-ZC

KITE-ZC is the depth-stencil line cache of a GPU render backend, implemented in ASAP7 at 1.06 GHz
(0.943 ns). Four raster pipes send quad pairs (2x4 pixels, 24-bit depth and coverage, stencil reference and
state) through a 4x4 crossbar to four ZS slices. Each slice caches 128 lines of 4x4 tiles packed D24S8 in
4 ways by 32 sets, tests depth (eight functions) and two-sided stencil in a read-modify-write loop, and
returns an 8-bit pass mask per quad pair. A fill/evict partition fetches lines over a 256-bit AXI4 master
to L2 and writes back dirty victims, with up to 32 fills and 32 evictions outstanding. APB registers on a
100 MHz clock hold surface bases, pitches and test state.

The hierarchy is the top `kite_zc` with four `kite_zs` slice partitions (15 register-file macros each) and
one `kite_fe` fill/evict partition (8 macros), 68 macros in all.

![kite_zc after its ECO round on the slice eco7 and fill/evict eco views (run kite_zc_eco): routing in the top strip and channels, partitions as outlines](runs/kite_zc_routed_eco.png)

The documents are in `doc/`: the specification (`specification.rst`), the interface at the ports and
registers (`interface.rst`), the review table (`design_review.rst`), integration notes
(`integration.rst`), the protocol models (`protocol_models.rst`) and the slice's ECO note for revision B
(`eco_kite_zs.rst`, generated).

**Status at this landing (commit named in the closing note of the landing; issue 23 resolved; issue 24's RTL fix, bench case and slice sign-off in, the fill/evict partition's and the top's sign-off open; issue 28's partition checks run, the slice's revision read; figures from the runs named in runs/rebuild_1224.rst, runs/partitions_56.rst, runs/top_56.rst and runs/eco_rounds_1223.rst, signed off with signoff 1.6d):** the slice's RTL changed after the freeze for issue 24 (commit 121252a: a hit that waits only for the write-back in TB reads at the next edge; the bench case `interlock` failed before it), so every slice layout before it is of the old RTL. The slice after the fix is signed off: its variant `eco7` reads SIGNOFF PASS (setup +15.9 ps, hold +8.1 ps at FF, no pin over 150 ps, port skew 26.4 ps, power 25.32 mW, IR 0.65% on VDD and 0.63% on VSS; run `kite_zs_eco7`), its scan chains shift on its final netlist and its hand-off set is written. The fill/evict partition's second round `eco2` (run `kite_fe_eco2`) passes every check but slack: setup -3.7 ps at SS (31 endpoints, `m_axi_arready` into the AR output register) and hold -3.7 ps at FF (11 endpoints, `m_axi_rdata` into the read buffer); power 20.91 mW, IR 0.72% and 0.57%. The top is routed on the new views (0 violations) and its ECO round ran on the slice's `eco7` and the fill/evict partition's `eco` views; its sign-off (run `kite_zc_eco`) reads SIGNOFF FAIL: setup -51.8 ps (AXI inputs into the fill/evict partition), hold -5.7 ps at FF (2 endpoints), 124 pins over 150 ps (the configuration bus to the lower slices), 3 supply shorts of the round's repeaters, and IR 2.93% on VDD, which is sign-off's one-node model of a partition's current (a 'tool:' row; `make ir-strap-share` reads 0.69% and 0.74%); the clock check (port skew 38.0 ps), DRC, equivalence, bench, gatesim and power pass. The slice's stepping-B revision on `eco7` reads power 25.32 mW and IR 0.65% and 0.63% (issue 28), changes 0.91% of cells, and misses hold by 1.7 ps at FF at one endpoint and the 110 ps limit at 36 pins (run `kite_zs_revb`, second attempt; doc/eco_kite_zs.rst). No level but the slice reads SIGNOFF PASS; the fill/evict partition's and the top's revisions and ECO notes, their hand-off sets and release 1.0 are not done; the slice's ECO note is doc/eco_kite_zs.rst. A second top round (`eco2`, on the fill/evict partition's `eco2` views, the three shorted repeater nets routed again) did not finish before its build folder was lost with its machine; it has no figure here. Issue 33: the bench case `functions` now reads and writes misaligned addresses in every register region, and the top's function checks pass with it (`make test-function` at the commit of this landing: bench 16 of 16, lines 99.18%, branches 99.14%, mutants 26 of 30 and 18 of 20, the same survivors).

## Targets and measured results

Figures come from the runs named, each at the commits its record in `runs/` gives. The layout figures of the
slice and the fill/evict partition below are of the RTL and pin plan before 2026-12-24; the rebuilt partitions'
figures are in runs/rebuild_1224.rst (slice after the interlock fix, `eco7`, SIGNOFF PASS: setup +15.9 ps, hold
+8.1 ps, no pin over 150 ps (worst 147.4 ps), port skew 26.4 ps, clock-pin slew 52.9 ps, power 25.32 mW, IR
0.65% and 0.63%, utilization 56.7%; cells at synthesis 25,424). Otherwise: the partitions at 56% from
their flows at commit ab5c1e3 and their ECO rounds (runs/partitions_56.rst), the top at 56% from its flow at
commit 791c422 on the slice's `eco2` and the fill/evict partition's `eco` views (runs/top_56.rst), and the bench,
coverage and mutant figures from `signoff run signoff/kite_zc.toml --only lock,design,bench,coverage,mutants` at
commit 231bf42 (the RTL as frozen at 4f84659); the top's run `kite_zc_base` passed those checks again, and so did
run `kite_zc_function` on the RTL of 121252a (lines 99.18%, branches 99.14%, mutants 26 of 30 and 18 of 20, hit
window 32.00 pixels a cycle at latency 9, random window 20.58). Timing is at the SS corner (0.63 V, 100 C) with scan flops, clock gates, 5% derates (10% on the register
files) and 30 ps setup uncertainty. Figures after the clock tree come from the flow's own repair reports, not from
sign-off.

| target (requirements) | measured | run |
|---|---|---|
| 32 pixels a cycle on hits (one quad pair per slice per cycle) | 32.00 | signoff bench of `kite_zc`, `+test=workload` |
| hit latency at most 11 cycles | 9 cycles | same run |
| random traffic (reported beside it) | 20.58 and 20.41 pixels a cycle (20.92 and 20.41 before the interlock fix; runs/rebuild_1224.rst) | `+test=random_a`, `+test=random_b` |
| core clock 1.06 GHz (0.943 ns) | after the interlock fix, sign-off: `kite_zs` `eco7` +15.9 ps (run `kite_zs_eco7`); `kite_fe` `eco2` -3.7 ps (31 endpoints, `m_axi_arready` into the AR output register; `eco` -7.2 ps); the top `eco` on the slice's `eco7` and the fill/evict partition's `eco` views -51.8 ps (287 endpoints, the AXI inputs into the fill/evict partition, then the crossbar into `u_zs2`; run `kite_zc_eco`); flat: -59.1 ps at SS (register to register, the configuration bus to `u_zs3`); before it, at 56%: the top `base` -92.9 ps, flat -77.5 ps | runs/rebuild_1224.rst, runs/partitions_56.rst, runs/top_56.rst |
| hold at FF, 5 ps uncertainty | after the interlock fix, sign-off: `kite_zs` `eco7` +8.1 ps; `kite_fe` `eco2` -3.7 ps (11 endpoints, `m_axi_rdata` into the read buffer; `eco` -5.8 ps); the top `eco` -5.7 ps at FF (2 endpoints, `rp0_qp` inputs) and +7.7 ps at SS; flat: -40.3 ps at FF at the `rp*_qp` inputs, -7.3 ps register to register | runs/rebuild_1224.rst, runs/partitions_56.rst, runs/top_56.rst |
| about 19,000 cells per slice | 25,315 at synthesis (`LANES` = 8) | signoff of `kite_zs`, runs/cell_counts.rst |
| about 19,000 cells in the fill/evict partition | 40,777 at synthesis | runs/cell_counts.rst |
| about 12,000 cells in the top | 23,424 at synthesis, 31,499 placed | runs/cell_counts.rst |
| utilization 56% in both partitions | after the interlock fix: `kite_zs` `eco7` 56.7%, `kite_fe` `eco2` 57.7% (check-final passes, 56 +- 2); before it `kite_zs` 56.4%, `kite_fe` 57.1% | check-final, runs/rebuild_1224.rst |
| SLVT at most 28% of cells | after the interlock fix: `kite_zs` `eco7` 0.83%; `kite_fe` `eco2` 2.87%; the top `eco` 6.32% | check-final |
| die outline about 1.6:1 | 449.496 x 272.430 um (1.650:1, inside 1.6 +- 0.05) | check-final of the routed top at 56% |
| channels between partitions at most 10 um | 9 gaps, widest 9.73 um (between the slice rows) | check-final of the routed top at 56% |
| 68 macros: per slice 8 + 2 + 5, fill/evict 8 | 68, placed R0/MY | placement checks |
| protocol models pass | 19 runs, 16 seeded faults each caught | `make model` |
| mutants 26 of 30 (all), 14 of 20 (control) | 26 of 30, 18 of 20 (passed) | signoff mutants of `kite_zc` |
| coverage 90% of lines and branches | 99.2% of lines, 99.1% of branches (passed) | signoff coverage of `kite_zc` |
| global route without overflow | after the interlock fix: the slice's and the fill/evict partition's flows and rounds end at 0 router violations (`kite_fe` `eco2`: 0); the top on the new views: no overflow, 0 violations after its detailed route (51 minutes on 11 threads), 6 markers after its ECO round's route; before it, at 56%: every level at 0 violations | runs/rebuild_1224.rst, runs/partitions_56.rst, runs/top_56.rst |
| hold buffers under 10% of cell area | after the interlock fix: `kite_zs` `eco7` 8.84%; `kite_fe` `eco2` 7.66%; the top `eco` 3.58% | check-final |
| setup and hold after routing, IR drop, DRC, LVS, max transition | after the interlock fix: `kite_zs` `eco7` SIGNOFF PASS (every check, IR 0.65% and 0.63% against 1.0%); `kite_fe` `eco2` (run `kite_fe_eco2`): every check but slack passes (IR 0.72% and 0.57%, DRC, LVS, no pin over 150 ps, no router marker); the top `eco` (run `kite_zc_eco`): DRC, equivalence, clocks and power pass; setup, hold, 124 pins over 150 ps, 3 supply shorts (routing and LVS) and IR 2.93% on VDD at sign-off's one-node partition current open (`make ir-strap-share` 0.69% and 0.74% against 2.0%) | runs/rebuild_1224.rst |

## Status

The RTL was frozen at commit 4f84659 (the specification, section RTL freeze); every layout run from the clean
build at c0b647d to the records of 2026-12-23 comes from it. A later RTL change needs a reason from a report, a
review or a failing test, stated in its commit. One has been made: commit 121252a (issue 24) changes the slice's
tag stage, latency FIFO and pipe so that a hit refused by the bypass only because the operation in TB writes its
half-line back at that edge reads at the next edge, at both `LANES` widths; the bench case `interlock` failed on
the frozen RTL (latency 11 for 10 at `LANES` = 8, 14 for 13 at 4) and passes on the new one. The slice's layouts
from 2026-12-24 on (runs/rebuild_1224.rst) come from it; the fill/evict partition and the top are unchanged.

Closed:
- Issue 33: the bench case `functions` reads and writes (with 0xFFFFFFFF) each register address plus 1, 2 and 3 at
  ID, FLUSH, SURF_BASE_LO[2], SURF_PITCH[7], DEPTH_CTRL[0] and STENCIL_BACK[3], and expects `pslverr` on each access and 0
  from each read (doc/interface.rst, section Registers). The test region's alignment check cut to `address[1:1]` in
  rtl/zc/kite_zc_regs.sv passed the case before (run here) and now fails `functions` at the read of 0x201 (`pslverr` 0);
  the same check cut to bit 0 alone, and the control and surface regions' checks cut to bit 1 alone, fail it as
  well (each tried by hand on a copy of the RTL, not committed).
- Issue 24, the slice: signed off on variant `eco7` (SIGNOFF PASS, run `kite_zs_eco7`; check-final passes at 56.7%).
  The rounds `eco6` (from `eco4`) and `eco7` ran with the ECO stage that routes only the nets it changes: `eco6`
  mended the two pins over 150 ps and missed hold by 3.6 ps at one endpoint, `eco7` mended that (runs/rebuild_1224.rst).
  Its 4 scan chains shift on the `eco7` netlist (`make scan-sim-kite_zs`), the four-state reset simulations pass on
  the new RTL and both partitions' netlists (`make reset-sim reset-sim-kite_zs reset-sim-kite_fe
  reset-sim-registers`, nine runs), and its hand-off set is written (`make handoff-kite_zs HANDOFF_VARIANT=eco7
  HANDOFF_SIGNOFF=build/signoff/kite_zs_eco7`).
- The fill/evict partition's transition and routing misses: its round `eco2` (with the ECO stage's `ECO_REROUTE`
  routing the scan-enable net of `eco`'s two markers again) has no pin over 150 ps and no router marker (run
  `kite_fe_eco2`).
- The top on the new views: routed with 0 violations, and its clock check passes after its ECO round (port skew
  38.0 ps against 47.15 ps, clock-pin slew 46.7 ps; run `kite_zc_eco`).
- Issue 28, the partitions' power and IR: the locked limits files are copied unchanged, sign-off reads each
  register file at the locked figure from a Liberty without power of its own (flow/regfile_lib.py, `make
  regfile-libs`), and the checks run: slice `eco7` 25.32 mW, 0.65% and 0.63%; fill/evict `eco2` 20.91 mW, 0.72%
  and 0.57% (run `kite_fe_eco2`); the slice's revision on `eco7` 25.32 mW, 0.65% and 0.63% (run `kite_zs_revb`).
  The eight 'tool:' rows are gone; the fill/evict partition's revision waits for a signed-off base.
- Issue 24, its RTL and bench part: the interlock's late read (commit 121252a), with the bench case `interlock` (pairs at spacings 1 to 4
  with latencies 12, 11, 10 and 9 cycles, streams taken every 3 cycles at one mask every 4 cycles, in every
  slice) in the signoff bench run after `hazards`, and `make sim-lanes4` (part of `make test`) at `LANES` = 4.
  The top's function checks pass on it (run `kite_zc_function`: lock, design, bench, coverage and mutants).
- Issue 23: the documents state the clock limit of the APB crossing (the `clk` period at most a quarter of the
  `pclk` period), the window after `presetn` rises while `rst_n` is low, and the gaps at the ports.
- On the RTL before the interlock fix, the slice at 56% (variant `eco4`): setup, hold, transition, port skew and clock-pin slew all pass at sign-off
  (run `kite_zs_eco4`); the port-skew miss came from one register-tree branch, whose buffer the ECO's port-skew
  step moved to its loads' centre, and the hold buffers that the earlier rounds had put on the same `fd_data`
  paths came out by the hold-room step (runs/partitions_56.rst).
- The fill/evict partition's port skew (52.0 to 33.8 ps, two tree buffers after slice 0's link clock gate).
- The top at 56% on the routed partitions: LVS passes and the three shorts, the 76 DRC markers and the 12 LEF
  differences of the 62.7% top are gone; the shorts came from KLayout joining the partitions' like-named via
  cells in the GDS merge (flow/partition_gds.py). check-final, macros and IR pass (runs/top_56.rst).
- Flat timing reads one joined SPEF on routed layouts (a partition pin that the top leaves open keeps its
  partition net); its register-to-register hold at SS is +10.8 ps where the 62.7% top read -94.1 ps.
- DR-19, DR-20 and DR-22 closed by the runs above.
- Utilization at 56% in both partitions: the outlines sized from the measured growth, both partitions rebuilt from
  synthesis and routed with 0 router violations, check-final passing at 56.4% and 57.1% (runs/partitions_56.rst).
  The fill/evict partition's output setup miss at the slice links (-35.8 ps) is gone with its output registers
  placed at their pins, and its hold miss fell from -13.0 ps to -0.3 ps in its own flow.
- Each protocol-model counterexample has a bench case under tests/cases that follows its trace step by step.
- The trial netlist: specification, review table, protocol models, Python model, the full RTL of all three
  levels with every macro at the requirements' size, the self-checking bench (12 runs, all passing in signoff's
  bench check), constraints for `func` and `shift`, and the flow through global placement at every level.
- The review's cases DR-14 to DR-17 and DR-06: the four-state reset simulation passes on the top's RTL and on
  both partitions' synthesized netlists with every register file starting unknown, random or all-ones
  (`make reset-sim-registers`; runs/scan_and_reset.rst).
- The top's channel between the slice rows, the register files' pin access and the partitions' pin access at
  the top (see the records).
- The slice: routed from a clean build at c0b647d with no router violation and signed off in both modes
  (DRC 0, LVS, equivalence, bench, gatesim 20 of 20, coverage and power pass); its 4 scan chains shift on the
  final netlist. Its ECO (`make eco-kite_zs`) splits the clock leaves over the clock-slew limit and repairs timing;
  a second round (`make eco-kite_zs ECO_FROM=eco ECO_VARIANT=eco2`) resizes weak drivers of long nets and adds a
  repeater, timed on the extracted wires, and repairs hold. Sign-off of that variant, `eco2`, reads `SIGNOFF OPEN`:
  every check passes (setup +20.8 ps, hold +9.99 ps, no pin over 150 ps, clock-pin slew 44.8 ps, DRC 0, LVS,
  equivalence, gatesim 20 of 20, router markers 0) except the IR drop on its pending row
  (runs/signoff_partitions.rst).
- The top's global route: FastRoute took the top routing layer M7 as blocked over every partition; global
  routing now runs to M8 at zero capacity, and the top routes globally with no overflow (runs/flow_kite_zc_route.rst
  run 4).
- Issue 3, the first full pass: every level has a routed database with no router violation and a GDS, `signoff
  run` has run in both modes at every level (records in runs/signoff_partitions.rst and runs/signoff_top.rst,
  figures in runs/signoff.csv), flat timing of the assembled block has run at SS and FF, every level's scan
  chains shift on its final netlist (the top's 24 chains with the partitions' final netlists), check-final passes
  at the top, and the RTL freeze stands. The top routed in 1 h 47 min on 11 threads (0 violations after 8
  passes), and its GDS holds the slice's `eco2` and the fill/evict partition's `base` layouts.
- Mutants 26 of 30 and 18 of 20, lines 99.2%, branches 99.1%; scan in the partitions' functional mode.
- The specification's flush-walk rate and credit round trips now state what the RTL does, traced edge by edge
  and measured by bench probes (not committed): the flush walk 6 cycles a set and 4.5 cycles a dirty line; `in`
  and `res` 4 cycles, `fr` 6, `ev` 8 a beat, `fd` 9 a beat, the result loop 5. No requirement needs more than one
  transfer a cycle on `fr`, `ev` or `fd`.

Open:
- The slice: every round's detailed router ends with markers between the clock-tree root nets and the supply
  rails (193 in `eco6`, 118 in `eco7`, 199 and 198 in the two revision runs) that sign-off's routing check, DRC and
  LVS do not find; the same count appears when `eco4` is read back and routed with one net changed, so they come
  from the router's reading of the level.
- The fill/evict partition rebuilt with the new pin plan (runs/rebuild_1224.rst): its round `eco2` misses setup by
  3.7 ps at 31 endpoints (`m_axi_arready` into `u_read.u_ar.count` and the AR output register's load select) and
  hold by 3.7 ps at FF at 11 endpoints (`m_axi_rdata` into `u_read.buffer_data`); the round's hold repair stopped
  at -4.6 ps on its own reading with 6 buffers (RSZ-0064), though those paths have 163 ps of setup slack at SS;
  a delay buffer at each endpoint's D pin is the next step. Its route now ends at 0
  violations; a round's resizer can stop on RSZ-0074 (a net whose global route misses a pin), which the stage now
  meets by holding that net and repairing again (10 nets held in `eco2`).
- The top on the new views (runs/rebuild_1224.rst): its ECO round on the slice's `eco7` and the fill/evict
  partition's `eco` views (792 cells added and 667 resized of 41,738, 3.50%) and its sign-off (run `kite_zc_eco`,
  SIGNOFF FAIL) leave setup -51.8 ps at 287 endpoints (the AXI inputs into the fill/evict partition after the top's
  0.5 ns input budget, then the crossbar's `in_qp` registers into `u_zs2`), hold -5.7 ps at FF at 2 `rp0_qp`
  inputs, 124 pins over 150 ps and one over the capacitance limit (repair buffers of the configuration bus to
  `u_zs2` and `u_zs3`), and 3 shorts on V6 (routing and LVS): the nets of three repeaters that the round placed at
  the upper slices' north edge are routed on M6 over `u_zs0` and `u_zs1`. The round read the fill/evict
  partition's `eco`, since `eco2` ended later; its next round reads `eco2` (whose views are written). The top's
  levels check fails on the fill/evict partition. Flat timing on these layouts: setup -59.1 ps at SS (register to
  register, the configuration bus to `u_zs3`), hold -91.2 ps at SS and -40.3 ps at FF at the `rp*_qp` inputs,
  -7.3 ps register to register at FF.
- The random window of `random_a` reads 20.58 pixels a cycle against 20.92 before the interlock fix: the inputs
  are taken at the same cycles and the masks return later (runs/rebuild_1224.rst). In the traced cycles the new
  path was taken twice, and a slice that took it not at all saw its result credits come back with gaps, which
  points to the order in which the pipes take the four slices' masks; no fault of the new path was found, and
  nothing was changed for it.
- Before the interlock fix, the top's ECO round: its first attempt (run `kite_zc_eco_t` of the first attempt, runs/eco_rounds_1223.rst)
  gave `u_fe/clk` a leaf buffer (hold -65.2 ps at FF), moved two register-tree buffers (port skew 164 ps) and
  routed 52 nets on M8; the ECO stage now leaves partition clock pins and the top's register tree alone and lays
  high guides on M7. The third attempt (run `kite_zc_eco_t`) reads setup -59.2 ps (178 endpoints), hold -2.2 ps at FF
  (1 endpoint), 102 pins over 150 ps (361 ps on the configuration bus to `u_zs3`), port skew 136.4 ps and 46
  nets still on M8, laid by the detailed router at the strip's south edge; LVS and DRC were not run on it. The setup miss is in the crossbar: the registers behind the crossbar and entry clock
  gates are clocked about 200 ps before the top's ungated registers, whose branch carries 24 delay buffers to
  meet the partitions' latency; that balance is the clock tree's, which an ECO round does not rebuild.
- The slice's revision `revb` on `eco7` (runs/rebuild_1224.rst): 0.91% of cells changed, setup +17.1 ps (no loss
  against the base), power 25.32 mW and IR 0.65% and 0.63% pass; it misses hold by 1.7 ps at FF at one endpoint
  (`tb_depth` into a data bank's `wdata_in`) and the 110 ps limit at 36 pins (worst 182.0 ps behind an HB1xp67
  delay cell that no allowed cell can replace, 12 of them clock-tree leaf inputs that the frozen tree keeps; run
  `kite_zs_revb`, second attempt). With the flow's 10 ps hold margin the revision changed 3.31% of cells, over the
  3% limit; it now repairs to 5 ps. Before the interlock fix, on `eco4`, it read 91 pins over 110 ps.
- Not run: the fill/evict partition's and the top's revisions (neither base is signed off), the ECO notes of the fill/evict
  partition and the top (the slice's is doc/eco_kite_zs.rst, from `make eco-note-kite_zs`), the hand-off sets of the fill/evict
  partition and the top, and release 1.0 (`make signoff` from a clean checkout takes longer than a session).
- Before the W pin change, the fill/evict partition at 56% (variant `eco2`): setup -2.4 ps at 5 endpoints (`m_axi_wready` into
  `u_write.u_w.out_data`, a load select over the register's whole width) and 9 pins over 150 ps (worst 157.7 ps)
  left by the round's route. Its `ev_data` input registers are not yet placed at their pins.
- Before the interlock fix, the top at 56% (run `kite_zc_base`, runs/top_56.rst): setup -92.9 ps, hold -24.2 ps (SS) and -10.6 ps (FF),
  395 pins over 150 ps, port skew 99.2 ps and one clock pin at 75.2 ps. The worst nets run from the strip's port
  buffers (BUFx4) to the lower slices' north pins; 32 of them are routed globally through the 1.08 um core margin
  at the die's edges on M2 and M3 instead of M7 over the upper slices. The entry clock gates of `gen_input[3]`
  miss on the 5% derate of a 700 ps trunk. These are the base layout's figures (its ECO round is the first open item); its sign-off read the
  partitions' `eco2` and `eco` views, not the newer `eco4` and `eco2`.
- The top's IR: sign-off now counts each partition at its own run's power (130.4 mW in all) and reads 2.93% on VDD
  and 1.87% on VSS against 2.0%, both at `u_zs2`'s centre: its script gives the partition's power to the instance,
  and the solver puts that whole current on one node there (a pending row with a 'tool:' reason). `make
  ir-strap-share` stands in, with each partition's current spread over its area at the sign-off powers: 0.69% on
  VDD and 0.74% on VSS.
- Flat timing reads hold at the `rp*_qp` ports (-91.2 ps at SS on the new layouts) where the top's sign-off reads
  +7.7 ps at SS: the flat run's mean clock arrival, which the input budgets reference, takes in the partitions'
  registers too.
- DR-21: the per-gcell congestion of the channel between the slice rows was not read (the top's global route had
  no overflow on any layer).
- Every level is above its cell estimate: the slice by 33%, the fill/evict partition by 115% and the top by 95%.
  The extra cells are storage and timing copies, not padding (runs/cell_counts.rst).
- DR-11 and DR-18 stay open: the fill/evict partition's `eco2` reads 0.72% and 0.57% but is not signed off, and the
  top's share is read only by the project's strap check.
- Mutants: `make equiv-mutants` holds bounded equivalence checks, none of them a full proof: mutant 6 (8 cycles
  from reset), 108 and 111 (numbered 107 and 110 before the slice's RTL change; 14 cycles, under the interface's rules for releases and credits), 22 (24 cycles, one
  line on `fd` at a time per slice) and 27 (8 cycles, grant timing only, since the write order it changes is
  free under the interface's ordering rule). Each has a control change that fails within its bound. Mutant 0 (the
  walk's credit check) has neither test nor proof: it changes only walk timing, and the design's walk stalls at
  two credits, against the specification's Flush section ('adds no cycle to the walk while an fr credit is
  free'), a listed weakness. The starvation-freedom of the write-slot arbiter is reasoned, not proved.
- Reproducibility: the slice's recorded rounds `eco` to `eco4` ran with flow/lib/eco.tcl of c9d16d9, and `eco5`
  with that of 9d6a154 (reverted in the next commit). `make signoff` runs every round with the current stage,
  whose port-skew step (input-port setup misses) and clock-branch cut came later (6937762, 0f3ae05); on the
  slice's recorded rounds neither acts where the older stage did nothing (no input setup miss; the one clock
  split came in `eco` and `eco2`), but the `eco` round's split would now cut differently, so a clean rebuild of
  the slice can differ from the recorded rounds. `eco6` and `eco7` ran with the stage of 048cf8b, whose
  supply-feed step a rebuild would run in the first round already, and without the later guide step (no
  net lacked a guide in them). The top's recorded layout was built on the partitions' `eco2` and `eco` views;
  the top's flow now takes the slice's `eco4` and the fill/evict partition's `base` views, its ECO stage and
  sign-off the slice's `eco7` and the fill/evict partition's `eco2` (the recorded top round `eco` read `eco`).
  The recorded top round ran with flow/lib/eco.tcl of e4ed077, the fill/evict partition's `eco2` and the slice's
  revision with that of f9f15c2 (the revision at the hold margin of 1bd63f7).
- The flow's stage inputs: `mk/flow.mk` and each level's configuration are inputs of the floorplan stage, so a
  change to either runs the level again from its floorplan; ORFS's own stages of the top follow the partitions'
  view files by date.

Signed off: the slice, variant `eco7` (SIGNOFF PASS). The fill/evict partition and the top are not.


## Tools

The project needs, installed on PATH: `signoff` (the sign-off command; only its SIGNOFF PASS signs a
level off), OpenROAD-flow-scripts at `$FLOW_HOME` with the asap7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, and the Debian package `rumur` for
`make model` (outside CI).

## Commands

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): signoff lock, design, bench, coverage and mutants of the top, lock and design of the partitions, the bench at `LANES` = 4, the slice through global placement with its floorplan, scan and constraint checks, and early sign-off of every level |
| `make sim` | the 12 testbench runs under Verilator, outside signoff |
| `make sim-lanes4` | the bench at `LANES` = 4 (a package copy in the build folder): `hazards` with `interlock`, `random_a` and `functions` |
| `make cases` | the model's self-test, then the bench cases in `tests/cases` from `tests/gen_cases.py` |
| `make model` | the two Murphi protocol models and their seeded faults (outside CI) |
| `make -f mk/flow.mk place-all` | synthesis, floorplan, scan and global placement of every level, partitions first |
| `make -f mk/flow.mk grt-LEVEL` | a level through global route alone, to judge a run before detailed routing |
| `make -f mk/flow.mk final-LEVEL` | a level through clock tree, routing and GDS (the top on its partitions' routed views; give the top `ADDITIONAL_GDS` with the partitions' GDS files, as `make signoff` does) |
| `make signoff` | every level to GDS with the ECO rounds that sign-off reads (slice `eco7`, fill/evict `eco2`, top `eco`), `signoff run` of each level (both modes) and the project's own checks (hours) |
| `make ir-strap-share` | the project's check of the top's M7 strap drop with each partition's current spread over its area (requirements' macro powers) |
| `make scan-sim`, `make reset-sim`, `make reset-sim-registers` | the scan shift simulation of every chain, the four-state reset simulation, and the same with every register file starting random or all-ones |
| `make -f mk/flow.mk check-final-LEVEL`, `flat-timing` | the final checks of a routed level, and flat timing of the assembled block |
| `make eco-LEVEL` | the timing and transition ECO of a routed level into the `eco` variant, with its report and GDS; `ECO_FROM=eco ECO_VARIANT=eco2` runs a second round from the first, `ECO_TRIAL=1` runs the transition steps alone and writes nothing; `ECO_RESUME=1` routes a round's kept `eco_unrouted.odb` again and writes the round; `ECO_REROUTE="NET ..."` routes the named nets again with the changed ones (the source round's router markers); `signoff run signoff/LEVEL.toml -D variant=eco2` signs a variant off; the top's round is timed on its partitions' sign-off views and takes their obstructions (`signoff run signoff/kite_zc.toml -D top_variant=eco`) |
| `make signoff-views-LEVEL SIGNOFF_VIEW_VARIANT=base`, `eco` or `eco2` | a partition's timing and layout views for the top's sign-off, from its final database (`signoff run signoff/kite_zc.toml -D zs_variant=eco2` takes the slice's second ECO layout) |
| `make -f mk/flow.mk picture-LEVEL` | the picture of a routed level (routing and supply grid, macro outlines) |
| `make revb-LEVEL REVB_FROM=eco7` | the stepping-B revision of a level's signed-off layout to its revised constraints (hold repaired to `REVB_HOLD_MARGIN`, 5 ps, over the revised uncertainty; registers, macros and clock tree kept), signed off with `signoff run signoff/LEVEL_revb.toml -D base_variant=eco7 -D base_setup_slack_ns=0.0159` |
| `make handoff-LEVEL HANDOFF_VARIANT=eco7 HANDOFF_SIGNOFF=build/signoff/kite_zs_eco7` | a level's hand-off set (GDS, LEF, netlist, Liberty and SPEF at SS, TT and FF, SDC of both modes, checksums) into build/handoff |
