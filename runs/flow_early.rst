Early sign-off and placement checks
===================================

``signoff run --early`` judges each level's constraints (lock, sdc, constrained, exceptions) in both modes
and every corner, and the tap rule on a placed database. It was run on the placed partitions of
``flow_kite_zs_place`` and ``flow_kite_fe_place`` (RTL of commit ``a04d789``) and on the top's synthesized
netlist, with the partitions' placed timing views. Each command keeps a copy of signoff's out folder in
``build/flow/LEVEL/early``.

Slice
-----

``make -f mk/flow.mk early-kite_zs``::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
            note: only taps were judged, by the rows and by the 27155 of 27155 cells that lie on one
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    figures: timed_endpoints=29336 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL kite_zs (not signed off): 5 passed

Fill/evict partition
--------------------

``make -f mk/flow.mk early-kite_fe``::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
            note: only taps were judged, by the rows and by the 50973 of 50973 cells that lie on one
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          22 of 22 items passed
    figures: timed_endpoints=54746 exceptions=2 excepted_endpoints=0
    SIGNOFF PARTIAL kite_fe (not signed off): 5 passed

Both also noted that the design description's ``flow.sdc`` lists the shift constraints, which the main mode
does not read. That is intended: the shift mode has its own ``[[mode]]``.

Top
---

``make -f mk/flow.mk early-kite_zc``, on ``build/flow/kite_zc/results/asap7/kite_zc/base/1_2_yosys.v``.
The first run, on the top RTL of commit ``568eb4c``, failed::

    FAIL  constrained  17 of 19 items passed
            fail endpoints/func: 70 endpoints are unconstrained: m_axi_araddr[0], m_axi_araddr[1],
                 m_axi_araddr[2], m_axi_araddr[3], m_axi_araddr[4] and 65 more
            fail endpoints/shift: (the same 70)
    SIGNOFF FAIL kite_zc (not signed off): 3 passed; failed: constrained

The 70 ports were the AXI fields that never change: ``m_axi_araddr[5:0]`` and ``m_axi_awaddr[5:0]`` (lines
are 64-byte aligned), ``arlen``, ``arsize``, ``arburst``, ``awlen``, ``awsize``, ``awburst`` and ``wstrb``.
The fill/evict RTL drove them with constants and the top passed them from ``u_fe`` to its pins; the
partition's timing view has no arc to an output that a constant drives, so at the top these pins had no
path at all. Since commit ``9979f84`` the top drives them itself, and the same command on that RTL gives::

    N/A   placement    a netlist has no taps to judge
    PASS  lock         2 of 2 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget: presetn, rst_n
    PASS  sdc          23 of 23 items passed
    figures: timed_endpoints=17712 exceptions=14 excepted_endpoints=344 max_delays_ns=0.943
    SIGNOFF PARTIAL kite_zc (not signed off): 4 passed

The note is expected: the two reset inputs have no input delay, since they are asynchronous, and a
maximum delay of one core period bounds them. The ``[[crossing]]`` entries for the resets and the APB
handshake are in ``signoff/kite_zc.toml``; the crossing check needs a whole run, so they are not verified
yet.

Placement checks
----------------

``make -f mk/flow.mk check-place-kite_zs`` and ``check-place-kite_fe`` on the same databases, all passing::

    kite_zs: check_setup clean; VDD and VSS connected (check_power_grid)
      utilization 56.3%; 15 macros, R0/MY, inside the core, apart; no cell within 1.0 um of a macro;
      920 pins on their planned edges, none above M6; every cell within 30 um of a tap; every supply pin
      on its net; chains of [1570, 1570, 1570, 1570] flops; signals and supply pins up to M6
    kite_fe: check_setup clean; VDD and VSS connected
      utilization 56.0%; 8 macros; no cell within 1.0 um of a macro; 3107 pins on their planned edges;
      every cell within 30 um of a tap; every supply pin on its net; chains of [3146, 3146, 3146, 3147]
      flops; signals and supply pins up to M6
