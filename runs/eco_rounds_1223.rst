Repair rounds and the first revision runs of 2026-12-23
=======================================================

This record covers the top's ECO round on the partitions' sign-off views (slice ``eco4``, fill/evict partition
``eco2``), the fill/evict partition's third round (``eco3``) and the slice's stepping-B revision (``revb``). Each
run is named; the sign-off runs ran with signoff 1.6d. Times are at the SS corner unless named.

Top level: the ECO round (variant ``eco``)
------------------------------------------

First attempt, flow/lib/eco.tcl of commit ``9aa820c`` (``make eco-kite_zc FLOW_THREADS=8``, 3,703 s), timed
at sign-off with ``--only slack,clocks,electrical,placement,routing,macros,lvs,equiv`` (run ``kite_zc_eco_t``;
the DRC deck was left out, as it takes an hour at the top):

==========================================  ========================  ==================================
figure                                      base (run kite_zc_base)   eco, first attempt (kite_zc_eco_t)
==========================================  ========================  ==================================
cells added / resized / moved / removed     (flow)                    601 / 647 / 2 / 4 of 42,406
setup WNS, func                             -92.9 ps, 438 endpoints   -70.9 ps, 471 endpoints
output setup, func                          (in the above)            -20.6 ps (``m_axi_awvalid``, 5)
hold WNS SS / FF                            -24.2 / -10.6 ps          -17.2 / -65.2 ps (1,433 at FF)
pins over 150 ps                            395 (514 ps)              75 (``pm3_qid[0]`` 233 ps)
port skew                                   99.2 ps                   164.0 ps
routing                                     pass                      52 nets on M8
LVS, macros, placement, equivalence         pass                      pass
==========================================  ========================  ==================================

The round repaired the long strip-to-channel nets (the strip's BUFx4 port buffers of the lower slices took
BUFx6f to BUFx24; 97 weak drivers resized) but broke three things, each read from the reports and fixed in the
stage (commits ``6cf9dc0`` and ``a71a480``):

- The clock-leaf step took ``u_fe/clk`` as a slow register pin and gave it a buffer of its own, placed at the
  partition's centre (the step placed a buffer at its loads' cell centres). The pin's slew rose to 219 ps at TT
  and the partition's AXI input pins missed hold by up to 65.2 ps at FF. The step now splits registers' leaves
  only, placing each by its pins.
- The port-skew step moved the register-tree buffers ``clkbuf_3_0_0_clk_regs`` (52 um) and
  ``clkbuf_3_1_0_clk_regs`` (84 um) towards their loads. At the top their branches span about 100 um: the late
  register ``gen_mask[0].u_port.pm_valid`` came 64 ps later still (1.013 ns against the mean 0.849 ns), and the
  worst setup path launched from a register behind the moved buffer. The step now stays with the partitions,
  where it was measured.
- 52 nets were routed on M8. The top's global route takes M8 in at zero capacity (flow/lib/pre_global_route.tcl),
  the incremental route of the round left guides there, and the detailed router follows a guide whatever the
  routing range. Guides above M7 are now laid on M7 in the same box before the detailed route. A second attempt
  with the router's own layer arguments stopped at once with DRT-0509 (the arguments are deprecated).

The third attempt (flow/lib/eco.tcl of ``a71a480``, ``make eco-kite_zc FLOW_THREADS=6``, 5,412 s; 548 cells
added, 791 resized, 4 removed of 42,406), signed off with ``--only slack,clocks,electrical,placement,routing,
macros,equiv`` (run ``kite_zc_eco_t``, which replaced the first attempt's folder): setup -59.2 ps (178
endpoints, the worst ``u_regs.cfg_wdata[22]`` into ``u_zs3/cfg_wdata[22]``), hold met at SS and -2.2 ps at FF
(1 endpoint), 102 pins over 150 ps (worst ``wire8909/A`` 361 ps, on the configuration bus to ``u_zs3``), port
skew 136.4 ps (``gen_mask[0].u_port.pm_valid`` 0.986 ns against the mean 0.850 ns) and still 46 nets on M8:
the round lowered no guide (none was above M7 after the incremental route), so the M8 wires come from the
detailed router itself on the repair's new nets at the strip's south edge (y = 211 to 213 um), where the
upper slices' obstructions end. LVS and DRC were not run on this attempt. Hold and the partition clock pins
are mended; the setup, transition, port-skew and M8 misses stay open.

Fill/evict partition: the third round (variant ``eco3``)
--------------------------------------------------------

``make eco-kite_fe ECO_FROM=eco2 ECO_VARIANT=eco3 FLOW_THREADS=8`` (flow/lib/eco.tcl of ``9aa820c``, 6,331 s,
42 cells added and 12 resized of 65,134), signed off as run ``kite_fe_eco3``: ``SIGNOFF OPEN``, every check but
power, IR, slack and electrical passing.

=========================  ===========================  ===========================
figure                     ``eco2`` (run kite_fe_eco2)  ``eco3`` (run kite_fe_eco3)
=========================  ===========================  ===========================
setup WNS, func            -2.4 ps, 5 endpoints         -3.3 ps, 33 endpoints
pins over 150 ps           9 (157.7 ps)                 1 (151.6 ps)
hold WNS                   +0.8 ps                      +0.6 ps
=========================  ===========================  ===========================

The setup miss is the same in all three rounds: ``m_axi_wready`` into ``u_write.u_w.out_data``, the load select
of the W output register over its whole width, against the partition's 30% input budget. Each round's detailed
route starts over on the whole partition (about 18,000 violations after its first pass, whatever the number of
changed nets), so a round moves this path by a few picoseconds either way. ``eco2`` stays the partition's
sign-off variant, which the top is built and timed on; the miss stays on its pending row.

Slice: the stepping-B revision (variant ``revb``)
-------------------------------------------------

The base layout ``eco4`` timed at the revised margins (``signoff run signoff/kite_zs_revb.toml -D
revision_variant=eco4 -D base_variant=eco4 --only slack,electrical,clocks``, run ``kite_zs_eco4_revised``)
has 938 pins over 110 ps at SS (worst ``_34924_/B`` 149.7 ps) and misses hold at FF by 0.01 ps at one endpoint;
setup is +13.7 ps.

First revision, flow/lib/eco.tcl of ``9aa820c`` (``make revb-kite_zs REVB_FROM=eco4``, 3,966 s), signed off as
run ``kite_zs_revb`` (first): frozen logic, clock tree, pins and outline, equivalence, LVS, DRC, bench, gatesim
and the cell limits pass (2.36% of cells added or resized, 0.31% moved); it misses setup by 7.2 ps (2
endpoints, 20.9 ps lost against the base), leaves 196 pins over 110 ps (worst ``_22138_/A2`` 136.5 ps) and 2
router markers (M4 end-of-line keep-out at the pins of ``u_fifo.g_fifo_bank[4]``). Causes: 119 of the 196 pins
hang on three far-load repeaters, each a BUFx4f driving 29 to 48 loads, and the setup loss is the repeater
``kite_revb_repeater_98`` (54 ps) on the path from ``u_tag.bypass_entry`` into ``u_input.head_q``. The stage
now keeps loads on setup paths (under 30 ps of slack) on their net and sizes each repeater on an estimate of
its branch's Steiner length. A slew margin of 25% for the revision's repair was tried and added 2,781 cells
(7.44%, over the 3% limit; the stage stopped before the route), so the repair keeps its limit.

The second revision (flow/lib/eco.tcl of ``60dcaea``, 3,715 s; 678 cells added and 218 resized, the same
counts, with the three large repeaters now BUFx6f and BUFx8 and the setup-path loads kept on their net), signed
off as run ``kite_zs_revb`` (second): setup and hold pass (setup no longer loses against the base; the goals
pass), frozen logic, clock tree, pins and outline, equivalence, LVS, DRC, bench and gatesim pass; it fails on 91
pins over 110 ps at SS (worst ``place10752/A`` 130.6 ps), one clock pin at 60.5 ps at TT
(``u_pipe.rd_pixels[81]``, against 60 ps; the clock tree is frozen in the revision) and the same 2 router markers
at ``u_fifo.g_fifo_bank[4]``. Power and IR stand on their 'tool:' rows. Check-final of ``revb``: utilization
56.9%, SLVT 3.81%, hold buffers 9.32% of cell area (base ``eco4``: 3.77% and 8.64%). The ECO note of the slice
was not generated when this record was written.
