Partitions through the clock tree and global route
==================================================

Both partitions ran from clean build folders, the slice from commit ``e865f49``'s RTL and the fill/evict
partition from ``1079bf8``'s, with the flow of commit ``c883c9c`` (clock-tree hooks, scan chains ordered by clock
net, global route with 60 rounds and residual overflow left to the detailed router)::

    make -f mk/flow.mk final-kite_zs FLOW_THREADS=4
    make -f mk/flow.mk final-kite_fe FLOW_THREADS=5

===========================================  ===============  ===============
figure                                       ``kite_zs``      ``kite_fe``
===========================================  ===============  ===============
scan chains                                  4 x 1,596        3 x 3,178, 3,179
hold buffers inserted after the tree         6,051            6,552
setup after the tree and repair, SS          -40.3 ps         -52.8 ps
setup TNS                                    -137.8 ps        -13,113.6 ps
hold after repair, FF (margin 10 ps)         +8.35 ps         +8.34 ps
global route overflow                        7 (60 rounds)    0
===========================================  ===============  ===============

The slice's clock-tree stage took 3 minutes; with the chains ordered by clock net its hold repair no longer
reaches the resizer's limit, which stopped the first run at 6,476 buffers (``flow_clock_tree``). The slice's
remaining setup misses end at ``scan_out[2]`` and at the tag stage's ``fr_vkey``; the fill/evict partition's
are the AXI ready inputs into the W, AW and AR output registers, whose gates now open early but whose data
multiplexers take ready late. The slice's global route ended with 7 overflowing gcells after 60 rounds (one in
the first trial after 30), which the detailed router is left to clear.

Hold buffers are many at both levels: most sit at the input ports, whose hold budget is 0 ps from the mean clock
arrival, and at the flops that now load every edge from a port (the slice's quad-pair and fill-beat registers,
-34.8 ps at FF before repair). Every partition input is driven by a register at the top, so a minimum input
delay of one clock-to-output would be a justified budget; the constraints have not been changed yet.

The top's first clock-tree run on the placed partitions' views stopped: the tree builder balanced the top's
registers against the views' clock insertion (the placed views carry an unbuffered clock net of up to 12,585
sinks), and clocked them 4,442 ps late, so 5,980 endpoints failed setup. The top waits for the routed
partitions' views.

``flow/check_final.py`` on the two clock-tree databases (``4_cts.odb``, placement parasitics, each corner in a
session of its own)::

    kite_zs  check utilization      FAIL  63.9% without fill, target 56 +- 2
    kite_zs  check hold buffers     FAIL  12.42% of 5254.8 um2 cell area, 8948 buffers of 652.5 um2, limit under 10%
    kite_zs  check clk SS           REPORT  skew 393.5 ps, insertion of 6384 registers 303.3 to 613.2 ps,
                                    30 macros 219.8 to 427.3 ps, latest at g_lanes[0].u_lanes.ta_line[6]
    kite_zs  check clk FF           REPORT  skew 231.2 ps, registers 183.3 to 364.4 ps
    kite_fe  check utilization      FAIL  60.4% without fill, target 56 +- 2
    kite_fe  check hold buffers     PASS  5.34% of 8947.0 um2 cell area, 6552 buffers of 477.7 um2
    kite_fe  check clk SS           REPORT  skew 139.1 ps, insertion of 12713 registers 341.4 to 480.5 ps
    kite_fe  check clk FF           REPORT  skew 77.7 ps, registers 217.2 to 294.9 ps

The slice's tree spreads its registers over 296 to 310 ps at SS, the lane groups' gated branches latest, and that
spread is what its 8,948 hold buffers pay for: the hold-buffer share misses its 10% limit there. The cause is the
register files' clock pins, 25 fF each, hung straight on leaf nets after the tree: the same tree without them
spreads its registers over 48 ps (315.0 to 363.2 ps), and with each register file behind a buffer of its own on
the leaf (``flow/lib/post_cts.tcl`` since this record) over 50.6 ps (316.4 to 367.0 ps), the register files at
248.5 to 416.9 ps.

The slice's clock-tree stage then ran again with those buffers, from the same placement (commit ``957dfec``)::

    make -f mk/flow.mk cts-kite_zs FLOW_THREADS=4

===========================================  ==================  ==================
figure, ``kite_zs`` after the tree and        register files on   each behind its
repair                                       the leaves          own buffer
===========================================  ==================  ==================
setup WNS / TNS, SS                          -40.3 / -137.8 ps   +0.8 ps / 0
hold WNS, FF                                 +8.35 ps            +9.26 ps
hold buffers (share of cell area)            8,948 (12.42%)      4,606 (6.80%)
register clock arrival, SS                   292.4 to 587.9 ps   290.9 to 351.8 ps
skew with the register files, SS / FF        378.7 / 214.1 ps    163.9 / 98.6 ps
===========================================  ==================  ==================

The hold-buffer share now passes its limit, and the slice meets setup after the tree. Its routing has not run
again yet. The utilization check
reads the clock-tree database against the placement target, so the figure shows what the tree and repair add
(7.9 and 4.4 points); the target belongs to placement, which passes (57.4% and 55%).

Detailed route: register-file pins on an M5 track
-------------------------------------------------

The fill/evict partition then ran from its placement through the tree with the register files behind their own
buffers and on to detailed routing (flow of commit ``a5b179e``, 7 threads)::

    make -f mk/flow.mk final-kite_fe FLOW_THREADS=7

===========================================  ==================
figure, ``kite_fe``                          value
===========================================  ==================
setup WNS, SS, after the tree and repair     -50.8 ps
hold WNS, FF, after repair                   +8.34 ps
hold buffers inserted after the tree         6,937
global route overflow                        0 (458 s)
setup WNS / TNS after global-route repair    -90.6 ps / -2,451 ps, worst at ``scan_out[1]``
===========================================  ==================

Detailed routing stopped in its first pass, as an earlier trial of the same partition had::

    [ERROR DRT-0255] Maze Route cannot find path of net u_evict_buffer.g_bank\[0\].u_sram.rdata\[0\] in worker
    of routeBox ( 55860 39900 ) ( 59850 43890 ).

All 16 failing worker boxes lie on the east edge of the four eviction banks (MY), none at the fill banks (R0).
A register file's pins are 24 nm squares on M4 along one edge, between M4 tracks, so the router reaches them
only by a via from M5. M5 tracks lie at 12 + 48k nm. The eviction banks' pins started 44 nm past a track, so a
track ran 4 nm inside each pin and the via had to sit on it, and the router found no legal path from that via
to M6 or to M4 around its neighbours. The fill banks' pins started 12 nm past a track, halfway between two, and
routed. Commit ``69422dc`` places every register file (``kite_place_register_file``) and then moves it by less
than half an M5 pitch so that its pins start 12 nm past a track: the eviction banks move by +16 nm. In the slice
the data banks 0/4 (44 nm), 3/7 (24 nm), the FIFO banks 0/1 (38 nm) and tag bank 0 (32 nm) had a track inside
their pins too.

The slice's global route was stopped twice. At the platform's 25% derating FastRoute ended its 60 rounds with 7
overflowing gcells and then repeated them with one clock net's rule dropped each time (three repeats at about
10 s a round). At 20% (commit ``aae0c67``) it ended one call of 60 rounds with 21 overflowing gcells in 931 s,
between the data banks near x = 52 to 65 um, y = 77 to 89 um, and repeated the rounds again after repair. Global
route now stops after 20 rounds and leaves the rest to the detailed router.

Both partitions then ran again from synthesis results with commit ``69422dc`` (8 and 7 threads)::

    make -f mk/flow.mk final-kite_zs FLOW_THREADS=8
    make -f mk/flow.mk final-kite_fe FLOW_THREADS=7

===========================================  ==================  ==================
figure                                       ``kite_zs``         ``kite_fe``
===========================================  ==================  ==================
register files moved onto the M5 phase       15 (-20 to +22 nm)  4 (+16 nm each)
setup WNS after the tree and repair, SS      -14.1 ps            -39.0 ps
hold WNS after repair, FF                    +8.82 ps            +10.00 ps
hold buffers inserted after the tree         5,124               7,808
global route overflow                        166 (20 rounds,     0
                                             1,088 s)
setup WNS before the global-route repair     --                  -449.4 ps
setup / hold WNS after that repair           --                  -415.3 / -297.6 ps
===========================================  ==================  ==================

The fill/evict partition's global-route stage went wrong after its design repair (611 buffers on 231 nets):
setup read -449.4 ps at ``scan_out[2]`` with 1,624 failing endpoints, and hold -297.6 ps at 5,904 endpoints,
against -90.6 and -9.6 ps in the run before. A global route of the same clock-tree database outside the flow
(5 rounds, the same derating, no repair) reads -65.2 ps setup, again at ``scan_out[2]``, and -16.8 ps hold. So
the swing comes with the flow's repair at global route, not with the route; its cause is not found yet. The
``scan_out[2]`` path is the chain's last flop in the AR queue, 152 ps of wire from the pin, against the 660 ps
port budget that the functional mode gives every port.

The slice's global route took 1,088 s for 20 rounds, since FastRoute repeated them with four clock nets' rules
dropped one after another. Its design repair then added 468 buffers on 233 nets, and the incremental route
after it stopped an hour later::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The overflow lies around the tag banks and the FIFO column (x = 50 to 70 um, y = 70 to 95 um), where the
quad-pair pins enter from the north edge and the two tag banks face each other across a 6 um channel. Both
partitions skip the repair at global route from commit ``ff1538c`` on; their global route and detailed route
ran again from the clock-tree databases above, with that setting given on the command line.

In that second try the fill/evict partition's detailed route got past the eviction banks: its first pass
reached 50% with 10,053 violations and no DRT-0255, where the run before had stopped at 10% with 16 of them. The
slice's global route again ended with 166 overflowing gcells after 20 rounds (1,033 s), and the stage then
stopped in the incremental route that follows the power recovery, which the flow runs even without repair::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

So the slice needs a global route without overflow: the crowding around its tag banks has to be relieved in
the floorplan.

Not run yet at this point: detailed routing to the end, fill, GDS, the sign-off runs and the final checks of
either routed partition.

Slice floorplan and register-file pin access
--------------------------------------------

The slice's tag banks moved from the north edge onto the two facing FIFO stacks (commit ``4b9423f``), so that the
quad-pair pins enter a band of logic instead of landing on the banks. Both partitions then ran from their
synthesis results (the slice at 5, then 4 threads, worktree at ``69422dc`` with that ``macros.tcl`` and the
repair at global route skipped; the fill/evict partition from its clock-tree database of the run above, 11
threads)::

    make -f mk/flow.mk final-kite_zs FLOW_THREADS=4
    make -f mk/flow.mk final-kite_fe FLOW_THREADS=11

================================================  ==================  ==================
figure                                            ``kite_zs``         ``kite_fe``
================================================  ==================  ==================
setup WNS after the tree and repair, SS           +1.82 ps            (-39.0 ps, above)
hold WNS after repair, FF                         +7.98 ps            (+10.00 ps, above)
hold buffers inserted after the tree              4,185               (7,808, above)
global route overflow                             0 (697 s)           0
detailed route, first pass                        24,209 violations,  34,482 violations,
                                                  30.6 min            36.4 min
================================================  ==================  ==================

The tag-bank move cleared the slice's global route (166 overflowing gcells before, around the tag banks) and
improved its setup after the tree from -14.1 to +1.8 ps with 939 fewer hold buffers.

Both detailed routes then stopped at the end of their first pass::

    Error: u_evict_buffer.g_bank\[3\].u_sram.rdata\[7\] 1 pin not visited #guides = 17
    [ERROR DRT-0206] checkConnectivity error.

on 3 nets of the fill/evict partition and 26 of the slice. Every one of them ends at a register-file pin: in the
fill/evict partition ``wmask_in[34]`` of fill bank 2 and eviction bank 2 (each tied high) and ``rdata_out[7]`` of
eviction bank 3; in the slice pins of data banks 0 to 3 and 5 and FIFO banks 0 to 4. The register files' pins are
24 nm squares on M4, 96 nm apart, and each pin's centre lay halfway between two M4 tracks (the router warned
DRT-0419, no track through the centre, on every pin). A pin was then reached only by a via on an M5 track 12 nm
beside it, whose M4 enclosure overlapped the pin by 11 nm; on these nets the router's connectivity check then
found the pin unconnected (the cause inside the router is not known). The failing wire of ``rdata_out[7]`` starts
with such a via at
x = 56.988 um, 12 nm east of the pin (56.952 to 56.976 um).

A reduced route reproduced it: the fill/evict partition's global-route database with every signal net removed
except the 618 on fill bank 2 and eviction banks 2 and 3 (``detailed_route`` with two passes, 8 threads) stopped
with the same three nets after 14 minutes. With the three banks moved so that each pin's centre lies on an M4
track (+12 and -24 nm), the same route passed the check after its first pass (7,216 violations, 30 minutes at 4
threads; the run was stopped in the second pass). Commit ``86fd932`` places every register file so
(``kite_place_register_file``).

Both partitions then ran again from floorplan with commit ``86fd932`` (and the constraints of ``db32aa6``): the
slice as in runs/signoff_partitions.rst, the fill/evict partition at 6 threads to global route and 9 in detailed
route::

    make -f mk/flow.mk final-kite_fe FLOW_THREADS=9

==================================================  ======================  ======================
figure                                              ``kite_zs``             ``kite_fe``
==================================================  ======================  ======================
setup WNS / TNS after the tree and repair, SS       +0.29 ps / 0            -50.0 / -12,334 ps
hold WNS after repair, FF                           +9.36 ps                +9.30 ps
hold buffers inserted after the tree                3,856                   8,212
global route overflow                               0 (555 s)               0 (818 s)
detailed route: violations after passes 1, 2, 3     11,474, 1,444, --       25,730, 4,459, 3,723
first pass                                          23.4 min, 6 threads     58 min, 9 threads
==================================================  ======================  ======================

Neither stopped at DRT-0206 after its first pass. The slice finished with 4 violations (runs/signoff_partitions.rst).
The fill/evict partition's route was still in its fourth pass at this record; its remaining setup misses after the
tree end at the AXI W output registers (``u_write.u_w.out_data``, 349 endpoints).

Clean build at commit ``c0b647d``
---------------------------------

The machine's build folder was lost, and both partitions ran again from a clean build at commit ``c0b647d`` (SLVT
in the repair after the tree, 1.19 times the platform's signal wire capacitance in the estimates, 20 ps setup
margin; the slice repairs at global route, the fill/evict partition does not), the slice at 6 threads and the
fill/evict partition at 8, side by side::

    make -f mk/flow.mk final-kite_zs FLOW_THREADS=6
    make -f mk/flow.mk final-kite_fe FLOW_THREADS=8

==================================================  ======================  ======================
figure                                              ``kite_zs``             ``kite_fe``
==================================================  ======================  ======================
cells at synthesis                                  25,315                  40,777
utilization placed (check-place)                    57.7%                   55.6%
setup WNS after the tree and repair, SS             -20.1 ps                -14.4 ps
hold WNS after repair, FF                           +8.84 ps                +2.80 ps
hold buffers inserted after the tree                4,649                   7,078
global route                                        0 overflow, -11.0 ps    0 overflow, -64.1 ps
                                                    after its repair        (no repair)
global route time                                   1,093 s                 737 s
detailed route: violations after passes 1, 2, 3     11,638, 1,498, 1,106    24,155, 4,051, 3,213
detailed route time                                 6,179 s                 not ended at this record
==================================================  ======================  ======================

Both placement checks pass (``make -f mk/flow.mk check-place-LEVEL``). The fill/evict partition's worst setup
after the tree is again at the AXI W output register (``u_write.u_w.out_data[21]``; 535 violating endpoints in
the repair's last line). The W ready input (``m_axi_wready``) decides, through ``take = !out_valid || out_ready``
in ``kite_fe_axi_hold``, whether each data bit of the output register loads, so the 283 ps that the input has
inside the partition carry a fan-out tree of a few hundred loads. The register's clock gate already leaves the
ready out of its enable; the load select is the path that remains.

Fill/evict partition with layer-by-layer global-route derating (commit ``f29d99d``)
-----------------------------------------------------------------------------------

Its detailed route at ``c0b647d`` took 47 to 68 minutes a pass on 8 threads, with M3 at 59.6% and M2 at 43.0% of
their capacity after global route. The partition ran again from its floorplan (the setting lives in its
configuration) with M2 and M3 derated more and M4 to M6 less (``KITE_ROUTE_LAYER_DERATE``), 10 threads::

    make -f mk/flow.mk route-kite_fe FLOW_THREADS=10

=====================================================  ==========================  ==========================
figure                                                 M2 50%, M3 45%, M4-M6 15%   M2 45%, M3 40%, M4 15%,
                                                       (commit ``cd3e1ca``)        M5 and M6 10% (``f29d99d``)
=====================================================  ==========================  ==========================
setup and hold after the tree (same as ``c0b647d``)    -14.4 ps, +2.80 ps          -14.4 ps, +2.80 ps
global route overflow                                  5 gcells (M5 3, M6 2);      0
                                                       stopped at GRT-0116
demand M2 / M3 / M4 / M5 / M6                          119,157 / 267,319 /         130,142 / 281,865 /
                                                       217,545 / 266,084 / 87,935  182,127 / 238,906 / 91,004
use of derated capacity, M2 / M3                       46.7% / 67.5%               47.9% / 63.4%
wire length                                            667,857 um                  641,564 um
global route time                                      about 25 minutes            742 s
detailed route pass 1: violations, time                --                          19,456, 50.0 minutes
=====================================================  ==========================  ==========================

At ``c0b647d`` the demand was 174,371 on M2 and 354,756 on M3. The first pass ended with 19,456 violations
(24,155 before) but took as long (50.0 minutes on 10 threads against 46.6 on 8), so the derating moved wire to
the upper layers without shortening the router's passes. The next passes ended with 2,722 (75 minutes), 1,906 (49
minutes) and 116 violations; the fifth pass was running when this record was written, and that run was stopped
with its session. The ORFS run stops at GRT-0116 on any overflow left after global route, since its incremental
route after power recovery does not allow congestion.

The same detailed route ran again from that global route (``make -f mk/flow.mk route-kite_fe FLOW_THREADS=10``,
the flow at ``f29d99d`` unchanged) and ended without a violation:

=====================================================  ==================================================
figure, ``kite_fe``                                    value
=====================================================  ==================================================
violations after each pass                             19,456, 2,722, 1,906, 116, 33, 6, 2, 2 and, after a
                                                       stubborn-tiles pass, 0 (the first four as before)
detailed route time, peak memory                       3 h 51 min on 10 threads (744% of one core), 25.7 GB
wire length, vias (router)                             529,413 um, 608,240
final stage (fill, report, GDS)                        6 minutes on 12 threads
cells in the final report                              8 register files, 12,713 registers, 166 clock gates,
                                                       2,573 clock buffers and 486 clock inverters, 16,936
                                                       repair buffers, 19,209 logic cells, 6,021 inverters,
                                                       526 tie cells and 16 buffers; 17,516.3 um2 with 64,784
                                                       fill and 3,164 tap cells
IR drop in the flow's final report (its own feeds)     VDD 2.17%, VSS 2.36% at SS
=====================================================  ==================================================

Its sign-off is in the record of the routed partitions' sign-off.

.. image:: kite_fe_routed.png

