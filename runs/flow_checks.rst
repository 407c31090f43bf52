Flow checks on bad inputs
=========================

``make -f mk/flow.mk check-place-LEVEL`` (and so ``ci-flow`` for the slice) fails on an unconstrained
endpoint (``check_setup`` on the committed constraints), on a constraint that matches nothing (the STA
warnings of that read), on a supply shape off the grid (``check_power_grid``), and on any miss of
``flow/check_place.py``: utilization, keep-outs around the
macros, macros (R0 or MY, inside the core, no overlap), pin edges and pipe order, tap distance, supply
pins, scan chains, and routing layers of the settings and pins. Each was shown to fail once, on the slice's
first placement with its RTL (before the scan enable was buffered, see ``flow_kite_zs_place``).

Placed database
---------------

A throw-away script, kept out of the repository, turned one data bank to R180, moved ``cfg_we`` to the
south edge and cut the scan input of one flop, then wrote ``build/flow/scratch/kite_zs_bad.odb``::

    MAX_ROUTING_LAYER=M6 openroad -python -exit flow/check_place.py kite_zs build/flow/scratch/kite_zs_bad.odb

    check utilization      PASS  54.7%, target 56 +- 2
    check macros           FAIL  g_data_bank\[0\].u_data_bank.u_macro is R180; g_data_bank\[0\].u_data_bank.u_macro
                                 overlaps g_data_bank\[4\].u_data_bank.u_macro
    check keep-outs        PASS  no cell within 1.0 um of a macro
    check pin sides        FAIL  cfg_we on south, planned north
    check taps             PASS  every cell within 30 um of a tap in its row
    check supplies         PASS  every supply pin on its net
    check scan chains      FAIL  chain 2 meets 0 scan inputs after 470 flops; chain 2 ends at None;
                                 1100 scan flops in no chain, first ['_37869_', ...]
    check routing layers   PASS  signals and supply pins up to M6
    check: 3 failed                                                    (exit status 1)

The same script on the good database passes all eight checks. The first placement of the slice failed
``supplies`` (4,916 buffers and repair cells added after the grid had no supply net) and ``pin sides``
(the flow's pin placer had moved the planned pins), which led to ``global_connect`` after repair and to
fixed pins in the floorplan.

Constraints
-----------

These runs took the constraint check before it was renamed ``flow/lib/check_design.tcl`` and given the
supply grid check. A copy of the functional constraints that leaves ``res_valid`` without an output delay and names a port
that does not exist::

    make -f mk/flow.mk check-place-kite_zs SDC_FILE=build/flow/scratch/kite_zs_bad.sdc

    [WARNING STA-0366] port 'result_valid' not found.
    Warning: There is 1 unconstrained endpoint.
    Error: check_constraints.tcl, 21 constraints: check_setup found problems, see .../check_setup.rpt
    make: *** [mk/flow.mk:73: check-place-kite_zs] Error 2

With only the name that matches nothing (``kite_zs_unmatched.sdc``)::

    constraints: check_setup clean
    [WARNING STA-0366] port 'result_valid' not found.
    check-place-kite_zs: a constraint matches nothing
    make: *** [mk/flow.mk:74: check-place-kite_zs] Error 1

CI target
---------

``make ci-flow`` places the slice and runs its checks. After a change of ``flow/common.mk`` it restarted
from the floorplan, reproduced the slice of ``flow_kite_zs_place`` run 4 (-0.67 ps, 56.3%, the same
chains) and passed every check, in 12 min 43 s of wall time on 4 threads; synthesis adds about a minute
from a clean checkout.

Routed levels
-------------

``make -f mk/flow.mk check-final-LEVEL`` runs ``flow/check_final.py`` in the level's ORFS settings on
``6_final.odb``, with the ``6_final.sdc`` and ``6_final.spef`` beside it, and fails unless the script ends
with ``check: 0 failed``. It covers the targets in Sign-off targets of the specification that ``signoff``
does not measure. Each check prints one line with PASS or FAIL and its figure, and the script exits with
status 1 on any FAIL. A check that cannot run fails too: a missing database, SPEF, constraints or Liberty,
an OpenSTA session that stops, output that does not parse, or a limits file that cannot be read. You can
also run it by hand on any database of a level::

    openroad -python -exit flow/check_final.py kite_zs DATABASE.odb [--spef FILE] [--sdc FILE] \
      --slow-lib SS_LIBERTY ... --fast-lib FF_LIBERTY ...

The constraints default to the ``.sdc`` beside the database. Without ``--spef`` the clock figures rest on
wires estimated from placement, and the run says so.

==============  ==========  ==================================================================================
Check           Levels      Rule
==============  ==========  ==================================================================================
utilization     partitions  Cell and macro area over the core area, without fill and decap cells (LEF class
                            CORE SPACER), 56% +- 2, the target and tolerance of ``check_place.py``. The top
                            level prints its figure without a target.
channels        top         Each side of each partition instance is followed, stretch by stretch, to the
                            nearest partition or to the core edge. Every such gap must be at most 10 um, and
                            no partition may pass the core edge. The strip along the north edge holds the top
                            level's own logic, so its height is printed but not judged. A stretch between two
                            neighbours, or shorter than 10 um, is the mouth of a channel that crosses, which is
                            measured between its own partitions.
aspect ratio    top         Die width over height 1.6 +- 0.05, and a rectangle. The tolerance is a choice of
                            the script for "about 1.6:1".
pin sides       every       The pin check of ``check_place.py``, imported rather than copied: planned edge of
                            every pin, no pin above the level's routing layer, pipe order on the north edge.
SLVT share      every       Cells named ``*_SL`` over all standard cells without fill, decap and tap cells,
                            at most 28%.
hold buffers    every       Area of the cells named ``hold`` and a number, over the area of those standard
                            cells, under 10%. OpenROAD's ``repair_timing`` names each buffer that it inserts
                            for hold that way.
clocks          every       Per clock, at SS and at FF, each corner in its own OpenSTA session
                            (``flow/lib/check_clocks.tcl``) with that corner's Liberty alone, the constraints
                            with propagated clocks, and the SPEF. The derates are removed, since skew and
                            insertion delay describe the tree. The sinks are the register clock pins and the
                            clock pins of the macros. Insertion delay is the arrival of the rising edge at a
                            sink, and skew is the latest arrival less the earliest. A ``clock_skew`` key in
                            ``signoff/LEVEL.limits.toml`` (unit ps or ns from its suffix) makes the line PASS
                            or FAIL. Without one the line reads REPORT. A sink that no clock reaches fails.
==============  ==========  ==================================================================================

The limits files hold no ``clock_skew`` key yet, so the clock lines report their figures. With a SPEF the
line also gives the number of drivers that OpenSTA finds without parasitics. It is a figure only, since it
has not yet been seen on an extracted SPEF, and the load cells of the clock tree (``clkload``, 351 in a trial
tree of the slice) leave their outputs unconnected.

The hold buffer rule was read off OpenROAD 26Q2: ``repair_timing -hold -hold_margin 10`` on a copy of the
slice's placed database, at FF with ideal clocks, inserted 780 ``BUFx2_ASAP7_75t_R`` named ``hold10688`` to
``hold11467``, and no other instance. Hold buffers that a later ECO script inserts under other names are not
counted.

Bad inputs
~~~~~~~~~~

No routed database of any level existed when the script was written: the slice's clock tree stage stopped
with ``[ERROR RSZ-0060] Max buffer count reached`` after 6,476 hold buffers. The partition checks were
therefore tried on the slice's placed database and on a trial clock tree built on a copy of it
(``clock_tree_synthesis`` without repair, placement-estimated wires), and the top checks on a scratch
top database. Throw-away scripts, kept out of the repository, wrote each bad input from those databases.
Every bad run below ended with exit status 1.

Slice with 8,147 of its 27,155 standard cells swapped to their SLVT twins::

    check SLVT share       FAIL  30.00% (8147 of 27155 cells without fill, decap and taps), limit 28%

Slice with 6,900 unplaced ``BUFx2_ASAP7_75t_L`` named ``hold900000`` onwards, which also lifts the
utilization::

    check utilization      FAIL  59.9% without fill, target 56 +- 2
    check hold buffers     FAIL  10.71% of 4695.1 um2 cell area, 6900 buffers of 503.0 um2
                                 (6900 BUFx2_ASAP7_75t_L), limit under 10%

Trial tree with the pin of ``cfg_we`` moved from the north edge to the south edge::

    check pin sides        FAIL  cfg_we on south, planned north

Trial tree with the clock pin of one flop and ``wclk`` of one data bank cut from their nets (the same lines
at FF)::

    check clocks SS        FAIL  2 register or macro clock pins reach no clock

Trial tree with a throw-away SPEF of its clock nets and a limits file holding ``clock_skew_ps = 50``::

    check clk SS           FAIL  skew 114.1 ps, insertion of 6280 registers 201.4 to 290.8 ps, 30 macros
                                 241.3 to 315.6 ps, ..., limit 50.0 ps
    check clk FF           FAIL  skew 71.0 ps, insertion of 6280 registers 118.7 to 174.7 ps, 30 macros
                                 145.7 to 189.7 ps, ..., limit 50.0 ps

The same with ``clock_skew = 50``, a SPEF cut off after its header, and a Liberty path that does not exist::

    check clock skew       FAIL  .../limits.toml: limits.clock_skew = 50 is no number in ps or ns
    check clocks SS        FAIL  OpenSTA session at SS ended with status 1: ... [ERROR STA-1670] ...
                                 line 41, syntax error | Error: check_clocks.tcl, 31 STA-1670
    check clocks SS        FAIL  Liberty not found: ['/nonexistent.lib']

The scratch top database holds the technology LEF, the two partitions as bare blocks of their outline sizes
(152.658 x 95.580 um and 95.148 x 196.290 um), the die and core of ``flow/kite_zc/outline.mk``, the five
instances placed by ``flow/kite_zc/macros.tcl`` itself, and one pin for each pin group. As built it passes::

    check channels         PASS  9 gaps, widest 9.34 um (u_fe to u_zs0), limit 10 um; strip 59.94 to
                                 60.21 um along the north edge
    check aspect ratio     PASS  417.096 x 263.520 um, 1.583:1 with 4 corners, target 1.6 +- 0.05 and a
                                 rectangle

With ``u_zs0`` moved 6 um north, with die and core 43 um wider, and with the pins of pipes 1 and 2 swapped::

    check channels         FAIL  u_zs0 to u_zs2 10.86 um

    check channels         FAIL  u_zs1 to the core's east edge 43.00 um; u_zs3 to the core's east edge
                                 43.00 um
    check aspect ratio     FAIL  460.096 x 263.520 um, 1.746:1 with 4 corners, target 1.6 +- 0.05 and a
                                 rectangle

    check pin sides        FAIL  pipe 1 pins reach past pipe 2

Through make, on a copy of the trial tree laid out as a level's results (``FLOW_BUILD`` pointed at it), the
target used the level's own ``SLOW_LIB_FILES`` and ``FAST_LIB_FILES``, failed on the utilization of that
copy (58.8%, the tree's buffers on top of the placed 56.3%) and stopped make::

    make -f mk/flow.mk check-final-kite_zs FLOW_BUILD=... FLOW_THREADS=2
    check clk SS           REPORT  skew 114.1 ps, insertion of 6280 registers 201.4 to 290.8 ps, ...
    check: 1 failed
    make: *** [mk/flow.mk:143: check-final-kite_zs] Error 2

Figures
~~~~~~~

The good databases gave these lines (clock figures at SS, the placed ones with propagated clocks on a net
that has no tree yet, so their spread only shows that every sink was reached):

=======================  ===========  ==========  ==============  ==============  ============================
Database                 Utilization  Pin sides   SLVT            Hold buffers    Clock skew at SS and FF
=======================  ===========  ==========  ==============  ==============  ============================
Slice, placed            56.6%        920 pins    0.00%           0.00%           no tree (3,591 and 2,274 ps)
Fill/evict, placed       56.0%        3,049 pins  0.00%           0.00%           no tree (9,471 and 6,842 ps)
Slice, trial tree        58.8% FAIL   920 pins    0.00%           0.00%           123.5 and 83.2 ps
Top, scratch             71.0%        10 pins     FAIL, no cells  FAIL, no cells  not run
=======================  ===========  ==========  ==============  ==============  ============================

On the trial tree OpenSTA's own ``report_clock_latency`` gave 296.37 to 419.75 ps at SS over the register
clock pins and the ``rclk`` pins (skew 123.39 ps). The script's 296.4 to 419.9 ps also takes in the ``wclk``
pins of the register files, which ``all_registers`` leaves out.

Not yet run: the script on a ``6_final.odb`` with its extracted SPEF, since no level has been routed, and
the clock check at the top level. At the top a partition's ``clk`` pin counts as a macro clock pin, and its
arrival there leaves out the partition's own insertion delay, which the top's tree is balanced against, so
the top's skew figure will need that delay added before it means the same as a partition's.

Scan enables of the partitions
------------------------------

The top's functional constraints drop the setup check into every scan input (see the top's clock-tree and
global-route record), which holds only if ``scan_en`` reaches every scan flop's SE pin as the constant that the
functional mode sets. ``flow/check_place.py`` already checked that each scan flop's SE pin of a level lies on
``scan_en`` through buffers alone. It now also checks, at the top, that each partition's ``scan_en`` pin does.
On the top's placed database of flow commit ``327e9cf`` it passes (5 partitions); on a copy with
``u_zs2/scan_en`` disconnected it fails::

    check scan chains      FAIL  partition scan enables not on scan_en: ['u_zs2']
