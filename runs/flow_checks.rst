Placement checks on bad inputs
==============================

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
