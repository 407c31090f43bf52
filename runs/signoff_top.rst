Sign-off of the routed top
==========================

Routed top at flow ``32423ff`` (variant ``base``)
-------------------------------------------------

The top was routed with no violation and went through its final stage on the partitions' clock-tree views (the
record of the top's route, run 5). Its sign-off read the slice's ``eco2`` views and GDS and the fill/evict
partition's ``base`` views and GDS (commit ``5b47cc8``)::

    signoff run signoff/kite_zc.toml -D zs_variant=eco2 --record -j 11

It took 82 minutes (the DRC deck 4,912 s on 227 of 1,134 windows) and read ``SIGNOFF FAIL``: 18 checks passed,
11 failed.

==================================================  ============================================================
figure                                              ``kite_zc`` base (sign-off)
==================================================  ============================================================
setup WNS, func, SS                                 -23.1 ps (16 of 8,365 endpoints; ``rp3_valid`` to the clock
                                                    gate of ``gen_input[3]`` entry 1)
hold WNS, func, SS / TT / FF                        -22.4 / -12.3 / -18.1 ps (23, 16 and 88 endpoints, worst
                                                    ``rp2_qp[22]`` into its input entry)
shift mode                                          -1.96 ns at ``scan_in[23]``, -1.27 ns at ``scan_out[23]``
pins over 150 ps transition, SS / TT / FF           410 / 217 / 188, worst ``u_zs3/cfg_wdata[22]`` at 534 ps
port skew at SS, limit 47.2 ps                      49.2 ps (5 of 2,162 port registers over)
IR drop VDD / VSS (limit 2%)                        11.07% / 13.73%, at the centres of ``u_zs0`` and ``u_zs2``
LVS                                                 3 shorts (below)
DRC (sign-off deck, 227 windows)                    27 M6.AUX.3, 48 M6.S.1 and 1 V2.S.1 markers, all between
                                                    y = 106.75 and 107.18 um, the north slices' south edge
macros                                              ``lef/kite_zs``: 12 obstruction layers differ from the LEF
                                                    that the layout was made with
structure, crossings, constrained                   fail (below)
levels                                              ``kite_zs`` reads OPEN, ``kite_fe`` FAIL
passed                                              lock, placement, size, grid, equivalence, design,
                                                    parasitics, corners, bench (16), coverage, gatesim (24),
                                                    power (457.7 mW), routing, rtl, mutants, exceptions, sdc,
                                                    goals
==================================================  ============================================================

Causes, each read from the reports:

- LVS shorts, DRC markers and the LEF difference have one cause. The top's stages took the partitions' views of
  their clock-tree databases, whose obstructions start 1.057 um above a slice's south edge; the routed slice's
  view starts them at 0.043 um, since its own wires run to its south pins there. The top's router used that
  1 um band: ``net28344`` runs on M6 at y = 106.704 and 107.152 um, inside ``u_zs1`` (which starts at
  106.626 um), and the DRC markers all lie in the same band of the north slices. The ECO stage now gives each
  partition's master the obstructions of its sign-off view, and its detailed route moves the top's wires out
  of them. The third short joins the top's VSS to wires inside ``u_zs2`` and ``u_zs3``.
- Shift mode: chain 23 holds the APB clock's flops and shifts on ``pclk``, but its ports were timed against
  ``clk``, so the crossing bound of 0.943 ns applied. Both modes' constraints now time ``scan_in[23]`` and
  ``scan_out[23]`` against ``pclk``; the same change removes ``constrained``'s unbounded crossing into
  ``u_apb.write``'s SI pin.
- Structure: the AXI burst length, size, type and write strobes are constants at the top (58 outputs), and the
  APB slave does not read ``apb_penable``; both are listed under ``[[allow]]`` with their reasons, and the
  partition's ``m_axi_rlast`` entry, which the top does not see, is removed.
- Crossings: the entries named the RTL nets (``apb_request`` and so on), and the final netlist names each
  crossing by its source register (``u_apb.request``, ``u_regs.acknowledge``, three read-data registers under
  numbered names); the entries now name those.
- Transition: the worst pins are the slices' configuration and quad-pair inputs at the end of the top's long
  nets, which the ECO stage's transition steps repair.
- IR: sign-off puts each partition's whole current on one node at its centre (``u_zs0`` at (77.409, 154.503)
  um on M1 in its voltage file), and a slice's current is 112.5 mW, with the limit's macro figure added to the
  register files' own Liberty power (``kite_zs:ir``). The project's own check of the top's M7 straps with each
  partition's current spread over its area (``make ir-strap-share``, ``flow/ir_strap_share.py``) reads:

  ======================================================  ==============  ==============
  top's M7 straps, partitions' current spread             VDD             VSS
  ======================================================  ==============  ==============
  sign-off's powers (slice 112.5 mW, fill/evict 67.2 mW)  3.59% (fails)   9.41% (fails)
  requirements' macro powers (slice 23.7, f/e 20.2 mW)    0.76%           1.98%
  ======================================================  ==============  ==============

  The VSS figure is set by the die's south 40 um, which the assumed chip M8 VSS straps (first at 40 um) feed
  from one end only. The check fails with the sign-off's powers, as it must, and on a partition of zero size.

The fixes were checked on the same layout (commit ``217068f``)::

    signoff run signoff/kite_zc.toml -D zs_variant=eco2 --only structure,crossings -j 2 --out build/signoff/kite_zc_cfg
    signoff run signoff/kite_zc.toml -D zs_variant=eco2 --only slack,constrained -j 4 --out build/signoff/kite_zc_sdc

Structure and crossings pass 7 of 7 each, and constrained 19 of 19. Slack passes 35 of 42 items: the shift mode's
setup misses are gone, and the func setup miss and the six hold misses (both modes, three corners) stand on the
``kite_zc:slack`` row, so the check reads open. An early run of the top (``--early`` on its synthesized netlist)
with the new constraints passes its constraint checks.

Flat timing of the assembled block
----------------------------------

``make -f mk/flow.mk flat-timing`` reads the top's final netlist and parasitics and each partition's (the slice's
``eco2``, the fill/evict partition's ``base``) in one hierarchy, with the top's functional constraints, one
corner a session. The first runs stopped on a missing technology and on the flattened hierarchy (the partitions'
parasitics need their instances), and now link the hierarchy (``link_design -hier``).

===========  ==============  ==============  ====================  ====================  ==========================
corner       setup WNS       hold WNS        setup, register to    hold, register to     sign-off on views (same
                                             register              register              run)
===========  ==============  ==============  ====================  ====================  ==========================
SS           -79.4 ps        -129.6 ps       -25.9 ps              -94.1 ps              setup -23.1, hold -22.4 ps
FF           +167.7 ps       -87.6 ps        +328.5 ps             -87.6 ps              hold -18.1 ps
===========  ==============  ==============  ====================  ====================  ==========================

The worst flat paths are port paths. The constraints place each port's delay at the clock arrival of the
register nearest the mean of all registers' arrivals; with the partitions flattened in, that register is a
slice's (``u_zs0/u_fill.beat_q[84]``, 727 ps at SS), so the top's own port registers, whose tree is 757 to 865 ps
deep, see other budgets than on views. Register to register, the worst setup path is the fill/evict partition's
own (``u_read.pick_slot_q[0]`` to ``u_read.u_address.lookup_x_q[10]``, -25.9 ps, as in that partition's own
sign-off), and the worst hold paths run from a slice's result registers into the top's result queue::

    slow  max    -25.86 ps  u_fe/u_read.pick_slot_q[0] -> u_fe/u_read.u_address.lookup_x_q[10]
    slow  max    -13.61 ps  gen_input[1].u_input.entry_valid[0] -> gen_crossbar[2].u_port.in_qp[32]
    slow  min    -94.07 ps  u_zs0/u_result.res_mask[6] -> gen_result[0].u_queue.arrival[6]
    slow  min    -82.53 ps  u_zs0/u_result.res_qid[4] -> gen_result[0].u_queue.arrival[12]
    fast  min    -87.55 ps  u_zs0/u_result.res_mask[6] -> gen_result[0].u_queue.arrival[6]

On that path the slice's register sees its clock at 607 ps and the top's queue register at 873 ps (SS). The top's
tree was balanced to the slices' clock-tree views, and the views' worst hold miss is -22.4 ps, so the
views do not carry this skew; the cause is not yet found. The flat run's first figures picked the first path
group's path, not the worst; the script now sorts by slack.

The top's ECO round (variant ``eco``)
-------------------------------------

The round ran on the routed top with the partitions' sign-off views (commit ``afd6b6a``)::

    make -f mk/flow.mk -f mk/eco.mk eco-kite_zc FLOW_THREADS=10 \
      ADDITIONAL_GDS="build/flow/kite_zs/results/asap7/kite_zs/eco2/6_final.gds build/flow/kite_fe/results/asap7/kite_fe/base/6_final.gds"

Its timing before the repair matched the sign-off run (setup -23.6 ps, hold -22.1 ps at SS and -20.1 ps at FF,
410 and 188 slew misses). Two earlier starts were stopped: the first routed the changed nets without the top's
global-route range to M8, so its routes over the partitions on M7 overflowed and the incremental route ran for
over 30 minutes on one thread; the second placed repeaters at the centre of a partition, since a block's pin was
taken at its cell's centre. Both are fixed.

==================================================  ============================================
step                                                result
==================================================  ============================================
partitions' obstructions                            12 rectangles each, from the sign-off views
transition steps                                    113 drivers resized, 175 repeaters
clock leaves                                        2 leaves over 75 ps at SS split
repair_design                                       28 resized, 4 buffers, 71 nets
setup repair (20 ps margin)                         95 resized, 2 buffers; estimate -25.1 ps against the
                                                    margin, at the clock gate of ``gen_input[3]`` entry 1
hold repair (10 ps margin)                          421 buffers; estimate +10.0 ps
changes                                             604 cells added (1.49%), 235 resized (0.58%), none
                                                    moved
detailed route, violations after each pass          6,387, 1,460, 935, 529, 510, 505 and 503 (35 to 6
                                                    minutes a pass on 10 threads)
==================================================  ============================================

The first pass's 6,387 violations include the top's wires inside the slices' south band, now under the added
obstructions. From the fourth pass on the count stayed near 500 (529, 510, 505, 503); no slice pin lies in the band, so
the likely cause is the 4.8 um channel between the slice rows, whose wires the band's obstructions push out, and
the router's marker report, written at the end of the route, is to confirm it. The route was stopped in its eighth
pass, since it no longer converged, and the ``eco`` variant has no database. The setup miss at the clock gate is a port path (``rp3_valid``) that the repair could not close.
