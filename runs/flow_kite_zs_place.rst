Slice ``kite_zs`` through global placement and repair
=====================================================

The slice's RTL (commit ``7dfe1a1``, ``LANES`` = 8) was synthesized alone, floorplanned, scanned and placed
with timing-driven global placement, placement repair and setup repair at the slow corner, with the
functional constraints (943 ps, 30 ps setup uncertainty, 5% derates, 10% on the register files).

Commands::

    make -f mk/flow.mk outlines               # slice and fill/evict outlines from both synthesis reports
    make -f mk/flow.mk report-place-kite_zs   # synthesis, floorplan, placement, then the report
    make -f mk/flow.mk check-place-kite_zs
    signoff run signoff/kite_zs.toml --early build/flow/kite_zs/results/asap7/kite_zs/base/3_place.odb

(The first runs gave ``VERILOG_FILES`` by hand, before ``designs/kite_zs.json`` existed; the file list was
the same.)

Floorplan
---------

.. image:: kite_zs_place.png

Core 151.4 x 94.0 um (die 153.5 x 96.1 um). From west to east: data banks 0/4 (MY), lane group A, banks
1/5 (R0), FIFO banks 0/1 (MY) facing FIFO banks 2/3 (R0) with tag bank 0 and 1 on top of them at the north
edge, FIFO bank 4 (MY), banks 2/6 (MY), lane group B, banks 3/7 (R0), and a 15 um strip along the east edge
for the fill and eviction staging. Blue: register files; orange: scan flops; red: clock gates; green: other
cells. The slice height (94 um of rows) is the one that makes the top 1.6:1 (``flow/size_outline.py``).

Figures
-------

=====================================  ==============================
cells at synthesis                     23,806 (6,280 flops, 35 clock gates)
cells after placement and repair       26,954 (3,453 taps aside)
cell area after placement              4,178.6 um2, macros 3,621.9 um2
utilization (cells, taps, macros)      55.6%
Vt mix                                 LVT 29.6%, RVT 70.4%, SLVT 0
worst setup slack, SS, placement RC    +3.3 ps, TNS 0
worst setup slack, SS, global route RC -183.6 ps, TNS -6.15 ns
global route overflow                  43 (M6 14, M4 12, M5 9)
scan                                   4 chains of 1,570 flops
=====================================  ==============================

The paths that limit it at placement (``build/flow/kite_zs/place_report/setup_slow.rpt``)::

    u_fifo.g_fifo_bank[0].u_fifo_bank.u_macro -> u_fifo.result_count_q[3]   +3.25 ps
    u_evict.ev_valid -> ev_valid (port)                                       +15.5 ps
    u_tag.bypass_entry[261] -> u_tag.fr_vkey[7]                              +33.8 ps
    u_tag.pending_match_q -> g_data_bank[5].u_data_bank.u_macro (raddr)      +37.8 ps

The first path is a FIFO bank read (240 ps clock to output) through the result credit count, 17 cells
deep, with no margin left. With global-route parasitics the same region reads worse; the repair after the
clock tree will see it, and the RTL can take the result count off the bank's output.

Scan enable
-----------

The first placement left ``scan_en`` on one net with 6,280 loads: the functional constraints hold it at 0,
and repair leaves a constant net alone. The electrical report showed 41 ns of slew at every scan enable
pin. ``flow/lib/post_global_place.tcl`` now lifts the case analysis while it repairs after stitching;
the next placement (which also took the newest slice RTL) had no slew, capacitance or fanout violation, and its slack was +3.3 ps against +2.0 ps.

Checks
------

``make -f mk/flow.mk check-place-kite_zs``::

    constraints: check_setup clean
    check utilization      PASS  55.6%, target 56 +- 2
    check macros           PASS  15 macros, R0/MY, inside the core, apart
    check keep-outs        PASS  no cell within 1.0 um of a macro
    check pin sides        PASS  920 pins on their planned edges, none above M6
    check taps             PASS  every cell within 30 um of a tap in its row
    check supplies         PASS  every supply pin on its net
    check scan chains      PASS  chains of [1570, 1570, 1570, 1570] flops, all 6280 scan flops
    check routing layers   PASS  signals and supply pins up to M6

Early sign-off on the placed database::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed  (taps, 26954 of 26954 cells)
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    figures: timed_endpoints=29336 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL kite_zs (not signed off): 5 passed

It noted that the design description's ``flow.sdc`` lists the shift constraints, which the main mode
does not read; that is as intended, since the shift mode has its own ``[[mode]]``.

Not checked here: hold (no clock tree yet), the shift mode's timing, and anything after placement.
