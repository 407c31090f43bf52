Sign-off of the routed partitions
=================================

Slice at flow ``c0b647d``, flow output (variant ``base``)
---------------------------------------------------------

The slice ran from a clean build at commit ``c0b647d`` (SLVT allowed in the repair after the tree, estimates
with 1.19 times the platform's signal wire capacitance, 20 ps setup margin, repair at global route), 6 threads,
8,317 s in all (detailed route 6,179 s)::

    make -f mk/flow.mk final-kite_zs FLOW_THREADS=6
    signoff run signoff/kite_zs.toml --record -j 4

====================================================  ==================================================
figure                                                ``kite_zs``, base, flow ``c0b647d``
====================================================  ==================================================
setup WNS after the tree and repair (flow), SS        -20.1 ps
hold WNS after the tree (flow), FF                    +8.84 ps, 4,649 hold buffers
global route, with repair                             0 overflow, -11.0 ps (1,093 s; 476 buffers, 618 hold
                                                      buffers)
detailed route                                        11,638, 1,498 and 1,106 violations after the first
                                                      three passes, 0 after the seventh
cells placed (fill and taps aside), cell area         36,317, 5,085.3 um2
utilization (macros counted)                          62.6%
wire length, vias                                     308,081 um, 373,417
setup WNS / TNS, func, SS (sign-off)                  -23.6 ps / -0.23 ns, 28 of 8,139 endpoints
setup WNS, func, TT and FF                            +72.5 ps, +124.6 ps
hold WNS, SS / TT / FF                                +18.1 / +14.1 / +6.7 ps
max transition                                        64 pins over 150 ps at SS, worst 263 ps
clock slew at TT                                      100.7 ps at ``u_fill.fill_data[52]`` (11 pins over 60 ps)
clock skew, insertion at SS (sign-off)                97.2 ps, 307.3 ps
IR drop (feed points at the top's M7 crossings)       VDD 2.02%, VSS 3.00% (limit 1%), at tag bank 1
DRC (sign-off deck), LVS, equivalence                 0 violations, pass, pass
power at SS on the workload                           112.5 mW (register files 105.8 mW)
====================================================  ==================================================

``SIGNOFF FAIL``: 22 checks passed (among them drc, lvs, equiv, bench, gatesim 20 of 20, coverage, power,
crossings); open were slack, electrical, clocks and ir, each on its pending row; ``routing`` failed only because
its pending row (4 router markers of the earlier run) had nothing left under it, and the row is removed.

- Setup: the 28 failing endpoints are ``fd_data`` inputs into ``u_fill.beat_q``. The worst, ``fd_data[64]``,
  passes five hold buffers and its input buffer (237.6 ps at SS) before its flop, where its 660 ps external
  delay leaves 214 ps. The hold buffers come from the input's minimum external delay of 0 ps at the mean clock
  arrival, which hold at FF asks for and setup at SS then lacks.

  The worst path in sign-off's setup report (func, SS), data path and capture::

                                  0.6600    0.9872 v input external delay
         1    2.2252    0.0187    0.0049    0.9922 v fd_data[64] (in)
         1    3.4205    0.0255    0.0401    1.0323 v hold17775/Y (BUFx2_ASAP7_75t_R)
         1    0.8103    0.0118    0.0357    1.0680 v hold16734/Y (BUFx2_ASAP7_75t_R)
         1    3.3493    0.0251    0.0374    1.1054 v hold14209/Y (BUFx2_ASAP7_75t_R)
         1    2.8973    0.0228    0.0423    1.1477 v hold16735/Y (BUFx2_ASAP7_75t_R)
         1    2.9124    0.0228    0.0414    1.1891 v input609/Y (BUFx2_ASAP7_75t_R)
         1    1.0917    0.0132    0.0354    1.2245 v hold14210/Y (BUFx2_ASAP7_75t_R)
                        0.0132    0.0003    1.2248 v u_fill.beat_q[64]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            1.2248   data arrival time
                        0.0204    0.0006    1.2488 ^ u_fill.beat_q[64]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                 -0.0300    1.2188   clock uncertainty
                                 -0.0176    1.2012   library setup time
                                            1.2012   data required time
                                            1.2012   data required time
                                           -1.2248   data arrival time
                                           -0.0236   slack (VIOLATED)

- Global route after its repair (the stage log's final congestion report)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    M1                   0             0            0.00%             0 /  0 /  0
    M2              281377        103982           36.95%             0 /  0 /  0
    M3              381915        182494           47.78%             0 /  0 /  0
    M4              293614         78458           26.72%             0 /  0 /  0
    M5              318436         83178           26.12%             0 /  0 /  0
    M6              267636         82384           30.78%             0 /  0 /  0
    ---------------------------------------------------------------------------------------
    Total          1542978        530496           34.38%             0 /  0 /  0
    

- Transition: the worst pins are the SE pins of two clock gates, ``u_pipe.u_rd_gate`` and
  ``u_fifo.u_head_gate`` (263 ps at SS), on the test-enable net.
- Clock slew: one leaf net, at ``u_fill.fill_data``, reads 100.7 ps at TT against 60 ps.
- ``ir``: unchanged from the earlier run, since grid and register files are the same (see the pending row).

The project's own checks on the same database:

- ``make -f mk/flow.mk check-final-kite_zs`` fails on utilization, 62.6% without fill against 56 +- 2%; pin sides
  (920 pins on their planned edges, none above M6), SLVT share (0.17%, 61 of 36,317 cells) and hold buffers
  (7.55% of 5,085.3 um2, 5,267 buffers) pass. Clock arrival with the final parasitics: at SS 272.4 to 382.3 ps at
  the 6,384 registers and 212.3 to 402.4 ps at the 30 register-file clock pins (skew 190.0 ps); at FF 153.0 to
  226.8 ps (109.7 ps).
- ``make scan-sim-kite_zs SCAN_STAGE=final`` (the final netlist, 36,332 instances) passes: 4 chains of 1,596
  flops, each returning its pattern after 1,596 shift cycles, 62.9 s.

.. image:: kite_zs_routed.png

Slice ECO at flow ``c0b647d`` (variant ``eco``)
-----------------------------------------------

The ECO stage ran on that routed slice with the clock-leaf step (commit ``685e4c5``; ``make -f mk/flow.mk -f
mk/eco.mk eco-kite_zs FLOW_THREADS=5``, 11,187 s), then sign-off on its variant (``signoff run
signoff/kite_zs.toml -D variant=eco -j 4``, about 36 minutes, both modes, not recorded). The ECO's own lines::

    eco: before, slow: setup WNS -25.8 ps, TNS -298.6 ps; hold WNS 0.0 ps, TNS 0.0 ps; 64 slew and 0 capacitance misses
    eco: 4 clock pins of clknet_4_14__leaf_g_lanes[0].u_lanes.tb_clk over 75.0 ps at the slow corner get the clock buffer kite_eco_clock_leaf_0
    eco: 6 clock pins of clknet_4_15__leaf_g_lanes[0].u_lanes.tb_clk over 75.0 ps at the slow corner get the clock buffer kite_eco_clock_leaf_1
    eco: 1 clock pins of clknet_leaf_13_u_fill.g_entry[0].entry_clk over 75.0 ps at the slow corner get the clock buffer kite_eco_clock_leaf_2
    eco: of 39761 cells, 108 added (0.27%), 226 resized (0.57%), 0 moved (0.00%), 0 removed
    eco: 522 nets to route again
    eco: u_pipe.bypass_window_key\[46\]$_DFF_P_/SE has no access point, so net12311 is routed again
    eco: after, slow: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS 0.0 ps, TNS 0.0 ps; 69 slew and 0 capacitance misses
    eco: after, fast: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -6.8 ps, TNS -6.8 ps; 2 slew and 0 capacitance misses
    eco: 301 routing violations after detailed route

The repair resized 230 cells (225 of them to a faster threshold voltage), added 48 buffers on 40 nets for slew and
57 hold buffers. The detailed route counted 2,381 and 301 violations after two passes and stopped with DRT-1231 at
the same scan-enable pin as in the first attempt; after that net was routed again it started over (2,678, 602,
543, 302) and stayed at 301 from its fifth pass to its 64th (224 metal spacing, 33 shorts, 199 of them with VDD
or VSS), so about an hour of the run went to passes that changed nothing. Sign-off's DRC deck finds none of them.

=================================================  ============================  ============================
figure                                             ``kite_zs`` base              ``kite_zs`` eco
=================================================  ============================  ============================
setup WNS, SS                                      -23.6 ps (28 endpoints)       +9.8 ps
hold WNS, FF                                       +6.7 ps                       -6.84 ps (1 endpoint: fill_data[47]
                                                                                 QN to fill_data[52] SI)
pins over 150 ps transition, SS / TT / FF          64 / 3 / 2                    69 / 19 / 2
worst transition                                   SE of u_pipe.u_rd_gate, 263   the same, 263 ps
                                                   ps
clock-pin slew at TT, limit 60 ps                  100.7 ps (11 pins over)       44.9 ps (passes)
DRC, LVS, equivalence                              pass                          pass
bench, gatesim, coverage, power                    pass, 20 of 20, pass, pass    pass, 20 of 20, pass, pass
IR drop VDD / VSS (limit 1%)                       2.02% / 3.00%                 2.02% / 3.00%
cell area                                          5,085.3 um2                   5,093.1 um2
verdict                                            SIGNOFF FAIL                  SIGNOFF FAIL (clocks: the
                                                                                 stale pending row; record:
                                                                                 setup differs from the
                                                                                 recorded base)
=================================================  ============================  ============================

The ECO met setup and the clock-slew limit. Its one hold miss is a scan input whose register now hangs on a new
clock buffer (``fill_data[52]``, which the clock-leaf step moved), so its clock comes later. The transition misses
are the clock gates' SE pins on the test-enable net and pins near them; the repair found 41 slew violations of
the 64 that the timer counted before it and left these, so that net needs its own buffering. The SE pins hang on
``net12290``, a BUFx10 that drives 12 clock-gate SE pins over 28.8 fF of wire; on the ECO variant the timer counts
the same 69 pins over with and without the case analysis on ``scan_en``, so the case analysis is not what hid
them from the repair. The pending rows
now name the ECO variant, and the clock row is removed.

``make -f mk/flow.mk check-final-kite_zs FLOW_VARIANT=eco`` on the ECO variant::

    check utilization      FAIL  62.7% without fill, target 56 +- 2
    check pin sides        PASS  920 pins on their planned edges, none above M6
    check SLVT share       PASS  0.90% (329 of 36425 cells without fill, decap and taps), limit 28%
    check hold buffers     PASS  7.63% of 5093.1 um2 cell area, 5324 buffers of 388.4 um2 (...), limit under 10%
    check clk SS           REPORT  skew 214.9 ps, insertion of 6384 registers 272.4 to 427.4 ps, 30 macros 212.5 to
                                   402.1 ps, earliest at g_data_bank[7].u_data_bank.u_macro/wclk, latest at
                                   u_fill.fill_data[52]$_DFF_P_/CLK, 689 drivers without parasitics
    check clk FF           REPORT  skew 134.3 ps, insertion of 6384 registers 153.3 to 253.7 ps, ...

The register that the clock-leaf step moved onto its own buffer, ``fill_data[52]``, is now the latest clock pin
of the slice (427.4 ps at SS; the skew was 190.0 ps on the base), and it is the hold miss above. The ECO's hold
repair ran after the split, on the split net's estimated wire, and its report showed no miss at FF; the routed
and extracted database misses by 6.84 ps.

Slice ECO, second round (variant ``eco2``)
------------------------------------------

The ECO stage ran again on the ECO variant with two transition steps that work on the extracted wires, ahead of
the resizer's own repair (commits ``f2f9ecc`` and ``2826ee8``)::

    make -f mk/flow.mk -f mk/eco.mk eco-kite_zs ECO_FROM=eco ECO_VARIANT=eco2 FLOW_THREADS=5
    signoff run signoff/kite_zs.toml -D variant=eco2 --record -j 4 --out build/signoff/kite_zs_eco2

A diagnosis on the ECO variant had found that 28 of the 69 pins over the limit are the single loads of HB1xp67
delay cells (SLVT, named ``wire*`` by the repair that placed them) on the ``fd_data`` paths, each driving 20 to
50 um of wire at 165 to 260 ps; the resizer's repair, which estimates a net from its global route, had not seen
them. The first step resizes each weak driver to the smallest cell of its own function and threshold whose loads
then stay under 135 ps on the same extracted wire; the second gives the loads of a net that no size mends a
repeater half-way from the driver (the test-enable net ``net12290``, whose two clock-gate SE pins lie 45 um from a
BUFx10). The ECO variant's database keeps no global routes, so the round routes the slice globally first. The
ECO's own lines::

    eco: before, slow: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS 0.0 ps, TNS 0.0 ps; 69 slew and 0 capacitance misses
    eco: before, fast: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -6.8 ps, TNS -6.8 ps; 2 slew and 0 capacitance misses
    eco: 33 weak drivers resized
    eco: 2 loads of net12290 over 120 ps get the repeater kite_eco_repeater_0 at (84.1, 50.8) um
    eco: repair_design stopped: RSZ-0074
    eco: of 39869 cells, 19 added (0.05%), 71 resized (0.18%), 0 moved (0.00%), 0 removed
    eco: 155 nets to route again
    eco: after, slow: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS 0.0 ps, TNS 0.0 ps; 0 slew and 0 capacitance misses
    eco: after, fast: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS 0.0 ps, TNS 0.0 ps; 0 slew and 0 capacitance misses
    eco: 0 routing violations after detailed route
    eco: wrote build/flow/kite_zs/results/asap7/kite_zs/eco2/6_1_fill.odb in 4420 s

The resized drivers are 30 HB1xp67 to BUFx2 (worst load then 57 to 99 ps) and three buffers one or two sizes up.
The resizer's own repair stopped at RSZ-0074 (``net8400``, whose global route reached one of its two pins), which
ends that repair alone; the setup repair then changed 39 cells (33 to a faster threshold voltage) and the hold
repair added 18 buffers. The detailed route counted 1,155, 154, 143 and 0 violations after its four passes (26,
26, 6 minutes and the last), with no DRT-1231 stop.

=================================================  ============================================
figure                                             ``kite_zs`` eco2 (sign-off)
=================================================  ============================================
setup WNS, func, SS / TT / FF                      +20.8 / +95.9 / +131.7 ps
hold WNS, func, SS / TT / FF                       +20.1 / +15.5 / +9.99 ps (FF: u_tag.write_data_q[48] QN
                                                   to u_tag.write_data_q[56] SI)
setup and hold, shift                              +2.69 ns at SS; hold as in func
pins over 150 ps transition, every corner          0 (worst 149.7 ps at SS, ``_34788_/A1``)
clock-pin slew at TT, limit 60 ps                  44.8 ps
clock skew, insertion at SS; port skew             141.4 ps, 307.2 ps; 29.5 ps (limit 47.2 ps)
router markers, DRC, LVS, equivalence              0, 0, pass, pass
bench, gatesim, coverage, mutants, power           pass, 20 of 20, pass, pass, 112.5 mW at SS
IR drop VDD / VSS (limit 1%)                       2.02% / 3.00% (pending row kite_zs:ir)
cells placed, cell area, utilization               36,444, 5,095.2 um2, 62.7%
wire length, vias                                  307,947 um, 375,436
verdict                                            ``SIGNOFF OPEN``: 26 checks passed, ir open on
                                                   its pending row
=================================================  ============================================

The first sign-off run of the variant (not recorded) passed slack and electrical whole, and failed them only
because their pending rows had nothing left under them; both rows are removed, and the recording run above then
reads ``SIGNOFF OPEN``. ``make -f mk/flow.mk check-final-kite_zs FLOW_VARIANT=eco2``::

    check utilization      FAIL  62.7% without fill, target 56 +- 2
    check pin sides        PASS  920 pins on their planned edges, none above M6
    check SLVT share       PASS  0.99% (362 of 36444 cells without fill, decap and taps), limit 28%
    check hold buffers     PASS  7.65% of 5095.2 um2 cell area, 5342 buffers of 389.8 um2 (...), limit under 10%
    check clk SS           REPORT  skew 214.5 ps, insertion of 6384 registers 271.6 to 426.1 ps, 30 macros 211.6 to
                                   401.8 ps, ..., latest at u_fill.fill_data[52]$_DFF_P_/CLK, 689 drivers without parasitics
    check clk FF           REPORT  skew 134.0 ps, insertion of 6384 registers 152.6 to 252.6 ps, ...

The scan shift simulation on the variant's final netlist (``python3 tests/scan_shift.py --level kite_zs --netlist
build/flow/kite_zs/results/asap7/kite_zs/eco2/6_final.v``, 36,459 instances) passes: 4 chains of 1,596 flops, each
returning its pattern after 1,596 shift cycles, 37.3 s.

The slice's layout is now this variant. Left open: the utilization (62.7% against 56 +- 2%, which needs a larger
slice outline) and the IR drop (its pending row).

Fill/evict partition at flow ``f29d99d`` (variant ``base``)
-----------------------------------------------------------

The partition routed with no violation (the record of the partitions' flow, last section) and went through its
final stage, then sign-off (started at commit ``3e62a81``)::

    make -f mk/flow.mk final-kite_fe FLOW_THREADS=12
    signoff run signoff/kite_fe.toml --record -j 10
    signoff run signoff/kite_fe.toml --only structure --out build/signoff/kite_fe_structure
    signoff run signoff/kite_fe.toml --only bench,coverage,mutants,gatesim,power,ir,macros --record -j 12 \
      --out build/signoff/kite_fe_bench

The first run could not build the bench: the partition is tested where it stands, in the top's bench, whose slices
hold the other two register-file sizes, and the configuration named only its own. With those two models added, the
second run's bench, coverage, mutants, gatesim, power and macros passed. Its structure check failed on 12 constant
outputs (``m_axi_araddr`` and ``m_axi_awaddr`` bits 5:0, zero since every line is one 64-byte burst) and the unread
``m_axi_rlast`` (the fill path counts each read ID's two beats); both are listed under ``[[allow]]`` with that
reason, and structure then passed 7 of 7.

=================================================  ============================================
figure                                             ``kite_fe`` base (sign-off)
=================================================  ============================================
setup WNS, func, SS / TT / FF                      -25.9 ps (141 of 13,501 endpoints; u_read.pick_slot_q[0]
                                                   to u_read.u_address.lookup_x_q[10]) / +52.7 / +90.1 ps
output setup, func, SS                             -35.8 ps (11 of 1,411 endpoints, u_deliver.g_link[3]
                                                   .data_q[38] to s3_fd_data[38])
hold WNS, func, SS / TT / FF                       +11.5 / -1.3 (1 endpoint) / -13.0 ps (262 endpoints,
                                                   worst u_read.buffer_data[112] to a fill-buffer register
                                                   file's wdata_in[48])
setup, shift, SS                                   +2.45 ns; hold as in func
pins over 150 ps transition, SS / TT / FF          138 / 21 / 16, worst ENA of the clock gate
                                                   u_deliver.g_link[2].u_gate, 425 ps at SS
clock-pin slew at TT, limit 60 ps                  34.5 ps
clock skew, insertion at SS; port skew             118.0 ps, 380.5 ps; 40.7 ps (limit 47.2 ps)
router markers, DRC, LVS, equivalence              0, 0, pass, pass
bench, gatesim, coverage, mutants, power           pass, 20 of 20, pass, pass, pass (second run)
IR drop VDD / VSS (limit 1%)                       1.37% / 1.35%, at the fill and evict buffers' register files
cells placed, cell area, utilization               58,646, 9,066.8 um2, 61.1%
wire length, vias                                  529,413 um, 608,240
synthesis cells (logic cells, registers)           40,769 (38,108, 12,713)
verdict                                            ``SIGNOFF FAIL`` (first run: slack, electrical, structure,
                                                   and the bench's checks that could not build; second run:
                                                   ir); slack, electrical and ir now stand on pending rows
=================================================  ============================================

The IR drop is set by the eight register files. Sign-off's power analysis gives each its own Liberty power at
the workload (5.85 to 5.91 mW) and adds the limit's macro figure (1.0 mW) to it, so each draws 6.85 to 6.91 mW,
where the requirements state 1.0 mW per 64x64 macro. Sign-off's IR script for this database was run again by hand,
outside the project's checks, with those eight figures set to 1.0 mW and every other instance's power unchanged:

=================================================  ============================================
IR drop, routed ``kite_fe`` (flow ``f29d99d``)     VDD / VSS
=================================================  ============================================
sign-off (Liberty power plus 1.0 mW a macro)       1.37% / 1.35% (8.63 mV / 8.51 mV)
requirements' 1.0 mW a macro                       0.60% / 0.58% (3.77 mV / 3.69 mV)
=================================================  ============================================

So the partition's grid holds the 1% share with the requirements' macro power, and the ``kite_fe:ir`` row now
takes the limit to misstate the requirements, as ``kite_zs:ir`` does.

The project's own checks on the same database:

- ``make -f mk/flow.mk check-final-kite_fe`` fails on utilization, 61.1% without fill against 56 +- 2%; pin sides
  (3,049 pins on their planned edges, none above M6), SLVT share (0.68%, 396 of 58,646 cells) and hold buffers
  (5.69% of 9,066.8 um2, 7,078 buffers) pass. Clock arrival with the final parasitics: at SS 324.4 to 456.6 ps at
  the 12,713 registers and 299.9 to 470.6 ps at the 16 register-file clock pins (skew 170.7 ps); at FF 193.8 to
  265.8 ps (107.5 ps). The check names 1,180 drivers without parasitics.
- ``make scan-sim-kite_fe SCAN_STAGE=final`` (the final netlist, 58,654 instances) passes: 4 chains of 3,178 and
  3,179 flops, each returning its pattern after 6,424 shift cycles, 97.4 s.

The ECO stage's transition steps were tried on this database in trial mode (``make -f mk/flow.mk -f mk/eco.mk
eco-kite_fe ECO_TRIAL=1``): its timing of the routed database came close to sign-off's (setup -37.4 ps against
-35.8 ps, hold -13.0 ps at FF, 138 slew misses at SS, as sign-off). The first
trial stopped with signal 11 in the timer's table of equivalent cells after six buffers were resized, at a driver
that was not a buffer; the weak-driver step now takes buffers, delay cells and inverters only and leaves other
drivers to the repeater step. The trial then ran through (commit of this record): 32 drivers resized (buffers
and inverters one to three sizes up, worst load then 110 to 134 ps), 25 repeaters added, and 10 data pins on 10
nets still over 150 ps on the extracted wires, with the repeaters' new nets untimed.

The full round (``make -f mk/flow.mk -f mk/eco.mk eco-kite_fe FLOW_THREADS=4``) first stopped in the resizer:
the routed database's global routes were looked for only after the transition steps had added nets, the
router then laid the 25 new nets alone, and the resizer failed to build trees from routes (RSZ-0074, RSZ-0075)
and stopped with signal 11 in its buffer-removal move. The ECO stage now loads the level's routes from the
database before any change and routes the changed nets incrementally (commit ``d0f15ef``). The second start
ran the repair on full routes:

==================================================  ============================================
ECO round of ``kite_fe`` (commit ``d0f15ef``)        value
==================================================  ============================================
before, SS                                          setup -37.4 ps (TNS -1,140 ps), 138 slew misses
before, FF                                          hold -13.0 ps (TNS -869 ps), 16 slew misses
transition steps                                    32 drivers resized, 25 repeaters
repair_design                                       16 nets repaired, 1 cell resized
setup repair (20 ps margin)                         351 resized, 40 buffers, 5 clones; estimate -9.1 ps
                                                    against the margin
hold repair (10 ps margin)                          236 buffers; estimate +0.27 ps against the margin
changes                                             966 cells added (1.56%), 322 resized (0.52%), none moved
detailed route                                      4,399 and 1,100 violations after its first two passes
                                                    (about 50 minutes a pass on 4 threads)
==================================================  ============================================

In its third pass the router stopped at a pin without an access point (DRT-1231, the SE pin of
``u_surface.g_surface[0].low_q[0]``); the stage removed that net's wires and started the detailed route again,
from its first pass, after 3 hours. That restart could not end in this session, and the run was stopped to give
its memory to the top's ECO round. The ``eco`` variant of this partition has no database yet, and its sign-off
stays on the ``base`` variant.

Slice at flow ``86fd932`` (earlier run)
---------------------------------------

The slice ran from its synthesis result to GDS with the flow of commit ``86fd932`` (the register files' pins on
M4 tracks, the tag banks on the FIFO stacks, the repair at global route skipped) and the constraints of commit
``db32aa6`` (no setup check into SI pins or out of ``scan_out`` in ``func``); 5 threads to global route, 6 in
detailed route::

    make -f mk/flow.mk final-kite_zs FLOW_THREADS=6
    signoff run signoff/kite_zs.toml --record -j 6

====================================================  ==================================================
figure                                                ``kite_zs``, base
====================================================  ==================================================
setup WNS after the tree and repair (flow), SS        +0.29 ps
hold WNS after repair (flow), FF                      +9.36 ps, 3,856 hold buffers
global route overflow                                 0 (555 s)
detailed route                                        11,474 violations after the first pass, 1,444 after
                                                      the second, 4 left after 64 passes (M4 end-of-line
                                                      keep-out at FIFO bank 4's pins), 7,465 s in all
cells placed (fill and taps aside), cell area         34,050, 4,888.0 um2
utilization (macros counted)                          61.2%
wire length, vias                                     305,827 um, 361,735
setup WNS / TNS, func, SS (sign-off)                  -159.2 ps / -15.53 ns, 442 of 8,139 endpoints
setup WNS, func, TT and FF                            +68.0 ps, +108.5 ps
hold WNS, SS / TT / FF                                -33.9 / -39.6 / -45.6 ps (12 / 24 / 51 endpoints)
max transition                                        636 pins over 150 ps at SS, worst 761.5 ps
clock slew at TT                                      103.0 ps at one leaf (13 pins over 60 ps)
clock skew, insertion at SS                           139.0 ps, 318.5 ps
IR drop (feed points at the top's M7 crossings)       VDD 2.02%, VSS 3.00% (limit 1%), at tag bank 1
DRC (sign-off deck), LVS, equivalence                 0 violations, pass, pass
power at SS on the workload                           112.4 mW (register files 105.8 mW)
====================================================  ==================================================

``SIGNOFF FAIL``: 20 checks passed; failed were slack, electrical, clocks, routing, ir, structure and gatesim.

- The setup miss runs from ``u_fifo.read_valid_q`` through a NAND2x1 that drives 9.6 fF (176 ps) into
  ``u_fifo.result_take_q``, with the capture clock 51 ps earlier than the launch clock; the flow's estimate
  after the tree read +0.29 ps. The hold misses are at lane registers (``g_lanes[0].u_lanes.ta_depth``) fed
  from ``u_pipe.rd_pixels``, the leaf whose clock slew is 103 ps. The transition misses come from nets that
  the skipped repair at global route would have buffered (worst ``place8443/A``). These are the ECO stage's
  work (below).
- ``structure``: bits 31:28 of ``cfg_wdata`` are not read in the slice, whose test-state copies are 28 bits
  wide. They are now listed under ``[[allow]]`` with that reason; ``--only structure`` then passes (7 of 7).
- ``gatesim``: every gate-level run fails with random starting states (``seed2``, ``seed3``, ``ones``; the run
  with ``seed1`` passes) at the top's flush check, ``kite_zc.sv`` line 414, at time 0: the check reads
  ``core_reset_n`` and ``fl_req``, both registers that start at random values before the bench has applied a
  reset. The check needs to wait for a reset; it stays open (signoff/pending).
- ``ir``: the drop peaks at tag bank 1, which now stands on the FIFO stack in the middle of the slice, far
  from the feed points; DR-18 stays open.
- ``routing``: the detailed router's 4 remaining violations.

The project's own checks on the same routed slice:

- ``make -f mk/flow.mk check-final-kite_zs`` fails on utilization, 61.2% without fill against 56 +- 2%; pin
  sides (920 pins on their planned edges, none above M6), SLVT share (0%) and the hold buffer share (5.75% of
  4,888.0 um2, 3,856 buffers) pass. Clock arrival with the final parasitics: at SS 278.1 to 429.7 ps at the
  6,384 registers and 222.3 to 384.5 ps at the 30 register-file clock pins (skew 207.4 ps); at FF 155.3 to 260.4
  ps (134.1 ps). The check names 691 clock drivers without parasitics.
- ``make scan-sim-kite_zs SCAN_STAGE=final`` (the final netlist, 34,065 instances) passes: 4 chains of 1,596
  flops, each returning its pattern after 1,596 shift cycles, 60 s.
- ``signoff run signoff/kite_zs.toml --only gatesim`` with the top's flush check waiting for the reset input
  (``rst_n``) passed 20 of 20 (synthesized and final netlist, each test from zero, two random and all-ones
  starting states).

Slice ECO (variant ``eco``)
---------------------------

The ECO stage ran on the routed slice (``make eco-kite_zs FLOW_THREADS=4``, the flow at ``cfe335d``). Its timing
of the routed database, from the final report's parasitics read at each corner, equalled sign-off's::

    eco: before, slow: setup WNS -159.2 ps, TNS -15512.3 ps; hold WNS -33.9 ps, TNS -75.0 ps; 636 slew and 0 capacitance misses
    eco: before, fast: setup WNS 0.0 ps, TNS 0.0 ps; hold WNS -45.6 ps, TNS -361.8 ps; 151 slew and 0 capacitance misses
    eco: of 37494 cells, 1019 added (2.72%), 161 resized (0.43%), 0 moved (0.00%), 13 removed
    eco: the changes exceed the specification's limits of 3% of cells added or resized and 1% moved
    eco: 1045 nets to route again

Its detailed route counted 8,122 violations after the first pass (30 minutes) and was in its second pass when this
record was written; the repaired figures and the sign-off of the ``eco`` variant are still to come.

The placement checks of that run (``make -f mk/flow.mk check-place-kite_zs`` on its placed database) fail on one
item: the register-file move of commit ``86fd932`` took the five register files on the core's lower edge (data
banks 4 to 7 and FIFO bank 0) 12 to 24 nm below the core (``leaves the core``); every other check passed
(utilization 57.4%, keep-outs, pin sides, taps, supplies, scan chains, routing layers). The next commit moves a
register file on an edge of the core by a pitch the other way, which keeps the pins on their tracks; a placement
of the macros alone from the slice's and the fill/evict partition's floorplan databases then leaves none outside
the core. The routed figures above come from the earlier placement.
