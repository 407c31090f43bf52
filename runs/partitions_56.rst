Partitions at 56%
=================

Both partitions were built again from synthesis on the 56% outlines (commit ``ab5c1e3``), the slice on 6
threads and the fill/evict partition on 8, side by side::

    make -f mk/flow.mk final-kite_zs FLOW_THREADS=6
    make -f mk/flow.mk final-kite_fe FLOW_THREADS=8

The fill/evict partition's run carries the fixes of the record on its routed misses (fill/evict causes):

- the slice links' output registers, with their output inverters and port buffers, placed at their pins' rows
  3 um inside the east or west edge before scan stitching (flow/lib/port_registers.tcl; 3,221 cells moved);
- a fan-out limit of 16 before the design repair after placement (flow/lib/pre_resize.tcl);
- a transition repair after the clock tree, ahead of the timing repair (flow/lib/post_cts.tcl, both partitions);
- the repair at global route, which it had skipped (flow/route.mk).

Flow figures
------------

From the stage logs (slack at SS, hold at FF, both after the stage's own repair; global-route figures from the
repair's final line, estimated on global-route parasitics):

==========================================  ========================  ========================  ========================
figure                                      ``kite_fe`` before        ``kite_fe`` at 56%        ``kite_zs`` at 56%
                                            (flow f29d99d, 61.1%)
==========================================  ========================  ========================  ========================
after the tree: setup WNS / hold WNS        -22.5 / -0.80 ps [#]_     -11.32 / +0.17 ps         -20.69 / +7.95 ps
  slew repairs after the tree               none ran                  15 nets, 78 buffers       13 nets, 28 buffers
global route: setup WNS / hold WNS          repair skipped            +0.61 / -5.62 ps          +20.26 / -18.77 ps
detailed route                              3 h 51 min, 10 threads    1 h 43 min, 8 threads,    51 min, 6 threads,
                                                                      25.0 GB, 0 violations     17.7 GB, 0 violations
check-final utilization                     61.1%                     57.1%                     56.4%
check-final SLVT, hold buffers              0.68%, 5.69%              1.63%, 6.80%              0.17%, 8.43%
==========================================  ========================  ========================  ========================

.. [#] The earlier 56% placement of the same partition (runs/fe_timing_causes.rst), before these fixes.

``check-final`` passes on both routed databases (``make -f mk/flow.mk check-final-kite_zs``, ``check-final-kite_fe``).

Sign-off of the flow's own layouts
----------------------------------

``signoff run signoff/LEVEL.toml -D variant=base --record -j 4 --out build/signoff/LEVEL_base`` (signoff 1.6d):

==========================================  ========================  ========================  ========================
check                                       ``kite_fe`` before        ``kite_fe`` base at 56%   ``kite_zs`` base at 56%
==========================================  ========================  ========================  ========================
setup, SS                                   -25.9 ps; output -35.8    -32.9 ps, 21 endpoints    -64.0 ps, 231 endpoints
hold, FF                                    -13.0 ps, 262 endpoints   -0.29 ps, 1 endpoint      +4.8 ps
pins over 150 ps at SS                      138 (worst 425 ps)        82 (worst 174.6 ps)       85 (worst 186.2 ps)
port skew at SS (limit 47.15 ps)            pass                      51.6 ps, 63 registers     48.8 ps, 6 registers
clock-pin slew at TT (limit 60 ps)          34.5 ps                   79.4 ps, 2 pins           pass
DRC, LVS, equivalence, gatesim              pass                      pass                      pass
power, IR                                   open (IR rows)            open: 'tool:' rows        open: 'tool:' rows
verdict                                     SIGNOFF FAIL              SIGNOFF FAIL              SIGNOFF FAIL
==========================================  ========================  ========================  ========================

The link outputs no longer miss: none of the fill/evict partition's 21 failing endpoints is an ``s*_fd``
output, where ``s3_fd_data`` missed by 35.8 ps. Its worst path is now ``u_deliver.fd_valid[0]`` to
``fl_idle`` (-32.9 ps), then the ``ev_data`` inputs into the links' ``ev_q`` registers (-24.4 ps), whose
registers are not yet placed at their pins. The repair at global route gave +0.61 ps, where the earlier
run's swing to -449.4 ps was not seen again.

The slice's setup miss is at its ``fd_data`` inputs into ``u_fill.beat_q``. Those paths carry five hold buffers
each (about 230 ps at SS) against a budget of 253 ps. The cause is the clock: ``u_fill.beat_q`` hangs on the
register tree's ``clkbuf_4_10__f_clk_regs``, a BUFx8 at (140.8, 39.4) um driving 16 leaf buffers spread over
x = 154 to 164 um and y = 8 to 35 um. Its leaves take 70 to 76 ps at both corners, which is mostly wire, so at
FF those registers are clocked 90 ps after the mean arrival that the port budgets follow, and 17 ps after it
at SS (probe on the global-route database, ``report_checks`` to ``u_fill.beat_q[73]``). Hold at FF then asks
for delay that setup at SS cannot give: the repair at global route stopped at -18.8 ps (RSZ-0064), and the
same registers carry the slice's port-skew miss (``u_fill.beat_q[135]``, 48.8 ps after the mean).

The power and IR checks stop with the same error on both partitions: with the locked negative ``macro_mw``
figures sign-off refuses the register files ('must be a macro of the layout, with a power above zero'). That
was retried with signoff 1.6d and stands; the rows ``kite_zs:power``, ``kite_fe:power``, ``kite_zs:ir`` and
``kite_fe:ir`` now start with 'tool:'.

Repair rounds
-------------

Each round is ``make eco-LEVEL`` on the routed database (flow/lib/eco.tcl: transition repair of weak drivers and
long loads, clock-leaf splits over 75 ps, setup then hold repair on the extracted wires, ECO route), signed off
with ``signoff run signoff/LEVEL.toml -D variant=VARIANT --record``:

==========================================  ==============  ==============  ==============  ==============
figure                                      ``kite_zs``     ``kite_zs``     ``kite_fe``     ``kite_fe``
                                            ``eco``         ``eco2``        base            ``eco``
==========================================  ==============  ==============  ==============  ==============
round, threads                              ``base``, 3     ``eco``, 5      --              ``base``, 5
cells added, resized (share of cells)       146, 1,196      44, 108         --              205, 239
                                            (3.30%)         (0.37%)                         (0.68%)
round time (mostly detailed route)          92 min          52 min          --              116 min
setup, SS                                   +10.5 ps        +15.5 ps        -32.9 ps        -0.5 ps, 2
hold, FF                                    -1.4 ps, 4      -2.3 ps, 3      -0.29 ps, 1     +1.2 ps
pins over 150 ps at SS                      21 (164.1 ps)   5 (155.8 ps)    82 (174.6 ps)   2 (154.5 ps)
port skew at SS (limit 47.15 ps)            52.7 ps, 64     52.4 ps, 17     51.6 ps, 63     52.0 ps, 63
clock-pin slew at TT (limit 60 ps)          pass            60.6 ps, 1      79.4 ps, 2      pass
DRC, LVS, equivalence, gatesim              pass            pass            pass            pass
==========================================  ==============  ==============  ==============  ==============

The first slice round resized 1,155 cells to SLVT to meet setup on the ``fd_data`` paths, whose hold buffers it
kept. Hold repair in both slice rounds stopped short of the 10 ps margin (RSZ-0064) on those same paths, and their
registers' clock moved 3.7 ps later after the first round's route, so the port-skew count rose from 6 to 64 and
fell to 17 after the second. These misses share the register-tree cause above and are not for a repair round:
the branch's tree has to be built again with its driver near its leaves.

In the fill/evict partition the slice-0 link's ``fr_q`` input registers are clocked 52 ps before the mean arrival
(``g_slice[0].u_link.fr_q[24]`` at 343.3 ps, mean 395.3 ps at SS); their clock needs the delay of the rest of the
tree. The round's leaf split fixed the clock-pin slew (``u_fill_table.g_slot[15]``). The remaining setup miss is
the known ``m_axi_wready`` load-select path into ``u_write.u_w.out_data``.

Not done here: sign-off views of these variants, the top on them, flat timing, and the revision B stage on
signed-off databases (none of the partitions reads SIGNOFF PASS).

Port-skew rounds
----------------

Both partitions' last misses in clock arrival had one cause each, read from the slow-corner clock paths of the
repaired layouts (``eco2`` of the slice, ``eco`` of the fill/evict partition):

- slice: the register-tree buffer ``clkbuf_4_10__f_clk_regs`` at (140.8, 39.4) um drove 16 leaf buffers 15 to 35
  um away; its net carried 33.1 fF, the far leaf's input slew was 131 ps, the net added 42 ps of wire delay and
  the leaf 16 ps more than its neighbours, so the ``fd_data`` input registers under it were clocked 52 ps after
  the mean;
- fill/evict partition: the clock gate of slice 0's link input registers (``g_slice[0].u_link.u_fr_gate``) sits
  one level higher in the tree than the other links' gates, so its 63 registers were clocked 52 ps before the
  mean.

flow/lib/eco.tcl now has a port-skew step in the base revision's rounds (commit ``791c422``): it takes the port
registers and the mean as sign-off does (896 and 3,035 registers, means 332.5 and 395.3 ps, equal to sign-off's),
moves a tree buffer whose branch net of four loads or more adds over 15 ps of wire delay to a register more than
40 ps late to the centre of its loads, and puts tree buffers after a clock gate whose registers are more than 40
ps early, one per 30 ps. The slice's round then gave 44 ``fd_data`` registers their clock 30 to 40 ps earlier and
their setup went negative while their hold at FF gained about 20 ps; the next round's hold-room step (commit
``9aa820c``) takes hold buffers out of such setup paths while the fast corner keeps the flow's 10 ps hold margin,
and splits clock leaves from 70 ps at the slow corner.

==========================================  ==============  ==============  ==============  ==============
figure                                      ``kite_zs``     ``kite_zs``     ``kite_fe``     ``kite_fe``
                                            ``eco2``        ``eco3``        ``eco``         ``eco2``
==========================================  ==============  ==============  ==============  ==============
round, threads                              ``eco``, 5      ``eco2``, 3     ``base``, 5     ``eco``, 6
cells added, resized, moved                 44, 108, 0      15, 51, 1       205, 239, 0     102, 109, 0
round time (mostly detailed route)          52 min          87 min          116 min         124 min
setup, SS                                   +15.5 ps        -12.3 ps, 44    -0.5 ps, 2      -2.4 ps, 5
hold, FF                                    -2.3 ps, 3      +1.1 ps         +1.2 ps         +0.8 ps
pins over 150 ps at SS                      5 (155.8 ps)    0               2 (154.5 ps)    9 (157.7 ps)
port skew at SS (limit 47.15 ps)            52.4 ps, 17     35.0 ps         52.0 ps, 63     33.8 ps
clock-pin slew at TT (limit 60 ps)          60.6 ps, 1      62.0 ps, 1      pass            pass
DRC, LVS, equivalence, gatesim              pass            pass            pass            pass
==========================================  ==============  ==============  ==============  ==============

The slice's fourth round, ``eco4`` from ``eco3`` (commit ``9aa820c``, 8 threads, 41 minutes), took 62 hold
buffers out of the ``fd_data`` setup paths, split one clock leaf and found no port register beyond 40 ps of the
mean; it added 19 cells, resized 142 and removed 62 of 40,874 (0.5%). Its sign-off (run ``kite_zs_eco4``):

==========================================  ==============================================================
figure                                      ``kite_zs`` ``eco4``
==========================================  ==============================================================
setup, SS                                   +13.7 ps (``fd_data[152]`` into ``u_fill.beat_q[152]``)
hold, FF                                    +5.0 ps (SS +16.7 ps)
pins over 150 ps at SS                      0 (worst 149.7 ps)
port skew at SS (limit 47.15 ps)            35.1 ps, 0 of 896 port registers over
clock-pin slew at TT (limit 60 ps)          53.5 ps
utilization                                 56.5%
DRC, LVS, equivalence, gatesim, bench       pass
verdict                                     SIGNOFF OPEN: every check passes except power and IR, which
                                            stand on their 'tool:' rows (sign-off stops on the locked negative macro figures)
==========================================  ==============================================================

Sign-off runs: ``kite_zs_eco3`` (``signoff run signoff/kite_zs.toml -D variant=eco3 --record -j 4``) and
``kite_fe_eco2`` (``-D variant=eco2 -j 5``). Run again after its clock row was removed, ``kite_fe_eco2`` reads
SIGNOFF OPEN: its setup and transition misses and the power and IR 'tool:' rows stand on pending rows. The fill/evict partition's ``eco2`` round lost its last step, its
final report and GDS, because its script file was edited while it ran; they were made again from its written
database with ORFS's ``do-6_report do-gds`` of that variant, as mk/eco.mk does after the script.
