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

Only the slice is signed off: its variant `eco7` reads SIGNOFF PASS (run `kite_zs_eco7`). The fill/evict partition
and the top are not signed off, and no revision B layout is. The Status section lists each miss with its figure
and run.

## Targets and measured results

Each figure names the run that made it. The sign-off runs (signoff 1.6d) and the flow commit of each layout are
recorded in runs/rebuild_1224.rst; the bench, coverage and mutant figures come from `make test-function` at
commit b057056. Timing is at the SS corner (0.63 V, 100 C) with scan flops, clock gates, 5% derates (10% on the
register files) and 30 ps setup uncertainty, and hold also at the FF corner with 5 ps uncertainty.

| target (requirements) | measured | run |
|---|---|---|
| 32 pixels a cycle on hits (one quad pair per slice per cycle) | 32.00 | signoff bench of `kite_zc`, `+test=workload` |
| hit latency at most 11 cycles | 9 cycles | same run |
| random traffic (reported beside it) | 20.58 and 20.41 pixels a cycle | `+test=random_a`, `+test=random_b` |
| core clock 1.06 GHz (0.943 ns), setup | `kite_zs` `eco7` +15.9 ps; `kite_fe` `eco2` -3.7 ps; the top `eco` -51.8 ps; flat -59.1 ps | `kite_zs_eco7`, `kite_fe_eco2`, `kite_zc_eco`, `make -f mk/flow.mk flat-timing` |
| hold at FF, 5 ps uncertainty | `kite_zs` `eco7` +8.1 ps; `kite_fe` `eco2` -3.7 ps; the top `eco` -5.7 ps (+7.7 ps at SS); flat -40.3 ps at the `rp*_qp` inputs, -7.3 ps register to register | same runs |
| max transition 150 ps | `kite_zs` `eco7` 0 pins over (worst 147.4 ps); `kite_fe` `eco2` 0 pins over; the top `eco` 124 pins over (worst 407.7 ps) | same runs |
| static IR drop, 3% per rail shared between the levels (1.0% per partition, 2.0% at the top) | `kite_zs` `eco7` 0.65% VDD, 0.63% VSS; `kite_fe` `eco2` 0.72%, 0.57%; the top 0.69%, 0.74% by the project's strap check (sign-off reads 2.93% and 1.87%, see Status) | `kite_zs_eco7`, `kite_fe_eco2`, `make ir-strap-share` at the powers of `kite_zc_eco` |
| DRC, LVS, routing | `kite_zs` `eco7` and `kite_fe` `eco2` pass; the top `eco` passes DRC and misses routing (3 shorts on V6) and LVS (2 supply shorts) on the same wires | same runs |
| about 19,000 cells per slice | 25,424 at synthesis (`LANES` = 8) | `kite_zs_eco7` |
| about 19,000 cells in the fill/evict partition | 40,769 at synthesis | `kite_fe_eco2` |
| about 12,000 cells in the top | 23,424 at synthesis | `kite_zc_eco` |
| utilization 56% in both partitions | `kite_zs` `eco7` 56.7%, `kite_fe` `eco2` 57.7% (56 +- 2) | check-final of each variant |
| SLVT at most 28% of cells | `kite_zs` `eco7` 0.83%; `kite_fe` `eco2` 2.87%; the top `eco` 6.32% | check-final |
| hold buffers under 10% of cell area | `kite_zs` `eco7` 8.84%; `kite_fe` `eco2` 7.66%; the top `eco` 3.58% | check-final |
| die outline about 1.6:1 | 449.496 x 272.430 um (1.650:1, inside 1.6 +- 0.05) | check-final of the routed top (runs/top_56.rst); the same die area in `kite_zc_eco` |
| channels between partitions at most 10 um | 9 gaps, widest 9.73 um (between the slice rows) | same |
| 68 macros: per slice 8 + 2 + 5, fill/evict 8 | 68, placed R0/MY | placement checks |
| global route without overflow | no overflow at any level; after the detailed route: the top's flow 0 violations, `kite_fe` `eco2` 0, `kite_zs` `eco7` 118 markers that sign-off's routing check does not find (see Status), the top's ECO round 6 | runs/rebuild_1224.rst |
| protocol models pass | 19 runs, 16 seeded faults each caught | `make model` |
| mutants 26 of 30 (all), 14 of 20 (control) | 26 of 30, 18 of 20 | signoff mutants of `kite_zc` |
| coverage 90% of lines and branches | 99.18% of lines, 99.14% of branches | signoff coverage of `kite_zc` |
| revision B (hold uncertainty 10 ps, max transition 110 ps) at every level, at most 3% of cells changed, no setup loss | `kite_zs` on `eco7`: 0.91% changed, setup +17.1 ps (+1.2 ps against its base), hold -1.7 ps at FF at one endpoint, 36 pins over 110 ps; `kite_fe` and the top not run | `kite_zs_revb` |
| one ECO note per level | `kite_zs`: doc/eco_kite_zs.rst; `kite_fe` and the top not written | `make eco-note-kite_zs` |

## Status

The RTL was frozen at commit 4f84659 (the specification, section RTL freeze). The slice's RTL has changed once
since, at commit 121252a: a hit that the bypass refuses only because the operation in TB writes its half-line back
at that edge now reads at the next edge, at both `LANES` widths (the bench case `interlock` fails without it).
Every layout named here is of that RTL; the fill/evict partition's has the pin plan of commit 873b164, with
`m_axi_wready` in the middle of the W data pins.

| level | variant | run | result |
|---|---|---|---|
| `kite_zs` | `eco7` | `kite_zs_eco7` | SIGNOFF PASS, 28 checks; power 25.32 mW; port skew 26.4 ps; 4 scan chains shift on its netlist; hand-off set from `make handoff-kite_zs HANDOFF_VARIANT=eco7 HANDOFF_SIGNOFF=build/signoff/kite_zs_eco7` |
| `kite_fe` | `eco2` | `kite_fe_eco2` | SIGNOFF FAIL on slack alone; power 20.91 mW; DRC, LVS, equivalence, gatesim 20 of 20, routing and transition pass |
| `kite_zc` | `eco` on the slice's `eco7` and the fill/evict partition's `eco` views | `kite_zc_eco` | SIGNOFF FAIL; power 130.4 mW; clocks (port skew 38.0 ps, clock-pin slew 46.7 ps), DRC, equivalence, bench, gatesim 24 of 24 pass |
| `kite_zs_revb` | revision B on `eco7` | `kite_zs_revb` | misses hold and transition; power 25.32 mW, IR 0.65% and 0.63%, frozen logic, cell limits and equivalence pass |

The misses, as signoff/pending lists them:

| item | figure | run |
|---|---|---|
| `kite_fe:slack` | setup -3.7 ps at SS at 31 endpoints (`m_axi_arready` into `u_read.u_ar.count` and the AR output register's load select); hold -3.7 ps at FF at 11 endpoints (`m_axi_rdata` into `u_read.buffer_data`), paths with 163 ps of setup slack at SS on which the round's hold repair stopped (RSZ-0064) | `kite_fe_eco2` |
| `kite_zc:slack` | setup -51.8 ps at SS at 287 endpoints (the AXI inputs into `u_fe` after the top's 0.5 ns input budget, then the crossbar's `in_qp` registers into `u_zs2` at -44.4 ps); hold -5.7 ps at FF at 2 endpoints (`rp0_qp` into the input entry's `stored_qp`) | `kite_zc_eco` |
| `kite_zc:electrical` | 124 pins over 150 ps (worst `wire32036/A` 407.7 ps) and 1 over the capacitance limit: repair buffers of the configuration bus to `u_zs2` and `u_zs3` | `kite_zc_eco` |
| `kite_zc:routing`, `kite_zc:lvs` | 3 shorts on V6 and 6 router markers, 2 supply shorts in LVS: the nets of the repeaters `kite_eco_repeater_14`, `_30` and `_94` at the upper slices' north edge are routed on M6 into `u_zs0` and `u_zs1` | `kite_zc_eco` |
| `kite_zc:levels` | the levels check reads the fill/evict partition, which has no passing layout | `kite_zc_eco` |
| `kite_zc:ir` | tool: sign-off puts each partition's whole current on one node at the instance's centre and reads 2.93% on VDD and 1.87% on VSS at `u_zs2` against 2.0%; `make ir-strap-share`, with each partition's current spread over its area, reads 0.69% and 0.74% and stands in | `kite_zc_eco` |
| `kite_zs_revb:slack` | hold -1.7 ps at FF at one endpoint (`tb_depth` into data bank 3's `wdata_in[47]`); the base `eco7` reads +3.1 ps there at the revised margins | `kite_zs_revb` |
| `kite_zs_revb:electrical` | 36 pins over 110 ps, worst 182.0 ps behind an HB1xp67 delay cell that no allowed cell replaces; 12 of them are inputs of clock-tree leaf buffers that the frozen tree keeps | `kite_zs_revb` |
| `kite_fe_revb:power`, `kite_fe_revb:ir` | the revision of the fill/evict partition is not built | -- |

The next steps are a delay buffer at the D pin of each fill/evict endpoint that misses hold (`insert_buffer
-load_pins`) in a third round, and a second top round on the fill/evict partition's `eco2` views with the three
shorted nets routed again (`make eco-kite_zc ECO_FROM=eco ECO_VARIANT=eco2 ECO_REROUTE="kite_eco_repeater_net_14
kite_eco_repeater_net_30 kite_eco_repeater_net_94"`); that round has not run to its end.

Not run: revision B of the fill/evict partition and of the top, their ECO notes and hand-off sets (neither base is
signed off), scan shift on the fill/evict partition's `eco2` and the top's `eco` netlists, `make signoff` as one
sequence from a clean checkout (the recorded layouts come from the separate rounds in runs/rebuild_1224.rst), and
release 1.0.

Verification on the current RTL: `make sim` passes its 12 runs, and signoff's bench check of the top passes 16 of 16
(`make test-function`).
Every protocol-model counterexample has a bench case that follows its trace. The case `functions` reads and writes
each register address plus 1, 2 and 3 in every register region and expects `pslverr` and a read of 0
(doc/interface.rst, section Registers); the case `interlock` plays hits at spacings 1 to 4 behind a write-back
(latencies 12, 11, 10 and 9 cycles) in every slice, and `make sim-lanes4` plays it at `LANES` = 4. The four-state
reset simulations pass on the top's RTL and on both partitions' synthesized netlists with the register files
unknown, random and all ones (`make reset-sim reset-sim-kite_zs reset-sim-kite_fe reset-sim-registers`, nine
runs).

Known weaknesses:
- Flat timing of the assembled block (the top's `eco`, the slices' `eco7`, the fill/evict partition's `eco`) reads
  setup -59.1 ps at SS (register to register, `u_regs.cfg_addr[7]` to `u_zs3`, behind the same repair buffers as
  `kite_zc:electrical`), hold -91.2 ps at SS and -40.3 ps at FF at the `rp*_qp` inputs and -7.3 ps register to
  register at FF. At the inputs the flat run takes its budgets from the mean clock arrival of all registers,
  partitions' included, where the top's sign-off reads +7.7 ps at SS (runs/flat_timing_gap.rst).
- The slice's detailed router ends each round with markers between the clock-tree root nets and the supply rails
  (118 in `eco7`) that sign-off's routing check, DRC and LVS do not find; the same count appears when a routed
  round is read back and one net is routed again.
- `random_a` reads 20.58 pixels a cycle, where the RTL before commit 121252a read 20.92: the quad pairs are taken
  at the same cycles and the masks return later. The traced cycles point to the order in which the pipes take the
  four slices' masks; no fault of the new read path was found (runs/rebuild_1224.rst).
- Every level is above its cell estimate: the slice by 34%, the fill/evict partition by 115% and the top by 95%.
  The extra cells are storage and timing copies, not padding (runs/cell_counts.rst).
- DR-11 and DR-18 stay open, since neither the fill/evict partition nor the top is signed off, and the top's share
  of the drop is read only by the project's strap check. DR-21: the per-gcell congestion of the channel between
  the slice rows was not read (the top's global route had no overflow on any layer).
- Mutants 0, 6, 22 and 27 (all) and 108 and 111 (control) survive. `make equiv-mutants` holds bounded equivalence
  checks for 6 (8 cycles from reset), 108 and 111 (14 cycles, under the interface's rules for releases and
  credits), 22 (24 cycles, one line on `fd` at a time per slice) and 27 (8 cycles, grant timing only, since the
  write order it changes is free under the interface's ordering rule), none of them a full proof; each has a
  control change that fails within its bound. Mutant 0 (the walk's credit check) has neither test nor proof: it
  changes only walk timing, and the walk stalls at two credits, against the specification's Flush section ('adds
  no cycle to the walk while an fr credit is free'). The starvation-freedom of the write-slot arbiter is
  reasoned, not proved.
- Reproducibility: `make signoff` runs every ECO round with the current flow/lib/eco.tcl, and its top round reads
  the fill/evict partition's `eco2`. The recorded rounds ran with earlier versions of the stage (the commits are
  in runs/rebuild_1224.rst), and the recorded top round read `eco`, so a clean rebuild can differ from the
  recorded layouts. `mk/flow.mk` and each level's configuration are inputs of the floorplan stage, so a change to
  either runs the level again from its floorplan; ORFS's own stages of the top follow the partitions' view files
  by date.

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
