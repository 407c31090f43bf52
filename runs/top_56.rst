The top at 56% on the routed partitions
=======================================

The top was built again on the outline at 56% (die 449.496 x 272.430 um, 1.650:1), this time on the
partitions' routed sign-off variants: the slice's ``eco2`` and the fill/evict partition's ``eco``, each
entering as its own views written one corner a session (``make abstract-kite_zs abstract-kite_fe``, which now
take the variant that the partition's sign-off reads). The flow ran at commit ``791c422`` on 8 threads:
``make final-kite_zc FLOW_THREADS=8 ADDITIONAL_GDS=...``.

Flow figures
------------

==========================================  ==========================================================
figure                                      ``kite_zc`` base at 56%
==========================================  ==========================================================
stages, synthesis to final report           4,929 s (detailed route 3,477 s, peak 22.9 GB)
clock tree stage, after its timing repair   setup -54.1 ps, hold +9.7 ps (with the flow's margins)
global route (FastRoute, M2 to M7)          no overflow; M2 34.4%, M3 14.5%, M4 31.4%, M5 3.5%,
                                            M6 7.8%, M7 6.8% of capacity; 741 mm
detailed route                              0 violations after 20 rounds at most
check-final                                 pass: utilization 75.2% (top, no target), 9 channels,
                                            widest 9.73 um; strip 59.93 um; aspect 1.650:1; 1,888
                                            pins on their planned edges; SLVT 7.85%; hold buffers
                                            3.64% of cell area
clock arrival at SS (check-final)           4,403 registers 781.6 to 957.2 ps, 5 partition clock
                                            pins 378.0 to 503.8 ps
==========================================  ==========================================================

The first check-final read a channel of 113.29 um between the two upper slices: they end 12 nm above the
fill/evict partition (each partition is snapped to its own rows, DR-22), and the check took the 12 nm stretch
beside it as a channel to the far slice. flow/check_final.py now counts a farther neighbour only along a stretch
longer than a channel's mouth; the widest channel is then the 9.73 um between the slice rows.

Sign-off of the flow's layout
-----------------------------

``signoff run signoff/kite_zc.toml -D zs_variant=eco2 -D fe_variant=eco -D top_variant=base --record -j 5``
(run ``kite_zc_base``, 65 minutes, the DRC deck 3,942 s on 252 of 1,260 windows) read ``SIGNOFF FAIL``: 21
checks passed; macros and IR failed only because their pending rows had nothing left to fail.

==================================================  ==============================  ==============================
figure                                              top at 62.7% (earlier record)   top at 56% (run ``kite_zc_base``)
==================================================  ==============================  ==============================
setup WNS, func, SS                                 -23.1 ps, 16 endpoints          -92.9 ps, 438 endpoints
hold WNS, func, SS / FF                             -22.4 / -18.1 ps                -24.2 / -10.6 ps (28, 49)
pins over 150 ps at SS                              410 (534 ps)                    395 (514 ps)
port skew at SS (limit 47.15 ps)                    49.2 ps                         99.2 ps (6 registers)
clock-pin slew at TT (limit 60 ps)                  pass                            75.2 ps (1 pin)
IR drop VDD / VSS (limit 2%)                        11.07% / 13.73%                 0.48% / 0.53% (see below)
LVS                                                 3 shorts                        stopped on ``kite_fe`` (below);
                                                                                    passes with the GDS fix
DRC markers judged                                  76                              0
macros (LEF of the layout)                          12 layers differ                pass
power (workload, SS)                                457.7 mW                        8.34 mW (see below)
==================================================  ==============================  ==============================

Causes read from the reports:

- LVS and DRC stopped at ``kite_fe is not drawn as in its library``. ORFS merges the top's GDS by reading every
  partition's GDS into one layout, and KLayout joins cells of one name. The slice and the fill/evict partition
  both define ``VIA_VIA56_3_2_66_58``, with M6 shapes 0.188 and 0.190 um high, and the top's DEF a third; the
  merged cell held all of them. flow/partition_gds.py renames each partition's via cells before the merge
  (``make signoff`` and the revision's stage use the renamed copies). The top's GDS merged again that way passed
  LVS (``--only lvs``, run ``kite_zc_base_lvs``), and the three shorts of the 62.7% top are gone.
- Setup: the worst paths are the reset and configuration enable into the lower slices. Their nets start at the
  strip's port buffers (BUFx4) and reach the lower slices' north pins in the channel between the slice rows;
  ``partition_reset_n`` to ``u_zs2/rst_n`` carries 40 fF and its next buffer takes 188 ps. The global routes of
  32 such nets run through the 1.08 um core margin at the die's west and east edges on M2 and M3 instead of M7
  over the upper slices (read from the route guides of ``5_1_grt.odb``). Next come the entry-valid registers of
  ``gen_input[3]`` into the crossbar ports and ``rp3_valid`` into the entry clock gates: a gate's clock arrives
  about 230 ps before its registers, the trunk to it is about 700 ps long, and the 5% derate on it gets no
  pessimism removal against an input delay referenced to a register pin; the gate's setup is 74 ps.
- Transition: the same long strip-to-channel nets and the repair buffers that stand at their far ends.
- Hold: the ``rp*_qp`` inputs into the input entries, as before, at 24.2 ps (SS) and 10.6 ps (FF).
- Port skew and clock slew: ``gen_mask[0].u_port.pm_valid`` at the end of a long leaf (0.9491 ns against the
  mean 0.8499 ns at SS).
- IR drop and power: the locked limits no longer give the partitions a power, and their timing views carry none,
  so sign-off's run at the top sees the top's own 8.34 mW alone (macro power 0 in its figures). Its 0.48% and
  0.53% leave the partitions' current out. ``make ir-strap-share`` stands in for that share: with each
  partition's current spread over its area it reads 0.68% (VDD) and 0.73% (VSS) on this floorplan.

Flat timing
-----------

``make flat-timing`` joins the top's and every partition copy's parasitics and times the whole block flat, one
corner a session (top ``base``, slices ``eco2``, fill/evict partition ``eco``, at commit ``cbc7129`` with the
joiner change below). Its first run stopped in flow/join_spef.py: ``port m_axi_araddr[0] of u_fe has no matching
top pin``. The top ties the AXI address's low bits and leaves those partition pins on nets of one connection,
which its SPEF leaves out. The joiner now reads the top's DEF (``--top-def``): a partition pin that no DEF net of
two connections or more reaches keeps its partition net whole, and a pin that the DEF wires and the top's
parasitics lack still stops the join (both seen in tests/test_join_spef.py, which fails on the joiner before the
change). 78 of those open nets' names are not found by the timer (STA-1650, tied outputs with no timing check).
The 4,426 unannotated drivers are the tree builder's dummy loads, unused register-file outputs, tie cells and one
input port, none with a load.

==========================================  ======================  ==================  ==================
figure                                      top sign-off (views)    flat, SS            flat, FF
==========================================  ======================  ==================  ==================
setup WNS                                   -92.9 ps (SS)           -77.5 ps            +100.6 ps
hold WNS, all paths                         -24.2 ps (SS),          -91.0 ps            -29.5 ps
                                            -10.6 ps (FF)
hold WNS, register to register              (in the views)          +10.8 ps            -20.4 ps
==========================================  ======================  ==================  ==================

- Register to register, the -94.1 ps of the 62.7% top (slices' result registers into the top's queue) is gone:
  the views now come from the routed partitions. The FF miss of -20.4 ps runs from the fill/evict partition's
  ``u_deliver.g_link[3].data_q`` into ``u_zs3/u_fill.beat_q[122]``, ``[154]``, ``[82]`` and ``[135]``: the
  registers of the slice's late register-tree branch, which the slice's third round moved 30 to 40 ps earlier
  (``eco3``; the top has not yet been timed on it).
- At the ports the flat run reads -91.0 ps at SS where the top's own sign-off reads -24.2 ps, on the same
  ``rp*_qp`` inputs into the top's input entries. Both take the input delay from the register nearest the mean
  clock arrival, but the flat run's mean covers the partitions' registers as well, whose arrival differs from
  the top's own registers'. Which mean the chip's budget means is for the next record to settle; the top's
  sign-off follows its own registers.

Not done in this record: the top's ECO round on this layout (it repairs transition, hold and setup with the
partitions' sign-off views).
