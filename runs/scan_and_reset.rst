Scan shift and four-state reset simulations
===========================================

Two scripts of the project cover what the sign-off command does not: the scan shift through every chain,
and the reset with every flop unknown. They run from ``mk/scan.mk``::

    make scan-sim-kite_zs          # also scan-sim-kite_fe, scan-sim-kite_zc, scan-sim for all three
    make reset-sim                 # the top's RTL
    make reset-sim-kite_zs         # a partition's synthesized netlist, also reset-sim-kite_fe

Scan shift
----------

``tests/scan_shift.py`` writes the level's netlist from its database (``3_place.odb`` now, ``6_final.odb``
once every level is routed) with ``write_verilog``, and for the top adds both partitions' netlists of the
same stage. It traces each chain from ``scan_in[i]`` through buffers, inverters, scan flops and partition
chains to ``scan_out[i]``, and holds the chains to the flow's rule: each clock's scan flops are split into
equal bands, one a chain of that clock, and every scan flop lies on exactly one chain. Under Verilator the
bench then holds ``scan_en`` at 1, ties every clock to one 200 MHz shift clock, and shifts an independent
pseudo-random stream into every scan input at once, for twice the longest chain plus 64 cycles. Each
scan output must return its own stream after exactly its chain's length, inverted when the chain holds an
odd number of inversions (every ``SDFHx`` flop inverts, since it has only ``QN``).

The kit's cell models cover only RVT, so the netlist copy maps the LVT cells to their RVT models, which
have the same function. The combinational models are the kit's own. The sequential cells (scan flops,
flops and clock gates) are replaced by short models that the script writes, for the reason below.

========  ==========================  ============  ==============================  =======  =====  =====  ======
level     netlist (instances)         scan flops    chain lengths (flops)           cycles   build  shift  result
========  ==========================  ============  ==============================  =======  =====  =====  ======
kite_zs   ``3_place`` (30,616)        6,377         1,594 x 3, 1,595                3,256    63 s   0.2 s  PASS
kite_fe   ``3_place`` (54,081)        12,585        3,146 x 3, 3,147                6,360    109 s  0.7 s  PASS
kite_zc   ``3_place`` of all three    4,483 own,    chains 0-19 as the partitions,  6,360    181 s  5.4 s  PASS
          levels (213,354)            42,576 in     20-22: 1,466, 23: 85 (pclk)
                                      all
========  ==========================  ============  ==============================  =======  =====  =====  ======

Every level passed (``SCAN PASS: 24 chains of kite_zc``). Chains of odd length return their stream
inverted, as they should. The partitions hold no flop outside the chains, since their resets arrive
synchronous from the top. The top keeps 9 flops out: the four flops of its two reset synchronizers and
``axi_enable``, which have asynchronous resets, and the first stages of four ``kite_sync`` synchronizers. The top's
run simulates all five partition instances from their netlists, so chains 0 to 19 are checked through the top's
wiring, and its 4,398 ``clk`` flops form chains 20 to 22 and its 85 ``pclk`` flops chain 23. Build times
are for 3 jobs. An earlier slice database (6,280 scan flops, 1,570 a chain) also passed under Icarus
(``--simulator icarus``), in 73 s of simulation against Verilator's 0.1 s.

The zero-delay race
~~~~~~~~~~~~~~~~~~~

The first run of the slice, with the kit's models for every cell, failed on every chain::

    SCAN FAIL: chain 0: 819 of 1636 bits wrong; ... the output is scan_in[0] after 786 cycles
    SCAN FAIL: chain 1: 792 of 1636 bits wrong; ... the output is scan_in[1] after 789 cycles

The tracer had found 1,570 flops on each chain, but the streams came back after about half as many cycles.
The kit's flop models update ``QN`` through a UDP in the active region. Flops behind a clock gate see
their edge one or more zero-delay gates after the flops on the plain clock, so at each step from a plain
clock flop to a gated one, the gated flop samples its neighbour's new value and the chain loses a stage.
The fix is in the simulation, not the design: the script models the sequential cells with nonblocking
assignments, which update only after every clock edge has settled, and the same netlist then passed. The
build time fell from 265 s to 73 s as well, because the UDPs are gone. Gate-level simulations of this kit
with gated clocks need the same care.

Failure on bad netlists
~~~~~~~~~~~~~~~~~~~~~~~

A throw-away script, kept out of the repository, wrote three copies of the placed slice's netlist. Each
was run with ``python3 tests/scan_shift.py --level kite_zs --netlist COPY`` and failed with exit status 1.

The slice copies came from the earlier slice database, with 1,570 flops a chain.

The scan input of flop 700 of chain 2 left open::

    SCAN FAIL: kite_zs chain 2: broken after flop \u_fifo.issue_stage[45]$_DFF_P_, whose output reaches no
      scan input or scan output (700 flops before the break)
    SCAN FAIL: kite_zs: 870 scan flops on no chain, for example _37853_
    SCAN FAIL: chain 2: 815 of 1636 bits wrong; pattern bit 2 left scan_out[2] as 0 at cycle 1572, expected
      1 after 1570 cycles; scan_out[2] stays 0 from cycle 869 on, as it does when the chain is cut about 869
      flops before its output

Flop 500 of chain 1 and flop 500 of chain 2 with their scan inputs exchanged::

    SCAN FAIL: kite_zs chain 1: ends at scan_out[2] after 1570 flops
    SCAN FAIL: kite_zs chain 2: ends at scan_out[1] after 1570 flops
    SCAN FAIL: chain 1: 809 of 1636 bits wrong; pattern bit 0 left scan_out[1] as 0 at cycle 1570, expected
      1 after 1570 cycles; scan_out[1] gives scan_in[2] back after 1570 cycles
    SCAN FAIL: chain 2: 809 of 1636 bits wrong; ...; scan_out[2] gives scan_in[1] back after 1570 cycles

Flop 300 of chain 3 taken out of the chain, flop 301 fed from its scan input::

    SCAN FAIL: kite_zs chain 3: 1569 flops, but the flow's split of the clock's scan flops gives 1570
    SCAN FAIL: kite_zs: 1 scan flops on no chain, for example \u_tag.lru_q[17][2]$_SDFFCE_PN0P_
    SCAN FAIL: chain 3: 843 of 1636 bits wrong; pattern bit 2 left scan_out[3] as 0 at cycle 1572, expected
      1 after 1570 cycles; scan_out[3] gives scan_in[3] back after 1569 cycles, inverted

In every case the other chains passed. At the top, a copy of its placed netlist with the ``scan_out[2]``
and ``scan_out[1]`` pins of ``u_zs1`` exchanged failed the same way (exit status 1)::

    SCAN FAIL: kite_zc chain 5: ends at scan_out[6] after 1594 flops
    SCAN FAIL: kite_zc chain 6: ends at scan_out[5] after 1594 flops
    SCAN FAIL: chain 5: length unknown without a trace; scan_out[5] gives scan_in[6] back after 1594 cycles
    SCAN FAIL: chain 6: length unknown without a trace; scan_out[6] gives scan_in[5] back after 1594 cycles

Four-state reset
----------------

``tests/reset_4state.py`` writes a bench for the level from its port list and runs it under Icarus
Verilog 13, in which every flop and SRAM word starts as X. The clocks run at their functional periods
(0.943 ns and 10 ns), every input other than clocks and resets is held at 0, and ``scan_en`` is 0. Both
resets go low 1 ns after the start and stay low for 80 ns, twice the minimum of 4 ``pclk`` cycles in the
KITE-ZC interface, section Clocks and resets. Then ``rst_n`` alone and ``presetn`` alone are each asserted
for 80 ns. Every phase runs 200 core cycles after its release, past the at most 64 cycles of tag
invalidation. From 40 ns after the first assertion to the end, the bench samples on every falling edge of
both clocks and fails when a control output is X or Z: every ``valid``, ``ready``, ``credit``,
acknowledge, ``empty``, ``idle`` and error output, ``scan_out`` excepted. At the top these are
``rp<i>_ready``, ``pm<i>_valid``, the five AXI valid and ready outputs, ``apb_pready`` and ``apb_pslverr``.

Icarus 13 reads the RTL of commit ``e109939`` as written (packages, structs, ``always_ff`` and
``always_comb``). It prints 424 notes that it makes some ``always_comb`` blocks sensitive to whole vectors
where a constant part-select is read, which changes no result, three notes that it ignores ``ifnone``
paths in the clock gate's model, and one warning that the ``$error`` of an assertion in an ``always_ff``
block of ``kite_zc`` cannot be synthesized.

=====================================  =========================  ====  ===========  =====
design                                 control outputs            time  result       phases
=====================================  =========================  ====  ===========  =====
``kite_zc`` RTL, ``e109939``           15                         3 s   RESET PASS   3
``kite_zs`` synthesized netlist        8                          8 s   RESET PASS   1
``kite_fe`` synthesized netlist        20                         15 s  RESET PASS   1
``kite_zs`` floorplan netlist, scan    8                          13 s  RESET PASS   1
flops in place
=====================================  =========================  ====  ===========  =====

A later change of ``kite_fe_queue``, not in that commit, stops Icarus, so ``make reset-sim`` fails on it
until the RTL is changed (the bench itself is not reached)::

    rtl/fe/kite_fe_queue.sv:79: error: A reference to a net or variable (`read_pointer') is not allowed in a
      constant expression.
    rtl/fe/kite_fe_queue.sv:79: error: Array index expressions must be constant here.
    rtl/fe/kite_fe_queue.sv:73: error: A reference to a net or variable (`second_pointer') is not allowed in
      a constant expression.
    16 error(s) during elaboration.

Icarus 13 does not take a part-select of a variable-indexed element of a packed two-dimensional array
(``entry[read_pointer][WIDTH-1:HEAD_W]``). In a copy of the RTL in which the two entries are first assigned to
vectors of their own (``head_entry = entry[read_pointer]``, the same for ``second_pointer``), and the part
selects are taken from those, the top passed again.

The partitions have one reset, which the top drives synchronously, so they run the power-up phase only.
After the power-up phase of the top, ``rp<i>_ready``, ``m_axi_bready`` and ``m_axi_rready`` are 1, which
shows that the slices finished their tag invalidation from unknown SRAM contents. The netlist runs use the
kit's cell models, including their UDP flops.

The copy with the rewritten queue, with the reset of ``apb_pslverr`` in the APB crossing also removed (run
with ``--root`` on the copy), failed::

    power-up: resets released at 81000 ps
    RESET FAIL 95000 ps power-up: apb_pslverr is x
    presetn alone: resets asserted at 538000 ps
    - 539000 ps presetn alone: apb_pslverr is known again (0)
    presetn alone: resets released at 618000 ps
    RESET FAIL 635000 ps presetn alone: apb_pslverr is x
    RESET FAIL: control outputs turned unknown 2 times                    (exit status 1)

The output is 0 while the APB side is in reset, because the top gates it with the synchronized APB reset,
and turns unknown once the reset is released.

Register files from random and all-ones contents
------------------------------------------------

``tests/reset_4state.py --macro-init random|ones`` (make ``reset-sim-registers``, seed 1) writes every register
file's storage through hierarchical references 0.1 ns after the start, before the first clock edge and reset, and
checks that each word reads back as loaded. Run at commit 2f609ee plus this change:

==========================================  ========  ==========================================================
run                                         result    register-file words at the end
==========================================  ========  ==========================================================
top RTL, random                             PASS      0 unknown, 256 of 6,144 changed (3 phases)
top RTL, all-ones                           PASS      0 unknown, 256 of 6,144 changed (3 phases)
``kite_zs`` synthesized netlist, random     PASS      0 unknown, 64 of 1,408 changed
``kite_zs`` synthesized netlist, all-ones   PASS      0 unknown, 64 of 1,408 changed
``kite_fe`` synthesized netlist, random     PASS      0 unknown, 0 of 512 changed
``kite_fe`` synthesized netlist, all-ones   PASS      0 unknown, 0 of 512 changed
==========================================  ========  ==========================================================

The changed words are the tag banks' 32 words in each bank of every slice, which the invalidate walk writes;
every other register file keeps what was loaded. Seed 2 passed on all three as well. The load check was seen to
fail once: with the first register file left unloaded, the ``kite_zs`` run printed ``RESET FAIL ... 128
register-file words not as loaded`` (exit status 1). The plain runs (``make reset-sim reset-sim-kite_zs
reset-sim-kite_fe``) pass as before. Since the inputs stay idle, no lookup reads a register file in these runs.

Not run
-------

No routed database exists yet, so no scan run has used ``6_final``. ``SCAN_STAGE=final`` or the default,
once every level has its ``6_final.odb``, takes the routed netlists, with their clock trees and hold
buffers. The four-state simulation has not run on the top's netlist, which would need both partitions'
netlists beside it, nor on a placed or routed netlist.
