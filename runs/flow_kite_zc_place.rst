Top ``kite_zc`` through global placement and repair
====================================================

The top was synthesized with the partitions as black boxes: ``flow/design_files.py`` replaces each
partition's sources by a module with its ports alone, and its cells come from the placed partition's timing
view, written one corner a session from constraints without drivers (``make -f mk/flow.mk abstract-kite_zs
abstract-kite_fe``). The partitions enter the floorplan as blocks with their abstract LEF: the slices of
``flow_kite_zs_place`` (run 4) and the fill/evict partition of ``flow_kite_fe_place`` (run 5).

Commands::

    make -f mk/flow.mk place-kite_zc          # views of both partitions first, then the top
    make -f mk/flow.mk report-place-kite_zc
    make -f mk/flow.mk check-place-kite_zc
    make -f mk/flow.mk early-kite_zc

Runs
----

=====  ===========  ===================================  ==========  ===========  ==========  =========
run    top RTL      floorplan                            worst, SS   TNS          at global   overflow
                                                                                  route
=====  ===========  ===================================  ==========  ===========  ==========  =========
1      ``c1d0bb1``  partitions on the south edge,        -182.6 ps   -857 ps      -1,504.9    408,974
                    density 0.60
2      ``9979f84``  as 1, density 0.35                   -4.1 ps     -9.2 ps      -1,501.6    354,332
3      ``9979f84``  5 um channel along the south edge    -2.4 ps     -2.4 ps      -1,461.1    35,412
                    under the partitions, density 0.35
=====  ===========  ===================================  ==========  ===========  ==========  =========

Run 1: the synchronized core reset fanned out to the whole top and gated the AXI valids and readies
through AND gates on the way to the pins, 183 ps too slow for the 500 ps outside budget::

    Startpoint: u_core_reset_sync.rst_sync_n$_DFF_PN0_
    Endpoint: m_axi_awvalid (output port clocked by clk)
                                   -182.64   slack (VIOLATED)

The RTL now gates them with a register of their own, ``axi_enable``, cleared by the synchronized reset (its
clear is timed as a recovery check: +230.8 ps). That register has an asynchronous clear outside the reset
synchronizers, so it has no scan twin and stays out of the chains, like the synchronizers' flops.

Global routing overflowed in both runs, almost all of it on M2 and M3 over the fill/evict partition,
where the top has no horizontal track below M7. The nets were the AXI4 data and address bits: the
partition sat on the south edge of the core, so the port buffers that placement adds to every AXI pin
found no row under it and went to the channels and the strip, and each AXI net ran there and back over the
partition. Spreading the top's cells (density 0.35 in place of 0.60) did not change that. The floorplan
now keeps a 5 um channel along the south edge, under all partitions, for those buffers; the top grows by
5 um to 412.7 x 263.5 um (1.57:1).

Global route across the partitions
----------------------------------

The top's runs 4 to 8 (with the views of the partitions placed from their RTL before commit ``4e18cc1``)
looked for the cause of the overflow. The top now has the aligned M7 plan (die 417.1 x 263.5 um, channels of
9.342 and 5.130 um beside the fill/evict column).

=====  ===============================================  ==============  =================================================
run    floorplan and router                             overflow        what it showed
=====  ===============================================  ==============  =================================================
4      free strip, FastRoute                            15,399          M7 carried 3.9% of its capacity; 12,759 of the
                                                                        overflowing gcells lay inside partitions
5      same, FastRoute with M2 to M6 derated to 0.95    562,669         M7 now used over the partitions (799 segments)
       everywhere (a probe, not a floorplan)
6      same as 4, CUGR                                  15,316          no M2 to M6 inside any partition, 35 mm of M7
                                                                        over them; overflow left in the channels
                                                                        between the slice rows
7      soft blockage in those channels, CUGR            18,510          buffers at the mouths of the side channels ran
                                                                        100 um along the row channels
8      strip regions for each slice's crossbar port     placement       1,367 and 1,282 repair buffers over the north
       and result queue, then also their nets kept      failed          slices found no legal site within 27 um
       unbuffered
9      free strip again, CUGR                           17,297          -0.8 ps at placement; the bottleneck is M4 in
                                                                        the west channel between the rows
=====  ===============================================  ==============  =================================================

FastRoute's layer assignment put vertical runs over the north slices on M3 and M5, where the partitions block
every layer below M7, and counted them as overflow, while M7 above stayed almost empty. The guide of one such net,
a repair buffer in the channel between the rows driven from the strip::

    net27119  place27119/A (309.6, 103.5)  <-  place27120/Y (309.3, 212.4)
    276450 102600 277020 212610 M3

CUGR (``global_route -use_cugr``) routes those runs on M7, so the top now uses it. What remains is horizontal
demand in the channels between the slice rows, where the repair buffers that placement puts on the long buses to
``u_zs2`` and ``u_zs3`` sit at the mouths of the side channels and their nets run along the row channel. The
regions that would keep those buses straight left their repair buffers over the north slices, so they were taken
out again; the crossbar output registers for the south slices in the row channel (DR-12) remain the fix to make.

Port buffers of the south slices
--------------------------------

Runs 10 to 14 (flow commit ``aae0c67``, views of the placed partitions as in run 9) judge each idea by CUGR's
global route of the placed top (``global_route -use_cugr -allow_congestion``, about 30 s).

=====  ===============================================  ==============  =================================================
run    floorplan and router                             overflow        what it showed
=====  ===============================================  ==============  =================================================
10     a buffer for each north-edge pin of ``u_zs2``    13,511          cells in the channel between the rows 988 -> 1;
       and ``u_zs3`` in the strip's six lowest rows,                    the overflow now lies on M4 and M6 in the strip,
       at the pin's x (656 buffers), CUGR                               and CUGR lays no wire on M2
11     as 10, M2, M4 and M6 obstructed along the        14,873          the runs along the north edge moved down into
       north edge (1.2 um)                                              the strip, no gain
12     as 10, density 0.22 in place of 0.35             13,375          the crossbar spread from x = 100-310 um to
                                                                        80-340 um, the same overflow
13     as 12, FastRoute, M2 to M6 derated 20%, M7 0%    9,694           7,475 on M3 over the partitions and in the side
                                                                        channels: FastRoute still leaves M7 (2.7% used)
14     as 12, CUGR, M2 to M6 derated 10%                4,494           CUGR takes the derating
=====  ===============================================  ==============  =================================================

The channel between the slice rows had carried the sideways part of every net to ``u_zs2`` and ``u_zs3``: the
repair buffers of those nets (530) and some result-queue flops sat there, away from the pins they drive. The
port buffers (``flow/kite_zc/port_buffers.tcl``, before global placement) stand in the strip's lowest rows at the
x of their pins, FIRM, and the wire from each to its pin is dont_touch, so the sideways run stays in the strip and
the wire to the pin is one vertical M7 track. Placement then put one cell in that channel.

What remains is the strip's east-west traffic. At every north-south cut of the strip's middle about 1,600 guides
run on M4 and M6 (10 a gcell on M4 against 11.9 tracks), and CUGR uses no M2. This is the crossing that the
specification sized at 1,130 bits on 2,005 tracks (56%) with M4 and M6; the strip's own cells add the rest. The
platform derates every layer by 25%; the top derates M2 to M6 by 10%, since the strip's cells fill about a fifth
of it and leave M4 and M6 nearly free of cell shapes. The detailed router has to settle the rest.

Last run
--------

The picture of the top's last placement is in the top's clock-tree and global-route record.

Die 412.7 x 263.5 um. Slices 0 and 2 (R0) in the west column, the fill/evict partition in the middle,
slices 1 and 3 (MY) in the east column, 5 um channels between them and along the south edge, and the 55 um
strip along the north edge with the skid buffers, crossbar, result return, APB side and registers. Raster
links and pass masks leave the north edge in pipe order, AXI4 the south edge under the fill/evict
partition (its port buffers now in the south channel), and APB, clocks, resets and scan the west edge
beside the strip.

=======================================  ===================================
cells at synthesis (own)                 23,416 (4,492 flops, 24 clock gates)
cells after placement and repair         31,094 (5,386 taps aside)
cell area after placement                4,312.0 um2 (about 19% of the strip)
Vt mix                                   LVT 20.0%, RVT 80.0%, SLVT none
worst setup slack, SS, placement RC      -2.4 ps, TNS -2.4 ps
worst setup slack, SS, global route RC   -1,461.1 ps, TNS -83.5 ns
global route overflow                    35,412 (M3 27,045, M2 5,392)
slew violations                          93 (max slew), on long nets: buffers in the strip,
                                         partition inputs such as ``cfg_wdata``, and ``scan_out``
scan                                     chains of 1,466, 1,466 and 1,466 flops on clk (20 to 22),
                                         85 on pclk (23); 8 synchronizer and reset flops and
                                         ``axi_enable`` out of the chains
=======================================  ===================================

The path that limits it at placement::

    gen_crossbar[1].u_port.credit_q -> gen_crossbar[1].u_port.in_qp[25]      -2.38 ps

The crossbar port's credit count selects which quad pair it registers, and it fans out to the 250 bits of
that register.

With global-route parasitics the failing endpoints are the quad-pair inputs of the south slices
(``u_zs2/in_qp``, ``u_zs3/in_qp``, 90 of the 100 worst). Their buses must leave the strip on M7 over the
north slices or the fill/evict column, the only layer the top has there, and drop into the 5 um channel
between the slice rows. The remaining overflow (27,045 on M3) lies over the fill/evict column between the
rows, where those buses and their repair buffers meet. This is the routing risk that the plan names for
the crossbar; it needs its own floorplan step: the crossbar's output registers for slices 2 and 3 in the
row channel (up to the 10 um that the channels may take), their pins under M7 tracks that are left free,
and a blockage that keeps repair buffers off the channel mouths.

Checks
------

``make -f mk/flow.mk check-place-kite_zc``::

    constraints: check_setup clean
    grid: VDD and VSS connected
    check utilization      PASS  76.0% (top level, no target)
    check macros           PASS  5 macros, R0/MY, inside the core, apart
    check keep-outs        PASS  no cell within 1.0 um of a macro
    check pin sides        PASS  1888 pins on their planned edges, none above M7
    check taps             PASS  every cell within 30 um of a tap in its row
    check supplies         PASS  every supply pin on its net
    check scan chains      PASS  chains of [1466, 1466, 1466, 85] flops, all 4483 scan flops
    check routing layers   PASS  signals and supply pins up to M7

``check_power_grid`` finds every VDD and VSS shape connected, so the top's M7 straps reach the partitions'
M6 supply pins through the ``-cut_pitch`` connections. The early sign-off run on the top's netlist passes
(``flow_early.rst``).

Not checked: hold, the shift mode's timing, and flat timing across the partitions (the top is timed by
the partitions' placed views, which leave out their clock trees).
