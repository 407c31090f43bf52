============================
KITE-ZC integration notes
============================

KITE-ZC is the depth-stencil line cache of one render backend, a hard block in ASAP7 that runs at 1.06 GHz. The
GPU places it 12 times. The block is the top level ``kite_zc`` with four ZS slices (``kite_zs``, instances
``u_zs0`` to ``u_zs3``) and one fill/evict partition (``kite_fe``, instance ``u_fe``), each hardened on its own.
These notes tell you what you need to place the block in the chip, connect it, time it and bring it up. The ports
and registers are specified in the KITE-ZC interface, and the construction of the block in the KITE-ZC
specification.

The outline is rectangular, about 1.6:1 (KITE-ZC requirements, section 3). Its exact size is in the LEF of the
hand-off set, and the current figure is in the README's table. The pin edges, pin order, layers and supply plan
below do not depend on it.

Hand-off views
==============

Each level is handed off in two revisions, one folder per revision and level. The base revision is the first
stepping and revision B (``revb``) the next stepping (see Revisions). ``make handoff-LEVEL`` writes one set from a
level's final database (``mk/revision.mk``)::

    make handoff-kite_zc HANDOFF_VARIANT=<variant> HANDOFF_SIGNOFF=build/signoff/<run>

``HANDOFF_VARIANT`` names the variant of the level's layout. The variant ``revb`` goes to
``build/handoff/revb/LEVEL`` and any other variant (the base layout and its repair rounds) to
``build/handoff/base/LEVEL``. ``HANDOFF_SIGNOFF`` names the sign-off run whose parasitics are handed off. The
target refuses a run that did not read the same database (``flow/handoff_spef.py``). Without it, the SPEF files
come from an extraction with the kit's one set of rules, which is the same at every corner.

With ``LEVEL`` one of ``kite_zs``, ``kite_fe`` and ``kite_zc``, each folder holds these files:

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - File
     - Contents
     - Written by
   * - ``LEVEL.gds``
     - Layout of the level (the variant's ``6_final.gds``). The top's holds its partitions' GDS of the same
       revision.
     - ``mk/revision.mk``
   * - ``LEVEL.lef``
     - Abstract: outline, signal and supply pins, obstructions on the occupied layers.
     - ``flow/lib/abstract.tcl``
   * - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing models at SS (0.63 V, 100 C), TT and FF.
     - ``flow/lib/abstract.tcl``
   * - ``LEVEL_slow.spread``, ``LEVEL_typ.spread``, ``LEVEL_fast.spread``
     - For each output port, the spread from early to late clock-to-output in ps, which the timing model hides
       from hold (see Clocks).
     - ``flow/lib/abstract.tcl``
   * - ``LEVEL.v``
     - Gate-level netlist (the variant's ``6_final.v``).
     - ``mk/revision.mk``
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - Parasitics at each corner: the sign-off run's, or the extraction described above.
     - ``flow/handoff_spef.py`` or ``flow/lib/handoff.tcl``
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode, resolved on the routed level: port delays in ps from the registers' mean clock
       arrival, clocks propagated.
     - ``flow/lib/handoff.tcl``
   * - ``SHA256SUMS``
     - Checksum of every file in the folder.
     - ``mk/revision.mk``

So the six folders are ``build/handoff/base/kite_zs``, ``build/handoff/base/kite_fe``,
``build/handoff/base/kite_zc``, ``build/handoff/revb/kite_zs``, ``build/handoff/revb/kite_fe`` and
``build/handoff/revb/kite_zc``.

To place the block you need only the ``kite_zc`` set. Its GDS, LEF and Liberty cover the whole block. Its netlist
and SPEF hold the top level alone, with each partition as one instance, so for a flat netlist or flat parasitics
you also read ``kite_zs.v`` and ``kite_fe.v`` and their SPEF files from the sets of the same revision. The
timing models are written with the ``func`` constraints of their revision and without input drivers. The top's
models time the partitions on their own views of the same revision.

The kit's register files have no layout, so every GDS holds each register file as an empty cell
(``GDS_ALLOW_EMPTY`` in ``flow/common.mk``). They also have a typical timing view only, and the partitions time
them with a 10% derate (``constraints/kite_zs_func.sdc``, ``constraints/kite_fe_func.sdc``). Figures that rest on
those views, including the macro arcs inside the Liberty models, are estimates.

Revisions
=========

The base revision is signed off with the margins of the KITE-ZC requirements, section 3. The next stepping
adopts the foundry's revised margins (requirements, section 6), and revision B carries them. Everything not in
this table is the same in both revisions: setup uncertainty, derates, port budgets, timing exceptions, limits
and targets.

===========================  ==========================================  ==========================================
Item                         Base revision (first stepping)              Revision B, ``revb`` (next stepping)
===========================  ==========================================  ==========================================
Hold uncertainty             5 ps, at SS and FF                          10 ps on every clock, at SS and FF
Max transition               150 ps                                      110 ps on every net
Constraints                  ``constraints/LEVEL_func.sdc``,             ``constraints/LEVEL_revb_func.sdc``,
                             ``constraints/LEVEL_shift.sdc``             ``constraints/LEVEL_revb_shift.sdc``, each
                                                                         the base file and the two changes above
Layout                       The flow's routed database and its repair   A script stage (``flow/lib/eco.tcl``) on
                             rounds under the base margins (variants     the signed-off base database
                             ``eco`` and ``eco2``, ``mk/eco.mk``)
Sign-off configuration       ``signoff/LEVEL.toml``                      ``signoff/LEVEL_revb.toml``, with the same
                                                                         locked limits
Hand-off folder              ``build/handoff/base/LEVEL``                ``build/handoff/revb/LEVEL``
===========================  ==========================================  ==========================================

The revision repairs hold to the 10 ps margin and every net to the 110 ps limit on each level's routed base
database, with ``make revb-LEVEL REVB_FROM=<base variant>`` (``mk/revision.mk``), partitions first. The top's
revision is timed on its partitions' revision views and holds their revision GDS. ``flow/lib/eco.tcl`` keeps every
register, macro, clock-tree cell and clock net as it is (``dont_touch``), adds only hold buffers and repeaters,
resizes other cells within their function, and stops before routing when more than 3% of the cells would be added or
resized or more than 1% moved. Each level's ``signoff/LEVEL_revb.toml`` starts its frozen check from the base
database and keeps its logic, clock tree, pins, pin order and outline. It also holds the revision to 3% of cells
added or resized, 1% moved and no loss of setup slack against the base revision, and proves the netlist
equivalent to the frozen RTL.

For you this means:

* The LEF of both revisions has the same outline, pins and pin order, so the chip floorplan takes either.
* GDS, netlist, Liberty, SPEF and SDC differ, so swap the whole set.
* Drive every input of a revision B block within 110 ps, and of a base block within 150 ps. The Liberty models
  time their input setup arcs at the revision's max transition (``flow/lib/abstract.tcl``).
* Time the chip's paths to and from a revision B block with 10 ps hold uncertainty.

Pins
====

Every signal pin of a level lies on the edge that ``flow/LEVEL/pins.tcl`` plans for it, and
``flow/check_place.py`` (``PIN_SIDES``) holds every placed level to the same edges. No pin is above the level's top
routing layer, M6 in the partitions and M7 at the top. Along each edge the pins are spread evenly over their span,
at a whole number of track pitches, in the order given below, and bus bits go in index order
(``kite_pins_on_edge`` in ``flow/lib/floorplan.tcl``). On a north or south edge the first pin is at the west end,
and on a west or east edge at the south end. The exact positions are in the LEF.

Top level, ``kite_zc``
----------------------

=====  =====  ====================================================================================================
Edge   Layer  Pins, in order
=====  =====  ====================================================================================================
North  M5     Raster pipes and pass masks in pipe order. The edge is split into four equal quarters, pipe 0 at the
              west end. Each quarter holds ``rp<i>_*`` and then ``pm<i>_*`` of its pipe.
South  M5     AXI4 master, channels AW, W, B, AR and R from west to east, over the width of the fill/evict
              partition, which stands above the middle of the edge.
West   M4     From the strip's south edge to the die's north edge: ``apb_*``, ``pclk``, ``presetn``, ``clk``,
              ``rst_n``, ``scan_en``, ``scan_in[23:0]`` and ``scan_out[23:0]``. The pins stay beside the strip
              because the slices below it take M1 to M6.
East   --     None.
=====  =====  ====================================================================================================

The top moves its M4 and M5 tracks onto the partitions' pins (``flow/kite_zc/make_tracks.tcl``): M5 at a 48 nm
pitch from x = 36 nm and M4 at a 48 nm pitch from y = 30 nm. Signal routing inside the block uses M1 to M7, and
M8 and above belong to the chip over the whole block (``signoff/kite_zc.limits.toml``).

ZS slice, ``kite_zs``
---------------------

=====  =====  ====================================================================================================
Edge   Layer  Pins, in order
=====  =====  ====================================================================================================
North  M5     From the west end over lane group A: ``cfg_*``, ``fl_*``, ``rst_n``, ``clk``, ``scan_en``,
              ``scan_in[3:0]``, ``scan_out[3:0]``. Over the FIFO and tag column: ``in_valid``, ``in_pipe``,
              ``in_qp`` and ``in_credit``. Over lane group B to the east end: ``res_*``.
East   M4     Links to the fill/evict partition, from north to south: ``fr_*``, ``ev_*``, ``fd_*``.
South  --     None.
West   --     None.
=====  =====  ====================================================================================================

``u_zs1`` and ``u_zs3`` are mirrored (MY) in the top, so their link edge faces west, onto ``u_fe``, with the same
order from north to south.

Fill/evict partition, ``kite_fe``
---------------------------------

=====  =====  ====================================================================================================
Edge   Layer  Pins, in order
=====  =====  ====================================================================================================
West   M4     ``s2_*`` over the height of the south slice row and ``s0_*`` over the north row, each in the
              slice's own order, so that every pin faces its slice pin across the channel.
East   M4     ``s3_*`` over the south row and ``s1_*`` over the north row, in the same way.
South  M5     AXI4 master, channels AW, W, B, AR and R from west to east, straight down to the die's pins.
North  M5     ``cfg_*``, ``fl_*``, ``rst_n``, ``clk``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``, from
              the top's strip.
=====  =====  ====================================================================================================

The fill/evict partition carries 58 fewer AXI4 pins than the die edge. The burst length, size and type and the
write strobes are constant, and the top drives them (``signoff/kite_zc.toml``).

Pin counts
----------

The table below is generated by ``python3 flow/pin_table.py`` from the RTL port lists (``rtl/zc/kite_zc.sv``,
``rtl/zs/kite_zs.sv``, ``rtl/fe/kite_fe.sv``, with the widths of ``rtl/pkg/kite_pkg.sv``), the pin sides of
``flow/check_place.py`` and the layers of ``flow/LEVEL/pins.tcl``. The script fails when the two flow files name
different edges. Run it again after any port change and paste its output in place of the table. Ports are listed
in RTL order, and the order along each edge is given above.

.. generated by python3 flow/pin_table.py; do not edit

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 8 64

   * - Level
     - Edge
     - Layer
     - Pins
     - Ports and their pins
   * - ``kite_zs``
     - north
     - M5
     - 329
     - ``clk`` 1, ``rst_n`` 1, ``in_*`` 251, ``res_*`` 20, ``cfg_*`` 43, ``fl_*`` 4, ``scan_*`` 9
   * -
     - south
     - --
     - 0
     - none
   * -
     - west
     - --
     - 0
     - none
   * -
     - east
     - M4
     - 591
     - ``fr_*`` 65, ``ev_*`` 260, ``fd_*`` 266
   * -
     - all edges
     -
     - 920
     -
   * - ``kite_fe``
     - north
     - M5
     - 57
     - ``clk`` 1, ``rst_n`` 1, ``cfg_*`` 43, ``fl_*`` 3, ``scan_*`` 9
   * -
     - south
     - M5
     - 628
     - ``m_axi_aw*`` 47, ``m_axi_w*`` 259, ``m_axi_b*`` 9, ``m_axi_ar*`` 47, ``m_axi_r*`` 266
   * -
     - west
     - M4
     - 1,182
     - ``s0_*`` 591, ``s2_*`` 591
   * -
     - east
     - M4
     - 1,182
     - ``s1_*`` 591, ``s3_*`` 591
   * -
     - all edges
     -
     - 3,049
     -
   * - ``kite_zc``
     - north
     - M5
     - 1,068
     - ``rp0_*`` 249, ``pm0_*`` 18, ``rp1_*`` 249, ``pm1_*`` 18, ``rp2_*`` 249, ``pm2_*`` 18, ``rp3_*`` 249, ``pm3_*`` 18
   * -
     - south
     - M5
     - 686
     - ``m_axi_aw*`` 60, ``m_axi_w*`` 291, ``m_axi_b*`` 9, ``m_axi_ar*`` 60, ``m_axi_r*`` 266
   * -
     - west
     - M4
     - 134
     - ``clk`` 1, ``rst_n`` 1, ``pclk`` 1, ``presetn`` 1, ``apb_*`` 81, ``scan_*`` 49
   * -
     - east
     - --
     - 0
     - none
   * -
     - all edges
     -
     - 1,888
     -

.. end of generated table

Supply and IR drop
==================

The block has one supply net, VDD, and one ground net, VSS. Their pins are the top level's M7 straps, which run
the full height of the block. The chip's M8 grid must feed them as assumed in the block's IR analysis:

=======================  ==================================================================  ========================
Item                     Value                                                               Set in
=======================  ==================================================================  ========================
M7 supply pins           Vertical straps 0.544 um wide, VDD every 10.8 um, VSS halfway       ``flow/power.mk``,
                         between                                                             ``flow/kite_zc/pdn.tcl``
First M7 straps          VDD centred 3.348 um from the die's west edge, VSS 8.748 um         ``mk/signoff.mk``
Assumed M8 feed          Horizontal straps, 40 um pitch for each net. VSS at 5 um from       ``flow/power.mk``
                         the block's south edge and every 40 um above, VDD at 25 um and
                         every 40 um above.
Vias                     M8 to every M7 strap of the same net that it crosses
=======================  ==================================================================  ========================

The top's IR analysis is fed only at the crossings of those M8 straps with the M7 supply pins
(``signoff/kite_zc.power.toml``, generated by ``flow/power_sources.py``), not along the whole pins. A different M8
pitch or offset needs a new IR analysis of the block.

The static drop limit is 3% of the supply per rail, 18.9 mV at 0.63 V (requirements, section 3). The drops of the
levels add, so the limit is shared between them (KITE-ZC specification, section Power grid and IR drop):

=============================  ===============  ==================================================================
Level                          Share            Fed at
=============================  ===============  ==================================================================
Each partition                 1.0% (6.3 mV)    Crossings of the top's M7 straps with the partition's M6 straps
                                                (``signoff/kite_zs.power.toml``, ``signoff/kite_fe.power.toml``)
Top level grid                 2.0% (12.6 mV)   Crossings of the assumed M8 straps with the M7 supply pins
=============================  ===============  ==================================================================

The limits stand in ``signoff/LEVEL.limits.toml`` (``ir_drop_pct``). The top's analysis ends at the partitions'
pins, so the two drops add without overlap. The drop in the chip's M8 and M9 grid and in the package comes on top
of the block's 3%.

Each partition has its supply pins on its M6 straps (``flow/lib/partition_pdn.tcl``). Every partition, mirrored or
not, sees the centre of the first M7 VDD strap 2.268 um from its own west edge, and the top's floorplan stops with
an error otherwise (``flow/kite_zc/post_pdn.tcl``), so each copy is fed at the points that its own analysis
assumes.

Sign-off's IR run of the top draws each partition's whole current at one node (runs/floorplan_56.rst, section
The top's IR voltage file). ``make ir-strap-share`` runs ``flow/ir_strap_share.py``, which spreads each
partition's current over its area and solves the drop along every M7 strap between its M8 feeds, plus the drop in
the M6 to M7 cuts, against the top's 2.0%. Its inputs are in ``mk/signoff.mk``.

The macro powers of the analysis are 1.5 mW per ``fakeregfile_128x64``, 1.0 mW per ``fakeregfile_64x64`` and 0.6
mW per ``fakeregfile_32x46``, 80.8 mW for the block's 68 macros (KITE-ZC specification, section Power grid and IR
drop). The cells' power comes from the power analysis on the bench's workload activity.

Clocks
======

=========  ======================  ==============  ================================================================
Clock      ``func``                ``shift``       Notes
=========  ======================  ==============  ================================================================
``clk``    0.943 ns (1.06 GHz)     5 ns (200 MHz)  Core clock. Every port except APB and scan chain 23 is timed
                                                   to it, and scan chains 0 to 22 shift on it.
``pclk``   10 ns (100 MHz)         5 ns (200 MHz)  APB clock, asynchronous to ``clk``. It clocks the APB side and
                                                   scan chain 23, in the top level only.
=========  ======================  ==============  ================================================================

The periods are in ``design.json`` and the constraints. Setup uncertainty is 30 ps, and hold uncertainty is 5 ps
in the base revision and 10 ps in revision B, at SS and FF. The derates are 5% early and late. Both clocks enter on
the west edge. The top level's tree drives each partition's ``clk`` pin and the strip's flops and is balanced
against each partition's insertion delay (KITE-ZC specification, section Clock tree).

The Liberty models hold the block's clock insertion delay and leave out the source latency, which the chip adds.
Each model keeps one clock-to-output table per output pin, from the late arrival. The early arrival is lower by
the figure in ``LEVEL_<corner>.spread`` of the hand-off set, so subtract that spread from the model's
clock-to-output when you time hold on the block's outputs (runs/flat_timing_gap.rst).

No phase relation between ``clk`` and ``pclk`` is needed, but while ``clk`` runs its period must be at most a
quarter of the ``pclk`` period. Every crossing passes a four-phase handshake through two-stage synchronizers. The
SDC bounds each crossing path by one core period (0.943 ns) without clock latency and sets no hold check on it, and
it uses no clock groups.

Resets
======

``rst_n`` is the core reset and ``presetn`` the APB reset. Both are active low and asserted asynchronously, and the
block synchronizes their release in its own domain (``kite_reset_sync``), so you can release them at any time and in
any order. The SDC bounds the wire from each reset pin to its synchronizer by one core period and sets no hold
check on it. The top drives each partition's ``rst_n`` from a register after its synchronizer, so the partitions
see a synchronous reset (``design.json`` and ``designs/*.json``).

Bring the block out of reset in this order:

1. Run both clocks. Assert both ``rst_n`` and ``presetn`` at power-up and hold each low for at least 4
   ``pclk`` cycles (40 ns at 100 MHz).
2. Release them in any order. ``rp<i>_ready``, ``pm<i>_valid`` and every AXI valid and ready output are low from
   the moment ``rst_n`` is asserted.
3. After ``rst_n`` rises, each slice invalidates its tags, which takes about 40 cycles and at most 64 ``clk``
   cycles. Until every slice is done, the outputs of step 2 stay low. STATUS.READY then rises. A quad pair offered
   from the first cycle after ``rst_n`` rises is taken when ``rp<i>_ready`` rises.
4. APB accesses may start as soon as ``presetn`` is high. An access that starts during a core reset completes with
   ``pslverr``, and one that starts within 3 ``pclk`` cycles after ``rst_n`` rises either completes normally or
   completes with ``pslverr`` and no effect. Later accesses complete normally, and you can write the registers while
   the slices invalidate their tags. An access that starts within 3 ``pclk`` cycles after ``presetn`` rises while
   ``rst_n`` is low takes wait states, and if ``rst_n`` rises before it completes, it completes either normally or
   with ``pslverr``, and a write may take effect in either case.

``rst_n`` is also ARESETn of the AXI4 interface. A core reset abandons every AXI4 transaction in flight, so the
interconnect port that serves KITE-ZC must be reset together with it, as the AXI protocol requires. A core reset also
loses every dirty line and every quad pair without a returned pass mask, and returns every read-write register to 0.
Flush the block first if the L2 must keep its updates.

``presetn`` alone resets only the APB side. The registers keep their values and raster and AXI4 traffic go on, so
you can reset the APB bus without disturbing rendering. While the APB side is in reset, ``pready`` and ``pslverr``
are low. A write in progress when ``presetn`` is asserted may or may not take effect. An access that starts in the
first cycle after ``presetn`` rises completes normally, after more wait states than usual. The full behaviour of
both resets is in the KITE-ZC interface, section Resets.

Port budgets
============

Input and output delays are the time outside the block, counted from the mean clock arrival at the port's
registers (``at_mean_arrival``), so they hold after the clock tree is built. Every minimum delay is 0. The figures
come from ``constraints/*.sdc`` and stand again in each level's sign-off configuration (``signoff/*.toml``).

Top level, ``kite_zc``:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Ports
     - ``func``
     - ``shift``
     - Clock
   * - ``rp<i>_valid``, ``rp<i>_qp`` and ``pm<i>_ready`` (in), ``rp<i>_ready``, ``pm<i>_valid``, ``pm<i>_mask`` and
       ``pm<i>_qid`` (out)
     - 380 ps
     - 2 ns
     - ``clk``
   * - ``m_axi_*``, in and out
     - 500 ps
     - 2 ns
     - ``clk``
   * - ``apb_*``, in and out
     - 4 ns
     - 2 ns
     - ``pclk``
   * - ``scan_en``, ``scan_in[22:0]``, ``scan_out[22:0]``
     - 380 ps
     - 2 ns
     - ``clk``
   * - ``scan_in[23]``, ``scan_out[23]``
     - 380 ps
     - 2 ns
     - ``pclk``
   * - ``rst_n``, ``presetn``: the wire to the reset synchronizer, without clock latency
     - at most 0.943 ns
     - at most 0.943 ns
     - none

Every output is loaded with 5 fF and every AXI4 output with 10 fF, and every input is driven by a
``BUFx4_ASAP7_75t_R``. In ``func`` a scan input has no setup check, because a scan flop captures it only with
``scan_en`` high, and neither has ``scan_out``. The ``shift`` mode times both. The max transition is 150 ps in the
base revision and 110 ps in revision B.

Partitions, ``kite_zs`` and ``kite_fe``: every data port has 660 ps outside in ``func`` and 2 ns in ``shift``. Each
side of a partition boundary keeps at most 30% of the period (283 ps), so the top's wire between two partitions gets
943 - 283 - 283 - 30 = 347 ps (KITE-ZC specification, section Port budgets). Outputs are loaded with 5 fF, and the
fill/evict partition's AXI4 outputs with 10 fF.

Scan
====

The block is full scan with 24 chains. Each slice and the fill/evict partition has 4 chains, and the top level 4.
The KITE-ZC interface, section Scan, lists which ``scan_in`` and ``scan_out`` bits serve which partition. No chain
mixes ``clk`` and ``pclk`` flops. Chain 23 holds the top's ``pclk`` flops and shifts on ``pclk``, and the other
chains shift on ``clk``. During shift, drive both clocks at 5 ns and hold ``scan_en`` high and ``rst_n`` and
``presetn`` high (inactive). In functional operation ``scan_en`` must be low, and ``scan_out`` then toggles with the
last flop of each chain.

The 68 register file macros are not on the chains, and KITE-ZC has no memory self-test. Their test must come from
the chip's memory test strategy, or from functional patterns through the raster and AXI4 ports.

AXI4 attributes
===============

KITE-ZC issues only 2-beat INCR bursts of 32-byte beats, aligned to 64 bytes, with every write strobe set. It never
issues exclusive, narrow, wrapping or unaligned bursts. It uses 32 read IDs and 32 write IDs, one per outstanding
line, and accepts read data interleaved and out of order across IDs. Its write data may arrive at the interconnect
ahead of the write address, as AXI4 allows. ``rready`` and ``bready`` are high whenever STATUS.READY is set.

The signals that the block leaves out take these values at the interconnect:

============  ==============================================================================================
Signal        Value
============  ==============================================================================================
AxLOCK        0, normal access.
AxCACHE       0b0000 by default. Any value may be used that keeps the rule below.
AxPROT        AXI4 gives no default. Tie it to the value that the GPU uses for its data accesses.
AxQOS         0, no QoS scheme.
AxREGION      0.
User          None.
============  ==============================================================================================

Besides the per-ID ordering of AXI4, KITE-ZC relies on one property of the path to L2. A read issued after a write's
B response must return the data of that write. The block uses it when a line that it has just evicted misses again.

Pass masks and ``qid``
======================

The pass mask of a quad pair taken on ``rp<i>`` always leaves on ``pm<i>``, with the quad pair's ``qid`` (bits 246:239
of ``rp<i>_qp``) on ``pm<i>_qid``. The block does not interpret ``qid``. Masks of one pipe return in order for each
tile, and masks of different tiles may return in any order, so ``qid`` is what tells them apart.

A pipe must not send a quad pair while an earlier quad pair of that pipe with the same ``qid`` has not returned its
pass mask. The block does not limit the quad pairs in flight, and its queues can hold more than 256 quad pairs of
one pipe when fills are slow. So a pipe that numbers its quad pairs in rotation must hold each quad pair until the
pass mask of the one 256 places before it has been taken (KITE-ZC interface, section Ordering).

Programming
===========

Bring the block up and use it in this order:

1. Release the resets and poll STATUS until READY is 1. Every read-write register is then 0, which sets every depth
   function to NEVER, so pass masks are 0 until you program a test-state set.
2. Write SURF_BASE_LO, SURF_BASE_HI and SURF_PITCH for each surface in use. Bases are aligned to 64 bytes.
3. Write DEPTH_CTRL, STENCIL_FRONT and STENCIL_BACK for each test-state set in use.
4. Send quad pairs. Each one names its surface and test-state set.
5. To change a surface, stop sending its quad pairs, write 0x3 to FLUSH to clear DONE and start a flush, and poll
   FLUSH until DONE is 1. Then write the surface registers and resume.
6. To change a test-state set, wait until the pass masks of every quad pair that uses it have returned, or switch
   the pipes to another set meanwhile.
7. Before another agent reads a surface from L2, and before a planned core reset, flush.
8. Read AXI_ERR after each frame, and clear it by writing 1 to the bits that are set.

Things you must not do
======================

* Change a test-state set while quad pairs that use it are in flight. Each such quad pair then sees the old or the
  new value of each register.
* Change a surface register while lines of that surface are cached. Flush first.
* Program surfaces so that two keys in use map to one L2 address. The ordering rules hold per key, not per address.
* Let another agent write a surface's L2 lines while KITE-ZC may cache them, or read them before a flush. The block
  takes part in no coherence protocol.
* Send a quad pair whose ``qid`` is still in flight on the same pipe.
* Reset ``rst_n`` without the interconnect port that serves the block, or the port without ``rst_n``.
* Drive ``scan_en`` high in functional operation.
* Stop ``clk`` while an APB access is pending. The access completes only when the ``clk`` side answers, unless the
  core is in reset.
* Hold ``pm<i>_ready`` low during a flush. The flush cannot end while masks are backed up into the slices.

Open items
==========

Only the slice is signed off, in its variant ``eco7``. The state of each level, with its figures and the runs that
made them, is in the README's Status section, and every check that still fails stands on its own row of
``signoff/pending`` with its figure and cause. These items bear on integration:

* Layout. The routed layouts have a die of 449.496 x 272.430 um, slices of 167.022 x 97.740 um and a fill/evict
  partition of 99.252 x 205.200 um. The fill/evict partition and the top are not signed off. The top's layout has
  two supply shorts in LVS, on the wires of three repeaters that its ECO round placed at the upper slices' north
  edge. The ECO rounds still to run change cells and wires inside the outlines, not the outlines or the pins.
* Timing. The fill/evict partition misses setup at ``m_axi_arready`` and hold at ``m_axi_rdata`` by a few
  picoseconds. The top misses setup at the AXI inputs and on the crossbar into ``u_zs2``, hold at ``rp0_qp``, and
  the transition limit on the configuration bus to the lower slices. Flat timing of the assembled block reads the
  routed layouts with one joined SPEF (``make -f mk/flow.mk flat-timing``) and does not yet pass.
* IR drop. Sign-off reads each partition's register files at the requirements' power (the locked macro figures
  on a register-file Liberty without power of its own, built by ``make regfile-libs``). The signed-off slice
  reads 0.65% (VDD) and 0.63% (VSS) against its 1.0% share, and the fill/evict partition's ``eco2`` 0.72% and
  0.57%; the ECO stage moves the register files' clock buffers next to their rails' supply feeds where a row ends
  at a macro. Sign-off's IR run of the top draws each partition's current at one node (runs/floorplan_56.rst),
  and the project's own ``make ir-strap-share``, which spreads it over the partition, stands in for the top's
  share (pending row ``kite_zc:ir``). The top grid's VSS along the south edge is fed from one end only, since the
  first assumed M8 VSS strap is 40 um above that edge. The fix may change the assumed M8 offsets, and these notes
  will then follow ``flow/power.mk``. DR-11 and DR-18 of the review stay open on the IR figures.
* Cell counts. Every level is above its cell estimate, with storage and timing copies, not padding
  (runs/cell_counts.rst).
* Verification. The surviving mutants need better tests, or a proof that each is equivalent.
* Revision B. The slice's revision is made from its signed-off ``eco7`` and misses hold by 1.7 ps at one endpoint
  and the 110 ps transition limit at 36 pins; its one-page note is the ECO note of kite_zs, revision B. The
  revisions of the fill/evict partition and the top are not made, since neither base is signed off, and their
  notes are not written.
* Hand-off and release. ``make handoff-LEVEL`` writes one set at a time, and one target that writes all six sets
  does not exist yet. The slice's base set is built from its signed-off ``eco7``. Release 1.0, a clean-checkout
  ``make signoff`` of both revisions at every level with ``signoff run --release``, is not recorded.
* Flow. ``mk/flow.mk`` and each level's configuration are inputs of the floorplan stage, so a change to either
  runs the level again from its floorplan, and the top's flow stages follow the partitions' view files by date.
