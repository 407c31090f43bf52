Fill/evict partition ``kite_fe`` through global placement and repair
=====================================================================

The fill/evict partition was synthesized alone and placed like the slice (``flow_kite_zs_place``), with
its functional constraints. Its RTL changed during the work, so the runs below do not share one netlist; the last one took commit
``a04d789``.

Commands::

    make -f mk/flow.mk outlines
    make -f mk/flow.mk report-place-kite_fe
    make -f mk/flow.mk check-place-kite_fe
    make -f mk/flow.mk early-kite_fe

Runs
----

=====  ================================  =========  =============  ===========  ==========  ===========================
run    RTL                               cells at   core um        utilization  worst, SS   what it showed
                                         synthesis
=====  ================================  =========  =============  ===========  ==========  ===========================
1      working tree of the first draft   41,721     109.0 x 165.5  --           -664.9 ps   ``rst_n`` gated the AXI
                                                                                            valids and 12,000 resets
2      working tree, registered reset    44,133     95.9 x 195.2   --           -653.0 ps   AXI valids still gated by
                                                                                            the reset pin
3      working tree (``kite_fe.sv``      44,145     95.9 x 195.2   53.9%        -3.6 ps     chain ends 270 um from
       gates no AXI handshake)                                                              their ports; 0.1 point low
4      ``a04d789``, outline for 10.1%    44,137     93.0 x 194.1   56.0%        -0.3 ps     false paths on the scan
       repair, loop-shaped chains                                                           ports left scan inputs
                                                                                            unconstrained
5      ``a04d789``, no false paths       44,137     93.0 x 194.1   56.0%        +2.7 ps     (last run)
=====  ================================  =========  =============  ===========  ==========  ===========================

Runs 1 and 2: the partition's reset input fanned out to every register's synchronous reset and, through
AND gates, to ``m_axi_awvalid``, ``wvalid``, ``arvalid``, ``rready`` and ``bready``. That is a path from
pin to pin, which the partition budget does not allow (660 ps outside on each side of a 943 ps period)::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: m_axi_awvalid (output port clocked by clk)
                                   -664.91   slack (VIOLATED)

The RTL now registers the reset at the input and leaves the AXI gating to the top, and run 3 met every
register path but two scan inputs. Its cell area grew 10.1% from synthesis (with scan flops) to placement,
against the 15% that the outline had assumed, so utilization came out at 53.9%, under the 54% floor;
``flow/size_outline.py`` now takes the measured growth of each partition.

In run 3 the chains ran from the scan output's end of their band, so their first flops sat up to 270 um
from ``scan_in``, with 471 ps of slew at their scan inputs. The chains are now stitched as loops that leave
the edge of the scan ports on one half of their band and return on the other. Run 4 tried false paths on
the scan ports in functional mode; ``check_setup`` then called the first flop of each chain an
unconstrained endpoint, so the false paths were removed again and the scan ports keep the partition
budget.

Last run
--------

.. image:: kite_fe_place.png

Core 93.0 x 194.1 um (die 95.2 x 196.3 um), as tall as the two slice rows and the channel between them. The
fill buffer's four banks (R0, pins west) and the eviction buffer's four (MY, pins east) stand back to back
in the middle of the column; the links of slices 0 and 2 enter on the west edge level with those slices'
pins, slices 1 and 3 on the east edge, AXI4 leaves on the south edge and the register bus, status, clock,
reset and scan enter on the north edge.

=======================================  ===================================
cells at synthesis                       44,137 (12,585 flops, 166 clock gates)
cells after placement and repair         50,973 (3,164 taps aside)
cell area after placement                8,148.1 um2, macros 1,872.6 um2
utilization (cells, taps, macros)        56.0%
Vt mix                                   LVT 28.4%, RVT 71.6%, SLVT none
worst setup slack, SS, placement RC      +2.7 ps, TNS 0
worst setup slack, SS, global route RC   -24.3 ps, TNS -1.10 ns
global route overflow                    0
slew, capacitance, fanout violations     none
scan                                     4 chains of 3,146 or 3,147 flops
=======================================  ===================================

Paths that limit it at placement::

    m_axi_arready (port) -> u_read.u_ar.write_pointer                        +2.67 ps
    m_axi_awready (port) -> u_write.u_aw.count[0]                            +3.08 ps

and with global-route parasitics::

    g_slice[2].u_link.u_release_queue.count[0]
        -> g_slice[0].u_link.u_release_queue.g_entry[1].stored[46]           -24.3 ps

The AXI ready inputs arrive 660 ps into the cycle and steer the request queues' write pointers, which
leaves them 3 ps. The release queue of slice 2 reaching a register of slice 0's queue crosses the whole
column; the RTL owner may want to look at what couples the two queues.

The early sign-off run and the placement checks are in ``flow_early.rst``; both pass.
