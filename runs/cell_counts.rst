Cell counts at synthesis
========================

Each level was synthesized with the flow's settings (asap7, SS libraries, LVT and RVT, no adder map,
``-noabc`` ahead of the ABC speed script, DFFHQx4 not used); each partition alone, and the top with the
partitions as black boxes (their ports from ``flow/design_files.py --stub``, their cells from the slice's
placed timing view). Counts are standard cells, the register files and partitions aside.

Commands::

    make -f mk/flow.mk synth-kite_zs synth-kite_fe
    make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/kite_zc/config.mk WORK_HOME=build/flow/scratch/zc_synth \
        NUM_CORES=2 DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
        ADDITIONAL_LIBS=build/flow/kite_zs/views/kite_zs_slow.lib SYNTH_BLACKBOXES=kite_fe synth

(The top's run named the fill/evict partition a black box by hand, because its placed view did not exist
yet; ``make -f mk/flow.mk synth-kite_zc`` takes both views.)

===========  ==============================  =========  ======  ======  ===========  ===================  ==========
level        RTL                             estimate   cells   flops   clock gates  buffers, inverters,  cell area
                                                                                     ties                 um2
===========  ==============================  =========  ======  ======  ===========  ===================  ==========
``kite_zs``  commit ``7dfe1a1``              19,000     23,806  6,280   35           5,063                3,254.9
``kite_fe``  working tree, not committed     19,000     44,125  12,585  166          8,796                6,461.5
``kite_zc``  commit ``568eb4c``              12,000     23,808  4,491   24           5,084                about 3,051
``kite_zc``  commit ``9979f84``              12,000     23,416  4,492   24           --                   about 3,037
``kite_zs``  commit ``e865f49``              19,000     25,370  --      33           --                   about 3,428
``kite_fe``  commit ``1079bf8``              19,000     40,769  12,713  166          --                   about 6,289
``kite_zs``  commit ``c0b647d``              19,000     25,315  6,384   33           --                   --
``kite_fe``  commit ``c0b647d``              19,000     40,777  12,713  --           --                   --
===========  ==============================  =========  ======  ======  ===========  ===================  ==========

The rows of commit ``c0b647d`` come from the clean build of that commit: the slice's cells from sign-off's
synthesis count and the fill/evict partition's from its synthesis report, flops from the placement checks' scan
flops, and the slice's clock gates from its final report.

Every level is over its estimate: the slice by 25% at ``LANES`` = 8, the fill/evict partition by 132% and
the top by 98% in the first rows. Since then the slice grew to 25,370 cells (+34%) with the timing copies and
the hold multiplexers of its clock-gate fix, and the fill/evict partition shrank to 40,769 (+115%) when its
queues were written in place with one-hot selects. Each is under its limit's ``cells`` (38,000, 38,000 and 24,000, of which a netlist may hold
1.5 times), the top with 1% to spare before scan and repair.

The flops explain most of it. Half of the fill/evict partition's cells are flops (12,585): its per-slice
queues and slot tables are registers. The top's 4,491 flops are mostly its skid buffers, crossbar output
registers and result queues, four quad pairs of about 250 bits each at several stages.

The slice at ``LANES`` = 8 met the 943 ps clock after placement with +3 ps at SS (``flow_kite_zs_place``),
so its size, and not its timing, is what would argue for fewer lanes.

Outlines that follow at 56% utilization (``make -f mk/flow.mk outlines``): slice 153.5 x 96.1 um,
fill/evict 98.1 x 197.4 um, top 417.7 x 259.7 um (1.61:1), against the plan's 146 x 79, 51 x 163 and
353 x 218 um.
