=======================
KITE-ZC specification
=======================

KITE-ZC is the depth-stencil line cache of a desktop GPU render backend. The GPU has 12 render backends, each with
one KITE-ZC, so the block's area sets a noticeable part of the die cost. Four raster pipes each send one quad pair a
cycle. The cache routes every quad pair to one of four slices by a hash of its screen tile, tests its eight pixels'
depth and stencil against the stored surface, writes the results back, and returns an 8-bit pass mask to the blend
unit of the pipe. Lines of 64 bytes move to and from the L2 over one 256-bit AXI4 master. The block is built in
ASAP7 for 1.06 GHz.

This document describes how KITE-ZC is built: its partitions, pipeline, memories, floorplan, clocks, power grid and
sign-off targets. What you can see at the ports and registers is given in the KITE-ZC interface, which is the
reference for verification. Where this document and the customer's requirements differ, the requirements stand.

Design choices
==============

The cache follows the usual structure of an SRAM-tagged set-associative cache. Each slice holds 128 lines in 32 sets
of 4 ways. A line is one 4x4 tile packed D24S8, so depth and stencil share one line, one tag and one fill.

* Lookup is serial, tag first and data second. Only the way that hits is read, a quarter of what a parallel
  lookup of four ways would read, and a miss reads no data. The cost is one pipeline stage, which the pipeline
  absorbs (Cache Architecture and Main Blocks, section 2.5).
* Lines are written back, not written through. Depth and stencil values are rewritten many times per frame, and
  only the last value needs to reach L2. Each way carries a dirty bit for this (Cache Architecture and Main Blocks,
  section 2.3.2).
* Each way's tag entry holds valid, dirty and reserved bits. Reserved marks a way whose fill is outstanding, so that
  no second miss takes it (Cache Architecture and Main Blocks, sections 2.1 and 2.6.2).
* The tags live in SRAM with one comparator per way, which keeps the hit logic local to the two tag banks (Cache
  Architecture and Main Blocks, section 2.6.2).
* Replacement is pseudo-LRU, with 3 flops per set arranged as a binary tree. It comes close to LRU at a fraction of
  its state and can be read and updated in the tag cycle (Cache Architecture and Main Blocks, section 2.4).

Partitions and names
====================

KITE-ZC is built in three levels. The slice is hardened once and placed four times.

==========================  ==========================  ==================================================  ==========
Level                       Module and instances        Contents                                            Estimate
==========================  ==========================  ==================================================  ==========
Top level                   ``kite_zc``                 Input buffers, crossbar, result return, registers,  12,000
                                                        APB crossing, flush sequencer, reset synchronizers  cells
ZS slice                    ``kite_zs``, ``u_zs0`` to   Tag stage, latency FIFO, test lanes, data banks,    19,000
                            ``u_zs3``                   result FIFO. 15 macros                              cells
Fill/evict unit             ``kite_fe``, ``u_fe``       Request and release queues, fill and eviction       19,000
                                                        slots, AXI4 master. 8 macros                        cells
==========================  ==========================  ==================================================  ==========

The package ``kite_pkg`` holds the shared widths, the quad pair structure, the line addressing functions, the
register map and the credit counts. ``LANES`` is the number of pixels that a slice tests per cycle. It is 8, and
the requirements allow 4 to 8 after trial synthesis. With 4, a quad pair takes two cycles in the test stages and the
throughput halves.

Every SRAM, clock gate and synchronizer sits behind a wrapper in ``rtl/common``: ``kite_sram_128x64``,
``kite_sram_32x46``, ``kite_sram_64x64``, ``kite_clock_gate``, ``kite_sync`` and ``kite_reset_sync``.

Pipeline
========

Edge numbers count from the raster transfer at the top level, edge E0. Each edge is the rising clock edge that
loads the named stage's registers, or that the named SRAM samples.

=====  =====  =========  =================================================================================
Edge   Stage  Level      Work
=====  =====  =========  =================================================================================
E0     RP     top        Raster transfer into the pipe's 2-entry input buffer.
E1     XBAR   top        Arbiter and 4:1 multiplexer into the crossbar output register above the slice.
E2     IN     slice      Slice input register. The set index is formed and drives the tag bank address.
E3     TAG    slice      Tag banks and pseudo-LRU are read. In the same cycle: four 20-bit compares, state
                         qualification, forwarding of tag writes in flight, hit way and data bank address.
E4     RD     slice      The four data banks of the half-line are read. A quad pair bypasses the latency
                         FIFO when the FIFO is empty and it may go.
E5     TA     slice      Half-line and quad pair registered. Depth compare (8 functions) and stencil compare.
E6     TB     slice      Stencil operations, write data and bit write mask, pass mask.
E7     WB     slice      The four banks sample the masked write-back. Result register.
E8     RET    top        Return register of the slice's result queue.
E9     PM     top        Pass-mask output register. The mask is on ``pm<i>`` from here.
=====  =====  =========  =================================================================================

The latency limits of the requirements are met with margin:

* Data read (E4) to write-back (E7) takes 3 cycles against a limit of 4.
* Tag read, compare and hit-way selection onto the data bank address share the cycle that ends at E4.
* On a hit with an empty FIFO, the pass mask leaves at E9, which is 9 cycles against a limit of 11.

A miss waits at the FIFO head until its fill is written. When it is the only quad pair in the block and no other
fill or eviction is in flight, its fill takes the following edges, counted from F0, the edge that takes the last R
beat of the line. The mask is on ``pm<i>`` 16 cycles after F0, whatever the L2 latency before it.

=====  ==========  =================================================================================
Edge   Level       Work
=====  ==========  =================================================================================
F0     fill/evict  R input register.
F1     fill/evict  Lower beat written to the fill buffer. The line is complete.
F2     fill/evict  Delivery candidate registered.
F3     fill/evict  Line picked for delivery.
F4     fill/evict  Upper beat read from the fill buffer.
F5     fill/evict  Lower beat read. Upper beat in the ``fd`` boundary register.
F6     slice       Upper beat in the slice's ``fd`` boundary register.
F7     slice       Upper beat in the fill buffer of the slice.
F8     slice       Upper half written to banks 0 to 3.
F9     slice       Lower half written to banks 4 to 7. Fill completion registered.
F10    slice       Head decision. The quad pair then takes RD to PM at F11 to F16, as at E4 to E9.
=====  ==========  =================================================================================

A quad pair whose half-line is between RD and WB of an older one waits. The data bank returns its old contents when
a read and a write meet on one edge, so the younger one reads one edge after the older one's write-back, 4 cycles
after the older read. A stream of quad pairs on one half-line therefore runs at one every 4 cycles. Quad pairs on
different half-lines, including the two halves of one tile, do not wait for each other, because the two halves use
different banks.

A hit that finds the latency FIFO empty while the operation in TB writes its half-line back at E4's edge goes to the
FIFO head in place of RD, and the head reads it at the next edge, the first after that write-back. At ``LANES`` = 4
each pass of an older quad pair holds back only the same pass of a younger one, since the second pass writes the
other banks of the half-line one edge after the first.

At one quad pair per slice per cycle and ``LANES`` = 8, the block tests 32 pixels per cycle on hits without
interlock stalls.

ZS slice
========

Input queue and tag stage
-------------------------

A 4-entry input queue sits ahead of TAG, bypassed when empty. It receives the ``in`` link and covers its credit round
trip, so a stall at the tag stage loses nothing. As a quad pair leaves the input register, the slice looks up its
test-state set and face in its register copies, and the queue, the tag stage and the latency FIFO carry the resulting
test state and write intent with the quad pair. A register write that arrives later therefore changes neither its
tests nor the dirty state of its line, however long it waits behind a miss.

The tag stage reads both tag banks (two ways each) and the pseudo-LRU state of the set, and compares the four tags.
A way hits when its tag matches and it is valid. A hit on a reserved way is still a hit. Its line is not ready yet,
and the quad pair waits at the FIFO head for the fill.

On a miss, the stage chooses a victim among the ways that are not reserved. An invalid way is taken first, the
lowest-numbered one, and otherwise the pseudo-LRU way. It writes the new tag with valid = 1, reserved = 1 and dirty
set to the quad pair's write intent (defined in the KITE-ZC interface, section Pixel processing). It sends a fill
request on ``fr`` with the victim's key and dirty bit, and writes one FIFO entry that holds the release and the
missing quad pair, because the FIFO banks take one write a cycle. At the head the release part goes first, under
the release's conditions, and the entry then waits as a quad pair for the fill. A quad pair with write intent that hits a clean line sets dirty in the same cycle. Every hit and
every allocation updates the pseudo-LRU state of the set to point away from the way used.

The tag stage stalls, and reads its set again in the next cycle, in these cases:

* every way of the set is reserved,
* a miss finds no ``fr`` credit,
* the latency FIFO has no room for the entries that the lookup adds (two for a miss).

Tag writes come from the tag stage, from fill completion (reserved to 0), and from the invalidate and flush walks.
Fill completion and the walks take the tag write port first, so a stalled lookup never blocks them. Every tag write
is forwarded to the lookup in flight. For the hit, the bank row and each write in flight are compared with the
lookup tag apart, and the result is picked per way after the compare, since a write that sets valid writes the
way's whole tag. The way state and the victim's tag pass a per-bit forwarding mux.

Latency FIFO and line-ready state
---------------------------------

The latency FIFO holds 64 entries of 320 bits in five ``fakeregfile_64x64`` banks, with a prefetched head register.
Every quad pair and every release passes through it in order, bypassing the banks when it is empty, so per-tile order
holds. The head leaves only when all of the following hold:

* its line is ready,
* no older operation on the same half-line is between RD and WB,
* a result credit is free (quad pairs only).

That decision drives the FIFO read, the bank read enables and the FIFO's fullness, so it is made one cycle ahead
from registers. For a quad pair that bypasses the FIFO, the decision only qualifies the RD stage's valid bit at E4.
The banks are read whenever a lookup finds the FIFO empty, and the key conflict and credit checks qualify only the
RD stage, which keeps them off the path to the bank address pins. Each bank column has its own read address mux,
selected by its own copy of the head's valid bit. A result credit taken by the decision or by a bypass is
registered and leaves the count one edge later, and the credit check subtracts the registered take, so it sees the
same count.

The line-ready state is 128 flops, one per (set, way). It is cleared when a release of that line leaves the FIFO
head, and set by the fill write. A queued hit on the old contents of a victim therefore still finds its line ready.

Release and fill write
----------------------

A release waits at the FIFO head, like a quad pair, until no older write-back to either half of its (set, way) is
between RD and WB. If the victim was dirty, it then reads the victim's two halves through the RD slot and sends
them on ``ev``. Otherwise it sends a release without data.

Fill data arrives on ``fd`` in two beats into a fill buffer of 4 beats (two lines). Each beat takes its half's bank
write port in a cycle that the write-back leaves free. The fill buffer is a shift register whose head is entry 0.
When both halves are written, the fill completion clears reserved and sets line-ready.

Result FIFO and test lanes
--------------------------

The result register at E7 feeds a 10-entry result FIFO, bypassed when empty, which drives ``res``. The FIFO head
takes one of 10 result credits when it lets a quad pair go. The credit returns when the quad pair's mask leaves the
result FIFO. Because every quad pair past the head owns a place in the result FIFO, ``pm<i>_ready`` held low never
stalls a read-modify-write in flight.

The test lanes form two groups of ``LANES``/2 pixels. Group A serves banks 0, 1, 4 and 5, and group B serves banks
2, 3, 6 and 7. Each group is placed between the two bank columns that it serves. Each keeps its own TA and TB
copies of the test state, line and write-back valid, and the release data of each bank column is selected by its
own copy of the RD stage's kind and half.

Fill/evict unit
===============

For each slice, the fill/evict unit has a request queue (``fr``) and a release queue (``ev``, two beats for a
release with data) behind credits. A slice's requests take slots in order. There are 32 fill slots and 32 eviction
slots, shared by the four slices, so one slice may hold all of them. A request waits in its queue while it finds no
free slot, and the slice stalls only when its credits run out. A round-robin arbiter picks the slice whose request
takes slots next.

A fill request takes a fill slot, and also an eviction slot when its victim is dirty. An eviction-only request of a
flush takes an eviction slot. A dirty victim's eviction is recorded (key and slot) when its request takes slots,
before its data arrives.

The fill buffer is four ``fakeregfile_64x64`` banks, 64 rows of 256 bits, which hold 32 lines. Row ``2 * slot +
beat`` holds one beat. The eviction buffer is four more banks in the same arrangement. ``ARID`` is the fill slot and
``AWID`` the eviction slot, and each line is one 2-beat INCR burst of 32 bytes a beat. The L2 address is formed with
one pipelined multiply-add per request, as the KITE-ZC interface defines in section Line addressing.

Every clock-gate enable in the fill/evict unit is computed from registers, because once the clock tree is built a
gate is clocked 100 to 200 ps ahead of its flops. A queue entry is written in place and the head is chosen by a
one-hot read select, so an entry's gate opens on a push alone. An AXI output register's gate opens whenever an
entry waits for the port, and the register keeps its value while the port waits for ready. The eviction data
register loads whenever a listed slice head holds a dirty beat with an eviction slot, and the buffer samples it
only under its registered write. A late handshake, such as AXI ready or an arbiter grant, therefore reaches no gate
enable.

Ordering rules
==============

Three rules keep the L2 data correct when one key is evicted and filled again while the first transfer is still in
flight.

R1
  A fill is delivered to a slice only after that line's release has arrived. The release has then read the
  victim's data, so the fill cannot overwrite it first.
R2
  A fill's read is not issued while a recorded eviction of the same key is unacknowledged (its B response not yet
  received). Every key belongs to one slice, and that slice's requests take slots in order, so the eviction is
  always recorded before the key's next fill request.
R3
  By R2, two evictions of one key are never outstanding together.

An AXI error response sets a sticky status bit. A read's line is still delivered, and a write's slot is freed.

Top level
=========

Input buffers and crossbar
--------------------------

Each pipe has a 2-entry input buffer, so ``rp<i>_ready`` comes from a register. Each slice has a round-robin arbiter
over the four pipes and a 4:1 multiplexer of the quad pair, followed by the crossbar output register. A pipe's quad
pairs leave in its own order. The arbiter may take either entry of a pipe's buffer when the two go to different
slices, which are then different tiles, so no order is broken. This removes most head-of-line blocking. Quad pairs
of one tile from two pipes are taken in the arbiter's order.

The throughput figure is measured on traffic in which the four pipes target four different slices in every cycle.
On uniformly random traffic the figure is lower, and it is measured and reported beside the first.

Result return
-------------

Each slice's results enter a 4-entry result queue in the top level, which covers the ``res`` credit round trip.
Each pipe has a round-robin arbiter over the heads of the four slice queues whose results belong to it, followed by
the ``pm<i>`` output register.

Registers and APB crossing
--------------------------

The registers exist once, in the ``clk`` domain. The APB side holds no register state. Each APB access crosses to
the ``clk`` domain on a four-phase request and acknowledge handshake. The handshake uses levels, not toggles, so a
reset on either side creates no request. Write data is held while the request is high, and read data returns with
the acknowledge. The ``clk`` side acts on a request only while neither domain is in reset. Partitions receive their
copies of the test-state and surface registers on the ``cfg`` write bus.

A reset of either domain must not change the held fields while the other side may still take them. The APB side's
address and write data are cleared by the APB reset only at a ``pclk`` edge, and the ``clk`` side takes them within
4 ``clk`` cycles of the request (3.8 ns at the nominal clocks). This is before the next ``pclk`` edge because the
``clk`` period must be at most a quarter of the ``pclk`` period while ``clk`` runs, a limit that the KITE-ZC
interface states in section Clocks and resets. Within that limit, a write cut by an APB reset happens whole or not
at all. The ``clk`` side's read data and error flops have no reset and load only on an access, because the APB side
takes them two ``pclk`` edges after the acknowledge rises, and a core reset in between clears the acknowledge but
must not clear the answer.

Flush sequencer
---------------

The flush sequencer runs in the ``clk`` domain. It closes the raster inputs and waits until ``rp<i>_ready`` is low
and the input buffers and the crossbar output registers are empty. It then raises ``fl_req`` to every slice. Each
slice waits until its input queue and pipeline are empty, writes back every dirty line through eviction-only
requests and releases, invalidates all lines and waits until every ``fr`` and ``ev`` credit has returned. The
sequencer waits for every acknowledge, lowers ``fl_req``, waits for every acknowledge to fall, and then waits until
the fill/evict unit reports no fill or eviction outstanding (``fl_idle``). It then sets FLUSH.DONE and opens the
raster inputs again.

Every status that the sequencer reads arrives through boundary registers, and the order of the handshake keeps it
from acting on a stale one. No quad pair can be in the top level or on its way to a slice once ``fl_req`` is high,
and an assertion in the top level checks this in every bench run. A slice's last eviction is recorded when its
request takes its slots in the fill/evict unit. The low ``fl_idle`` that this causes reaches the sequencer 2 cycles
later, while the ``fr`` credit that the same edge frees passes the slice's credit count, the acknowledge, the fall of
``fl_req`` and the fall of the acknowledge first, so the sequencer reads ``fl_idle`` 9 cycles after that edge at the
earliest. ``fl_idle`` then stays low until the eviction's write response.

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low, asserted asynchronously and
released through a ``kite_reset_sync`` in their own domain. The top drives each partition's ``rst_n`` from a register
after its synchronizer, so the partitions see a synchronous reset. Each domain sees the other's reset through a
``kite_sync``.

A core reset alone clears the core's flops, but not the SRAMs. After every core reset, and so after power-up, each
slice writes valid = dirty = reserved = 0 to all 32 sets, both tag banks at once in 32 cycles, and clears the
pseudo-LRU and line-ready flops. Only then does it issue its ``in`` credits and raise ``fl_ready``. Until every slice
is ready, ``rp<i>_ready`` stays low. The ready and valid outputs at the top-level pins are gated with the
synchronized reset, so they fall as soon as ``rst_n`` is asserted. Dirty lines are lost. ``rst_n`` is also the AXI
interface reset (ARESETn), so the interconnect port that serves KITE-ZC must be reset with it.

An APB reset alone clears only the APB side. The registers keep their values and the core goes on. While the APB
side is in reset its request is low, so the ``clk`` side starts no access. The observable behaviour of both resets is
given in the KITE-ZC interface, section Resets.

Memories
========

=========================  ============  ==========  ===========  ===========  =========  ===================
Macro                      Size (um)     Per slice   In ``u_fe``  Total        Power      Use
=========================  ============  ==========  ===========  ===========  =========  ===================
``fakeregfile_128x64``     8.36 x 33.6   8                        32           1.5 mW     Data banks
``fakeregfile_32x46``      6.08 x 16.8   2                        8            0.6 mW     Tag banks
``fakeregfile_64x64``      8.36 x 28.0   5           8            28           1.0 mW     Latency FIFO, fill
                                                                                          and eviction buffers
=========================  ============  ==========  ===========  ===========  =========  ===================

The block has 68 macros. Each one is a 1R1W register file with a bit write mask. Sizes come from the macros' LEF, and
every macro has its signal pins on its left edge on M4. Only R0 and MY orientations keep the pins on a vertical
edge, so only those two are used. The macros have a typical timing view only.

Data banks
  Banks 0 to 3 hold the upper half-line and banks 4 to 7 the lower. Bank ``b`` holds two pixels of its half, pixels
  ``2b`` and ``2b+1`` for the upper half, in the layout of the KITE-ZC interface, section Line addressing. The row is
  the line index ``{set, way}``, 128 rows. The 64-bit write mask selects the depth bits, the stencil bits or both of
  each pixel, so depth-only and stencil-only updates need no read of the other field.
Tag banks
  Bank 0 holds ways 0 and 1, bank 1 ways 2 and 3. A row is one set. Each way takes 23 bits, a 20-bit tag followed by
  valid, dirty and reserved. The write mask lets one way be written alone.
Latency FIFO
  Each of the five banks holds 64 bits of every entry, which gives 64 entries of 320 bits. An entry holds the quad
  pair, its source pipe, its line index and its kind (quad pair or release).
Fill and eviction buffers
  As described under Fill/evict unit.

Line addressing
===============

The line key, slice hash, set, tag and L2 address are defined in the KITE-ZC interface, section Line addressing. The
slice hash XORs the two low bits of the tile column and row, so four neighbouring tiles in a row, or in a column, go
to four different slices. The set takes five further tile bits, and the tag the remaining 20 bits, chosen so that
slice, set and tag give back the 27-bit key. A slice rebuilds a victim's key from its set and tag, which needs the
slice number for the two low bits of ``tile_x``. The slice has no port for its number, because one netlist serves all
four instances. It keeps the number of the last quad pair that it looked up, since every quad pair that reaches it
belongs to it and every valid line was allocated by one.

Credits and round trips
=======================

Every partition port apart from clocks, resets and scan is registered on both sides of the boundary, so a ``ready``
computed from "full" would arrive two registers late and overrun its receiver. The links between levels therefore use
credits, with the rule and the counts given in the KITE-ZC interface, section Partition links. A credit's round trip
runs from the cycle in which the sender takes it to the first cycle in which the returned credit can pay for another
transfer. A link with C credits and a round trip of N cycles carries at most C transfers in N cycles.

The receivers of ``in`` and ``res`` can pass an entry on from their boundary register. A transfer launched at edge 0
reaches the receiver's boundary register at edge 1. The tag stage or the mask port can take it in the next cycle,
and the credit register is set at edge 2. The sender's boundary register holds the credit at edge 3. The sender's
count includes that register, so the credit pays for a transfer launched at edge 4. The round trip is 4 cycles, and
4 credits carry one transfer a cycle.

The fill/evict unit takes requests and release beats only from the heads of its 3-entry queues, and its credit
return adds a register. A request launched on ``fr`` at edge 0 reaches the boundary register at edge 1 and the
request queue at edge 2. The allocation can take it in the next cycle, which sets the owed count at edge 3 and
``fr_credit`` at edge 4. The slice's boundary register holds the credit at edge 5, and it pays for a request launched
at edge 6. The round trip is 6 cycles.

A release takes its ``ev`` credits at the FIFO head decision, two cycles before its first beat is launched, since the
beat is read from the data banks. When the decision is registered at edge 0, the banks are read at edge 1 and the
beat is launched at edge 2. From there it follows the ``fr`` timing, so the slice holds the returned credit at edge 7
and the next decision that it pays for is registered at edge 8. A release with data takes two credits at once and
sends its second beat a cycle behind the first, so its credits pay for another release 9 cycles after its decision.
Four credits carry two releases with data in 9 cycles.

The ``fd`` sender decides two registers ahead of the fill buffer read and adds a returned credit to its count one
cycle after its boundary register holds it. A line becomes a delivery candidate, with two credits of its slice, at
edge 0. It is picked at edge 1, its upper beat is read at edge 2 and launched at edge 3, and the lower beat follows a
cycle later. The upper beat reaches the slice's boundary register at edge 4 and its fill buffer at edge 5, and it can
be written to the banks in the next cycle, which sets ``fd_credit`` at edge 6. The fill/evict unit's boundary
register holds the credit at edge 7, the count takes it at edge 8, and the next candidate that it pays for is
registered at edge 9. The lower beat's credit arrives a cycle later, so a line's two credits pay for another line 10
cycles after it became a candidate.

=======  ============================================  =======  ======================  ===========================
Link     Receiving queue                               Credits  Round trip              Sustained rate
=======  ============================================  =======  ======================  ===========================
in       slice input queue, ahead of TAG               4        4 cycles                one quad pair a cycle
res      top result queue, one per slice               4        4 cycles                one result a cycle
fr       fill/evict request queue, one per slice       4        6 cycles                4 requests in 6 cycles
         (3 entries and the boundary register)
ev       fill/evict release queue, one per slice       4 beats  8 cycles a beat, 9 for  2 releases with data
         (3 beats and the boundary register)                    a release with data     (4 beats) in 9 cycles
fd       slice fill buffer                             4 beats  9 cycles a beat, 10     2 lines (4 beats) in
                                                                for a line              10 cycles
result   slice result FIFO, inside the slice           10       5 cycles, 4 for a       one quad pair a cycle
                                                                bypass
=======  ============================================  =======  ======================  ===========================

Hits use only ``in``, the result credits and ``res``, which all carry one quad pair a cycle, so the throughput of 32
pixels per cycle on hits does not depend on the slower links. Those carry misses and flushes. On ``fr`` and ``ev``
four slices together can send more than the fill/evict unit takes, which is one request a cycle into the slots and
one release beat a cycle.

A slice has at most one line on ``fd`` at a time and so never uses more than two of its ``fd`` credits. A fill is
delivered only after its release (rule R1), and the next release leaves the FIFO head only after the quad pair of
the previous miss, which waits for its fill. Fills to one slice are therefore at least 16 cycles apart.

The result credit loop needs no boundary register. The head decision takes a result credit in the cycle before it is
registered at edge 0. The quad pair reads at edge 1 and tests at edges 2 and 3. The result FIFO, bypassed when empty,
loads its mask into the ``res`` boundary register at edge 4, and the count takes the credit back at the same edge.
The next decision that it pays for is registered at edge 5. A quad pair that bypasses the FIFO takes its credit in
the cycle that ends at its bank read (E4) instead of a cycle earlier, so its round trip is 4 cycles. Five credits
sustain one quad pair a cycle, and the 10 entries leave five to spare.

Flush
=====

A flush writes back and invalidates everything, as the KITE-ZC interface describes in section Flush. Inside each
slice, the flush walk visits the 32 sets. For every valid and dirty way it sends an eviction-only request (``fr_fill``
= 0) and a release with data, then it writes the set invalid. The walk takes the tag write port first, like the
invalidate walk after reset.

The walk spends 6 cycles on each set: one to read its tags, one to check each of the four ways and one to write the
set invalid. A dirty way sends its eviction-only request and pushes its release into the latency FIFO in its own
check cycle, so it adds no cycle to the walk while an ``fr`` credit is free. The flush is limited by the releases
instead. A release with data takes two of the four ``ev`` credits when it leaves the FIFO head, and they can pay for
another release 8 and 9 cycles later, once both beats have been read, sent and taken from the release queue of the
fill/evict unit. Two dirty lines therefore leave every 9 cycles, which is 4.5 cycles per dirty line. The walk runs
ahead of its releases until every one of the 32 eviction slots is held, since each eviction-only request keeps its
slot until the write response. The fill/evict unit then stops taking the slice's requests, the four ``fr`` credits
run out and the walk waits at its next dirty way, after which it keeps pace with the releases. A slice's flush takes
192 cycles when no line is dirty, and about 4.5 cycles per dirty line when that is longer. When all four slices hold
dirty lines, the fill/evict unit takes one release beat a cycle from all of them together, which slows each slice to
about 8 cycles per dirty line. These figures are estimates, not limits.

Scan and clock gating
=====================

The design is full scan. Each partition has 4 chains and the top level 4, 24 in all, on ``scan_in[23:0]`` and
``scan_out[23:0]``. No chain mixes ``clk`` and ``pclk`` flops. In the ``shift`` mode ``scan_en`` is 1 and both
clocks run at 5 ns (200 MHz). The SRAMs are not on the chains. A simulation of the scan shift through every chain
checks the stitching.

Every pipeline stage register group of the slice (the input queue, TAG, RD, TA, TB, WB and the result register) is
clocked through a ``kite_clock_gate``, an integrated clock gate whose test enable is ``scan_en``, so every gate is
open during shift. A gate's clock arrives 100 to 190 ps before the clock of the flops it drives, so each enable is
formed from registers early in the cycle. Where the exact load condition comes late, the gate opens on every cycle
that can load. The tag stage gate opens on every lookup that can move on, and a stalled lookup keeps its entry
through the register's own load condition. The FIFO input, fill request, tag write and RD registers are read only
under their own registered valid, so they load on every cycle that can load them. The quad-pair input register and
the fill-beat register load on every edge without a gate, because their only enable is the port valid, which
arrives with the port's input budget. They are read only under their registered valid, and the queue and staging
entries behind them are gated.

Floorplan
=========

The outline follows the data flow. Raster pins enter on the north edge. The strip below them holds the input
buffers, the crossbar and the result return, and feeds each slice from above. The slices sit in two rows on either
side of the fill/evict unit, with their fill and eviction pins facing it, and the AXI4 pins leave the fill/evict
unit's south edge straight to the die's south edge.

::

   north:  rp0 pm0 | rp1 pm1 | rp2 pm2 | rp3 pm3
   +------------------------------------------------------------+
   | strip: input buffers, crossbar, result return, registers   |  60.07 um
   +--------------------+---------------+-----------------------+
   |  u_zs0  (R0)       |               |  u_zs1  (MY)          |  97.74 um
   +--------------------+               +-----------------------+  9.72 um
   |  u_zs2  (R0)       |     u_fe      |  u_zs3  (MY)          |  97.74 um
   +--------------------+---------------+-----------------------+
   |  south channel: buffers of the AXI4 pins                   |  5.0 um
   +------------------------------------------------------------+
   south: AXI4, under u_fe
   west: APB, clk, pclk, rst_n, presetn, scan

   widths: 167.022 | 5.778 | 99.252 | 8.262 | 167.022 um, and a core margin of 1.08 um on every side

A channel of 5.0 um runs along the south edge, where the buffers of the AXI4 pins sit. The channel between the two
slice rows is 9.72 um. At 5 um it left 4.8 um of free rows, in which the top level's routing after repair stalled.
The channels beside the fill/evict column are 5.778 um (west) and 8.262 um (east), the widths at which the top
level's M7 supply straps fall on every partition at the same place (see Power grid and IR drop). All four are within
the limit of 10 um. The partitions' north edges are level, and the core above them is 60.07 um high: the 55 um
strip, the 5.0 um channel that the outline adds above the fill/evict column, and 0.07 um of rounding to whole rows.
``u_zs1`` and ``u_zs3`` are mirrored (MY), so that their fill and eviction pins face ``u_fe`` too. The buses of
``u_zs0`` and ``u_zs1`` enter their north edges from the strip. Those of ``u_zs2`` and ``u_zs3`` run on M7 over the
upper slices and drop into the channel between the rows. Each north-edge pin of a lower slice (656 in all, the clock
aside) has a BUFx4 in the strip's six lowest rows at the pin's own x. The wire from that buffer to its pin is kept
from repair, so it is a single vertical M7 run, and the channel between the rows carries no sideways wiring.

First-cut sizes
---------------

These sizes are first-cut estimates, kept for the plan's derivation. The outline in use is given in Outline at 56%.
Cell area is taken as 0.13 um2 a cell plus 15% for placement repair, and macros count in the utilization.

======================  ====================  ==========================================================
Item                    First cut             Derivation
======================  ====================  ==========================================================
Slice cell area         2,840 um2             19,000 cells x 0.13 um2 x 1.15
Slice macro area        3,622 um2             8 x 8.36 x 33.6 + 2 x 6.08 x 16.8 + 5 x 8.36 x 28.0
Slice outline           146 x 79 um           (2,840 + 3,622) / 0.56 = 11,540 um2. The height holds a
                                              column of two data banks (67.2 um) and the input registers.
F/E cell area           2,840 um2             19,000 cells x 0.13 um2 x 1.15
F/E macro area          1,873 um2             8 x 8.36 x 28.0
F/E outline             52 x 163 um           (2,840 + 1,873) / 0.56 = 8,416 um2. The height spans both
                                              slice rows and the channel between them.
Top cell area           1,790 um2             12,000 cells x 0.13 um2 x 1.15, in the strip
Strip                   55 um                 Track use of the crossbar buses (next table)
Die                     354 x 223 um          146 + 5 + 52 + 5 + 146 wide, 55 + 5 + 79 + 5 + 79 high.
                                              Aspect ratio 1.59:1.
======================  ====================  ==========================================================

Outline at 56%
--------------

The outlines in use are sized by ``flow/size_outline.py`` from the partitions' synthesized cell areas, with the
settings in ``mk/flow.mk``, and written to each level's ``outline.mk``. A partition's placed cell area is its
synthesized cell area, plus the extra width of the scan flops, times the growth from synthesis to the routed
database. The growth was measured on the routed partitions of the previous outline: 31.6% in the slice and 25.2% in
the fill/evict partition. The core holds the placed cells, the macros and the tap cells at 56%. The slice core height
is set to 95.58 um, at which the widths of both partitions at 56% align the top level's M7 straps without change.
The fill/evict core spans both slice rows and the channel between them. Widths are rounded up to whole sites of
0.054 um and heights to whole rows of 0.27 um, and each die adds a core margin of 1.08 um on every side.

=============================================  =====================  =====================
Figure                                         ``kite_zs``            ``kite_fe``
=============================================  =====================  =====================
Synthesized cells, cell area                   25,315, 3,419.7 um2    40,769, 6,289.4 um2
Flops                                          6,384                  12,713
Growth from synthesis to the routed database   31.6%                  25.2%
Placed cell area with scan and growth          5,112.8 um2            9,034.7 um2
Macros                                         15, 3,621.9 um2        8, 1,872.6 um2
Core                                           164.862 x 95.580 um    97.092 x 203.040 um
Placed cells and macros in the core            55.4%                  55.3%
Die                                            167.022 x 97.740 um    99.252 x 205.200 um
Die area                                       16,325 um2             20,367 um2
=============================================  =====================  =====================

The tap cells bring both cores to 56%. The fill/evict core height is 2 x 97.74 + 9.72 - 2 x 1.08 = 203.04 um.

The top level's die is 449.496 x 272.430 um (122,456 um2). Its width is 2 x 167.022 + 99.252 + 5.778 + 8.262 + 2 x
1.08 = 449.496 um: two slices, the fill/evict partition, the west and east channels and the margins. Its height is
5.0 + 205.2 + 5.0 + 55 + 2 x 1.08 = 272.36 um, rounded up to whole rows: the south channel, the fill/evict column, a
channel above it, the strip and the margins. The aspect ratio is 449.496 / 272.430 = 1.65:1. The top level's own
cells (23,424 cells of 3,029.4 um2 synthesized, about 3,860 um2 placed with scan and a growth of 15%) fill about
15.7% of the 55 um strip.

Bus widths and tracks
---------------------

The strip height and the pin edges follow from the bus bit counts. Horizontal buses run on M4 (48 nm pitch) and M6
(64 nm pitch), vertical ones on M5 (48 nm) and, in the top level, M7 (64 nm). The tracks are the edge length divided
by the pitch of each layer, in whole tracks, and the use is before power straps. Edge lengths are those of the
outline at 56%, and the strip is taken at its planned 55 um.

==================================  =========================================  ======  ========  =====
Crossing                            Signals                                    Bits    Tracks    Use
==================================  =========================================  ======  ========  =====
Middle of the strip, 55 um          4 quad pair buses of 248, 4 result heads   1,130   2,005     56%
                                    of 19 and grants, register bus of 43,
                                    flush of the east slices
Middle of the strip, if 40 um       same                                       1,130   1,458     78%
M7 over an upper slice, 167.022 um  buses of the lower slice: ``in`` 251,      327     2,609     13%
                                    ``res`` 20, ``cfg`` 43, ``fl`` 4, scan 9
Slice east edge, 97.74 um           ``fr`` 65, ``ev`` 260, ``fd`` 266          591     3,563     17%
F/E west or east edge, 205.2 um     two slices                                 1,182   7,481     16%
F/E south edge on M5, 99.252 um     AXI4 without the constant fields           628     2,067     30%
Die south edge on M5, 99.252 um     AXI4, under the F/E                        686     2,067     33%
Die north edge on M5, 449.496 um    4 pipes of ``rp`` 249 and ``pm`` 18        1,068   9,364     11%
==================================  =========================================  ======  ========  =====

At 40 um the strip would leave too few free tracks for the crossbar's own cells, so it is 55 um. CUGR's global route
of ``kite_zc`` put about 1,600 wires at each cut of the strip's middle, the crossing and the strip's own nets
together, on M4 and M6 alone, since it lays almost no wire on M2, and overflowed. The top routes globally with
FastRoute, which puts about half of that traffic on M2 and routed the same database without overflow. The top
derates every routing layer, M2 to M7, by 10% in global route, in place of the platform's 25%. FastRoute gives M7 no
capacity over the partitions, so the south slices' buses reach them through the channels beside the F/E, and the
east channel, 5.13 um wide at the time, overflowed there in the top's global route of flow c0b647d (72 gcells); CUGR
routes them over the north slices on M7 but overflows in the strip. The top is not routed yet.

The south edge under the F/E is the densest pin edge. The top level places the die's 686 AXI4 pins under the F/E
alone, over the same 99.252 um on M5 as the F/E's 628. The top level has 58 more because it drives the fields that
are the same on every burst as constants: ``m_axi_awlen``, ``m_axi_awsize`` and ``m_axi_awburst`` (13 bits), the
same three fields of AR (13 bits) and ``m_axi_wstrb`` (32 bits). The F/E has no ports for them.

Inside the slice
----------------

From west to east, a slice holds data banks 0/4 (MY), lane group A, data banks 1/5 (R0), the FIFO and tag column,
data banks 2/6 (MY), lane group B, data banks 3/7 (R0) and a 15 um strip for the fill buffer and release data along
the east edge. Each bank column is two banks high (67.2 um). Every bank's pin edge faces its lanes. The FIFO banks
stand in two facing stacks of two with the fifth beside them, and the two tag banks sit directly on top of the two
stacks, their pin edges in the same channel. The band above the tag banks, up to the north edge, holds logic: the
quad pair pins enter there and spread east and west before they reach their loads. (With the tag banks at the north
edge, under those pins, global route overflowed along the edge.) A channel of 6 um is left in front of every facing pin edge for the hold
buffers, and 2 um between macros placed back to back.

The north edge carries the register bus and flush pins over lane group A, the quad pair pins over the FIFO and tag
column and the result pins over lane group B. The east edge carries ``fr``, ``ev`` and ``fd``.

Inside the fill/evict unit
--------------------------

The fill buffer and the eviction buffer each stand as a column of four banks (112 um) in the middle of the unit,
with their pin edges facing outwards. The per-slice queues sit along the west and east edges beside their slices.
The AXI4 logic sits at the south end below the columns, and the register copy at the north end.

Measured figures
----------------

The right-hand column is filled from the layouts of each level. The outline at 56% was derived from the
synthesized cell areas and the growth measured on the routed partitions of the previous outline (see Outline at
56%), and the slice figures are those of its first routed database.

==============================  ====================  ================================================
Figure                          First cut             Measured
==============================  ====================  ================================================
Slice cell area                 2,840 um2             5,152.5 um2 routed (flow 0b534ca, check-final)
Slice outline                   146 x 79 um           167.022 x 97.740 um (56.3% routed, without fill)
F/E cell area                   2,840 um2             not yet measured after routing
F/E outline                     52 x 163 um           99.252 x 205.200 um, not yet routed
Top cell area                   1,790 um2             not yet measured after routing
Die                             354 x 223 um          449.496 x 272.430 um (1.65:1)
Strip track use at the middle   56%                   not yet measured after routing
Hold buffer area, slice         at most 6.4%          8.23% routed (5,818 buffers, flow 0b534ca)
==============================  ====================  ================================================

Clocking and timing
===================

Clocks and modes
----------------

=========  ==========  ==========  ========================================================================
Clock      ``func``    ``shift``   Notes
=========  ==========  ==========  ========================================================================
``clk``    0.943 ns    5 ns        Core clock. Drives every partition.
``pclk``   10 ns       5 ns        APB clock, asynchronous to ``clk``. Used only in the top level.
=========  ==========  ==========  ========================================================================

In ``func`` the SDC sets ``scan_en`` to 0 by case analysis, and in ``shift`` to 1. Setup is checked at SS (0.63 V,
100 C) and hold at SS and FF, and clock slew is judged at TT. The derates are 5% early and late on cells and nets,
and 10% on the register file macros, which have a typical view only. Every figure that rests on those views is an
estimate.

In ``func`` every level drops the setup check on paths into a scan flop's SI pin and on paths out of its
``scan_out`` ports (and, at the top, into each partition's ``scan_in`` pins): a scan flop captures SI only with
``scan_en`` high, which this mode holds low, and ``scan_out`` feeds only SI pins and the die's ``scan_out`` ports.
The ``shift`` mode times those paths at 5 ns, and their hold checks stay in ``func`` so that the flow repairs the
chains' hold. The exception rests on ``scan_en`` reaching every scan flop's SE pin, and each partition's
``scan_en`` pin at the top, through buffers alone; ``flow/check_place.py`` checks that on every placed level, and
fails on a copy of the top with one partition's ``scan_en`` cut. The top's chain 23 holds the APB clock's flops
and shifts on ``pclk``, so ``scan_in[23]`` and ``scan_out[23]`` are timed against ``pclk`` in both modes; against
``clk`` the shift mode's crossing bound of 0.943 ns missed them by 1.96 ns at SS.

Paths between ``clk`` and ``pclk`` pass the four-phase handshake, whose data is held while the request and
acknowledge cross two-stage synchronizers. Each crossing path is bounded by one core period (0.943 ns) without
clock latency and has no hold check. The reset inputs get the same bound. No clock groups are used, so every
crossing keeps its bound.

Port budgets
------------

Input and output delays are counted from the mean clock arrival at the registers (``at_mean_arrival``), so that
they stay right after the clock tree is built. The external budgets are in Sign-off targets. Inside the block the AXI4
path is the tightest. With 500 ps outside, 30 ps uncertainty and the fill/evict unit's 30% (283 ps) inside, 130 ps
remain for the top-level wire from the die pin to the partition pin, which is a few um long.

Every partition path runs from a flop to a pin or from a pin to a flop. Each side of a boundary keeps at most 30%
of the period (283 ps), so a partition's SDC places 660 ps outside each port. Between two partitions the top-level
wire gets 943 - 283 - 283 - 30 = 347 ps. Flat timing of the assembled layout confirms these budgets.

Clock tree
----------

``clk`` enters on the west edge. The top level's tree drives each partition's ``clk`` pin and the strip's flops, and
is balanced against each partition's own insertion delay, taken from its timing view. SRAM clock pins join the
register tree. Clock wiring runs on M5 and above with a non-default rule of double width and spacing.

Timing repair
-------------

Synthesis and placement use LVT and RVT cells; flops and clock buffers are LVT. The repair after the clock tree
and the ECO may also take combinational SLVT cells, within the 28% that the targets allow. The estimates before
routing take the platform's wire figures with the signal capacitance raised 1.19 times, the ratio of extracted to
estimated wire capacitance measured on the routed slice. The repair after the tree works to 20 ps of setup margin
and 10 ps of hold margin. The slice repairs again at global route, whose parasitics came within 16 ps of the
routed slice's slack; the fill/evict unit and the top do not yet (see the README). With these settings the slice
read -11.0 ps at global route and -23.6 ps in sign-off after routing (flow c0b647d), where the earlier flow read
+0.3 ps after the tree and -159.2 ps routed. What routing leaves is
repaired by the ECO stage on the routed database.

Tag cycle budget
----------------

The tag cycle is the slice's critical path. It runs from the tag banks' clock through the compare and hit-way
selection to the data bank address pins. The figures below are estimates at SS with derates, from the macros'
typical view and the standard cells' tables, and the placed timing report replaces them.

========================================================================  =========
Step                                                                      ps
========================================================================  =========
Tag bank clock to data (218 ps, plus 10% derate)                          240
Wire to the comparators                                                   20
Four 20-bit compares                                                      120
Per-way pick of the row or a write in flight, valid and reserved          60
Hit and hit way                                                           50
Bank address select (FIFO head or bypass, way), one mux a column          60
Buffer tree to eight banks, 7 address bits and read enable each           90
Wire to the bank pins                                                     30
5% derate on the cells and wires above                                    22
Bank address setup (50 ps, plus 10% derate)                               55
Setup uncertainty                                                         30
Clock skew between tag and data banks                                     20
Total                                                                     797
Period                                                                    943
========================================================================  =========

The margin of about 146 ps (15%) leaves room for the placed wires. Placing the tag banks near the data banks'
address pins keeps the two wire terms small.

Hold at macro pins
------------------

At FF a flop's clock-to-output is about 42 to 46 ps, while a macro input needs 50 ps of hold, 55 ps with the 10%
derate. With 5 ps hold uncertainty an input driven straight from a flop misses hold by about 18 ps, and by about 23
ps after the ECO revision's 10 ps. One hold buffer covers either case (``HB2xp67``, about 20 to 24 ps at FF, or
``HB3xp67``, about 28 to 32 ps).

A slice has 2,070 macro inputs (8 x 144 + 2 x 104 + 5 x 142). If every one needed an ``HB3xp67`` (0.087 um2), the
buffers would take 181 um2, 6.4% of the first-cut cell area. Inputs that are driven through logic, such as the bank
addresses, need none, so the real figure is lower. The rest of the 10% budget is left for short pipeline paths.
Driving flops are placed close to the macro pins, and hold is fixed with margin by single buffers, not chains.

Power grid and IR drop
======================

The static IR drop limit is 3% of the supply per rail, 18.9 mV at 0.63 V. The drops of the levels add, so the limit
is shared: 1.0% (6.3 mV) inside each partition and 2.0% (12.6 mV) in the top level's grid. Each level's analysis
feeds the level at its own supply pins.

Each partition has M1 and M2 rails under the cell rows, M5 and M6 straps, and its supply pins on the M6 straps. The
macros' supply pins are M4 stripes, which the M5 straps join.

The top level's grid ends at M7. Its M7 straps are 0.544 um wide, with a VDD strap every 10.8 um and a VSS strap
halfway between, and they run over the partitions, where they land on the partitions' M6 straps, and over the strip
and channels. The block's supply pins are on the M7 straps. Because the pattern is the same when mirrored, every
partition, mirrored or not, sees the centre of the first VDD strap 2.268 um from its own west edge. The channels
beside the fill/evict column are sized for that (5.778 um on the west side, 8.262 um on the east side), and the top
level's floorplan stops with an error if a partition sees the straps anywhere else. The fill/evict partition's west
edge then lies 167.022 + 5.778 = 172.8 um, 16 strap pitches, from the west slices' west edge. The east slices' east
edges, which are the mirrored slices' own west edges, lie 172.8 + 99.252 + 8.262 + 167.022 = 447.336 um from it.
That is 41 pitches and 4.536 um, so a VDD strap lies 2.268 um inside them.

In the assembled block a partition's M6 straps are fed only where the top level's M7 straps cross them, and current
flows along M6 between those crossings. A partition's IR analysis is therefore fed at exactly those crossings, not
along the whole length of its supply pins, so its drop includes the flow along M6. Over a slice, 16 VDD and 15 VSS
straps lie whole, and each crosses the slice's 18 M6 straps of its net: 288 VDD and 270 VSS points. Over the
fill/evict partition, 9 straps of each net cross its 38 M6 straps of that net: 342 points a net. The top level's
analysis ends at the partitions' pins, so the two drops add without overlap.

M8 and M9 belong to the chip. The chip's M8 grid is assumed to be horizontal straps with a pitch of 40 um for each
net, VSS at 5 um from the block's south edge and every 40 um above it, and VDD at 25 um and every 40 um above it,
so that each net is fed within 25 um of the south edge (DR-19).
The feed points of the top level's IR analysis are the M7 supply pins at the crossings with those straps, not the
whole length of the pins.

The macro powers for the analysis are 1.5 mW per ``fakeregfile_128x64``, 1.0 mW per ``fakeregfile_64x64`` and 0.6
mW per ``fakeregfile_32x46``. That is 18.2 mW per slice, 8.0 mW in the fill/evict unit and 80.8 mW for the block. The
cells' power comes from the power analysis on the workload's activity.

Sign-off targets
================

The targets below come from the requirements (sections 3, 4 and 6). The base revision is signed off with the base
column and the next stepping with the ECO column.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Target
     - Base revision
     - ECO revision
   * - Corners
     - SS, 0.63 V, 100 C, and FF for hold
     - same
   * - Core clock
     - 1.06 GHz (0.943 ns)
     - same
   * - APB clock
     - 100 MHz, asynchronous
     - same
   * - Setup uncertainty
     - 30 ps
     - 30 ps
   * - Hold uncertainty
     - 5 ps
     - 10 ps at both corners
   * - Raster inputs and pass masks
     - 380 ps outside
     - same
   * - AXI4
     - 500 ps outside
     - same
   * - APB
     - 4 ns outside
     - same
   * - Modes
     - ``func``, and ``shift`` at 200 MHz with 2 ns of 5 ns outside
     - same
   * - Utilization
     - 56% in both partitions
     - same
   * - Channels between partitions
     - at most 10 um
     - same
   * - Outline
     - rectangular, about 1.6:1
     - same
   * - Routing layers
     - partitions to M6, top level to M7
     - same
   * - Static IR drop
     - 3% per rail, with the macro powers above
     - same
   * - SLVT cells
     - at most 28%
     - same
   * - Max transition
     - 150 ps
     - 110 ps on every signal net
   * - Hold buffers
     - under 10% of cell area
     - same
   * - Latencies
     - as in Pipeline
     - same
   * - Throughput
     - 32 pixels per cycle on hits
     - same
   * - ECO changes per level
     -
     - at most 3% of instances added or resized and 1% moved, setup still met, proved equivalent to the frozen RTL

Protocol models
===============

The slice, fill/evict and L2 messages and the slice pipeline were model-checked with Murphi before their RTL,
at the smallest size at which requests collide (KITE-ZC protocol models). ``make model`` runs both models and
16 seeded faults, each of which must give a counterexample, in about 14 minutes on two threads. Both models pass:
the message model explores 2.9 million states and the pipeline model 6.2 million. The properties cover ownership,
data, order and deadlock, with DR-01 to DR-07 of the review as named properties.

The models fixed these points, which this specification adopts:

* A miss writes one FIFO entry that holds the release and the quad pair (section Tag stage).
* The victim is an invalid way that is not reserved, else the pseudo-LRU way steered around reserved ways.
* One tag write is in flight at a time and is forwarded to the next lookup. Writes are bit-masked: an allocation
  writes the way, a write-intent hit on a clean line the dirty bit, and fill completion the reserved bit.
* A lookup that must write a tag in a cycle in which fill completion or a walk holds the write port stalls and
  reads its set again.
* A release leaves the FIFO head only with every ``ev`` credit that it needs, two for a dirty victim and one
  otherwise, and a dirty victim is read in two consecutive RD slots. The slice makes a release wait for every older
  operation on either half of its line, which is more cautious than the models require (older write-intent
  operations only).
* Line-ready is set only when both halves of a fill are written.
* A request takes all of its slots at once, in order for each slice, or waits holding none. A release that arrives
  before its request has slots waits in its slice's release queue.
* ``fd`` and ``ev`` beats of one line go back to back. A flush sends eviction-only requests for dirty lines only.

Each counterexample of a seeded fault is written out in the KITE-ZC protocol models as a step sequence, and each
has a bench case that drives its steps in order at the block's ports (``tests/cases/trace_*``). The bench holds
twelve runs at most, so these cases play after the case of a run in the same run: the message model's after
``+test=slots``, the pipeline model's after ``+test=hazards`` and the core reset ones after ``+test=core_reset``.
Each starts from a power-up reset with the L2 model at its initial contents. The runs ``+test=slots``,
``+test=hazards``, ``+test=flush`` and ``+test=core_reset`` also drive the same collisions with more traffic.
What the models leave out (the data values and tests, more than one set and two ways, the ``in`` and ``res``
links, the walks in the pipeline model, AXI handshakes and errors) is listed there too.

RTL freeze
==========

The RTL is frozen at commit ``4f84659``, the last commit that changed ``rtl/``. Every layout run from the clean
build at commit ``c0b647d`` on (the slice's routed and ECO databases, the fill/evict partition's runs and the top's
runs) comes from that RTL. At the freeze the bench passes its 12 runs, coverage reads 99.2% of lines and 99.1% of
branches, and the mutant checks read 26 of 30 and 18 of 20 against bars of 26 and 14 (``signoff run`` at commit
``231bf42``, with the RTL unchanged since). The slice's routed and ECO runs called for no RTL change; the
fill/evict partition and the top are not routed yet, and a change that their routed runs call for comes under
the rule below. The fill/evict partition's worst path at global route, the W ready input's load select into the
AXI W output register, is the register slice that every AXI master with a registered output has: the output
register must load in the cycle after a beat is taken, so its enable follows ``m_axi_wready`` in that cycle, and
the fix is the buffer tree that timing repair builds, not a different RTL.

A later RTL change needs a reason from a report, a review or a failing test, and its commit states it.
