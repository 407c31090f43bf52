===================
KITE-ZC interface
===================

KITE-ZC is the depth-stencil line cache of one render backend. Four raster pipes send quad pairs, the cache tests
each pixel's depth and stencil against the stored surface, and an 8-bit pass mask goes back to the blend unit of the
same pipe. Lines move to and from the L2 over one AXI4 master. This document gives everything that can be seen at
the ports and registers, so that you can verify the block from it alone. The partition links at the end are the
contract between the top level and its partitions.

Clocks and resets
=================

=============  ======================================================================================
Signal         Description
=============  ======================================================================================
``clk``        Core clock, 0.943 ns (1.06 GHz). Every port apart from the APB ports, the two resets,
               ``scan_in[23]`` and ``scan_out[23]`` is timed to its rising edge.
``pclk``       APB clock, 10 ns (100 MHz), asynchronous to ``clk``. While ``clk`` runs, its period must be at most
               a quarter of the ``pclk`` period. The APB ports are timed to the rising edge of ``pclk``, and so
               are ``scan_in[23]`` and ``scan_out[23]``, since chain 23 holds the APB side's flops.
``rst_n``      Core reset, active low, asynchronous assertion. Also the AXI interface reset (ARESETn).
``presetn``    APB reset, active low, asynchronous assertion.
=============  ======================================================================================

Both resets must be asserted at power-up. Hold each one low for at least 4 ``pclk`` cycles (40 ns at 100 MHz) with
both clocks running, because the logic behind them is reset on clock edges and each domain sees the other's reset
through a synchronizer. Release is synchronized inside the block, so you can release either reset at any time.

Top-level ports
===============

Raster pipes and pass masks
---------------------------

For each pipe ``i`` from 0 to 3:

=====================  =====  ======  =========================================================================
Port                   Dir    Width   Description
=====================  =====  ======  =========================================================================
``rp<i>_valid``        in     1       Quad pair valid.
``rp<i>_ready``        out    1       Quad pair taken on a rising edge with valid and ready both high.
``rp<i>_qp``           in     247     Quad pair (see Quad pair).
``pm<i>_valid``        out    1       Pass mask valid.
``pm<i>_ready``        in     1       Pass mask taken on a rising edge with valid and ready both high.
``pm<i>_mask``         out    8       Pass mask, bit ``p`` for pixel ``p`` of the quad pair.
``pm<i>_qid``          out    8       The ``qid`` of the quad pair that the mask belongs to.
=====================  =====  ======  =========================================================================

The pass mask of a quad pair taken on ``rp<i>`` always leaves on ``pm<i>``. ``rp<i>_ready`` comes from a register and
does not depend on ``rp<i>_valid``. Once a pipe raises ``rp<i>_valid``, it must keep it high and keep ``rp<i>_qp``
unchanged until the quad pair is taken. In the same way, once ``pm<i>_valid`` is high it stays high, with mask and
``qid`` unchanged, until the mask is taken. The only exception is a core reset, which lowers it at once.

AXI4 master
-----------

All AXI4 ports carry the prefix ``m_axi_``. The data bus is 256 bits and the address 40 bits.

=========  ==========================================================================================
Channel    Ports
=========  ==========================================================================================
AW         ``awvalid``, ``awready``, ``awid[4:0]``, ``awaddr[39:0]``, ``awlen[7:0]``, ``awsize[2:0]``,
           ``awburst[1:0]``
W          ``wvalid``, ``wready``, ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``
B          ``bvalid``, ``bready``, ``bid[4:0]``, ``bresp[1:0]``
AR         ``arvalid``, ``arready``, ``arid[4:0]``, ``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``,
           ``arburst[1:0]``
R          ``rvalid``, ``rready``, ``rid[4:0]``, ``rdata[255:0]``, ``rresp[1:0]``, ``rlast``
=========  ==========================================================================================

AXI4 signals that are not listed (lock, cache, protection, QoS, region and user) have no port. The interconnect gives
them their default values. What the block issues on these ports is described in AXI4 transactions.

APB slave
---------

The APB slave follows APB3 and is clocked by ``pclk``. All its ports carry the prefix ``apb_``.

=============  =====  =====  =========================================================================
Port           Dir    Width  Description
=============  =====  =====  =========================================================================
``psel``       in     1      Slave select.
``penable``    in     1      Access phase.
``pwrite``     in     1      Write when high.
``paddr``      in     12     Byte address. Bits 1:0 must be 0.
``pwdata``     in     32     Write data.
``prdata``     out    32     Read data, valid in the cycle in which ``pready`` is high.
``pready``     out    1      Ends the access phase.
``pslverr``    out    1      Error, valid in the cycle in which ``pready`` is high.
=============  =====  =====  =========================================================================

Scan
----

=================  =====  =====  =====================================================================
Port               Dir    Width  Description
=================  =====  =====  =====================================================================
``scan_en``        in     1      Shift enable. It must be low in functional operation.
``scan_in``        in     24     Scan chain inputs.
``scan_out``       out    24     Scan chain outputs. They toggle in functional operation.
=================  =====  =====  =====================================================================

=============  =================================
Bits           Chains
=============  =================================
3:0            slice 0 (``u_zs0``)
7:4            slice 1 (``u_zs1``)
11:8           slice 2 (``u_zs2``)
15:12          slice 3 (``u_zs3``)
19:16          fill/evict unit (``u_fe``)
22:20          top level
23             top level, shifts on ``pclk``
=============  =================================

Quad pair
=========

A quad pair is the upper or lower half (2 rows of 4 pixels) of one 4x4 screen tile. Pixel ``p`` (0 to 7) is at row
``p / 4`` and column ``p % 4`` of that half. The upper half (``half`` = 0) holds tile rows 0 and 1.

==============  =========  ==============================================================================
Field           Bits       Description
==============  =========  ==============================================================================
``depth[p]``    191:0      24-bit unsigned depth of pixel ``p`` at bits ``24p+23:24p``.
``coverage``    199:192    Bit ``p`` set when pixel ``p`` is covered. Uncovered pixels are not tested.
``sref``        207:200    Stencil reference.
``face``        208        0 front-facing, 1 back-facing. Selects the stencil state of that face.
``sset``        210:209    Test-state set (0 to 3) used for this quad pair.
``surf``        213:211    Surface (0 to 7).
``tile_x``      225:214    Tile column.
``tile_y``      237:226    Tile row.
``half``        238        0 upper half (rows 0 and 1), 1 lower half (rows 2 and 3).
``qid``         246:239    Returned with the pass mask. The block does not interpret it.
==============  =========  ==============================================================================

Line addressing
===============

A line holds one 4x4 tile packed D24S8, which is 16 pixels of 32 bits or 64 bytes. Bytes 0 to 31 are the upper half
and bytes 32 to 63 the lower half. In a half, pixel ``p`` takes bits ``32p+31:32p``, with the depth in the low 24 bits
and the stencil in the high 8 bits. Bytes are little-endian, so bit ``b`` of a half is bit ``b % 8`` of byte
``b / 8``.

The line key is ``{surf, tile_y, tile_x}`` (27 bits). The slice, set and tag are:

==========  =====================================================
Item        Definition
==========  =====================================================
slice       ``tile_x[1:0] ^ tile_y[1:0]``
set         ``{tile_y[3:2], tile_x[4:2]}``
tag         ``{surf, tile_y[11:4], tile_x[11:5], tile_y[1:0]}``
==========  =====================================================

The line's L2 byte address is ``SURF_BASE[surf] + (tile_y * SURF_PITCH[surf] + tile_x) * 64``, modulo 2^40. Each
slice has 32 sets of 4 ways, so it caches 128 lines. A miss takes an invalid way when its set has one. Otherwise
which way it replaces is not specified, and a bench must not depend on it.

Pixel processing
================

Each covered pixel of a quad pair is tested against the stored line, using test-state set ``sset`` and the stencil
state of face ``face``:

1. Stencil test. When stencil is enabled it passes if ``(sref & read_mask) FUNC (stored_stencil & read_mask)``.
   When stencil is disabled it always passes.
2. Depth test. It passes if ``depth FUNC stored_depth``, both unsigned 24-bit.
3. The pass-mask bit is set when the pixel is covered and both tests pass.
4. With stencil enabled, the stencil operation is ``fail_op`` when the stencil test fails, ``zfail_op`` when the
   stencil test passes and the depth test fails, and ``zpass_op`` when both pass. The new stencil is
   ``(stored & ~write_mask) | (result & write_mask)``.
5. The depth is replaced by the quad pair's depth when both tests pass and depth write is enabled.

Uncovered pixels keep their stored values and have a pass-mask bit of 0. A quad pair with no covered pixel is
processed like any other, so it can cause a fill, and it returns a mask of 0.

=====  ============  ======================================
Code   Function      Passes when ``a FUNC b``
=====  ============  ======================================
0      NEVER         never
1      LESS          a < b
2      EQUAL         a = b
3      LEQUAL        a <= b
4      GREATER       a > b
5      NOTEQUAL      a != b
6      GEQUAL        a >= b
7      ALWAYS        always
=====  ============  ======================================

=====  ============  ==========================================
Code   Operation     Result
=====  ============  ==========================================
0      KEEP          stored value
1      ZERO          0
2      REPLACE       ``sref``
3      INCR_SAT      stored + 1, at most 255
4      DECR_SAT      stored - 1, at least 0
5      INVERT        ~stored
6      INCR_WRAP     stored + 1 modulo 256
7      DECR_WRAP     stored - 1 modulo 256
=====  ============  ==========================================

A cached line is written back to L2 only when it is dirty. It becomes dirty when a quad pair that may write it is
looked up, before the tests run. A quad pair may write its line when at least one pixel is covered and either depth
write is enabled, or stencil is enabled with a nonzero ``write_mask`` for its face and at least one of that face's
three operations is not KEEP. A dirty line is therefore written back even when the tests left it unchanged.

Registers
=========

Registers are 32 bits wide at word addresses. Every read-write register resets to 0 on a core reset (``rst_n``) and
keeps its value through an APB reset (``presetn``) alone. Fields that are not listed read 0 and ignore writes.

=================  ==========  ====  ===============================================================================
Register           Address     Acc.  Fields
=================  ==========  ====  ===============================================================================
ID                 0x000       RO    ``0x4B5A0100``
STATUS             0x004       RO    [0] READY: the core is out of reset and every slice has invalidated its tags.
                                     [1] FLUSH_BUSY: a flush runs. [2] IDLE: the pass mask of every quad pair taken
                                     has been taken on its ``pm<i>``, and no fill or eviction is queued or
                                     outstanding.
FLUSH              0x008       RW    [0] START: write 1 to start a flush (ignored while one runs). Reads as
                                     FLUSH_BUSY. [1] DONE: set when a flush ends. Write 1 to clear.
AXI_ERR            0x00C       RW    [0] READ_ERR: an R beat had RRESP other than OKAY. [1] WRITE_ERR: a B response
                                     had BRESP other than OKAY. Both are sticky. Write 1 to clear.
SURF_BASE_LO[s]    0x100+16s   RW    [31:6] L2 base address bits 31:6 of surface ``s`` (0 to 7).
SURF_BASE_HI[s]    0x104+16s   RW    [7:0] L2 base address bits 39:32.
SURF_PITCH[s]      0x108+16s   RW    [12:0] tiles per row.
DEPTH_CTRL[t]      0x200+16t   RW    [2:0] depth function. [3] depth write enable. [4] stencil enable. (``t`` 0 to 3)
STENCIL_FRONT[t]   0x204+16t   RW    [2:0] function. [5:3] fail_op. [8:6] zfail_op. [11:9] zpass_op.
                                     [19:12] read_mask. [27:20] write_mask.
STENCIL_BACK[t]    0x208+16t   RW    As STENCIL_FRONT, for back-facing quad pairs.
=================  ==========  ====  ===============================================================================

An access to any other address, or with ``paddr[1:0]`` not 0, completes with ``pslverr`` set. Such a read returns 0
and such a write is ignored. Writes to ID and STATUS are ignored without an error. Each bit of STATUS, FLUSH.DONE
and AXI_ERR follows the event that sets or clears it within 16 ``clk`` cycles. A bit that the hardware sets in the
same cycle as a write clears it stays set. You can clear DONE and start a flush with one write of 0x3 to FLUSH.

Each access crosses to the ``clk`` domain and back, so it takes wait states, about 5 ``pclk`` cycles at the nominal
clocks. The count depends on the clock phases, and a bench must not rely on it.

A quad pair takes the state of its test-state set once, when it reaches its slice, and uses that state for its
tests, its write-back and for whether its line becomes dirty. It reaches its slice 2 cycles after the block takes
it, or later when quad pairs of other pipes go first or the slice's input queue is full. A test-state write reaches
the slices before its APB write completes. So quad pairs taken after the write has completed use the new value, quad
pairs that reached their slice before the write started keep the old value however long they wait there (for example
behind a miss), and quad pairs still in the top level during the write use one or the other (those taken during the
write, and of the earlier ones at most the last three that each pipe sent to each slice). Change a test-state set
only after every pass mask of the quad pairs that use it has returned, or draw with another set meanwhile. Change a
surface register only when no line of that surface is cached, which is the case after a flush.

Ordering
========

Pass masks of one pipe return in order for each tile. Masks of different tiles may return in any order, and ``qid``
identifies them. A pipe must therefore not send a quad pair while one of its earlier quad pairs with the same ``qid``
has not returned its pass mask. The block itself does not limit the quad pairs in flight, and its queues can hold
more than 256 quad pairs of one pipe when fills are slow. A pipe that numbers its quad pairs in rotation must hold
each quad pair until the pass mask of the one 256 places before it has been taken. Quad pairs of one tile from
different pipes are processed in the order in which the crossbar's arbiter takes them. That order is not specified,
so the stored result is that of either order, and only results that do not depend on it (for example disjoint
coverage) are predictable.

Outcomes where requests meet on one address or resource:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - Two pipes send quad pairs of one tile in one cycle
     - Both are processed, one after the other, in either order.
   * - A quad pair on a half-line that an older one is reading, testing or writing back
     - It waits until the older one's write-back is done, then sees its result. Per-tile order holds.
   * - A quad pair on a line whose fill is outstanding
     - It counts as a hit. It waits in the slice until the fill is written, and every later quad pair of that slice
       waits behind it.
   * - A hit on a line that a later miss has chosen as victim
     - The hit is processed on the old contents first. The release waits for that write-back, so the eviction
       carries the hit's update.
   * - A miss on a key whose eviction is still outstanding
     - The fill's read waits for the eviction's write response, so the fill returns the evicted data.
   * - Fill data arriving before the line's release
     - The fill is held in the fill/evict unit until the release arrives.
   * - Reads and writes of different keys on AXI
     - Their order is free.
   * - Five or more misses to one set
     - The fifth waits at the tag stage until a fill completes.
   * - ``pm<i>_ready`` held low
     - Pipe ``i``'s masks wait. Masks of other pipes queued behind one of them in a slice wait too, so every slice
       stops once its result buffers are full.
   * - An AXI error response
     - The sticky error bit is set. A read's line is still delivered with the data returned, and a write's slot is
       freed.
   * - APB access that starts during a core reset
     - Completes with ``pslverr``, without wait states once the APB side has seen the reset (2 ``pclk`` cycles after
       ``rst_n`` falls). A read returns 0. An access that starts within 3 ``pclk`` cycles after ``presetn`` rises
       while ``rst_n`` is low takes wait states, and if ``rst_n`` rises before it completes, it completes either
       normally or with ``pslverr``, and a write may take effect in either case.
   * - Core reset during an APB access
     - The access completes normally, a read with the register's value from before the reset, or with ``pslverr``
       and no effect. A write that completes normally took effect before the reset cleared the registers.
   * - Test-state write while quad pairs of that set wait in a slice
     - They keep the state that they took when they reached the slice.
   * - APB access during an APB reset
     - Not accepted. ``pready`` stays low until the reset ends.
   * - A flush with misses outstanding
     - The misses complete first, then every dirty line is written back.
   * - A second flush request while a flush runs
     - Ignored. DONE is set once, when the running flush ends. A START written as the running flush ends is either
       ignored or starts another flush.
   * - The order in which a flush writes lines back
     - Free.

Performance
===========

On a hit with an empty latency FIFO, the pass mask of a quad pair taken at edge ``n`` is on ``pm<i>`` (with
``pm<i>_valid`` high) from edge ``n+9``. The latency is counted from the edge that takes the quad pair to the edge
that raises ``pm<i>_valid`` with its mask. It is 9 cycles, and the requirement is at most 11.

On a miss that is the only quad pair in the block, with no other fill or eviction in flight and ``pm<i>_ready``
high, the pass mask is on ``pm<i>`` from edge ``m+16``, where ``m`` is the edge that takes the last R beat of the
line's fill. This holds for any L2 latency. The slots run of the bench measures 64 such misses, 16 in each slice.

The block takes one quad pair per pipe per cycle, and tests 32 pixels per cycle, when the following all hold:

* every quad pair hits,
* the four pipes send to four different slices in every cycle,
* a slice gets no two quad pairs of one half-line within 4 cycles of each other,
* every ``pm<i>_ready`` is high.

The workload run of the bench prints ``FIGURE hit_pixels_per_cycle`` over such a window and ``FIGURE
hit_latency_cycles`` as the largest latency that it measured. On uniformly random hits the crossbar takes fewer
quad pairs per cycle, and the random-traffic run prints its own figure beside the workload's.

Flush
=====

Writing FLUSH.START closes the raster inputs (``rp<i>_ready`` low) before the write completes and lets every quad
pair already taken complete. The block then writes back every dirty line to L2, invalidates every line and waits for
every write response. It then sets FLUSH.DONE and opens the raster inputs again. L2 then holds the update of every
quad pair taken before the inputs closed, including one taken in the last cycle before, and no line is cached. From
DONE until the block takes its next quad pair, it issues no AXI request. The blend units must keep taking pass masks
meanwhile, since a flush cannot end while masks are backed up into the slices.

Resets
======

A core reset (``rst_n`` alone) abandons everything in flight. Quad pairs without a returned pass mask are lost, dirty
lines are lost, and AXI transactions are abandoned, so the interconnect port that serves KITE-ZC must be reset with
``rst_n`` (ARESETn). Every read-write register returns to 0. ``rp<i>_ready``, ``pm<i>_valid`` and every AXI valid and
ready output fall as soon as ``rst_n`` is asserted. They stay low while ``rst_n`` is low, and afterwards until every
slice has invalidated its tags, which takes about 40 cycles and at most 64 ``clk`` cycles after ``rst_n`` rises.
STATUS.READY then rises, and a quad pair offered from the first cycle after ``rst_n`` rises is taken when
``rp<i>_ready`` rises.

The APB side sees the core reset through a synchronizer. An APB access that starts during a core reset completes
with ``pslverr``. An access that starts within 3 ``pclk`` cycles after ``presetn`` rises while ``rst_n`` is low
takes wait states, and if ``rst_n`` rises before it completes, it completes either normally or with ``pslverr``, and
a write may take effect in either case. An access in progress when ``rst_n`` is asserted completes either normally,
a read with the register's value from before the reset, or with ``pslverr`` and no effect. An access that starts
within 3 ``pclk`` cycles after ``rst_n`` rises either completes normally or completes with ``pslverr`` and no
effect. Later accesses complete normally, and registers can be written while the slices invalidate their tags.

An APB reset (``presetn`` alone) resets only the APB side. Registers keep their values, and raster and AXI traffic
go on. A write in progress when ``presetn`` is asserted may or may not take effect, and no other register changes.
While the APB side is in reset, ``pready`` and ``pslverr`` are low. An access that starts in the first cycle after
``presetn`` rises completes normally, after more wait states than usual.

AXI4 transactions
=================

Each line is one burst of two 32-byte beats, with ``axlen`` = 1, ``axsize`` = 5, ``axburst`` = INCR and ``wstrb``
all ones. The upper half is the first beat. ``arid`` is the fill slot (0 to 31) and ``awid`` the eviction slot (0 to
31), so at most 32 reads and 32 writes are outstanding. An ID is not used again until its read has delivered its
last beat or its write has received its response. Read data may return out of order across IDs and interleaved.
``rready`` and ``bready`` are high whenever STATUS.READY is set. W beats follow AW order. As AXI4 requires, the
block raises ``awvalid`` and ``wvalid`` without waiting for ``awready`` or ``wready``, so a burst's W beats may go
before, with or after its AW.

Partition links
===============

The top level holds the crossbar, the result return, the registers and the flush sequencer. It instantiates four
slices (``kite_zs``, instances ``u_zs0`` to ``u_zs3``) and one fill/evict unit (``kite_fe``, instance ``u_fe``).
Every partition port except ``clk``, ``rst_n`` and the scan ports is registered on both sides of the boundary. The
top drives each partition's ``rst_n`` from a register in the ``clk`` domain, so a partition sees a synchronous
reset. A partition enters and leaves reset one ``clk`` edge after its ``rst_n`` pin, so its valid, credit and
``fl_*`` outputs are low from the second ``clk`` edge at which ``rst_n`` is low.

Credits
-------

Links ``in``, ``res``, ``fr``, ``ev`` and ``fd`` use credit flow control. The sender's credit count resets to 0. Each
transfer (``<link>_valid`` high for one cycle) uses one credit, at most one transfer a cycle. The receiver, once out
of reset, returns one credit for each entry of its queue. A slice counts as out of reset once its tags are
invalidated. Afterwards the receiver returns one credit for each entry that leaves its queue, and its credit register
is set at the edge at which the entry leaves. Credits go back one a cycle on ``<link>_credit``, and any that wait are
returned in later cycles.

A credit that is high in the cycle after edge ``n`` reaches the sender's boundary register at edge ``n+1`` and can pay
for a transfer launched at edge ``n+2``. The credit of a transfer launched at edge 0 can thus pay for another transfer
at edge 4 at the earliest, where the receiver frees the entry in the cycle it arrives: then 4 credits carry one
transfer a cycle. The ``in`` and ``res`` links do so. On ``fr``, ``ev`` and ``fd`` the receiver queues the transfer
once more and returns its credit a cycle after the pop, so their round trips are 6, 8 and 9 cycles a transfer; the
KITE-ZC specification gives each link's figures in section Credits and round trips.

=======  ===============  ==============  ===============================================  ========
Link     From             To              Transfer                                         Credits
=======  ===============  ==============  ===============================================  ========
``in``   top crossbar     slice           quad pair and source pipe (``in_pipe``)          4
``res``  slice            top return      pass mask, ``qid``, source pipe                  4
``fr``   slice            fill/evict      fill request or eviction-only request            4
``ev``   slice            fill/evict      release: one beat without data, or two beats     4 beats
                                          (upper half, then lower half with ``ev_last``)
``fd``   fill/evict       slice           fill data: two beats, upper half then lower      4 beats
                                          half with ``fd_last``
=======  ===============  ==============  ===============================================  ========

Slice ports
-----------

================  =====  =====  ====================================================================
Port              Dir    Width  Description
================  =====  =====  ====================================================================
``in_valid``      in     1      Quad pair from the crossbar.
``in_qp``         in     247    Quad pair.
``in_pipe``       in     2      Source pipe.
``in_credit``     out    1      ``in`` credit.
``res_valid``     out    1      Pass mask to the result return.
``res_mask``      out    8      Pass mask.
``res_qid``       out    8      ``qid`` of the quad pair.
``res_pipe``      out    2      Source pipe.
``res_credit``    in     1      ``res`` credit.
``cfg_we``        in     1      Register write.
``cfg_addr``      in     10     Word address, ``paddr[11:2]``.
``cfg_wdata``     in     32     Register value.
``fl_req``        in     1      Flush request.
``fl_ack``        out    1      Flush done.
``fl_ready``      out    1      Tags invalidated after reset.
``fl_empty``      out    1      Slice empty.
``fr_valid``      out    1      Request to the fill/evict unit.
``fr_fill``       out    1      1 fill request, 0 eviction-only request.
``fr_line``       out    7      Line ``{set, way}``.
``fr_key``        out    27     Key to fill.
``fr_vkey``       out    27     Victim key (see below).
``fr_vdirty``     out    1      Victim dirty.
``fr_credit``     in     1      ``fr`` credit.
``ev_valid``      out    1      Release beat.
``ev_dirty``      out    1      Release with data.
``ev_last``       out    1      Last beat of the release.
``ev_data``       out    256    Victim half-line.
``ev_credit``     in     1      ``ev`` credit.
``fd_valid``      in     1      Fill data beat.
``fd_line``       in     7      Line ``{set, way}``.
``fd_last``       in     1      Lower half, last beat.
``fd_data``       in     256    Half-line.
``fd_credit``     out    1      ``fd`` credit.
``scan_en``       in     1      Shift enable.
``scan_in``       in     4      Chain inputs.
``scan_out``      out    4      Chain outputs.
================  =====  =====  ====================================================================

Fill/evict unit ports
---------------------

The fill/evict unit has the slice-side ports of ``fr``, ``ev`` and ``fd`` once per slice ``j`` (0 to 3), with the
prefix ``s<j>_`` and the opposite direction. It also has ``cfg_we``, ``cfg_addr`` and ``cfg_wdata``, the AXI4
ports of the top level (``m_axi_*``), ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``, ``clk``, ``rst_n`` and the
ports below. Of the AXI4 ports it lacks ``awlen``, ``awsize``, ``awburst``, ``arlen``, ``arsize``, ``arburst`` and
``wstrb``, which the top level drives as constants, so it has 628 AXI4 bits against the top level's 686.

=================  =====  =====  ====================================================================
Port               Dir    Width  Description
=================  =====  =====  ====================================================================
``fl_idle``        out    1      No request or release queued, no fill or eviction slot in use.
``fl_rd_err``      out    1      One-cycle pulse for an R beat with an error response.
``fl_wr_err``      out    1      One-cycle pulse for a B response with an error.
=================  =====  =====  ====================================================================

Fill requests and releases
--------------------------

A request with ``fr_fill`` = 1 asks for key ``fr_key`` to be filled into line ``fr_line`` and names the victim that
the line held, with key ``fr_vkey`` and ``fr_vdirty`` (0 for a clean or invalid victim). A request with ``fr_fill``
= 0 is an eviction-only request of a flush, for victim ``fr_vkey`` with ``fr_vdirty`` = 1.

``fr_key`` and ``fr_vkey`` are full 27-bit line keys, which the fill/evict unit uses as they are.

Every request of a slice is followed, in the same order, by exactly one release on ``ev``. When the request's
``fr_vdirty`` is 1 the release has data, in two beats with ``ev_dirty`` = 1, the upper half first and ``ev_last`` on
the second. Otherwise it is one beat with ``ev_dirty`` = 0 and ``ev_last`` = 1, whose ``ev_data`` carries nothing.

The fill/evict unit returns the line on ``fd`` with ``fd_line`` equal to ``fr_line``, only after that request's
release has arrived. The two beats of a line go in order, upper half first with ``fd_last`` on the second. Cycles
without a beat can come between them, but never a beat of another line. Lines of one slice can return in any order.
Each slice holds 4 beats of fill data, two lines, behind its ``fd`` credits.

Register bus
------------

The top forwards every write to a defined register at or above 0x100 as one cycle of ``cfg_we``. ``cfg_addr`` is
``paddr[11:2]`` and ``cfg_wdata`` is the written value with unlisted fields cleared. The slices keep the test-state
sets and the fill/evict unit keeps the surface registers. Each ignores the other's addresses. A quad pair that the
slice takes on ``in`` at the same edge as a ``cfg_we`` write, or earlier, uses the old value, and one taken at a
later edge the new value.

Flush link
----------

``fl_ready`` (slice) is high once the slice has invalidated its tags after reset. ``fl_empty`` (slice) is high when
the slice holds no quad pair, release, miss or pass mask. ``fl_req`` (top to every slice) and ``fl_ack`` (slice)
form a four-phase handshake. On ``fl_req`` the slice waits until it is empty, then writes back every dirty line by
eviction-only requests and releases, and invalidates every line. It waits until every ``fr`` and ``ev`` credit has
returned, then raises ``fl_ack``. It lowers ``fl_ack`` after ``fl_req`` falls. The top then waits for ``fl_idle``
before it sets FLUSH.DONE.
