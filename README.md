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

![kite_zc placed](runs/kite_zc_place.png)

The documents are in `doc/`: the specification (`specification.rst`), the interface at the ports and
registers (`interface.rst`), the review table (`design_review.rst`), integration notes
(`integration.rst`) and the protocol models (`protocol_models.rst`).

## Targets and measured results

Figures come from commit 4bbe170 and the runs named; each run's record is in `runs/`. Placement figures
are at the SS corner (0.63 V, 100 C) with ideal clocks, scan flops, clock gates, 5% derates (10% on the
register files) and 30 ps setup uncertainty, before clock tree synthesis and routing.

| target (requirements) | measured | run |
|---|---|---|
| 32 pixels a cycle on hits (one quad pair per slice per cycle) | 32.00 | signoff bench of `kite_zc`, `+test=workload` |
| hit latency at most 11 cycles | 9 cycles | same run |
| random traffic (reported beside it) | 20.92 and 20.41 pixels a cycle | `+test=random_a`, `+test=random_b` |
| core clock 1.06 GHz (0.943 ns), placed slack within 5% (-47 ps) | `kite_zs` -0.7 ps, `kite_fe` +2.7 ps, `kite_zc` -2.4 ps | runs/README.rst (the last run of each level) |
| about 19,000 cells per slice | 23,806 at synthesis, 27,155 placed (`LANES` = 8) | runs/cell_counts.rst |
| about 19,000 cells in the fill/evict partition | 44,137 at synthesis, 50,973 placed | runs/cell_counts.rst |
| about 12,000 cells in the top | 23,416 at synthesis, 31,094 placed | runs/cell_counts.rst |
| utilization 56% in both partitions | 56.3% (`kite_zs`), 56.0% (`kite_fe`) | placement runs |
| SLVT at most 28% of cells | 0% (LVT and RVT only) | placement runs |
| die outline about 1.6:1 | 412.7 x 263.5 um (1.57:1) | runs/flow_kite_zc_place.rst |
| 68 macros: per slice 8 + 2 + 5, fill/evict 8 | 68, placed R0/MY | placement checks |
| protocol models pass | 19 runs, 16 seeded faults each caught | `make model` |
| mutants 26 of 30 (all), 14 of 20 (control) | 24 of 30, 18 of 20 (open) | signoff mutants of `kite_zc` |
| coverage 90% of lines and branches | 98.9% of lines, 98.9% of branches | signoff coverage of `kite_zc` |
| setup and hold at SS and FF after routing, IR drop, DRC, LVS, max transition, hold-buffer share | not run yet | |


## Status

Closed:
- The trial netlist: specification, review table, protocol models, Python model, the full RTL of all three
  levels with every macro at the requirements' size, the self-checking bench (ten runs, all passing in
  signoff's bench check), constraints for `func` and `shift`, and the flow through global placement at every
  level.

Open:
- Global route of the top overflows: the crossbar and result buses cannot cross the partitions, which leave
  only M7 above them (GRT overflow 35,412, mostly M3 over the fill/evict column, and -1,461 ps with global-route
  parasitics, on the buses to `u_zs2` and `u_zs3`). The crossbar output registers for the south slices
  belong in the row channel (DR-12) before the top can be routed. The die is 1.57:1, short of 1.6:1.
- The fill/evict partition and the top are far above their cell estimates (2.3 and 2 times). The extra cells
  are storage that the links and slots need (half of the fill/evict cells are flops holding 256-bit beats), not
  padding; `LANES` = 4 would save only 3% of a slice (23,138 against 23,821 cells at synthesis) and halve the
  throughput, so `LANES` stays 8.
- Mutants: 24 of 30 caught (26 needed); the six survivors are not observable at the ports (signoff/pending).
- Clock trees, routing, GDS, sign-off of every level and mode, flat timing, IR drop, the scan shift
  simulation and the four-state reset simulation of the netlist are not done. A first clock-tree trial on
  the slice with the stock settings stopped in hold repair at the input ports (RSZ-0060 after 6,360
  buffers), because the port budgets were not re-read after the tree was built.
- The fill/evict partition still exports the constant AXI fields, which the top no longer uses.
- The protocol models' counterexamples are written out as step sequences, and the bench drives the same
  collisions at full size, but no bench case follows a counterexample trace step by step yet.

Nothing is signed off: no level has a SIGNOFF PASS.


## Tools

The project needs, installed on PATH: `signoff` (the sign-off command; only its SIGNOFF PASS signs a
level off), OpenROAD-flow-scripts at `$FLOW_HOME` with the asap7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, and the Debian package `rumur` for
`make model` (outside CI).

## Commands

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): signoff lock, design, bench, coverage and mutants of the top, lock and design of the partitions, the slice through global placement with its floorplan, scan and constraint checks, and early sign-off of every level |
| `make sim` | the ten testbench runs under Verilator, outside signoff |
| `make cases` | the model's self-test, then the bench cases in `tests/cases` from `tests/gen_cases.py` |
| `make model` | the two Murphi protocol models and their seeded faults (outside CI) |
| `make -f mk/flow.mk place-all` | synthesis, floorplan, scan and global placement of every level, partitions first |
