Floorplan at 56% utilization
============================

Outline calibration
-------------------

The outline script (flow/size_outline.py) takes the cell area that scan, the clock tree, repair and the repair
rounds add between synthesis and the routed database. It was measured on the routed partitions of the previous
outline: the slice's used area (everything but fill) was 8,815.3 um2 (62.7% of 14,059.5 um2), and the fill/evict
partition's was 11,029.6 um2 (61.1%). Taking off macros and taps and dividing by the synthesized cell area with
the scan flops' extra width gives these growth figures:

==================================  =====================  =====================
figure                              ``kite_zs``            ``kite_fe``
==================================  =====================  =====================
synthesized cells, cell area        25,315, 3,419.7 um2    40,769, 6,289.4 um2
flops, macros                       6,384, 15 (3,621.9)    12,713, 8 (1,872.6)
growth, synthesis to route          31.6%                  25.2%
(guessed before)                    (12.5%)                (10.1%)
==================================  =====================  =====================

The channel between the two slice rows is 9.72 um (it was 5.0 um, with slice margins 4.8 um of free rows where
the top's repair route stalled). The M7 strap rule of DR-18 fixes the west and east channels modulo the 10.8 um
strap pitch. Where the channel that aligns the straps would be over 10 um, the script now changes the partition
widths by whole sites, the smallest relative change first. At a slice core height of 95.58 um both partitions
align at their 56% widths unchanged:

==================================  =====================  =====================  =====================
figure                              ``kite_zs``            ``kite_fe``            ``kite_zc``
==================================  =====================  =====================  =====================
die                                 167.022 x 97.740 um    99.252 x 205.200 um    449.496 x 272.430 um
die area (goal)                     16,325 um2 (16,500)    20,367 um2 (20,600)    122,456 um2
channels                            --                     --                     west 5.778, east
                                                                                  8.262, between rows
                                                                                  9.72, south 5.0 um;
                                                                                  1.65:1
==================================  =====================  =====================  =====================

The strip stays 55 um; its height from the top's global route, and the review of the new floorplan, are still
open.

Slice at 56%
------------

Commit ``0b534ca``, from synthesis, 6 threads::

    make -f mk/flow.mk final-kite_zs FLOW_THREADS=6

==================================================  ==========================================
figure                                              ``kite_zs`` base at 56%
==================================================  ==========================================
setup / hold WNS after the tree and repair          -20.9 ps (SS) / +9.18 ps (FF)
global route, after its repair                      setup -6.0 ps
detailed route: violations after passes 1 to 4      12,555, 1,597, 1,055, 29; 1 at the end
detailed route time, peak memory                    1 h 54 min on 6 threads, 14.7 GB
wire length                                         317,085 um
==================================================  ==========================================

``make -f mk/flow.mk check-final-kite_zs`` on this database::

    check utilization      PASS  56.3% without fill, target 56 +- 2
    check pin sides        PASS  920 pins on their planned edges, none above M6
    check SLVT share       PASS  0.17% (64 of 37062 cells without fill, decap and taps), limit 28%
    check hold buffers     PASS  8.23% of 5152.5 um2 cell area, 5818 buffers of 424.1 um2 ...
    check clk SS           REPORT  skew 187.2 ps, insertion of 6384 registers 259.4 to 396.8 ps ...
    check: 0 failed

The router ended with 1 violation, which is still to be read and cleared; the slice's sign-off on this layout
has not run.

Fill/evict partition at 56%
---------------------------

Same commit, placed and routed globally (6 threads). After the tree and repair: setup -22.5 ps (u_write.u_w
output register, 349 endpoints at -20.9 ps in the repair's last line), hold -0.80 ps. Its detailed route has not
started: the flow's setup repair after the clock tree, the timing of the clock-gate enables and the hold repair
come first.

Register-file power
-------------------

``signoff run signoff/kite_zs.toml -D variant=eco2 --only power,ir --out build/signoff/zs_eco2_power -j 1``
with the new locked macro figures stopped in the power check::

    error run: power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero

The locked limit gives each register file a negative figure (-4.34, -4.84 and -5.24 mW) to add to its Liberty
power, and sign-off refuses a figure that is not above zero before it reads instances.tsv. This stands on a
pending row whose reason starts with 'tool:'.

The top's IR voltage file
-------------------------

Sign-off's ir/VDD.voltage.csv and ir/VSS.voltage.csv of the top (the run of runs/signoff_top.rst) hold each
partition as one node at its centre. The worst nodes of both nets are the slices' own nodes: u_zs0 and u_zs1
at 0.5603 V (11.07% of 0.63 V), u_zs2 and u_zs3 at 86.5 mV on VSS (13.73%). The top's own cells over 2% lie in
the channels beside those centres: on VDD 4,992 cells, all within x 50 to 100 and 320 to 360 um (the slices'
centres are at x = 77.4 and 339.7 um), in the south channel, the channel between the rows and the strip's
south rows. In the south channel below u_zs2 the drop falls with distance from the centre's x: 5.10% at it,
4.20% 10 um away, 2.56% at 20 um, 0.81% at 40 um and 0.07% at 80 um (VSS: 9.90%, 9.15%, 7.29%, 4.28% and
1.33%). The drop over 2% therefore follows where each partition's whole current enters the top's grid at one
node. The VSS cells over 2% also spread along the whole south channel (3,828 of 5,100 below y = 10 um), where
the assumed M8 VSS straps feed the grid only from y = 40 um: that weakness is the top grid's own and is open.
