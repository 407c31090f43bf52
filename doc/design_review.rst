==========================
KITE-ZC design review
==========================

Before design work started, the plan of KITE-ZC was reviewed against the requirements alone. Each fault below was
shown by working a concrete case through the plan. Its fix is part of the KITE-ZC specification, and no requirement
was eased. The last two columns name the test or run that covers the fault, and whether it has passed there yet. A
row stays open until its covering test or run has passed.

DR-14 to DR-18 come from a second review of the plan, made when the RTL already existed, so each was also worked
through the RTL. Bench runs are named by their ``+test=`` argument. Model properties belong to the two Murphi models
described in the KITE-ZC protocol models, the message model (slices, fill/evict unit and L2) and the pipeline model
(one slice, cycle by cycle).

DR-19 to DR-22 come from a review of the floorplan at 56% utilization against the requirements, made before
the top level was built on it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 20 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - DR-01
     - The fill/evict unit drives a ready that falls when its fill slots are full, and the slices see it through two
       registers. With 31 of 32 slots taken, the four slices send several more misses before ready reaches them.
       Those misses are dropped with their ways still reserved. The slice input link fails in the same way when the
       tag stage stalls with quad pairs in flight.
     - major
     - Every link between levels (``in``, ``res``, ``fr``, ``ev``, ``fd``) uses credits, and each receiving queue
       has 4 entries: on ``in`` and ``res`` they cover the 4-cycle round trip, and on ``fr``, ``ev`` and ``fd``
       (6, 8 and 9 cycles) they carry less than one transfer a cycle, which no requirement needs there (the
       KITE-ZC specification, section Credits and round trips). The fill/evict unit queues requests per slice, and a slice's requests take
       slots in order. One slice may hold all 32 fill and 32 eviction slots.
     - Message model: credits conserved on ``fr``, ``ev`` and ``fd``, and no deadlock. ``+test=slots``: all slots
       taken by one slice, then by four.
     - passed: message model (``make model``, commit 3840471); ``+test=slots`` in signoff bench (commit dfdf366)
   * - DR-02
     - Dirty line X is chosen as a victim while 40 entries wait in the latency FIFO, and X misses again one cycle
       later. X's release reaches the fill/evict unit about 40 cycles later, so the new fill's read of X reaches
       the L2 before X's write and returns stale data.
     - major
     - A fill request carries the victim's key and dirty bit. The fill/evict unit records the eviction when the
       request takes its slots, and holds any fill of that key until the eviction's write response (rule R2).
     - Message model: the data properties. ``+test=hazards``: evict and miss again on one tile with the FIFO full.
     - passed: message model; ``+test=hazards`` (commit dfdf366)
   * - DR-03
     - Quad pair A hits line X with a depth write, and the next quad pair B misses and takes X's way. A reads at
       t+1, X's release reads at t+2 and A writes back at t+4. The eviction carries X without A's update.
     - major
     - A release waits at the FIFO head until no older write-back to either half of its (set, way) is between RD
       and WB.
     - Pipeline model: the data property. ``+test=hazards``: a hit and an eviction of the same line back to back.
     - passed: pipeline model; ``+test=hazards`` (commit dfdf366)
   * - DR-04
     - A hit on X waits behind 20 FIFO entries when B takes X's way. If line-ready were cleared at allocation, A
       would wait for B's fill, the fill would wait for X's release (rule R1), and the release waits behind A. No
       entry moves again.
     - major
     - Line-ready is kept per (set, way), cleared when the release leaves the FIFO head and set by the fill write.
     - Pipeline model: no deadlock. ``+test=hazards``: a hit and an eviction of one line with a deep FIFO
       ahead.
     - passed: pipeline model; ``+test=hazards`` (commit dfdf366)
   * - DR-05
     - Five tiles of one set miss within one L2 round trip. Four ways are reserved and the fifth lookup stalls at
       the tag stage. If fill completion had to pass the tag stage to clear reserved, nothing would move again.
     - major
     - Fill completion and the invalidate and flush walks take the tag write port first. A stalled lookup reads
       its set again, and every tag write is forwarded to the lookup in flight.
     - Pipeline model: no deadlock. ``+test=hazards``: five misses to one set in every slice.
     - passed: pipeline model; ``+test=hazards`` (commit dfdf366)
   * - DR-06
     - Valid, dirty and reserved live in SRAM, which no reset clears. After ``rst_n`` in mid-traffic a set can stay
       fully reserved for ever. After power-up random lines hit, and a flush writes random addresses.
     - major
     - After every core reset the slice invalidates all 32 sets (32 cycles) and clears pseudo-LRU and line-ready.
       ``rp<i>_ready`` stays low until every slice is done. The specification states that dirty lines are lost.
     - Message model: core reset with the invalidate walk. ``+test=core_reset``: a core reset alone in
       mid-traffic, then an access in the first cycle after it. The four-state reset simulation of the netlist,
       with the SRAMs starting from random and from all-ones contents.
     - passed: message model and ``+test=core_reset`` (commit dfdf366). Sign-off's gate-level runs of the routed
       slice, every bench test from zero, two random and all-ones register states, pass 20 of 20 once the top's
       flush check waits for the reset input (commit c6473cf). The four-state reset simulation passes on the top's
       RTL and on the synthesized netlists of ``kite_zs`` and ``kite_fe``, with every register file starting
       unknown, random (seed 1) and all-ones (``make reset-sim reset-sim-kite_zs reset-sim-kite_fe
       reset-sim-registers``). In the random and all-ones runs the tag invalidation changes all 32 words of both
       tag banks in every slice, and every other register file keeps its loaded contents. Not covered: the routed
       netlists and the top's netlist in this simulation, and a lookup during it, since its inputs stay idle
   * - DR-07
     - ``rst_n`` alone while read ID 3 is outstanding and a write burst has sent one W beat. After the reset the
       next burst's beats are shifted by one at the L2, and the old R and B beats land in new slots.
     - major
     - ``rst_n`` is the AXI interface reset (ARESETn). The interconnect port that serves KITE-ZC is reset with it,
       as the AXI protocol requires. The integration notes state it, and the bench's L2 model resets with it.
     - Message model: core reset with the port reset. ``+test=core_reset``: a core reset alone with fills and a
       write burst open, then traffic that checks every returned line.
     - passed: message model reset run; ``+test=core_reset`` (commit dfdf366)
   * - DR-08
     - With a register copy in each domain, ``rst_n`` alone zeroes the fill/evict unit's surface base while APB
       still reads back the old value. With a toggle handshake, ``presetn`` alone creates a false request that
       writes register 0.
     - major
     - One register copy, in the ``clk`` domain. Every APB access crosses on a four-phase level handshake, and the
       ``clk`` side acts only while neither domain is in reset. An APB access during a core reset completes at once
       with ``pslverr``.
     - ``+test=apb_reset``: an APB reset alone in mid-traffic. ``+test=core_reset``: a core reset alone with APB
       traffic. Both with an APB access in the first cycle after the reset.
     - passed: ``+test=apb_reset`` and ``+test=core_reset`` (commit dfdf366)
   * - DR-09
     - A 128x64 bank is 8.36 x 33.6 um with all pins on its 33.6 um edge. Four banks facing one lane group stack to
       134.4 um, more than the slice's height.
     - major
     - Four bank columns of two banks (67.2 um) and two lane groups of ``LANES``/2 pixels, each between the two
       columns that it serves, with every pin edge facing it.
     - Placement of ``kite_zs``: layout picture and the path report from RD to TA.
     - passed: ``kite_zs`` placed at 55.6% with +3.3 ps worst setup slack at SS (run record Slice kite_zs through global placement)
   * - DR-10
     - The result credit loop takes 8 cycles from the head decision to the returned credit, and the plan had only
       2 or 3 registers of storage on it. A slice then delivers 8 to 12 pixels a cycle instead of 32.
     - major
     - A 10-entry result FIFO in each slice, bypassed when empty, with 10 result credits.
     - ``+test=workload``: ``FIGURE hit_pixels_per_cycle`` and ``FIGURE hit_latency_cycles``.
       ``+test=functions``, ``+test=random_a`` and ``+test=random_b``: ``pm<i>_ready`` toggling, random and in
       bursts.
     - passed: ``+test=workload`` gives 32.00 pixels a cycle and 9 cycles (commit 7dfe1a1 on)
   * - DR-11
     - The plan put the supply mesh on M8 and M9 above the top level's M7. With point feeds at about 1.6 W/mm2 the
       top level's grid drops about 2.7%, more than its 2.0% share.
     - major
     - The top level's grid ends at M7 with its supply pins on M7 straps. The IR analysis feeds them at the
       crossings of an assumed chip M8 pitch of 40 um, stated in the specification. The top level's supply layer
       is locked at M7.
     - Sign-off power and IR drop at every level.
     - open: sign-off's IR run of the routed top (run ``kite_zc_eco``, each partition at its own run's power,
       130.4 mW in all) reads 2.93% (VDD) and 1.87% (VSS) against 2%, at the one node where it puts the whole
       current of ``u_zs2`` (pending row ``kite_zc:ir``). The project's strap check (``make ir-strap-share``)
       with each partition's current spread over its area at the same powers reads 0.69% (VDD) and 0.74% (VSS).
   * - DR-12
     - The middle of the strip carries about 1,130 bits. At 40 um that is 78% of the M4 and M6 tracks, and the
       1.6:1 outline held only if the strip did not grow.
     - minor
     - The strip is 55 um (56% of the tracks), and the outline is derived again with it: slice 146 x 79 um,
       fill/evict unit 52 x 163 um, die 354 x 223 um (1.59:1).
     - Global route of ``kite_zc``: overflow and congestion map.
     - passed at global route (flow commit 32423ff): with global routing run to M8 at zero capacity, so that M7
       is free over the partitions, FastRoute routes the top's clock-tree database with no overflow, M2 34.4%, M4
       32.4%, M6 10.0% and M7 7.5% of their derated capacity (the top's clock-tree and global-route record, run
       4). Before that, CUGR left 6,930 overflowing gcells on M4 and M6 in the strip (it lays almost no wire on
       M2), and FastRoute, which then gave M7 no capacity over the partitions, overflowed in the 5.13 um east
       channel (run 3). The top's detailed route has not finished yet.
   * - DR-13
     - With one in-order queue per pipe, uniformly random hits give about 2.6 quad pairs a cycle over four slices,
       about 21 pixels a cycle.
     - minor
     - The crossbar arbiter may take either input-buffer entry of a pipe when they go to different slices. The
       throughput is specified on traffic with four different target slices in every cycle, and the figure on
       random traffic is reported beside it.
     - ``+test=workload``, ``+test=random_a`` and ``+test=random_b``, each printing its figure.
     - passed: 32.00 pixels a cycle on four distinct slices, 20.92 and 20.41 on random traffic (commit dfdf366)
   * - DR-14
     - Quad pair Q of test-state set 0, without depth write, hits clean line L and waits behind a slow miss. The
       driver then turns depth write on in set 0. If Q took its test state from the registers at TA and TB, it
       would write L while L stays clean, and L's release would drop the update.
     - major
     - The slice's input register resolves the set and face into test state and write intent, and both travel
       with the quad pair. The KITE-ZC interface says which quad pairs see a test-state write.
     - ``+test=state_change``: three sets change while a quad pair of each waits behind a slow miss in every
       slice. Probes read back what each one left, and L2 is checked after a flush.
     - passed on the RTL as it stood. A copy whose FIFO head reads the registers fails it.
   * - DR-15
     - The flush sequencer reads status through boundary registers. On a stale ``fl_idle`` it could set DONE while
       the eviction from the last set walked is still on its way to L2. With a quad pair still in an input buffer
       or the crossbar register, an empty slice could start its walk before that quad pair arrives.
     - major
     - ``fl_req`` rises only with ``rp<i>_ready`` low and the top level empty, and a slice walks only with its own
       queue and pipeline empty. A slice acknowledges only with every ``fr`` and ``ev`` credit home, so its last
       eviction is recorded, and the sequencer reads ``fl_idle`` 9 cycles after that at the earliest, 7 cycles
       after the low ``fl_idle`` has reached it.
     - ``+test=flush``: the only dirty line in set 31 of each slice with write responses of 300 to 400 cycles,
       and a quad pair offered at 32 steps of 0.1 ns around the closing of the inputs. At DONE no AXI
       transaction may be open or start before the next quad pair, and L2 holds an offered quad pair's update
       exactly when it was taken. An assertion in the top level fails when a quad pair is there while ``fl_req``
       is high.
     - passed on the RTL as it stood. Copies that set DONE without ``fl_idle``, or raise ``fl_req`` without
       draining the top level, fail it.
   * - DR-16
     - Only pipe 0 sends. Each slice's FIFO head waits for a slow fill and the pipe's hits queue behind it, so
       the block holds more than 256 of its quad pairs (287 measured). A pipe that numbers them with a wrapping
       8-bit counter reuses a ``qid`` in flight, and the blend unit cannot tell the two masks apart.
     - major
     - The KITE-ZC interface forbids sending a ``qid`` that is in flight on the same pipe. A limit of 256 quad
       pairs in flight in the top level would not be enough, because with masks returning out of order a
       wrapping counter meets a ``qid`` in flight with fewer than 256 outstanding.
     - ``+test=slots``: pipe 0 alone against fills of 600 to 1,500 cycles in every slice. The run fails unless
       the ``qid`` rule held the pipe back while ``rp0_ready`` was high.
     - passed. A raster driver that breaks the rule gets a second mask for one ``qid``.
   * - DR-17
     - A reset clears the fields of the APB crossing while the other domain may still take them. The APB side
       takes the read data two ``pclk`` edges after the acknowledge rises, and a core reset in between cleared
       that data, so a read of ID returned 0 without ``pslverr``.
     - minor
     - The read data and error flops of the ``clk`` side have no reset and load only on an access. The APB
       side's held address and data change only at a ``pclk`` edge, and the ``clk`` side has taken them within 4
       ``clk`` cycles of the request, which is before the next ``pclk`` edge because the ``clk`` period must be at
       most a quarter of the ``pclk`` period (KITE-ZC interface, section Clocks and resets). So they keep their
       reset.
     - ``+test=apb_crossing``: an APB reset at 20 offsets from 0.1 to 3.9 ns after a write's request, with every
       register read back, and a core reset at 32 offsets from 0 to 46.5 ns after a read's request.
     - passed after the fix. Before it, the read with a core reset 10.5 ns after its request failed.
   * - DR-18
     - A partition's IR run fed at its M6 supply pins holds each M6 strap at the ideal voltage along its whole
       length. In the assembled block M6 is fed only where the top level's M7 straps cross it, and the top
       level's run ends at the partition's pins, so the drop along M6 between crossings (a slice's macros alone
       draw 29 mA) is counted at neither level.
     - major
     - The top level's M7 straps have a fixed pitch (10.8 um, VSS halfway) and a fixed offset from each
       partition's own west edge (2.268 um to the first VDD centre), mirrored partitions included, and the top
       level's floorplan stops if a partition sees them elsewhere. Each partition's IR run is fed only at those
       crossings (at 56%: 288 VDD and 270 VSS points in a slice, 342 a net in the fill/evict partition),
       generated from its floorplan.
     - ``signoff run`` ir of ``kite_zs`` and ``kite_fe`` with the crossing feed points.
     - open: sign-off counts each register file at the requirements' power. The signed-off slice (variant
       ``eco7``, run ``kite_zs_eco7``) drops 0.65% (VDD) and 0.63% (VSS) against 1%, and the fill/evict
       partition's ``eco2`` (run ``kite_fe_eco2``), which is not signed off, 0.72% and 0.57%. With the top's strap
       share (DR-11) a slice's drops add to 1.34% (VDD) and 1.37% (VSS) of the requirements' 3% a rail.
   * - DR-19
     - The chip's M8 straps are assumed at 20 um (VDD) and 40 um (VSS) above the block's south edge, each every 40
       um. The top level's M7 VSS straps then carry the current of the lower slices and the fill/evict partition
       from the south edge up to y = 40 um, fed from one end only. On the outline at 56%, with a slice at 24.9 mW,
       the fill/evict partition at 20.2 mW and the strip at 8.0 mW, ``flow/ir_strap_share.py`` reads 0.68% on VDD
       and 1.90% on VSS against the top level's 2.0%, the VSS figure at the die's south edge (x = 8.748 um, y =
       0). With 5.3% more current in every load (26.2, 21.3 and 8.4 mW) VSS reads 2.00% (12.61 mV) and fails.
     - major
     - Assume the chip's M8 straps at 5 um (VSS) and 25 um (VDD) above the block's south edge, each every 40 um,
       so that each net is fed within 25 um of that edge. The same model then reads 0.68% on VDD and 0.73% on VSS.
       ``KITE_M8_VSS_OFFSET`` and ``KITE_M8_VDD_OFFSET`` in flow/power.mk, the specification's power section and
       the integration notes change together, and the top level's IR run is fed at the new crossings.
     - ``make ir-strap-share`` on the outline at 56% (DR-20) and ``signoff run`` ir of ``kite_zc``, both fed at
       the new M8 offsets.
     - fix made in flow/power.mk and the documents; covered: on the top's floorplan at 56% ``make ir-strap-share``
       reads 0.68% (VDD) and 0.73% (VSS), and sign-off's IR run of the routed top (run ``kite_zc_base``, the top's
       own current only) 0.48% and 0.53%; closed
   * - DR-20
     - ``make ir-strap-share`` still models the outline before 56%: a die of 417.096 x 263.5 um, slices 152.658
       um wide at x = 1.08 and 263.358 um, and the fill/evict partition at x = 163.08 um. With a slice's register
       files at 18.2 mW it reads 0.79% on VDD and 2.08% on VSS, and fails. The 0.76% and 1.98% quoted in DR-11
       date from the earlier 17.0 mW. On the outline at 56% (die 449.496 x 272.430 um, slices 167.022 x 97.740 um
       at x = 1.08 and 281.394 um and y = 6.21 and 113.682 um, the fill/evict partition 99.252 x 205.200 um at x
       = 173.88 um, the strip from y = 211.41 um) the same powers give 0.68% and 1.90%.
     - minor
     - mk/signoff.mk derives the die and the load boxes from the outline settings (``KITE_ZC_DIE``,
       ``KITE_ZS_DIE``, ``KITE_FE_DIE`` and the channel widths) in the way that the top level's floorplan places
       the partitions, so the model follows every new outline.
     - ``make ir-strap-share`` on the outline at 56%.
     - closed by another fix than the one planned: mk/signoff.mk now holds the die and the partition boxes as the
       top's 2_floorplan.odb at 56% places them (read from the database, not derived from the settings, so a new
       outline needs them written again), and ``make ir-strap-share`` reads 0.68% (VDD) and 0.73% (VSS) against
       2.0%
   * - DR-21
     - Each north-edge signal pin of ``u_zs2`` and ``u_zs3`` is to be reached from its buffer in the strip by one
       vertical M7 wire at the pin's own x. The top level's M7 supply straps are 0.544 um wide every 5.4 um, at
       2.268 + 5.4 n um from each slice's own west edge (DR-18), and next to a wide wire the M7 spacing table asks
       0.072 um, so no M7 signal wire fits within 0.36 um of a strap centre. Of a slice's 328 signal pins on that
       edge, 45 have their nearest M7 track inside that band (35 of the 251 ``in_*`` pins, 8 control pins and 2
       ``res_*`` pins), and 33 have their centre under the strap itself. Those 90 wires must step sideways in the
       channel between the slice rows, which the plan says carries no sideways wiring.
     - minor
     - The slice's pin plan leaves out the M5 positions within 0.36 um of a strap centre. Over the FIFO and tag
       column 7 strap columns leave 34.0 um of the 39.08 um, so the 251 ``in_*`` pins take every second M5 track
       there (24.1 um). Until the slice is built again, the specification states the 90 sideways steps, and the
       congestion map of that channel is read after the top level's global route.
     - Global and detailed route of ``kite_zc`` on the partitions at 56%, with the congestion map of the channel
       between the slice rows.
     - covered in part: the top at 56% routed globally with no overflow on any layer (M7 6.8% of its capacity) and
       in detail with 0 violations (runs/top_56.rst); the per-gcell map of the channel between the slice rows was
       not read; open
   * - DR-22
     - The plan gives the south channel as 5.0 um, the channel between the slice rows as 9.72 um and the core
       above the partitions as 60.07 um high. The top level's floorplan snaps each partition to whole rows from
       the core's south edge, so 5.0 um (18.52 rows) becomes 19 rows (5.13 um), and the lower partitions sit at y
       = 6.21 um. The upper slices' M4 pins then lie 36 nm past a top-level M4 track (113.67 + 6.396 um), and the
       floorplan raises those slices by 12 nm. The channel between the rows is 9.732 um, the upper slices end at
       y = 211.422 um, 12 nm into the strip's row at 211.41 um, and the strip above them is 59.928 um high. Every
       channel stays within 10 um, but the specification's derivation and the IR model use the unplaced figures.
     - minor
     - flow/size_outline.py takes the south channel in whole rows (5.13 um), and the specification gives the
       placed figures. No requirement fails, so the outline stays as it is.
     - ``make -f mk/flow.mk check-final-kite_zc``: the channel figures of the placed top level.
     - closed: check-final of the routed top reads 9 gaps, widest 9.73 um (between the slice rows), and the strip at
       59.93 to 59.94 um (runs/top_56.rst)

The review also recomputed the tag cycle, the hit latency, the data read to write-back latency, the AXI4 path, the
partition outlines and the hold buffers at the macro pins, and found that they close. The KITE-ZC specification
derives each of them.

The review of the floorplan at 56% also recomputed the die areas (16,325 um2 a slice against 16,500 um2, and
20,367 um2 for the fill/evict partition against 20,600 um2), the aspect ratio (1.650:1) and the channels (5.778,
8.262, 9.732 and 5.13 um). It checked that every partition, the mirrored slices included, sees the first M7 VDD
strap 2.268 um from its own west edge, with 16 VDD and 15 VSS straps whole over a slice and 9 of each over the
fill/evict partition. It counted the pins on every edge against the pitch of the edge's pin layer, where the
densest edge is the top level's south edge (686 pins 0.144 um apart, 33% of the M5 tracks). The slice link pins
lie at the same y as the fill/evict partition's, 12.606 + 0.144 n um beside the lower slices and 120.078 + 0.144
n um beside the upper ones. All of these close.
