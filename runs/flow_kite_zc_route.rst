Top ``kite_zc`` through the clock tree and global route
========================================================

The partitions' routed views did not exist yet, so the top ran on the views of their clock-tree databases
(``FLOW_VIEW_SOURCE=4_cts``, commit ``554debd``): each view holds the partition's built tree with placement
wires, written one corner a session. The partitions came from commit ``69422dc``::

    make -f mk/flow.mk abstract-kite_zs abstract-kite_fe FLOW_VIEW_SOURCE=4_cts
    make -f mk/flow.mk final-kite_zc FLOW_VIEW_SOURCE=4_cts FLOW_THREADS=6

The views give the slice a clock insertion of 191.6 to 369.7 ps at SS (115.1 to 211.2 ps at FF).

Run 1 (flow commit ``554debd``)
-------------------------------

================================================  ====================================================
figure                                            value
================================================  ====================================================
port buffers of ``u_zs2`` and ``u_zs3``           656
worst setup after placement, SS                   -78.6 ps (the top's clock still ideal)
hold buffers after the tree                       2,499 (repair 570 s)
worst setup after the tree, flow's report         -349.0 ps
worst hold after the tree, FF                     +9.92 ps
global route                                      stopped at pin access
================================================  ====================================================

The tree builder gave the top's registers 22 delay buffers (about 525 ps at SS) ahead of their own tree, to
meet the partitions' insertion. The failing setup endpoints after the tree, timed again with placement wires,
were scan inputs in the functional mode::

    u_zs3/scan_in[1] (kite_zs)           1519.67 1714.29 -194.62 (VIOLATED)
    u_fe/scan_in[0] (kite_fe)            1410.19 1498.84  -88.64 (VIOLATED)
    scan_out[14] (output)                1433.52 1501.66  -68.14 (VIOLATED)

A chain captures only with ``scan_en`` high, which the functional mode holds low, so these paths have no
setup check there; the shift mode times them at 5 ns. The top's functional constraints now drop the setup
check into every scan input and ``scan_out`` port and keep the hold check, since the flow repairs in that
mode alone.

Global route stopped in the router's pin access::

    [ERROR DRT-0073] No access point for u_fe/cfg_addr[0] (kite_fe).
    [ERROR DRT-0073] No access point for u_zs0/cfg_addr[0] (kite_zs).

The router names the first pin of each partition only. A partition's pins lie on its own tracks (12 nm plus
steps of 48 nm) and under its view's obstruction, which covers M1 to M6 over the whole outline, so only a
track through the pin gives access. Every partition stands 24 nm off the top's M5 grid in x, so each M5 pin lay
centred between two top tracks. A trial that moved ``u_zs0`` and ``u_fe`` by 24 nm cleared their M5 pins and
stopped at their M4 pins instead (``u_zs0/ev_credit``, ``u_fe/s0_ev_credit``), whose phase differs by 24 nm
between the upper and lower slice rows. Commit ``949c425`` starts the top's M5 tracks at 36 nm and its M4 tracks
at 30 nm, moves the upper slice row 24 nm down (the channel between the rows is then 4.836 um), and stops the
floorplan when a partition's pin lies off either grid. That check stopped the first floorplan with the change
(``u_zs0: M5 pins 24 nm off the top's tracks``): the platform settings overwrite ``MAKE_TRACKS``, so commit
``327e9cf`` remakes the two layers' tracks at the start of the pin plan. The floorplan then moved ``u_zs0`` and
``u_zs1`` by -24 nm and passed the check.

Run 2 (flow commit ``327e9cf``)
-------------------------------

.. image:: kite_zc_place.png

The placed top of this run (``make -f mk/flow.mk report-place-kite_zc``): the port buffers line the strip's lowest
rows above the slice columns, and the channel between the slice rows is empty. 30,311 cells (5,386 taps aside),
4,216.5 um2, LVT 20.2%, RVT 79.8%.

================================================  ====================================================
figure                                            value
================================================  ====================================================
upper slice row moved onto the M4 tracks          -24 nm
worst setup after placement, SS                   -1.3 ps
hold buffers after the tree                       2,501
worst setup after the tree, flow's report         -74.2 ps
worst hold after the tree, FF                     +9.89 ps
pin access                                        passed (145 s)
global route overflow (CUGR, 10% derating)        6,930, bottleneck M4 along the north edge near x = 206 um
================================================  ====================================================

With the scan inputs' setup check gone from the functional mode, the tree stage's worst setup fell from -349.0
to -74.2 ps. Pin access passed. The stage then stopped in the repair after global route::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'gen_result\[3\].u_queue.store\[1\]\[16\]$_DFFE_PP_/QN' and net '_00246_' at grid (239685, 210615):
    found route to 4 pins, expected 5

The resizer rebuilds each net's tree from the global routes, and CUGR's route of this net reached 4 of its 5
pins. The top now skips that repair (``SKIP_INCREMENTAL_REPAIR``, commit ``600b1a5``): it is repaired after the
tree, and the ECO stage takes what detailed routing leaves. The run went on from its clock-tree database with
that setting given on the command line.

Detailed routing of run 2 started from that global route (20 passes at most, 6 threads, shared with both
partitions' runs). Its first pass ended with 8,474 violations after 54.6 minutes; the second pass stood at 9,038
violations at 30% when this record was written.

That run stopped with the session that held it; no routed top exists.

Global route engines on the clock-tree database of run 2
---------------------------------------------------------

The clock-tree database of run 2 (flow ``327e9cf``) was routed globally again, pin access included, with
CUGR as in run 2 and with FastRoute at 30 congestion rounds, both at the 10% derating of M2 to M6. The
guides of each were counted with ``flow/guide_usage.py``: a gcell's use on a layer is the number of nets
whose guides cover it (an upper bound on its wires). The counts below are the nets whose guides cross a
vertical cut of the strip (y = 196 to 263 um) at x = 208 um, the strip's middle.

================================  ===============  ===============
figure                            CUGR             FastRoute
================================  ===============  ===============
overflow                          6,930            0
M2 at the middle cut (1,725 tr.)  243              898
M4 at the middle cut (1,401 tr.)  1,098            703
M6 at the middle cut (1,051 tr.)  620              267
M7 use (FastRoute's report)       --               3.0%
wire length                       698 mm           838 mm
run time (2 threads)              38 s             21.4 minutes
================================  ===============  ===============

.. image:: kite_zc_grt_cugr.png

.. image:: kite_zc_grt_fastroute.png

The two pictures (``python3 flow/guide_usage.py GUIDES --png PNG --from-y 190``) show, from the top down, the
use of M2, M4, M6, M3 and M5 in the strip and the slices' upper rows: white is unused, red rises to the layer's
track count in a gcell and black is above it. CUGR leaves M2 to the pins and packs the strip's east-west
traffic on M4 and M6, which are over their tracks across the crossbar. FastRoute puts about half of it on M2.
Its M2 gcells above their track count lie on the crossbar's cells, where the guides also cover pins. The top
now routes globally with FastRoute (commit ``3a89450``); its detailed route on FastRoute's guides has not run.

Run 3: global route on the partitions' clock-tree views of commit ``c0b647d``
-----------------------------------------------------------------------------

The partitions ran from a clean build at commit ``c0b647d`` (the slice to GDS, the fill/evict partition into
detailed route), and the top ran on the views of their clock-tree databases::

    make -f mk/flow.mk grt-kite_zc FLOW_VIEW_SOURCE=4_cts FLOW_THREADS=3

================================================  ====================================================
figure                                            value
================================================  ====================================================
worst setup after the tree, flow's report         -43.3 ps (``gen_crossbar[2].u_port.in_qp[202]``)
worst hold after the tree, FF                     +9.98 ps, 1,852 hold buffers
clock-tree stage                                  1,872 s
global route (FastRoute, 30 rounds)               2,411 overflowing gcells: M3 1,330, M5 996, M4 51, M6 34
================================================  ====================================================

The overflow lies in one column, x = 258 to 300 um and y = 100 to 210 um: the 5.13 um channel between the
fill/evict partition and ``u_zs1`` and the west part of ``u_zs1``, where M3 and M5 have no capacity. The nets
there are the buses from the port buffers in the strip to the north-edge pins of ``u_zs3``
(``port_wire_u_zs3_in_qp_*``). FastRoute gives M7 no capacity over the partitions: its M7 resources (804,591)
equal those of M6, which the partitions block, where a free M7 would give about three times as many, and none
of its guides lies on M7 over a partition. The south slices' buses therefore reach them only through the
channels beside the fill/evict partition, and the 5.13 um east channel is too narrow for those of ``u_zs3``.
The flow then stopped with GRT-0116: ORFS's incremental route after power recovery does not allow congestion.

M7 kept the platform's 25% derating, where M2 to M6 had 10%. Two diagnosis runs of global route alone on the
same database (no pin-access step) gave M7 10% and 0%: 0 and 560 overflowing gcells. Commit ``6d22616`` derates
every routing layer of a level by ``KITE_ROUTE_DERATE``; the flow's global route then ended with 72
overflowing gcells (M5 39, M4 21, M3 5, M6 5, M7 2), all in the east channel, and stopped at GRT-0116 again
(26.8 minutes on 2 threads). The east channel cannot widen within the requirements' 10 um: its width keeps the
top's M7 straps at the partitions' planned offset, and the next such width is 15.93 um. CUGR, the other
engine, routes over the partitions on M7 but leaves the strip's M2 empty (run 2): on the same database with
every layer at 10% it put 615 nets on M7 over the partitions and ended with a wire overflow of 5,538. The top is
not routed. The ways left are a cause for FastRoute's blocked M7 over a block (its obstruction handling, or the
abstract's), or a strip whose M2 CUGR will use.

Run 4: global route with M7 free over the partitions (flow commit ``32423ff``)
-------------------------------------------------------------------------------

Diagnosis on the clock-tree database of run 3: a global route of one round (``-congestion_iterations 0``), after
which the gcell grid in the database gives each layer's capacity and use at chosen points. With M7 as the top
routing layer, every point over a partition had every layer at full use, M7 included (9 of 9 tracks) where no
wire lay on M7, also with the partitions' obstructions removed from their masters and with their supply pins
removed too. In the strip M7 read 9 and 1. With M8 added to the range at zero capacity (``set_routing_layers
-signal M2-M8``, M8 derated by 100%), M7 over the fill/evict partition read 9 and 6, M7's resources before
derating rose from 804,591 to 1,587,319, and that one round put 91,585 of demand on M7 (none before) with
18,779 overflowing gcells instead of 102,962. Global routing evidently takes the level's top layer as blocked
over a block whose obstructions reach the layer under it.

``flow/lib/pre_global_route.tcl`` now finds such blocks by query and runs global routing to the next layer at
zero capacity; ``flow/lib/post_global_route.tcl`` sets the range back to M2-M7 before the database is written,
since the detailed router takes its top layer from the database. The top ran again from its floorplan::

    make -f mk/flow.mk grt-kite_zc FLOW_VIEW_SOURCE=4_cts FLOW_THREADS=2

================================================  ====================================================
figure                                            value
================================================  ====================================================
worst setup after the tree, flow's report         -43.32 ps (as run 3)
worst hold after the tree, FF                     +9.98 ps
global route (FastRoute, 30 rounds)               0 overflowing gcells; 17.3 minutes on 2 threads, 2.4 GB
layer use (demand of derated resources)           M2 34.4%, M3 15.6%, M4 32.4%, M5 3.3%, M6 10.0%, M7 7.5%
M8                                                no demand (zero capacity)
================================================  ====================================================

The detailed route was started from this database with ``make -f mk/flow.mk route-kite_zc FLOW_VIEW_SOURCE=4_cts
FLOW_THREADS=3``. That make first wrote the fill/evict partition's views again, from its clock-tree database of
the run at ``f29d99d`` (placement and tree settings as at ``c0b647d``, the same tree figures), and ORFS's
synthesis and floorplan stages of the top take the views' files by date, so the top ran again from synthesis:
the same figures after the tree (-43.32 ps, +9.98 ps, 42.3 minutes on 3 threads) and at global route (0
overflow, M7 97,129 of demand, 18.3 minutes). Sign-off views now go to a folder of their own (commit
``1f88a6f``), so writing them leaves the top's stages alone.

Its detailed route reached 10% of its first pass in 12.6 minutes on 3 threads, at 9.5 GB and then 13.1 GB,
while the fill/evict partition's detailed route held 25 GB of the machine's 47. At that rate its first pass alone
would take about two hours, and the three full passes of the router about six, so it was stopped to free the
memory for the slice's ECO sign-off. Started again later on 5 threads (``FLOW_THREADS=5``), it reached 10% of its
first pass in 6.2 minutes and 20% in 13.6 minutes (2,687 violations), at 13.3 GB, so the first pass takes about 70
minutes there, and it was stopped again before this record so that the fill/evict partition's final stage and
sign-off have the machine. The top is not routed; its detailed route needs more threads than the machine had free
beside the fill/evict partition's route.

A third attempt on the same global route (``make -f mk/flow.mk route-kite_zc FLOW_VIEW_SOURCE=4_cts
FLOW_THREADS=5``, beside the fill/evict partition's detailed route on 10 threads) reached 50% of its first pass in
41.9 minutes, with 6,525 violations at 14.3 GB (15.1 GB peak). The first pass alone would so take about 85 minutes
on 5 threads, and the whole route several hours more, longer than the session had left for the final stage and
sign-off after it. It was stopped after 57 minutes and its 5 threads went to the slice's second ECO round. The
top's detailed route is to run alone on the machine, on 14 threads.

Detailed route and final stage (run 5)
--------------------------------------

The fourth attempt ran on the same global route with the machine nearly alone (``make -f mk/flow.mk
route-kite_zc FLOW_VIEW_SOURCE=4_cts FLOW_THREADS=11``, beside the fill/evict partition's ECO round on 4
threads). The database of this run is the top's routed database; its GDS holds the slice's ``eco2`` and the
fill/evict partition's ``base`` layouts::

    make -f mk/flow.mk final-kite_zc FLOW_VIEW_SOURCE=4_cts FLOW_THREADS=11 \
      ADDITIONAL_GDS="build/flow/kite_zs/results/asap7/kite_zs/eco2/6_final.gds build/flow/kite_fe/results/asap7/kite_fe/base/6_final.gds"

================================================  ====================================================
figure                                            value
================================================  ====================================================
detailed route, violations after each pass        12,538, 2,323, 1,720, 29, 11, 9, 9, then 0 after a
                                                  stubborn-tiles pass
detailed route time, memory                       1 h 47 min on 11 threads, 22.4 GB peak
wire length                                       636,177 um (M2 195,126, M3 129,678, M4 195,039, M5
                                                  19,504, M6 41,477, M7 55,350 um), 453,936 vias
antenna check after routing                       0 net and 0 pin violations
final stage (fill, report, GDS merge)             8 minutes; GDS 201 MB with the partitions' GDS
================================================  ====================================================

The picture (``make -f mk/flow.mk picture-kite_zc``) is ``runs/kite_zc_routed.png``: the strip's crossbar wiring
on M2 to M4 over the north edge, the channels' buses beside the fill/evict partition, and the M7 straps over
every partition.
