The slice after the interlock fix, and the fill/evict partition rebuilt (2026-12-24)
====================================================================================

This record covers the first layouts of the slice's RTL after the interlock fix (commit ``121252a``) and the
fill/evict partition rebuilt with ``m_axi_wready`` in the middle of the W data pins (commit ``873b164``). The build
folder of the earlier layouts was not on this machine, so both partitions ran again from synthesis. Times are at
the SS corner unless named; the sign-off runs ran with signoff 1.6d.

The RTL change and its bench figures
------------------------------------

The bench case ``interlock`` (played after ``hazards``) failed on the RTL of the freeze: a hit taken 3 cycles after
an older hit on its half-line had latency 11 where the specification, section Pipeline, gives 10, and at
``LANES`` = 4 a hit taken 1 cycle after the older one had 14 for 13. With the fix every check of the case passes at
both widths (pairs at spacings 1 to 4: latency 12, 11, 10 and 9 cycles at ``LANES`` = 8, one more at 4; streams
taken every 3 cycles: one mask every 4.00 cycles in every slice). ``make sim`` passes its 12 runs and ``make
sim-lanes4`` its 3.

The random window of ``random_a`` now reads 20.58 pixels a cycle where the frozen RTL read 20.92 (``random_b``
20.41 before and after; the hit window 32.00 and the empty-FIFO latency 9 cycles are unchanged). The quad pairs
are taken at the same cycles in both (the same count of cycles with ``rp<i>_ready`` low in each pipe), so the
difference is on the return side: of 1,600 quad pairs in the window, 643 return at another cycle, 565 later and
78 earlier, and the sum of their latencies is 10% higher. In the window's first 230 cycles the late read (the
new path) was taken twice, once in slice 0 and once in slice 2, each reading one cycle earlier; slice 1, which took
none, then saw its result credits come back with gaps (``result_freed`` low in 3 of 8 cycles where it had been high
in every one), which is the order in which the pipes take the masks of all four slices. These figures come from
bench probes (a latency print per quad pair and a FIFO trace) that are not committed. The random figure is
reported, not a requirement.

Signoff ``--only lock,design,bench,coverage,mutants`` of the top on the new RTL (run ``kite_zc_function``):
every check passes; the survivors are mutants 0, 6, 22 and 27 (all) and 108 and 111 (control), the same
mutations as before under the draw's new numbers.

Slice
-----

The build folder of the first rebuild (rounds ``eco`` to ``eco3`` at commits ``1ed4866`` to ``f407dce``, on 7, 6
and 5 threads) was lost with its machine before ``eco4`` finished. On the next machine the slice ran again from
synthesis to ``eco4`` with every stage on 7 threads and flow/lib/eco.tcl of ``c9d16d9`` (a work tree of that
commit), then a fifth round with the stage of ``9d6a154``. The base flow's reading in the first round matched
the first rebuild's exactly (setup -15.3 ps, hold -22.9 ps at FF, 114 pins over 150 ps), so the flow repeats; the
rounds differ from the first rebuild's since every step of ``c9d16d9`` ran from the first round on.

======================  ==================  ==================  ==================  ==================
figure                  eco                 eco2                eco3                eco4
======================  ==================  ==================  ==================  ==================
ECO changes             348 added, 272      28 added, 11        20 added, 8         8 added, 3
                        resized, 16         resized             resized             resized
                        removed of 40,528
setup WNS, sign-off     +7.8 ps             +16.7 ps            +10.6 ps            +14.0 ps
hold WNS, sign-off      +8.2 ps             -4.4 ps at FF (2    +7.7 ps             +9.5 ps
                                            endpoints)
pins over 150 ps at SS  22 (163.7 ps)       9 (153.2 ps)        2 (150.4 ps)        2 (152.1 ps)
port skew, clock slew   27.8 ps, 54.5 ps    28.2 ps, 53.4 ps    28.7 ps, 51.2 ps    29.2 ps, 53.0 ps
round time              2,610 s             2,405 s             2,375 s             2,586 s
run                     ``kite_zs_eco``     ``kite_zs_eco2``    ``kite_zs_eco3``    ``kite_zs_eco4``
======================  ==================  ==================  ==================  ==================

The base flow took 3,462 s on 7 threads (its detailed route 2,385 s) and ended at 0 router violations; every
round's detailed route ended at 0 as well. In each sign-off run every check other than transition and hold
passes (DRC, LVS, equivalence, routing, placement, macros, clocks, bench, gatesim, coverage, mutants and the
constraint checks), and power and IR stop on the locked negative ``macro_mw`` figures, tried again here with
signoff 1.6d ('power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero').

- ``eco``: the clock-branch step split the FIFO head's gated branch (177.5 ps) and the lane group's TA branch
  (168.2 ps). The TA split cut at the median and gave the copy the four leaf buffers on the driver's near side,
  which left ``clkbuf_leaf_28_g_lanes[0].u_lanes.ta_clk/A``, 73 um from the driver, at 163.7 ps. The stage now
  cuts where the longest reach from either driver is least (``0f3ae05``); read on this database, that cut gives
  the copy that one leaf buffer.
- ``eco2``: the median cut split the TA branch again (the copy at (63.3, 54.4) um with 3 of its 5 loads), which
  mended the pin and left hold at FF at -4.4 ps on ``g_lanes[0].u_lanes.ta_test[1]`` into ``tb_test[1]``, the
  same registers as in the first rebuild's ``eco3``.
- ``eco3``: 16 hold buffers mended the hold miss; two pins stayed 0.4 ps over the limit.
- ``eco4``: one repeater mended those two pins, and the round's whole-level detailed route brought two other
  pins over: ``u_pipe.rd_pixels[148]/D`` at 152.1 ps (an OA21x2 driving a load 39 um away) and
  ``u_fill.fill_data[64]/D`` at 150.8 ps (a BUFx3 driving one load 57 um away). 32 nets of ``eco4`` read over
  140 ps, so the weak-driver step was set to take every net with a pin over 93% of the limit (``9d6a154``).
- ``eco5`` (from ``eco4``, the stage of ``9d6a154`` on 6 threads, 2,853 s; run ``kite_zs_eco5``: setup +17.2 ps, hold +8.5 ps, every other check passing but transition): 26 drivers
  resized and 9 repeaters added mended both pins, and the route brought two loads of ``_14384_`` over: its
  driver ``_38208_``, taken by the wider selection at 132.4 ps on the old wires, went from INVx8 to INVx13, the
  net was routed again, and ``place10943/A`` read 158.3 ps and ``place10932/A`` 153.8 ps at SS (150.5 ps at TT).
  The wider selection was reverted (``2eea649``), and ``eco4`` stays the sign-off variant. Three rounds have
  now missed the limit by under 9 ps (``eco3`` 150.4, ``eco4`` 152.1, ``eco5`` 158.3 ps).

Fill/evict partition
--------------------

The base flow took 10,498 s on 7 threads (including its restart from the floorplan after the pin change) and its
detailed route ended at 0 violations. Read on the final database with its extracted parasitics and the flow's
final constraints (a probe, not committed), the eight worst endpoints are all ``m_axi_wready`` into
``u_write.u_w.out_data``, the worst at -45.5 ps. The data path from the pin to the register is 194 ps (the
input buffer, a NOR2, five buffers over the 257 loads, OR3 and OA21); the register's clock arrives at 377.7 ps,
83 ps before the mean arrival (461.0 ps) that the input budget counts from, behind the W output register's clock
gate. The ECO's reading, with the constraints read again on the built tree: setup -29.3 ps (TNS -2,140.6 ps), hold -7.6 ps at FF, 68 pins over 150 ps. The ECO's
port-skew step delays a gated branch that is over 40 ps early by one tree buffer per 30 ps. Its first round
stopped in the hold-room step, on an output port's setup miss (``s2_fd_valid``), which the step now skips
(``f407dce``).

On the next machine the partition ran again from synthesis on 8 threads (3 h 8 min, of which the detailed route
took 8,791 s, ending at 0 violations), and the ECO's reading before its first round matched the first rebuild's
exactly (setup -29.3 ps, TNS -2,140.6 ps; hold -7.6 ps at FF; 68 pins over 150 ps at SS). Read on the clock-tree
database with the placement's wire estimate (a probe, not committed), the 257 W output registers' clock
arrives 15.8 to 21.1 ps before the mean, not 83 ps: the budget counts from the reference register's late arrival
(454.9 ps at SS) and the capture from the W register's early arrival (380.9 ps), and the two branches part at
``clkbuf_1_0_0_clk``, 189 ps from the clock pin, so the derates on the unshared 230 ps of each branch cost about
50 ps that no common-path credit returns. The early-branch rule of the port-skew step (over 40 ps before the
mean) therefore never took this gate. The step now also delays a gated branch whose registers capture
input-port setup misses, one tree buffer per 30 ps of the worst miss, as far as the branch's latest port
register stays within 40 ps after the mean (``6937762``). The first round (flow/lib/eco.tcl of ``0f3ae05``, 8
threads) gave ``u_write.u_w.u_out_gate`` and ``u_write.u_aw.u_out_gate`` one buffer each (their latest port
registers 9.8 ps before and 2.0 ps after the mean), and the early gates of slices 0 and 2's fill links and of
delivery link 0 one, two and two; it added 400 cells and resized 103 of 65,786, and its detailed route had not
finished when that session ended and stopped it.

The round ran again in the next session from ``base`` with the same stage and threads, and made the same changes
(400 added, 103 resized, 1 moved). Its detailed route took 9,071 s and ended at 0 violations after 10 passes
(19,567 after the first), and the stage then stopped on ``design_is_routed``, which found a net without wires;
the stage named no net and wrote no database, so the round was lost. The stage now names such nets and keeps the
database (``eco_unrouted.odb``) before it fails. The round's repair had also cloned two gates (RSZ-0049), whose
new nets are the first to look at if it happens again.

Detailed route of the ECO rounds
--------------------------------

Every round of the slice (``eco`` to ``eco5``) and the fill/evict partition's rounds routed the whole level
again, although each destroyed only the wires of the nets it changed (14 nets in the slice's ``eco4``): the
router's track assignment took all 285,000 guide wires of the slice, its first pass ended at 12,428 to 12,781
violations in each slice round (19,567 in the fill/evict partition's), and 21,455 of the 38,227 routed nets of
``eco4`` differ in shape from ``eco3`` (compared in the two rounds' DEF files, segments sorted). This is why
each round brought pins over the transition limit on nets it had not touched.

Probes on the slice's ``eco4`` database (4 or 3 threads, first pass only; scripts not committed):

==========================================================================  ==========================================
sequence in one session                                                     violations in the first pass
==========================================================================  ==========================================
load, destroy the wires of one net, detailed route                          193 after the pass (73 at 30%)
load, ``pin_access``, destroy one net's wires, detailed route               73 at 30%
the stage's sequence with one repeater resized (fillers out, incremental    3,155 at 30%
global route, legalization with the other cells locked), ``pin_access``,
its two nets' wires destroyed, detailed route
the same without ``pin_access``                                             83 at 30%
==========================================================================  ==========================================

So ``pin_access`` run in the stage's session after a cell changed makes the detailed router take no net as
routed. The stage had called it to find pins without an access point before the route; that check is gone
(``e547e2b``), and the loop that routes the net of a pin that stops the router with DRT-1231 stays. The slice's
rounds ``eco3`` to ``eco5`` and the fill/evict partition's rounds so far all ran with the check. The same probes
show that the incremental first pass still takes time on the whole level (12.4 minutes on 4 threads for the
slice, against 10.6 minutes on 7 for the full pass of ``eco4``): the router visits every region, and the gain is
that it leaves the other nets' wires alone and has few violations to repair after that pass.

With the stage of ``e547e2b``:

- the fill/evict partition's round ran a third time from ``base`` on 12 threads, with the same changes (400
  added, 103 resized, 1 moved; 585 nets routed again). Its first pass ended at 2,613 violations (19,567 in the
  second attempt) in 13.3 minutes, the second at 1,135 in 13.2 minutes, at 24 to 28.6 GB. In the third pass
  the router stopped with DRT-1231 on ``u_evict_table.g_slot[22].key_q[19]``'s D pin, a pin that the removed
  check would have looked for before the route; the stage's loop destroyed that net's wires and started the route
  again, whose first pass ended at 3,753 violations (so it too kept the other nets' wires). That route was still
  running when this part of the record was written. A pin access check that does not break the incremental
  route (for example in a session of its own) is the next step for the stage;
- a slice round from ``eco4`` (variant ``eco6``, 3 threads; 4 cells added and 2 resized, 8 nets routed again)
  stood at 85 violations at 40% of its first pass when it was stopped, since with the fill/evict partition's
  route beside it the machine had 6 GB of its 47 GB left.


Power and IR at the requirements' macro power
---------------------------------------------

The locked limits now give the register files' power as the requirements' figures (1.5 mW a 128x64 macro, 1.0
mW a 64x64 and 0.6 mW a 32x46), which sign-off adds to each instance's Liberty power. The partitions'
configurations name a register-file Liberty of their own for sign-off: the kit's view with its power groups
removed and its leakage at zero, timing unchanged (flow/regfile_lib.py, built into the build folder by ``make
regfile-libs``), so each instance counts at exactly the locked figure. The checks ran (signoff 1.6d, ``--only
power,ir``):

==========================  ==========  ==============  ==========  ==========  =========================
layout                      power       register files  VDD drop    VSS drop    run
==========================  ==========  ==============  ==========  ==========  =========================
slice ``eco4``              25.32 mW    18.25 mW        0.82%       1.02%       ``kite_zs_eco4_pwr``
fill/evict ``base``         20.87 mW    8.28 mW         0.98%       0.85%       ``kite_fe_base_pwr``
==========================  ==========  ==============  ==========  ==========  =========================

The slice's VSS drop missed its 1.0% share (6.45 mV against 6.30 mV). The average drop was 0.25 mV; the worst
points were all the register files' clock buffers (``clkbuf_macro_*``, one BUFx8 for each macro, placed at its
clock pins by the flow's post-tree step) and the cells beside them, at the ends of rows that stop at a macro:
``g_data_bank[3]``'s at 6.45 mV and ``g_data_bank[7]``'s at 5.18 mV. There the M3 stripes stop at the macro's
halo, so the M1 and M2 rails are fed from one side only, and the buffer (about 25 uW at the workload, five times
a register) stood 4.7 um of rail from the nearest VIA23 of its supply. In the fill/evict partition the same
buffers of ``u_fill_buffer`` were the worst points (5.05 um from their feeds). Sign-off's own IR script, run
again by hand on the slice's ``eco4`` with those two buffers 3.78 um further along their rows (a probe, not a
project check), read 3.94 mV (0.63%) on VSS.

The ECO stage now moves each register-file clock buffer that is over half a stripe pitch (2.7 um) from the
nearest feed of either supply on its rails to the midpoint of the nearest VDD and VSS feed pair off the blocks
(``kite_eco_supply_feed``); the legalization places it and the route joins its nets again. It moved 4 buffers in
each partition (3.10 to 4.95 um).


The slice's rounds eco6 and eco7
--------------------------------

Both ran with the stage without the ``pin_access`` call and with the supply-feed step, on 6 threads:

======================  ========================================  ========================================
                        ``eco6`` (from ``eco4``, ``048cf8b``)     ``eco7`` (from ``eco6``, ``048cf8b``)
======================  ========================================  ========================================
ECO changes             4 added, 2 resized, 4 moved (the          35 added (hold buffers), 5 resized
                        register files' clock buffers),
                        1 weak driver resized
nets routed again       16                                        53
DRT-1231 restarts       1 (SE pin of                              1 (the same pin)
                        ``u_input.g_entry[1].entry_q[105]``)
router markers at end   193                                       118
round time              3,205 s                                   3,072 s
setup WNS, sign-off     +4.5 ps                                   +15.9 ps
hold WNS, sign-off      -3.6 ps at FF (1 endpoint,                +8.1 ps
                        ``u_tag.bypass_entry[163]`` to
                        ``u_pipe.rd_pixels[118]``)
pins over 150 ps at SS  0                                         0
port skew               26.4 ps                                   26.4 ps
power, IR (VDD, VSS)    25.32 mW, 0.65%, 0.63%                    25.32 mW, 0.65%, 0.63%
run                     ``kite_zs_eco6``                          ``kite_zs_eco7``
======================  ========================================  ========================================

Each first pass kept the other nets' wires (under 100 violations at 30%, against 12,428 or more in the rounds
before). The router's markers that stay at the end lie between the clock-tree root nets (``clknet_0_*``, routed
with the tree's non-default rule) and the supply rails; the same probe on ``eco4`` with one net destroyed read
193 after its first pass, so the router reports them on the routed level as it reads it back, and sign-off's
routing check (the technology LEF's rules, opens and shorts), DRC and LVS pass on both rounds. In ``eco7`` the
stage stopped after writing its database, since it read a later edit of its own script (OpenROAD reads a script
as it runs); its report and GDS were made from that database by the flow's ``do-6_report do-gds``, and the stage
now runs a copy of its script. ``eco7`` passes every check; its first sign-off run failed only on the pending
row ``kite_zs:electrical``, which no longer had a miss under it.

Sign-off of ``eco7`` (run ``kite_zs_eco7``, second run with the pending rows updated): ``SIGNOFF PASS kite_zs``,
28 checks passed, none open. Excerpts of its report:

::

    setup/func/SS   +15.9 ps  u_tag.g_tag_bank[0].u_tag_bank.u_macro/rdata_out[30] to u_tag.bypass_entry[254]/D
    hold/func/FF     +8.1 ps  fd_data[234] to u_fill.beat_q[234]/D
    hold/func/SS    +15.0 ps  u_input.arriving[68]/QN to u_input.g_entry[2].entry_q[68]/D
    slew/func/SS    0 pins over; worst u_pipe.rd_pixels[150]/D 147.4 ps (at most 150)
    port_skew/SS    26.4 ps (at most 47.15), 0 of 896 port registers over
    clock slew/TT   52.9 ps (at most 60), u_pipe.rd_pixels[118]/CLK
    power           25.32 mW on test=workload at SS; register files 18.25 mW
    drop/VDD        0.650% (at most 1), 4.09 mV at clkbuf_macro_u_tag_g_tag_bank_1__u_tag_bank_u_macro
    drop/VSS        0.626% (at most 1), 3.94 mV at clkbuf_macro_u_tag_g_tag_bank_0__u_tag_bank_u_macro

``make check-final-kite_zs FLOW_VARIANT=eco7``: utilization 56.7% without fill (56 +- 2), 920 pins on their planned
edges, SLVT 0.83% of cells, hold buffers 8.84% of cell area; 0 failed. The layout picture is
runs/kite_zs_routed_eco7.png.

The fill/evict partition's round with the supply-feed step
----------------------------------------------------------

The round ran from ``base`` with the stage of ``048cf8b`` on 8 threads (400 added, 103 resized, 5 moved; 593
nets routed again; the supply-feed step moved the four ``u_fill_buffer`` clock buffers 4.95 um). Its route
stopped twice with DRT-1231 on unchanged registers' pins (``u_evict_table.g_slot[22].key_q[19]`` D in the third
pass, ``u_release.next_link[286]`` SE in the second pass of the next attempt) and ended in its third attempt
after 4,346 s with 2,249 markers, of the same kind as the slice's (clock-tree root nets against the supply
rails), and one net without wires: ``kite_eco_clock_delay_net_6``, the net between the AW output gate and its
new port-skew buffer, one row apart, for which the incremental global route had made no guide. The stage wrote
``eco_unrouted.odb`` and stopped. It now gives such a net a guide over its pins, and ``make eco-kite_fe
ECO_RESUME=1`` routed the kept database again in three passes and wrote the round.

The resumed route (3 passes, 3,502 s with the stage's tail) ended at 46 router markers. Sign-off of the round
(run ``kite_fe_eco``, ``SIGNOFF FAIL``, 25 checks passed): power 3 of 3 (the partition's power at the workload
is in runs/signoff.csv), IR 0.72% (VDD) and 0.57% (VSS) against 1.0%, DRC, LVS, equivalence, gatesim 20 of 20,
bench, coverage, mutants, clocks, constraints and macros pass; failed or open are

::

    setup/func/SS  -7.2 ps  m_axi_arready to u_read.u_ar.out_data[25]/D; 22 of 13,501 endpoints, 64.1 ps in all
    hold/func/FF   -5.8 ps  m_axi_rdata[152] to u_read.buffer_data[152]/D; 28 of 26,214 endpoints, 58.5 ps in all
    slew/func/SS   4 pins over; worst g_slice[3].u_link.ev_q[205]/SI 150.5 ps, _49587_/A 150.2 ps
    routing        2 Metal_Spacing on M3: VSS and net20231 at (33.833, 28.096) and (33.833, 28.604) um

``net20231`` is a scan-enable branch from the repair buffer ``load_slew20233`` to 13 registers' SE pins; the
detailed router reported both markers and did not mend them in three passes. The W path that bound before the
round (-29.3 ps) no longer appears among the misses; the AR output register's load select, which the round did
not delay, now binds. A second round (``eco2``, from ``eco``) repairs these on the extracted wires.


The top on the new views
------------------------

With the slice's ``eco4`` and the fill/evict partition's ``base`` as views (``0407fcb``; ``make grt-kite_zc
FLOW_THREADS=6``), the top's views, synthesis, floorplan, placement, clock tree and global route took 32 minutes.
Global route: no overflow, 746,819 um of wire, 16.7% of the routing resources used (M7 6.2%). The repair after the
tree reported setup -65.1 ps (TNS -8,129.6 ps) and hold +9.9 ps. Read at global route with its parasitic estimate
(a probe, not committed) the worst setup endpoints are partition inputs: ``u_fe/m_axi_wready`` -77.4 ps,
``u_zs2/in_valid`` -75.8 ps, ``u_fe/m_axi_awready`` -61.2 ps and ``u_fe/m_axi_rdata`` bits at -55 to -57 ps (TNS
-11,716 ps); the worst hold endpoints are the input queue's ``stored_qp`` registers at -21 to -24 ps. The first
two are the same W path that the fill/evict partition's round changes and the slice's request input. Its
detailed route was started on 10 threads and stopped after 12 minutes, to give the memory to the fill/evict
partition's round (the two routes together need about 45 GB of the machine's 47 GB).

In the next session this checkout was new, so every source file was newer than the top's saved databases, and
``make route-kite_zc`` began the top again from synthesis by ORFS's file dates (its stage hashes were unchanged);
it was stopped in synthesis and its partial output removed. The detailed route ran instead as ORFS's own steps
from the saved global route (``do-5_2_route do-5_3_fillcell do-5_route``, 10 threads); its first pass stood at
11,837 violations at 80% after 13.5 minutes (16.5 GB), and it was still running when that session ended.

The top routed and repaired on the new views
--------------------------------------------

The top's detailed route ran from its saved global route as ORFS's own steps (``do-5_2_route do-5_3_fillcell
do-5_route``, 11 threads, commit ``ceccfe7``): 51 minutes, 21.2 GB peak, violations after each pass 16,642, 3,000,
2,130, 26, 13, 11, 11 and 0. Its fill and final report (``do-finish``) took 5 minutes.

Its ECO round (``make eco-kite_zc FLOW_THREADS=10``, flow/lib/eco.tcl of ``e4ed077``, 4,081 s) read the slice's
``eco7`` and the fill/evict partition's ``eco`` sign-off views and took their GDS. The first attempt stopped in
the clock-branch step with a division by zero: a clock net with one load (``net29795``, 154.3 ps behind a
BUFx6f) has nothing to split, and the step now leaves such a net with a message. The round's own readings:

==========================  ===================================  ===================================
figure (ECO stage)          before                               after
==========================  ===================================  ===================================
setup WNS, TNS at SS        -168.9 ps, -10,091.7 ps              -52.6 ps, -8,247.4 ps
hold WNS at SS / FF         -24.5 / -17.7 ps                     0.0 / -0.4 ps
pins over 150 ps SS / FF    516 / 245                            86 / 30
==========================  ===================================  ===================================

It resized 111 weak drivers, added 212 repeaters, split one clock leaf and one clock net, and changed 792 added and
667 resized of 41,738 cells (1.90% and 1.60%). 1,930 nets were routed again with M8 and M9 covered (no wire
above M7 after the route), and the route ended at 6 router markers (violations after each pass 8,638, 738, 554,
69, then 6 for eleven passes).

Sign-off of the round, every check (run ``kite_zc_eco``, ``-D zs_variant=eco7 -D fe_variant=eco -D
top_variant=eco``, 6 jobs, 3,570 s): ``SIGNOFF FAIL``, 22 checks passed (DRC, equivalence, bench, coverage,
mutants, gatesim 24 of 24, crossings, macros, power, placement, constraints), and

::

    setup/func/SS  -51.8 ps  m_axi_arready to u_fe/m_axi_arready; 287 of 8,365 endpoints, 8.08 ns in all
                             (then m_axi_wready -46.5, gen_crossbar[2].u_port.in_qp[7] to u_zs2 -44.4,
                             m_axi_rdata bits -43)
    hold/func/FF   -5.7 ps   rp0_qp[114] to gen_input[0].u_input.gen_entry[0].stored_qp[114]; 2 endpoints
    hold/func/SS   +7.7 ps
    port skew      38.0 ps at SS (limit 47.15 ps), 0 of 2,162 port registers over; clock-pin slew 46.7 ps at TT
    slew/func/SS   124 pins over 150 ps, worst wire32036/A 407.7 ps (the configuration bus to u_zs2 and u_zs3);
                   1 pin over the capacitance limit (wire32037/Y 23.81 fF)
    routing        3 shorts on V6 and 6 markers: kite_eco_repeater_net_14, _30 and _94 on M6 in the obstructions
                   of u_zs0 and u_zs1 at y = 207.0 to 207.6 um, onto the supply vias there
    lvs            the same 2 supply shorts
    ir             VDD 2.93% (18.5 mV), VSS 1.87%, both at u_zs2 (84.591, 54.087) um
    power          130.4 mW at the workload (each slice at its run's 25.32 mW, the fill/evict partition at 20.9 mW)

The clock check passes at the top for the first time: the port skew that the old top missed at
``gen_mask[0].u_port.pm_valid`` (99.2 ps) is 38.0 ps on this layout. The setup miss follows the AXI inputs into
the fill/evict partition: after the top's input budget of 0.5 ns and 23 ps through its port buffer, the
partition's own input path to the AR output register is 52 ps short, where that partition alone, on its own 30%
budget, is 7.2 ps short (run ``kite_fe_eco``). The IR reading is sign-off's model, not the grid's: its script gives each partition's power
to the instance with ``psm::set_inst_power``, and the solver puts the instance's whole current on one node at the
instance's centre (``ir/VDD.voltage.csv`` holds one terminal of ``u_zs2``, on M1 at (84.591, 54.087) um), where
the partition draws it over its area through its own grid; the worst point of both rails is that node. The
project's strap check, ``make ir-strap-share`` with each partition's current spread over its area at these powers
(slice 25.32 mW, fill/evict 20.90 mW, strip 8.2 mW), reads 0.69% on VDD and 0.74% on VSS against 2.0%. The
shorts are the round's own: three repeaters at the upper slices' north edge were routed on M6 over the slices.
Flat timing, the levels check with a passing fill/evict partition and a round to mend the shorts and the setup
at the AXI inputs are not done.

Flat timing of the assembled block (``make -f mk/flow.mk flat-timing``: the top's ``eco``, the slices' ``eco7``, the
fill/evict partition's ``eco``; one joined SPEF; 4,582 unannotated drivers, the tree builder's dummy loads, unused
register-file outputs and tie cells as before):

==========================  ====================  ====================
figure                      SS                    FF
==========================  ====================  ====================
setup WNS                   -59.1 ps              +105.8 ps
hold WNS                    -91.2 ps              -40.3 ps
register to register setup  -59.1 ps              +301.3 ps
register to register hold   +11.5 ps              -7.3 ps
==========================  ====================  ====================

The worst setup path runs from ``u_regs.cfg_addr[7]`` to ``u_zs3/u_config.addr_q[7]``, on the configuration bus
whose repair buffers break the transition limit (kite_zc:electrical); the worst hold paths start at the
``rp*_qp`` inputs, whose budgets the flat run takes from the mean clock arrival of all registers, partitions'
included (as in runs/flat_timing_gap.rst).

The fill/evict partition's second round
---------------------------------------

``make eco-kite_fe ECO_FROM=eco ECO_VARIANT=eco2 ECO_REROUTE=net20231 FLOW_THREADS=8`` (flow/lib/eco.tcl of
``f9f15c2``, 4,248 s). Its first attempt stopped in the setup repair on RSZ-0074 (net ``_28402_``, whose global
route reached 5 of its 6 pins); the stage now runs a repair again with such a net held. In the second attempt the
repairs held 10 nets in all (5 in ``repair_design``, 5 in the setup repair). It added 70 and resized 58 of 66,186
cells, routed 183 nets again, ``net20231`` among them as named, and the route ended at 0 violations (999, 478,
472, 40, 1, 1, 0). The stage read setup -6.2 ps before and -3.0 ps after at SS, hold -5.9 and -4.3 ps at FF: its
hold repair stopped at -4.6 ps with 6 buffers (RSZ-0064), although the same ``m_axi_rdata`` paths have 163.3 ps
of setup slack at SS at sign-off; the resizer gave up on them, and a delay buffer at each endpoint's D pin
(``insert_buffer -load_pins``) is the next step.

Sign-off (run ``kite_fe_eco2``): ``SIGNOFF FAIL``, 25 checks passed, among them DRC, LVS, equivalence, gatesim 20
of 20, power (20.91 mW) and IR (0.72% on VDD and 0.57% on VSS against 1.0%); the routing and transition checks
now pass (their pending rows were removed), and the slack is open:

::

    setup/func/SS  -3.7 ps  m_axi_arready to u_read.u_ar.count[0]; 31 of 13,501 endpoints, 60.3 ps in all
    hold/func/FF   -3.7 ps  m_axi_rdata[154] to u_read.buffer_data[154]; 11 of 26,214 endpoints, 17.2 ps in all

The top's round and sign-off above read this partition's ``eco`` views and GDS, since ``eco2`` ended after them.
A second top round on this partition's ``eco2`` views (``make eco-kite_zc ECO_FROM=eco ECO_VARIANT=eco2
ECO_REROUTE="kite_eco_repeater_net_14 kite_eco_repeater_net_30 kite_eco_repeater_net_94" FLOW_THREADS=12``, the
nets of the three shorted repeaters routed again) was started, and the build folder that held it was lost before
it ended. It has no figure.

Scan, reset and hand-off on the new layouts
-------------------------------------------

- ``make scan-sim-kite_zs`` on the slice's ``eco7`` netlist (6_final.v, 37,486 instances): 4 chains of 1,596
  flops, each returns its 1,662 bits after 1,596 cycles; SCAN PASS.
- ``make reset-sim reset-sim-kite_zs reset-sim-kite_fe reset-sim-registers``: the four-state reset simulation of
  the top's RTL and of both partitions' synthesized netlists (from the RTL of ``121252a`` and the pin plan of
  ``873b164``), with the register files unknown, random (seed 1) and all ones: RESET PASS in all nine runs.
- ``make handoff-kite_zs HANDOFF_VARIANT=eco7 HANDOFF_SIGNOFF=build/signoff/kite_zs_eco7`` wrote the slice's set
  (GDS, LEF, netlist, Liberty and SPEF at three corners, the func and shift SDC, SHA256SUMS) into
  build/handoff/base/kite_zs; the SPEF is sign-off's, one extraction for every corner.

The slice's revision on ``eco7``
--------------------------------

``make revb-kite_zs REVB_FROM=eco7`` (the stepping-B revision to the revised hold uncertainty of 10 ps and
transition limit of 110 ps; registers, macros and the clock tree kept), signed off with ``signoff run
signoff/kite_zs_revb.toml -D base_variant=eco7 -D base_setup_slack_ns=0.0159``:

============================  ==========================  ==========================  ==========================
figure                        hold margin 10 ps           hold margin 2 ps            hold margin 5 ps
                              (stage of ``e4ed077``)      (stage of ``e4ed077``)      (stage of ``f9f15c2``)
============================  ==========================  ==========================  ==========================
before the repair             927 pins over 110 ps at     927 pins over 110 ps at     927 pins over 110 ps at
                              SS, hold met                SS, hold met                SS, hold met
hold repair                   880 buffers, 952 endpoints  (not logged apart)          3 buffers, 13 endpoints
cells added / resized         1,043 / 196 (3.31%):        142 / 196 (0.90%)           145 / 196 (0.91%)
                              stopped before the route
router markers after route    --                          199                         198
setup (sign-off)              --                          +17.4 ps                    +17.1 ps
hold at FF (sign-off)         --                          -2.0 ps, 1 endpoint         -1.7 ps, 1 endpoint
pins over 110 ps at SS        --                          37 (182.0 ps)               36 (182.0 ps)
power, IR VDD / VSS           --                          25.32 mW, 0.65% / 0.63%     25.32 mW, 0.65% / 0.63%
run                           log only                    ``kite_zs_revb`` (first)    ``kite_zs_revb``
============================  ==========================  ==========================  ==========================

Every other check passes in both signed runs: DRC, LVS, equivalence, frozen logic, gatesim 20 of 20, port skew
(25.8 ps), clock-pin slew, the cell limits (0.91% added or resized, 0.23% moved) and the goal of no setup loss
(+1.2 ps). The repair of the first routed attempt stopped in ``repair_design`` on RSZ-0074 (net ``_01100_``,
whose global route reached 2 of its 3 pins); the stage now holds such a net and repairs again (five nets in the
second attempt), but ``repair_design`` then changed no cell on the 33 nets it found. The worst pin,
``wire19458/A`` at 182.0 ps, follows ``wire19459``, an HB1xp67 delay cell that the flow placed on a hold path;
every HB size is barred by the platform's ``*xp*`` pattern, so no step can size it. 12 of the 36 pins (112.6 to
122.0 ps) are inputs of clock-tree leaf buffers of ``u_tag.stage_clk`` and ``u_fifo.head_clk``, which the
revision keeps with the frozen clock tree. The hold miss is at ``g_data_bank[3].u_data_bank.u_macro/wdata_in[47]``
from ``g_lanes[1].u_lanes.tb_depth[3][15]``, where the stage's own reading after the route was -10.7 ps; the base ``eco7`` timed at the revised margins reads
+3.1 ps of hold at FF (run ``kite_zs_eco7_revised``), so the miss comes from the revision's own changes. The ECO
note of the slice (doc/eco_kite_zs.rst, ``make eco-note-kite_zs ECO_NOTE_COMMITS="048cf8b 1bd63f7"``) sets the
base and the revision side by side: 927 pins over 110 ps before and 36 after.
