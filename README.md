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
fill/evict partition's at 1079bf8, the flow at c883c9c to 86fd932 (2e027c7 not yet run) and the bench at bced84d. Routed figures of the slice
come from `signoff run` (runs/signoff_partitions.rst). Timing is at
the SS corner (0.63 V, 100 C) with scan flops, clock gates, 5% derates (10% on the register files) and 30 ps setup
uncertainty. Figures after the clock tree come from the flow's own repair reports, not from sign-off.

| target (requirements) | measured | run |
|---|---|---|
| 32 pixels a cycle on hits (one quad pair per slice per cycle) | 32.00 | signoff bench of `kite_zc`, `+test=workload` |
| hit latency at most 11 cycles | 9 cycles | same run |
| random traffic (reported beside it) | 20.92 and 20.41 pixels a cycle | `+test=random_a`, `+test=random_b` |
| core clock 1.06 GHz (0.943 ns) | `kite_zs` routed, sign-off: -159.2 ps (442 endpoints; +0.29 ps in the flow after the tree); `kite_fe` after the tree -50.0 ps (flow 86fd932); the top -1.3 ps placed on the partitions' clock-tree views | runs/signoff_partitions.rst, runs/flow_partitions.rst, runs/flow_kite_zc_route.rst |
| hold at FF, 5 ps uncertainty | `kite_zs` routed, sign-off: -45.6 ps (51 endpoints); `kite_fe` after the tree +9.3 ps (10 ps repair margin) | runs/signoff_partitions.rst |
| about 19,000 cells per slice | 25,370 at synthesis (`LANES` = 8) | runs/cell_counts.rst |
| about 19,000 cells in the fill/evict partition | 40,769 at synthesis | runs/cell_counts.rst |
| about 12,000 cells in the top | 23,424 at synthesis, 31,499 placed | runs/cell_counts.rst |
| utilization 56% in both partitions | `kite_zs` 61.2% routed (57.4% placed; check-final fails it, 56 +- 2), `kite_fe` 55% placed | runs/signoff_partitions.rst, placement checks |
| SLVT at most 28% of cells | 0% (LVT and RVT only) | placement runs |
| die outline about 1.6:1 | 417.1 x 263.5 um (1.58:1) | runs/flow_kite_zc_place.rst |
| channels between partitions at most 10 um | 9.342, 5.130 and 5.0 um | flow/kite_zc/outline.mk |
| 68 macros: per slice 8 + 2 + 5, fill/evict 8 | 68, placed R0/MY | placement checks |
| protocol models pass | 19 runs, 16 seeded faults each caught | `make model` |
| mutants 26 of 30 (all), 14 of 20 (control) | 25 of 30, 18 of 20 (open, survivors argued in signoff/pending) | signoff mutants of `kite_zc` |
| coverage 90% of lines and branches | passed, 3 of 3 items (at commit 1079bf8) | signoff coverage of `kite_zc` |
| global route without overflow | `kite_zs` 0 (tag banks on the FIFO stacks, 4b9423f), `kite_fe` 0, top 6,930 (CUGR after the tree, 10% derating) | runs/flow_partitions.rst |
| hold buffers under 10% of cell area | `kite_zs` routed 5.75% (3,856 buffers, check-final); `kite_fe` 5.34% after the tree (c883c9c; 8,212 buffers at 86fd932) | runs/signoff_partitions.rst, runs/flow_partitions.rst |
| setup and hold after routing, IR drop, DRC, LVS, max transition | `kite_zs` (flow output): setup and hold as above, IR drop 2.02% VDD and 3.00% VSS (limit 1%), DRC 0, LVS and equivalence pass, 636 pins over 150 ps transition at SS; `kite_fe` and the top not routed yet | runs/signoff_partitions.rst |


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
  lies halfway between two M5 tracks and each pin's centre on an M4 track. With an M5 track inside the pins the
  fill/evict partition's detailed route stopped at every eviction bank (DRT-0255); with the pins between M4
  tracks both partitions' routes stopped after their first pass (DRT-0206 on 3 and 26 nets, each at a register
  file pin). A reduced route of the three failing banks confirmed the move before the full runs.
- The partitions' pin access at the top: the top's M4 and M5 tracks now run through the partitions' pins; they
  lay between two tracks and global route stopped at pin access (DRT-0073).
- The slice's global route: the tag banks stand on the FIFO stacks, below a band of logic where the quad-pair pins
  enter; overflow fell from 166 gcells to 0 and setup after the tree from -14.1 to +0.3 ps.
- The slice is routed to GDS (4 router violations left) and signed off in both modes (`signoff run`, SIGNOFF
  FAIL, 20 checks passed): DRC 0, LVS, equivalence, bench, coverage and power pass (runs/signoff_partitions.rst,
  runs/kite_zs_routed.png).
- Scan in the partitions' functional mode: the partitions' constraints, like the top's, drop the setup check
  into SI pins and out of `scan_out` (the shift mode times them); `flow/check_place.py` checks that `scan_en`
  reaches every SE pin through buffers alone.
- Gate-level simulation from random starting states: the top's flush check (`kite_zc.sv`) fired at time 0, before
  the bench's reset, in every run but the zero-start one; it now waits for the reset input. The slice's
  `gatesim` then passed 20 of 20; the top's bench and coverage pass with it.

Open:
- The slice's routed timing: sign-off reads setup -159.2 ps at SS (442 endpoints, `u_fifo` result take), hold
  -45.6 ps at FF (51 endpoints), 636 pins over the 150 ps transition limit, a clock leaf at 103 ps slew (limit
  60 ps), and IR drop of 2.02% (VDD) and 3.00% (VSS) at tag bank 1 against 1%; utilization after routing is
  61.2% against 56 +- 2%. The ECO stage ran on the routed slice for
  the first time: its timing of the routed database equalled sign-off's (setup -159.2 ps, hold -33.9 and
  -45.6 ps, 636 and 151 transition misses), and its repair added 1,019 cells and resized 161 (3.15% of 37,494,
  over the specification's 3%); its detailed route of the 1,045 changed nets counted 8,122 violations after the
  first pass and was still running at this commit, so no repaired figure exists yet. The ECO reads only the
  functional constraints. That routed slice's placement had its five lower-edge register files 12 to 24 nm below
  the core (its placement check fails on it); commit 2e027c7 moves them inwards and has not been routed yet.
- The fill/evict partition is in detailed route (flow 86fd932; 25,730, 4,459 and 3,723 violations after the first
  three passes); after the tree it reads -50.0 ps setup at the AXI W output registers (`u_write.u_w.out_data`).
- The top's strip: CUGR lays no wire on M2, so the strip's east-west traffic (about 1,600 wires a cut) has M4 and
  M6 alone; 6,930 overflowing gcells remain at a 10% derating, and the first detailed route pass counted 8,474
  violations. The top ran on the partitions' clock-tree views, not on routed views, and skips the repair at global
  route (RSZ-0074 on CUGR's routes). No flat timing yet.
- The fill/evict partition's repair at global route (flow 69422dc) turned setup from -65.2 ps into -449.4 ps; the
  cause is not found, and the partitions skip that repair.
- Mutants: 25 of 30 caught (26 needed); two rounds of probes found no port-level difference for the five
  survivors (signoff/pending gives the measured reasons).
- Every level is above its cell estimate: the slice by 34%, the fill/evict partition by 115% and the top by 95%.
  The extra cells are storage and timing copies, not padding (runs/cell_counts.rst).
- DR-11, DR-12 and DR-18 wait for routed levels; DR-06 (four-state simulation of the netlist) for the final netlist.
- The protocol models' counterexamples are written out as step sequences, and the bench drives the same
  collisions at full size, but no bench case follows a counterexample trace step by step yet.

Nothing is signed off: no level has a SIGNOFF PASS. The RTL is not frozen: the routed timing of the partitions is
not met and the mutant bar is not met.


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
| `make eco-LEVEL` | the timing and transition ECO of a routed level into the `eco` variant, with its report and GDS; `signoff run signoff/LEVEL.toml -D variant=eco` signs that variant off |
| `make -f mk/flow.mk picture-LEVEL` | the picture of a routed level (routing and supply grid, macro outlines) |
