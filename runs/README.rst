Runs
====

Each row is one run of the flow that decided something; the records beside this file say what. Slack is
setup at SS (0.63 V, 100 C) with the functional constraints, from placement parasitics and, in the next
column, from global-route parasitics. Rows at the stage "tree" give the slack after the clock tree (and, for
``flow_partitions``, after the flow's setup and hold repair there), hold at FF, and the overflow of the next
stage's global route. Rows at the stage "routed" come from ``signoff run`` (DRC from the sign-off deck). Rows of the top at
the stage "placed" from record 10 on give the overflow of CUGR's global route of the placed top.

============================  ========  =========  ==========  ===========  ========  =========  ======  ======  ================  ======
record                        level     stage      WNS ps      TNS ps       WNS at    overflow   hold    DRC     cells, cell area  util.
                                                                            GR, ps                               um2
============================  ========  =========  ==========  ===========  ========  =========  ======  ======  ================  ======
``flow_kite_zs_place`` 2      kite_zs   placed     +2.0        0            -149.1    42         --      --      26,333 / 4,059.7  54.7%
``flow_kite_zs_place`` 3      kite_zs   placed     +3.3        0            -183.6    43         --      --      26,954 / 4,178.6  55.6%
``flow_kite_zs_place`` 4      kite_zs   placed     -0.7        -0.8         -159.5    111        --      --      27,155 / 4,192.1  56.3%
``flow_kite_fe_place`` 1      kite_fe   placed     -664.9      -242,907     --        --         --      --      --                --
``flow_kite_fe_place`` 2      kite_fe   placed     -653.0      -3,254       --        --         --      --      --                --
``flow_kite_fe_place`` 3      kite_fe   placed     -3.6        -3.8         -35.2     0          --      --      50,722 / 8,126.8  53.9%
``flow_kite_fe_place`` 4      kite_fe   placed     -0.3        -0.5         -67.8     0          --      --      50,995 / 8,148.5  56.0%
``flow_kite_fe_place`` 5      kite_fe   placed     +2.7        0            -24.3     0          --      --      50,973 / 8,148.1  56.0%
``flow_kite_zc_place`` 1      kite_zc   placed     -182.6      -857.0       -1,504.9  408,974    --      --      31,022 / 4,251.5  --
``flow_kite_zc_place`` 2      kite_zc   placed     -4.1        -9.2         -1,501.6  354,332    --      --      30,947 / 4,323.2  --
``flow_kite_zc_place`` 3      kite_zc   placed     -2.4        -2.4         -1,461.1  35,412     --      --      31,094 / 4,312.0  --
``flow_kite_zs_place`` 5      kite_zs   placed     +10.8       0            -26.2     0          --      --      27,832 / 4,291.3  57.0%
``flow_clock_tree`` slice     kite_zs   tree       -241.2      --           --        --         -25.1   --      --                --
``flow_clock_tree`` f/e       kite_fe   tree       -147.8      -3,138.5     --        --         -72.4   --      --                --
``flow_kite_zc_place`` 4      kite_zc   placed     -5.0        -10.9        --        15,399     --      --      31,418 / 4,371.1  --
``flow_kite_zc_place`` 6      kite_zc   placed     -5.0        -10.9        --        15,316     --      --      31,418 / 4,371.1  --
``flow_kite_zc_place`` 7      kite_zc   placed     --          --           --        18,510     --      --      --                --
``flow_kite_zc_place`` 9      kite_zc   placed     -0.8        -0.8         --        17,297     --      --      31,499 / --       --
``flow_partitions`` zs        kite_zs   tree       -40.3       -137.8       --        7          +8.35   --      --                --
``flow_partitions`` fe        kite_fe   tree       -52.8       -13,113.6    --        0          +8.34   --      --                --
``flow_partitions`` zs 2      kite_zs   tree       +0.8        0            --        --         +9.26   --      --                --
``flow_kite_zc_place`` 10     kite_zc   placed     -3.9        --           -728.9    13,511     --      --      --                --
``flow_kite_zc_place`` 12     kite_zc   placed     -3.3        --           --        13,375     --      --      --                --
``flow_kite_zc_place`` 14     kite_zc   placed     -3.3        --           --        4,494      --      --      --                --
``flow_partitions`` fe 2      kite_fe   tree       -50.8       --           -90.6     0          +8.34   --      --                --
``flow_partitions`` zs 3      kite_zs   tree       --          --           --        21         --      --      --                --
``flow_kite_zc_route`` 1      kite_zc   tree       -349.0      --           --        --         +9.92   --      --                --
``flow_partitions`` zs 4      kite_zs   tree       -14.1       --           --        166        +8.82   --      --                --
``flow_partitions`` fe 3      kite_fe   tree       -39.0       -2,317.8     -415.3    0          +10.00  --      --                --
``flow_kite_zc_route`` 2      kite_zc   placed     -1.3        --           --        --         --      --      --                --
``flow_kite_zc_route`` 2      kite_zc   tree       -74.2       --           --        6,930      +9.89   --      --                --
``flow_partitions`` zs 5      kite_zs   tree       +1.8        --           --        0          +7.98   --      --                --
``signoff_partitions`` zs     kite_zs   tree       +0.3        0            --        0          +9.36   --      --                --
``signoff_partitions`` zs     kite_zs   routed     -159.2      -15,530      --        0          -45.6   0       34,050 / 4,888.0  61.2%
``flow_partitions`` zs 6      kite_zs   tree       -20.1       --           -11.0     0          +8.84   --      --                --
``flow_partitions`` fe 4      kite_fe   tree       -14.4       --           -64.1     0          +2.80   --      --                --
``signoff_partitions`` zs2    kite_zs   routed     -23.6       -231         --        0          +6.7    0       36,317 / 5,085.3  62.6%
``flow_kite_zc_route`` 3      kite_zc   tree       -43.3       --           --        72         +9.98   --      --                --
``flow_partitions`` fe 5      kite_fe   tree       -14.4       --           --        0          +2.80   --      --                --
``flow_kite_zc_route`` 4      kite_zc   tree       -43.3       --           --        0          +9.98   --      --                --
``signoff_partitions`` eco    kite_zs   routed     +9.8        0            --        --         -6.8    0       -- / 5,093.1      --
``signoff_partitions`` eco2   kite_zs   routed     +20.8       0            --        --         +9.99   0       36,444 / 5,095.2  62.7%
``signoff_partitions`` fe     kite_fe   routed     -35.8       --           --        0          -13.0   0       58,646 / 9,066.8  61.1%
``signoff_top`` base          kite_zc   routed     -23.1       -138         --        0          -18.1   76      35,219 / 4,823.0  --
============================  ========  =========  ==========  ===========  ========  =========  ======  ======  ================  ======

The top's utilization is not a target: its core holds the partitions, and its own cells sit in the strip
and the channels.
