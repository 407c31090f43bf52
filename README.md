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

Figures come from the runs named, each at the commits its record in `runs/` gives: the slice's RTL at e865f49, the
fill/evict partition's at 1079bf8, the flow at c883c9c to ff1538c and the bench at bced84d. Timing is at
the SS corner (0.63 V, 100 C) with scan flops, clock gates, 5% derates (10% on the register files) and 30 ps setup
uncertainty. Figures after the clock tree come from the flow's own repair reports, not from sign-off.

| target (requirements) | measured | run |
|---|---|---|
| 32 pixels a cycle on hits (one quad pair per slice per cycle) | 32.00 | signoff bench of `kite_zc`, `+test=workload` |
| hit latency at most 11 cycles | 9 cycles | same run |
| random traffic (reported beside it) | 20.92 and 20.41 pixels a cycle | `+test=random_a`, `+test=random_b` |
| core clock 1.06 GHz (0.943 ns) | after the clock tree and repair (flow 69422dc): `kite_zs` -14.1 ps, `kite_fe` -39.0 ps; at global route `kite_fe` -415.3 ps (see Open); the top -1.3 ps placed on the partitions' clock-tree views | runs/flow_partitions.rst, runs/flow_kite_zc_route.rst |
| hold at FF, 5 ps uncertainty | after the clock tree (flow 69422dc): `kite_zs` +8.8 ps, `kite_fe` +10.0 ps (10 ps repair margin) | runs/flow_partitions.rst |
| about 19,000 cells per slice | 25,370 at synthesis (`LANES` = 8) | runs/cell_counts.rst |
| about 19,000 cells in the fill/evict partition | 40,769 at synthesis | runs/cell_counts.rst |
| about 12,000 cells in the top | 23,424 at synthesis, 31,499 placed | runs/cell_counts.rst |
| utilization 56% in both partitions | 57.4% (`kite_zs`, placed), 55% (`kite_fe`, placed) | placement checks |
| SLVT at most 28% of cells | 0% (LVT and RVT only) | placement runs |
| die outline about 1.6:1 | 417.1 x 263.5 um (1.58:1) | runs/flow_kite_zc_place.rst |
| channels between partitions at most 10 um | 9.342, 5.130 and 5.0 um | flow/kite_zc/outline.mk |
| 68 macros: per slice 8 + 2 + 5, fill/evict 8 | 68, placed R0/MY | placement checks |
| protocol models pass | 19 runs, 16 seeded faults each caught | `make model` |
| mutants 26 of 30 (all), 14 of 20 (control) | 25 of 30, 18 of 20 (open, survivors argued in signoff/pending) | signoff mutants of `kite_zc` |
| coverage 90% of lines and branches | passed, 3 of 3 items (at commit 1079bf8) | signoff coverage of `kite_zc` |
| global route without overflow | `kite_fe` 0, `kite_zs` 166 (20 rounds, 20% derating), top 6,930 (CUGR after the tree, 10% derating) | runs/README.rst |
| hold buffers under 10% of cell area | after the clock tree: `kite_zs` 6.80% (957dfec; 5,124 buffers at 69422dc), `kite_fe` 5.34% (c883c9c; 7,808 buffers at 69422dc) | runs/flow_partitions.rst |
| setup and hold after routing, IR drop, DRC, LVS, max transition | not measured yet: no level has finished detailed routing | |


## Status

Closed:
- The trial netlist: specification, review table, protocol models, Python model, the full RTL of all three
  levels with every macro at the requirements' size, the self-checking bench (12 runs, all passing in signoff's
  bench check), constraints for `func` and `shift`, and the flow through global placement at every level.
- The second review's cases DR-14 to DR-17 (a test-state change under traffic, flush status, `qid` reuse, resets
  during an APB access), each with its test; the APB read data now survives a core reset.
- The top's channel between the slice rows: each north-edge pin of `u_zs2` and `u_zs3` has a buffer in the
  strip above its own x, so the channel carries no sideways wiring (cells there 988 -> 1).
- The register files' pin access: every register file's pin column now lies halfway between two M5 tracks; with a
  track inside the pins the fill/evict partition's detailed route had stopped at every eviction bank (DRT-0255).
- The partitions' pin access at the top: the top's M4 and M5 tracks now run through the partitions' pins; they
  lay between two tracks and global route stopped at pin access (DRT-0073).

Open:
- No level is routed to the end yet: no GDS, no sign-off run of a routed level in either mode, no flat timing and
  no final checks (`flow/check_final.py`) on a routed database. At this commit the fill/evict partition and the
  top are in detailed route (the partition's first pass past its eviction banks without DRT-0255, the top's first
  pass at 8,474 violations), and the slice's global route stops with 166 overflowing gcells (GRT-0116)
  (runs/flow_partitions.rst, runs/flow_kite_zc_route.rst).
- The fill/evict partition's repair at global route (flow 69422dc) turned setup from -65.2 ps (a plain global route
  of the same database) into -449.4 ps at `scan_out[2]`, with hold -297.6 ps at 5,904 endpoints; the cause is
  not found. The partitions now skip that repair and leave it to the ECO stage.
- The slice's global route: 166 overflowing gcells after 20 rounds, around the tag banks and the FIFO column where
  the quad-pair pins enter. The flow's incremental routes then stop (GRT-0232 after the design repair, GRT-0116
  after the power recovery without it), so the slice needs a floorplan that routes without overflow. FastRoute
  repeats its rounds with one clock rule dropped each time, so one call takes 15 to 18 minutes.
- The top's strip: CUGR lays no wire on M2, so the strip's east-west traffic (about 1,600 wires a cut) has M4 and
  M6 alone; 6,930 overflowing gcells remain at a 10% derating, and the first detailed route pass counted 4,202
  violations at 40%. The top ran on the partitions' clock-tree views, not on routed views, and skips the repair
  at global route (RSZ-0074 on CUGR's routes).
- Scan in the partitions' functional mode: the partitions' `scan_out` ports carry the 660 ps port budget and miss
  it (`kite_fe` worst endpoint); the top's functional constraints drop the setup check into scan inputs, the
  partitions' do not yet. That exception rests on `scan_en` reaching every scan flop's SE pin through buffers
  alone, which `flow/check_place.py` checks at each level and, at the top, for each partition's `scan_en` pin.
- Mutants: 25 of 30 caught (26 needed); two rounds of probes found no port-level difference for the five
  survivors (signoff/pending gives the measured reasons).
- Every level is above its cell estimate: the slice by 34%, the fill/evict partition by 115% and the top by 95%.
  The extra cells are storage and timing copies, not padding (runs/cell_counts.rst).
- DR-11, DR-12 and DR-18 wait for routed levels; DR-06 (four-state simulation of the netlist) for the final netlist.
- The protocol models' counterexamples are written out as step sequences, and the bench drives the same
  collisions at full size, but no bench case follows a counterexample trace step by step yet.
- The scripted ECO stage (`flow/lib/eco.tcl`, `make eco-LEVEL`) is written but has run only on the platform's own
  `gcd` example (hold -8.4 ps and 4 slew misses at SS repaired to none, 0 routing violations, 107 s); it has not
  run on a KITE level, since none is routed yet. It reads only the functional constraints.

Nothing is signed off: no level has a SIGNOFF PASS. The RTL is not frozen: the fill/evict partition's timing at
global route is not understood yet, and the mutant bar is not met.


## Tools

The project needs, installed on PATH: `signoff` (the sign-off command; only its SIGNOFF PASS signs a
level off), OpenROAD-flow-scripts at `$FLOW_HOME` with the asap7 platform, OpenROAD, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, and the Debian package `rumur` for
`make model` (outside CI).

## Commands

| command | what it does |
|---|---|
| `make test` | what CI runs (`.ci/run`): signoff lock, design, bench, coverage and mutants of the top, lock and design of the partitions, the slice through global placement with its floorplan, scan and constraint checks, and early sign-off of every level |
| `make sim` | the 12 testbench runs under Verilator, outside signoff |
| `make cases` | the model's self-test, then the bench cases in `tests/cases` from `tests/gen_cases.py` |
| `make model` | the two Murphi protocol models and their seeded faults (outside CI) |
| `make -f mk/flow.mk place-all` | synthesis, floorplan, scan and global placement of every level, partitions first |
| `make -f mk/flow.mk final-LEVEL` | a level through clock tree, routing and GDS (the top on its partitions' routed views) |
| `make signoff` | every level to GDS, `signoff run` of each level (both modes) and the project's own checks (hours) |
| `make scan-sim`, `make reset-sim` | the scan shift simulation of every chain and the four-state reset simulation |
| `make -f mk/flow.mk check-final-LEVEL`, `flat-timing` | the final checks of a routed level, and flat timing of the assembled block |
