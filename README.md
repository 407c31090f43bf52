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

Figures come from the runs named, each at the commits its record in `runs/` gives. Routed figures of the slice
come from a clean build of every stage at commit c0b647d and from `signoff run` on it (runs/signoff_partitions.rst);
the top's figures from its run on the partitions' clock-tree views of the same build (runs/flow_kite_zc_route.rst);
the bench, coverage and mutant figures from `signoff run signoff/kite_zc.toml --only lock,design,bench,coverage,mutants`
at commit 231bf42 (RTL and bench as at 3a44edd). Timing is at the SS corner (0.63 V, 100 C) with scan flops, clock gates, 5% derates (10% on the
register files) and 30 ps setup uncertainty. Figures after the clock tree come from the flow's own repair reports,
not from sign-off.

| target (requirements) | measured | run |
|---|---|---|
| 32 pixels a cycle on hits (one quad pair per slice per cycle) | 32.00 | signoff bench of `kite_zc`, `+test=workload` |
| hit latency at most 11 cycles | 9 cycles | same run |
| random traffic (reported beside it) | 20.92 and 20.41 pixels a cycle | `+test=random_a`, `+test=random_b` |
| core clock 1.06 GHz (0.943 ns) | `kite_zs` routed, sign-off: -23.6 ps (28 endpoints, `fd_data` inputs); `kite_fe` `kite_fe` -14.4 ps after the tree and -64.1 ps at global route (in detailed route at this commit); the top -43.3 ps after the tree on the partitions' clock-tree views, not routed | runs/signoff_partitions.rst, runs/flow_kite_zc_route.rst |
| hold at FF, 5 ps uncertainty | `kite_zs` routed, sign-off: +6.7 ps; `kite_fe` `kite_fe` +2.8 ps after the tree (10 ps repair margin) | runs/signoff_partitions.rst |
| about 19,000 cells per slice | 25,315 at synthesis (`LANES` = 8) | signoff of `kite_zs`, runs/cell_counts.rst |
| about 19,000 cells in the fill/evict partition | 40,777 at synthesis | runs/cell_counts.rst |
| about 12,000 cells in the top | 23,424 at synthesis, 31,499 placed | runs/cell_counts.rst |
| utilization 56% in both partitions | `kite_zs` 62.6% routed (check-final fails it, 56 +- 2); `kite_fe` `kite_fe` 55.6% placed | runs/signoff_partitions.rst |
| SLVT at most 28% of cells | `kite_zs` 0.17% routed (61 of 36,317 cells); `kite_fe` not measured routed | check-final |
| die outline about 1.6:1 | 417.1 x 263.5 um (1.58:1) | runs/flow_kite_zc_place.rst |
| channels between partitions at most 10 um | 9.342, 5.130 and 5.0 um | flow/kite_zc/outline.mk |
| 68 macros: per slice 8 + 2 + 5, fill/evict 8 | 68, placed R0/MY | placement checks |
| protocol models pass | 19 runs, 16 seeded faults each caught | `make model` |
| mutants 26 of 30 (all), 14 of 20 (control) | 26 of 30, 18 of 20 (passed) | signoff mutants of `kite_zc` |
| coverage 90% of lines and branches | 99.2% of lines, 99.1% of branches (passed) | signoff coverage of `kite_zc` |
| global route without overflow | `kite_zs` 0, `kite_fe` 0 (flow c0b647d); top 72 gcells in the east channel (FastRoute), so not routed | runs/signoff_partitions.rst, runs/flow_kite_zc_route.rst |
| hold buffers under 10% of cell area | `kite_zs` routed 7.55% (5,267 buffers); `kite_fe` 7,078 hold buffers after the tree (share not measured) | check-final |
| setup and hold after routing, IR drop, DRC, LVS, max transition | `kite_zs` (flow output): setup and hold as above, IR drop 2.02% VDD and 3.00% VSS (limit 1%; pending: the limit adds the macro figure to the register files' Liberty power), DRC 0, LVS and equivalence pass, 64 pins over 150 ps transition at SS; `kite_fe` in detailed route (258 and 46 violations after passes 4 and 5); the top not routed | runs/signoff_partitions.rst |

## Status

Closed:
- The trial netlist: specification, review table, protocol models, Python model, the full RTL of all three
  levels with every macro at the requirements' size, the self-checking bench (12 runs, all passing in signoff's
  bench check), constraints for `func` and `shift`, and the flow through global placement at every level.
- The second review's cases DR-14 to DR-17 (a test-state change under traffic, flush status, `qid` reuse, resets
  during an APB access), each with its test; the APB read data now survives a core reset.
- The top's channel between the slice rows: each north-edge pin of `u_zs2` and `u_zs3` has a buffer in the
  strip above its own x, so the channel carries no sideways wiring (cells there 988 -> 1).
- The register files' pin access: every register file is moved by less than half a pitch so that its pin column
  lies halfway between two M5 tracks and each pin's centre on an M4 track; one on an edge of the core moves
  inwards.
- The partitions' pin access at the top: the top's M4 and M5 tracks run through the partitions' pins.
- The slice's global route: the tag banks stand on the FIFO stacks; no overflow.
- The slice's timing repair: combinational SLVT cells in the repair after the tree, estimates with the measured
  wire capacitance (1.19 times the platform's), 20 ps setup margin and a repair at global route. From a clean
  build at c0b647d the slice routes with no router violation, and sign-off reads -23.6 ps setup and +6.7 ps
  hold, where the earlier flow gave -159.2 and -45.6 ps.
- The slice is routed to GDS and `signoff run` ran on it in both modes (SIGNOFF FAIL, on a pending row that
  had nothing left under it and is now removed; the rest open or passed): DRC 0, LVS, equivalence, bench,
  gatesim 20 of 20, coverage and power pass; its final netlist's 4 scan chains shift (runs/signoff_partitions.rst,
  runs/kite_zs_routed.png).
- Mutants: the bench now checks the miss latency on an idle block, 16 cycles from the last R beat of a line's
  fill (64 misses in the `slots` run; the fill path is in the specification); that catches the slice's late `fd`
  credit return, and the top's mutants check passes at 26 of 30 (control 18 of 20). Lines 99.2%, branches 99.1%.
- Scan in the partitions' functional mode, gate-level simulation from random starting states (see the records).

Open:
- The slice's routed timing at c0b647d: setup -23.6 ps at SS at 28 `fd_data` inputs (five hold buffers each,
  from the inputs' 0 ps minimum external delay), 64 pins over the 150 ps transition limit (worst the SE pins of
  two clock gates on the test-enable net, 263 ps), one clock leaf at 100.7 ps slew at TT (limit 60 ps), IR drop
  2.02% (VDD) and 3.00% (VSS) against 1%, and utilization 62.6% against 56 +- 2%. The ECO stage on it (`make eco-kite_zs`) added 104 cells and
  resized 226 (0.83% of 39,761 cells), and its detailed route of the 518 changed nets (2,427 and 313 violations
  after two passes) stopped with DRT-1231 at a scan-enable pin without an access point and started over; the run
  was stopped there, so no repaired figure exists yet.
- The IR limit: sign-off adds the limit's macro figure to each register file's own Liberty power (5.84 mW), so it
  draws 6.4 to 7.3 mW a macro where the requirements give 0.6 to 1.5 mW; with the requirements' figures the same
  analysis reads 0.82% and 0.91%. The item stays pending with the limit taken to misstate the requirements.
- The fill/evict partition is in detailed route from the clean build (24,155, 4,051, 3,213, 258 and 46 violations after
  passes 1 to 5) and is not signed off. Its worst path after the tree and at global route (-64.1 ps) is the W ready
  input's load select into the AXI W output register (`kite_fe_axi_hold`, a few hundred loads in 283 ps), which
  needs an RTL change (runs/flow_partitions.rst).
- The top is not routed. FastRoute gives M7 no capacity over the partitions, so the south slices' buses reach
  them only through the channels beside the fill/evict partition, and the 5.13 um east channel overflows (72
  gcells at c0b647d; the flow then stops at GRT-0116 in ORFS's incremental route after power recovery). The
  channel cannot widen within 10 um while the M7 straps keep their offset over the partitions; CUGR uses M7 over
  the partitions but leaves the strip's M2 empty (5,538 wire overflow). No flat timing yet, and the top's
  views are the partitions' clock-tree views.
- The fill/evict partition's repair at global route (flow 69422dc) turned setup from -65.2 ps into -449.4 ps; the
  cause is not found, and it skips that repair.
- Every level is above its cell estimate: the slice by 33%, the fill/evict partition by 115% and the top by 95%.
  The extra cells are storage and timing copies, not padding (runs/cell_counts.rst).
- DR-11, DR-12 and DR-18 wait for the routed top; DR-06 (four-state simulation of the netlist) for the final netlist.
- The protocol models' counterexamples are written out as step sequences, and the bench drives the same
  collisions at full size, but no bench case follows a counterexample trace step by step yet.
- The flush walk's rate, traced through the RTL, is now in the specification (section Flush): 6 cycles a set, and
  4.5 cycles a dirty line set by the 9-cycle `ev` credit loop of two beats; a one-slice flush of 96 dirty lines in
  a bench probe (not committed) took 4.48 cycles a line. The specification's credit round trips (section Credits and round
  trips) are now traced link by link through the RTL and a bench probe (not committed): `in` and `res` 4 cycles,
  `fr` 6, `ev` 8 a beat, `fd` 9 a beat, the slice's result loop 5 (4 on a bypass); the table had 4 cycles for every
  link. No requirement needs more than one transfer a cycle on `fr`, `ev` or `fd`.

Nothing is signed off: no level has a SIGNOFF PASS. The RTL is not frozen: the partitions' routed timing is not
met and the top is not routed.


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
| `make -f mk/flow.mk grt-LEVEL` | a level through global route alone, to judge a run before detailed routing |
| `make -f mk/flow.mk final-LEVEL` | a level through clock tree, routing and GDS (the top on its partitions' routed views) |
| `make signoff` | every level to GDS, `signoff run` of each level (both modes) and the project's own checks (hours) |
| `make scan-sim`, `make reset-sim` | the scan shift simulation of every chain and the four-state reset simulation |
| `make -f mk/flow.mk check-final-LEVEL`, `flat-timing` | the final checks of a routed level, and flat timing of the assembled block |
| `make eco-LEVEL` | the timing and transition ECO of a routed level into the `eco` variant, with its report and GDS; `signoff run signoff/LEVEL.toml -D variant=eco` signs that variant off |
| `make -f mk/flow.mk picture-LEVEL` | the picture of a routed level (routing and supply grid, macro outlines) |
