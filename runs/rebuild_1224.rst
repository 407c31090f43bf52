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

======================  ======================  ======================  ======================  ======================
figure                  base (flow)             eco                     eco2                    eco3
======================  ======================  ======================  ======================  ======================
cells at synthesis      25,424                  --                      --                      --
ECO changes             --                      199 added, 272          187 added, 26           22 added, 4 resized
                                                resized, 16 removed     resized of 40,711       of 40,898
                                                of 40,528
setup WNS, sign-off     -15.3 ps (the ECO's     +6.5 ps                 +15.2 ps                +20.2 ps
                        reading)
hold WNS at FF          -22.9 ps (the ECO's     +8.2 ps                 +7.3 ps                 -6.8 ps (3
                        reading)                                                                endpoints)
pins over 150 ps at SS  114 (the ECO's          20 (177.8 ps)           11 (158.8 ps)           2 (156.6 ps)
                        reading)
other checks            --                      pass                    pass                    pass
run                     ``make                  ``kite_zs_eco``         ``kite_zs_eco2``        ``kite_zs_eco3``
                        final-kite_zs``
======================  ======================  ======================  ======================  ======================

The base flow took 3,065 s on 7 threads and its detailed route ended at 0 violations. Power and IR stay on their
'tool:' rows in every sign-off run (the locked negative ``macro_mw`` figures).

- ``eco`` (flow/lib/eco.tcl of ``1ed4866``, 2,240 s on 7 threads): the 20 pins over the limit were the loads of two
  clock-tree nets, a BUFx12 of the FIFO head's gated tree driving 15 leaf buffers (``clkbuf_leaf_17_u_fifo.head_clk/A``
  177.8 ps) and one of a lane group's TA tree (169.6 ps), which no step of the stage repaired. The round also
  skipped the port-skew step: the stage took the register files for partitions (fixed in ``2a6e531``); sign-off's
  clock checks passed all the same.
- ``eco2`` (``74ac7e6``, 2,585 s on 6 threads): the new clock-branch step (``4b7f34b``) found no larger buffer that
  mended either net and split both (8 of 15 and 4 of 9 loads to a copy of the driver). A first attempt stopped with
  signal 11 in the resizer's buffer removal during the setup repair, which the stage now skips. Left: 11 pins at
  SS, the worst ``clkbuf_leaf_28_g_lanes[0].u_lanes.ta_clk/A`` at 158.8 ps and ``_25693_/B`` at 155.8 ps.
- ``eco3`` (``f407dce``, 2,940 s on 5 threads): the transition steps mended 9 of the 11 pins; the whole-design
  detailed route that every round runs left ``_35716_/C`` at 156.6 ps and ``place9868/A`` at 151.1 ps, and hold at FF
  fell to -6.8 ps at 3 endpoints, ``g_lanes[0].u_lanes.ta_test[4]`` into ``tb_test[4]``: the lane group's TA tree
  that ``eco2`` split now clocks its far registers earlier than before. A fourth round (``eco4``, the variant that
  ``mk/flow.mk`` names) started from it; its reading before the repair matches sign-off's (hold -6.8 ps at FF, 2 pins
  at SS), and it added 18 cells and resized 1. Its route and sign-off had not finished at this landing.

Every check other than transition and hold, with power and IR on their 'tool:' rows, passes in ``eco``, ``eco2`` and
``eco3``: DRC, LVS, equivalence, routing, placement, macros, clocks (port skew and clock-pin slew), bench, gatesim,
coverage and the constraint checks.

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
