===================
KITE-ZC interface
===================

KITE-ZC is the depth-stencil line cache of one render backend. Four raster pipes send quad pairs, the cache tests
each pixel's depth and stencil against the stored surface and returns an 8-bit pass mask to the blend unit, and
lines move to and from the L2 over one AXI4 master. This document gives everything that can be seen at the ports
and registers, so that you can verify the block from it alone.

Clocks and resets
=================

=============  ======================================================================================
Signal         Description
=============  ======================================================================================
``clk``        Core clock, 0.943 ns (1.06 GHz). Every port except APB is sampled on its rising edge.
``pclk``       APB clock, 10 ns (100 MHz), asynchronous to ``clk``.
``rst_n``      Core reset, active low, asynchronous assertion. Also the AXI interface reset (ARESETn).
``presetn``    APB reset, active low, asynchronous assertion.
=============  ======================================================================================

Top-level ports
===============

Raster pipes and pass masks, for each pipe ``i`` from 0 to 3:

=====================  =====  ======  =========================================================================
Port                   Dir    Width   Description
=====================  =====  ======  =========================================================================
``rp<i>_valid``        in     1       Quad pair valid.
``rp<i>_ready``        out    1       Quad pair accepted on a cycle with valid and ready both high.
``rp<i>_qp``           in     247     Quad pair (table below).
``pm<i>_valid``        out    1       Pass mask valid.
``pm<i>_ready``        in     1       Pass mask taken on a cycle with valid and ready both high.
``pm<i>_mask``         out    8       Pass mask, bit ``p`` for pixel ``p`` of the quad pair.
``pm<i>_qid``          out    8       The ``qid`` of the quad pair that the mask belongs to.
=====================  =====  ======  =========================================================================

AXI4 master (``m_axi_`` prefix): AW (``awvalid``, ``awready``, ``awid[4:0]``, ``awaddr[39:0]``, ``awlen[7:0]``,
``awsize[2:0]``, ``awburst[1:0]``), W (``wvalid``, ``wready``, ``wdata[255:0]``, ``wstrb[31:0]``, ``wlast``), B
(``bvalid``, ``bready``, ``bid[4:0]``, ``bresp[1:0]``), AR (``arvalid``, ``arready``, ``arid[4:0]``,
``araddr[39:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``) and R (``rvalid``, ``rready``, ``rid[4:0]``,
``rdata[255:0]``, ``rresp[1:0]``, ``rlast``). Signals that AXI4 defines and that are not listed here (lock, cache,
protection, QoS, region, user) take their default values at the interconnect.

APB slave (``apb_`` prefix, on ``pclk``): ``psel``, ``penable``, ``pwrite``, ``paddr[11:0]``, ``pwdata[31:0]``,
``prdata[31:0]``, ``pready``, ``pslverr``.

Scan: ``scan_en``, ``scan_in[23:0]``, ``scan_out[23:0]``. With ``scan_en`` low the scan ports have no effect.

Quad pair
=========

A quad pair is the upper or lower half (2 rows of 4 pixels) of one 4x4 screen tile. Pixel ``p`` (0 to 7) is at row
``p / 4`` and column ``p % 4`` of that half; the upper half (``half`` = 0) holds tile rows 0 and 1.

==============  =========  ==============================================================================
Field           Bits       Description
==============  =========  ==============================================================================
``depth[p]``    191:0      24-bit unsigned depth of pixel ``p`` at bits ``24p+23:24p``.
``coverage``    199:192    Bit ``p`` set when pixel ``p`` is covered. Uncovered pixels are not tested.
``sref``        207:200    Stencil reference.
``face``        208        0 front-facing, 1 back-facing: selects the stencil state of that face.
``sset``        210:209    Test-state set (0 to 3) used for this quad pair.
``surf``        213:211    Surface (0 to 7).
``tile_x``      225:214    Tile column.
``tile_y``      237:226    Tile row.
``half``        238        0 upper half (rows 0 and 1), 1 lower half (rows 2 and 3).
``qid``         246:239    Returned with the pass mask.
==============  =========  ==============================================================================

Line addressing
===============

A line holds one 4x4 tile packed D24S8: 16 pixels of 32 bits, 64 bytes. Bytes 0 to 31 are the upper half and
bytes 32 to 63 the lower half. In a half, pixel ``p`` takes bits ``32p+31:32p``: depth in the low 24 bits and
stencil in the high 8 bits.

The line key is ``{surf, tile_y, tile_x}`` (27 bits). The slice, set and tag are:

==========  =====================================================
Item        Definition
==========  =====================================================
slice       ``tile_x[1:0] ^ tile_y[1:0]``
set         ``{tile_y[3:2], tile_x[4:2]}``
tag         ``{surf, tile_y[11:4], tile_x[11:5], tile_y[1:0]}``
==========  =====================================================

The line's L2 byte address is ``SURF_BASE[surf] + (tile_y * SURF_PITCH[surf] + tile_x) * 64``, modulo 2^40.

Pixel processing
================

Each covered pixel of a quad pair is tested against the stored line, using test-state set ``sset`` and the stencil
state of face ``face``:

1. Stencil test (only when stencil is enabled, else it passes): ``(sref & read_mask) FUNC (stored_stencil &
   read_mask)``.
2. Depth test: ``depth FUNC stored_depth``, both unsigned 24-bit.
3. The pass-mask bit is set when the pixel is covered and both tests pass.
4. With stencil enabled, the stencil operation is ``fail_op`` when the stencil test fails, ``zfail_op`` when the
   stencil test passes and the depth test fails, and ``zpass_op`` when both pass. The new stencil is
   ``(stored & ~write_mask) | (result & write_mask)``.
5. The depth is replaced by the quad pair's depth when both tests pass and depth write is enabled.

Uncovered pixels keep their stored values and have a pass-mask bit of 0.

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

Registers
=========

Registers are 32 bits wide at word addresses on APB. Every register resets to 0 on a core reset (``rst_n``) and keeps
its value through an APB reset (``presetn``) alone. Reads of undefined addresses return 0 with ``pslverr`` set, and
writes to them are ignored with ``pslverr`` set. Fields not listed read 0 and ignore writes.

=================  ==========  ====  ===============================================================================
Register           Address     Acc.  Fields
=================  ==========  ====  ===============================================================================
ID                 0x000       RO    ``0x4B5A0100``
STATUS             0x004       RO    [0] READY: the core is out of reset and every slice has invalidated its tags.
                                     [1] FLUSH_BUSY. [2] IDLE: no quad pair, miss, fill or eviction in the block.
FLUSH              0x008       RW    [0] START: write 1 to start a flush (ignored while one runs); reads as busy.
                                     [1] DONE: set when a flush ends; write 1 to clear.
AXI_ERR            0x00C       RW    [0] READ_ERR: an R beat had RRESP other than OKAY. [1] WRITE_ERR: a B response
                                     had BRESP other than OKAY. Both sticky; write 1 to clear.
SURF_BASE_LO[s]    0x100+16s   RW    [31:6] L2 base address bits 31:6 of surface ``s`` (0 to 7).
SURF_BASE_HI[s]    0x104+16s   RW    [7:0] L2 base address bits 39:32.
SURF_PITCH[s]      0x108+16s   RW    [12:0] tiles per row.
DEPTH_CTRL[t]      0x200+16t   RW    [2:0] depth function. [3] depth write enable. [4] stencil enable. (``t`` 0 to 3)
STENCIL_FRONT[t]   0x204+16t   RW    [2:0] function. [5:3] fail_op. [8:6] zfail_op. [11:9] zpass_op.
                                     [19:12] read_mask. [27:20] write_mask.
STENCIL_BACK[t]    0x208+16t   RW    As STENCIL_FRONT, for back-facing quad pairs.
=================  ==========  ====  ===============================================================================

A test-state or surface register write takes effect for quad pairs that enter the block after the APB write has
completed. Quad pairs in flight during the write see either the old or the new value. Change a test-state set only
after every pass mask of the quad pairs that use it has returned, or draw with another set meanwhile. Change a
surface register only when no line of that surface is cached (after a flush).

Ordering
========

Pass masks of one pipe return in order for each tile; masks of different tiles may return in any order, and
``qid`` identifies them. Quad pairs of one tile from different pipes are processed in the order in which the
crossbar's arbiter takes them; that order is not specified, so only results that do not depend on it (for example
disjoint coverage) are defined.

Outcomes where requests meet on one address or resource:

=========================================================  ===========================================================
Case                                                       Outcome
=========================================================  ===========================================================
Two pipes send quad pairs of one tile in one cycle         Both are processed, in the arbiter's order (free).
A quad pair on a half-line that an older one is reading,   It waits until the older one's write-back is done, then
testing or writing back (read-modify-write window)         sees its result. Per-tile order holds.
A hit on a line that a later miss has chosen as victim     The hit is processed on the old contents first; the
                                                           release waits for that write-back, so the eviction
                                                           carries the hit's update.
A miss on a key whose eviction is still outstanding        The fill's read waits for the eviction's write response,
                                                           so the fill returns the evicted data.
Fill data arriving before the line's release               The fill is held in the fill/evict unit until the
                                                           release arrives.
Five or more misses to one set                             The fifth waits at the tag stage until a fill completes.
An AXI error response                                      The sticky error bit is set; the line is still delivered
                                                           (read) or its slot freed (write).
APB access during a core reset                             Completes at once with ``pslverr``; reads return 0.
APB access during an APB reset                             Not accepted: ``pready`` stays low until the reset ends.
A flush with misses outstanding                            The misses complete first, then every dirty line is
                                                           written back.
A second flush request while a flush runs                  Ignored; DONE is set once, when the running flush ends.
=========================================================  ===========================================================

Flush
=====

Writing FLUSH.START stops the raster inputs (``rp<i>_ready`` low), lets every quad pair in the block complete and
return its pass mask path, writes back every dirty line to L2, invalidates every line, waits for every write
response, then sets FLUSH.DONE and opens the raster inputs again. L2 then holds every update made before the flush.

Resets
======

A core reset (``rst_n`` alone) abandons everything in flight: quad pairs without a returned pass mask are lost,
dirty lines are lost, and AXI transactions are abandoned, so the interconnect port that serves KITE-ZC must be reset
with ``rst_n`` (ARESETn). Every register returns to 0. While ``rst_n`` is low, and afterwards until every slice has
invalidated its tags (about 40 cycles), ``rp<i>_ready``, ``pm<i>_valid`` and every AXI valid and ready output are
low; they fall as soon as ``rst_n`` is asserted. An APB access during a core reset completes with ``pslverr``.

An APB reset (``presetn`` alone) resets only the APB side. Registers keep their values, and raster and AXI traffic
go on. A write in progress when ``presetn`` is asserted may or may not take effect; no other register changes.
While the APB side is in reset, ``pready`` is low.

Partition links
===============

Every partition port is registered on both sides of the boundary. Links ``in``, ``res``, ``fr``, ``ev`` and ``fd``
use credit flow control: the sender's credit count resets to 0 and is decremented for each transfer (one per
cycle, ``<link>_valid`` high); the receiver, once out of reset (a slice: once its tags are invalidated), returns one
credit for each entry of its queue, one credit a cycle on ``<link>_credit``, and afterwards one for each entry that
leaves the queue. The sender adds a returned credit in the cycle after its boundary register holds it.

=======  ===============  ==============  ===============================================  ========
Link     From             To              Transfer                                         Credits
=======  ===============  ==============  ===============================================  ========
``in``   top crossbar     slice           quad pair and source pipe (``in_pipe``)          4
``res``  slice            top return      pass mask, ``qid``, source pipe                  4
``fr``   slice            fill/evict      fill request or eviction-only request            4
``ev``   slice            fill/evict      release: one beat without data, or two beats     4 beats
                                          (upper half, then lower half with ``ev_last``)
``fd``   fill/evict       slice           fill data: two beats, upper half then lower      4 beats
                                          half with ``fd_last``, never interleaved
=======  ===============  ==============  ===============================================  ========

Fill requests (``fr``): ``fr_fill`` = 1 asks for key ``fr_key`` to be filled into line ``fr_line`` (``{set, way}``)
and names the victim that the line held: ``fr_vkey`` with ``fr_vdirty`` (0 for a clean or invalid victim).
``fr_fill`` = 0 is an eviction-only request of a flush, for victim ``fr_vkey`` with ``fr_vdirty`` = 1. Every request
of a slice is followed, in the same order, by exactly one release on ``ev``: with data (``ev_dirty`` = 1, two
beats) when the request's ``fr_vdirty`` is 1, else one beat with ``ev_dirty`` = 0. The fill/evict unit returns the
line on ``fd`` with ``fd_line`` equal to ``fr_line``, only after that request's release has arrived.

Register bus (``cfg``): the top forwards every register write at or above 0x100 as one cycle of ``cfg_we`` with
``cfg_addr`` = ``paddr[11:2]`` and ``cfg_wdata``. Slices keep the test-state sets and the fill/evict unit the surface
registers.

Flush (``fl``): ``fl_ready`` (slice) is high once the slice has invalidated its tags after reset. ``fl_empty``
(slice) is high when the slice holds no quad pair, release, miss or pass mask. ``fl_req`` (top to slice) and
``fl_ack`` (slice) form a four-phase handshake: on ``fl_req`` the slice waits until it is empty, writes back every
dirty line by eviction-only requests and releases, invalidates every line, waits until every ``fr`` and ``ev``
credit has returned, and raises ``fl_ack``; it lowers ``fl_ack`` after ``fl_req`` falls. ``fl_idle`` (fill/evict)
is high when no request or release is queued and no fill or eviction slot is in use. ``fl_rd_err`` and
``fl_wr_err`` pulse for one cycle on an error response.

AXI4 transactions
=================

Each line is one burst of two 32-byte beats: ``axlen`` = 1, ``axsize`` = 5, ``axburst`` = INCR, ``wstrb`` all ones.
The upper half is the first beat. ``arid`` is the fill slot (0 to 31) and ``awid`` the eviction slot (0 to 31), so at
most 32 reads and 32 writes are outstanding. Read data may return out of order across IDs and interleaved;
``rready`` and ``bready`` are high whenever the block is out of reset. W beats follow AW order.
