Runs
====

Every run that decided something has a record in this folder. Slack is at
SS (0.63 V, 100 C) with 5% OCV and 20 ps setup uncertainty, hold at SS and FF
with 8 ps. Unless a record says otherwise, WNS, TNS and hold are those of the
functional mode, timed by OpenROAD on the stage's DEF with placement
parasitics, or with the extracted SPEF once routed. Area is the placed cell area including taps and buffers. Every
figure rests on the SRAMs' typical view and on estimated parasitics, so each
is an estimate. The first two rows were timed by the router's timer in the
``flow`` mode, on draft RTL that was never committed.

===================== ========= =========== ========= ========== ======= ========= ========= ==========
Run                   Commit    Stage       WNS (ps)  TNS (ps)   Hold    Overflow  DRC       Area (um2)
                                                                 (ps)
===================== ========= =========== ========= ========== ======= ========= ========= ==========
tile_first_placement  fffdfe9   place       -131.6    -233,568   +15.7   not run   not run   8,049
tile_gate_budget      e8634a9   cts         -101.6    -237,542   +4.6    not run   not run   8,151
tile_case_analysis    d4a6840   grt         +3.9      0          +21.4   0         not run   9,223
tile_12_stage         69f8469   place       +17.8     0          +15.7   not run   not run   8,723
tile_12_stage         69f8469   cts         +7.3      0          +18.3   not run   not run   8,941
tile_12_stage         69f8469   grt         +4.3      0          +20.5   0         not run   8,974
tile_routed           097540c   route       +5.3      0          +5.6    0         0         8,983
tile_signoff_1        bf8d851   route       +10.3     0          +5.9    0         0         8,956
tile_recovery_trial   d3463ab   recover     +10.3     0          +5.9    not run   not run   8,956
top_macro_clock_slew  c816bad   place       -2,654.3  not read   -7.9    not run   not run   not read
top-pipeline          e34b11e   place       -2,587.4  -3,758,687 +25.6   not run   not run   not read
top-pipeline          e34b11e   place       -604.2    -1,306,193 +23.7   not run   not run   not read
top-regions           4cd07cb   place       -691.2    -145,300   not     not run   not run   not read
                                                                 read
top-regions           d23a62e   place       -851.5    -31,000    not     0         not run   not read
                                                                 read
top-outline           d23a62e   place       -665.3    -10,520    not     1         not run   not read
                                                                 read
top-outline           83e9a20   place       -237.1    -4,231     +24.7   0         not run   10,335
tile_signoff_2        0ecb367   route       +11.3     0          +5.6    0         0         8,884
top-first-route       f547199   place       +18.7     0          +20.7   not run   not run   not read
top-first-route       0ecb367   place       +14.5     0          +24.4   not run   not run   9,356
top-first-route       0ecb367   grt         -329.3    -99,967    +5.6    0         not run   10,411
top-first-route       0ecb367   route       -10.4     -19.8      +7.6    0         0         not read
top_signoff_1         0ecb367   route       -16.0     -139.9     not     0         0         not read
                                                                 read
top-first-route       583d537   route       -67.6     -6,761     +6.1    0         0         not read
top_signoff_2         583d537   eco         -17.7     -176.7     +4.3    0         0         not read
tile_signoff_3        00585f4   recover     +11.2     0          +5.6    0         0         8,884
top_signoff_3         2e9f139   recover     +4.4      0          +3.9    0         0         11,358
top_clock_plan        2e9f139   eco         -10.7     -23.8      +5.6    not read  not read  not read
top_channels          2e9f139   cts         +13.9     0          +6.6    congested not run   not read
top_clock_plan        d86c946   route       -18.6     not read   not     0         0         not read
                                                                 read
top_clock_plan        d86c946   recover     -4.0      -8.0       +10.0   0         not read  not read
top_clock_plan        346e5c5   route       -22.0     not read   not     0         0         not read
                                                                 read
release_1_1_signoff   346e5c5   recover     +5.1      0          +10.0   0         0         11,659
top_clock_routing     5deccec   route       -137.4    not read   not     0         not read  not read
                                                                 read
top_clock_routing     5deccec   route       -114.6    -16,226    +5.3    0         not read  not read
top_clock_routing     5deccec   grt         -182.7    -24,317    +5.7    0         not run   not read
top_clock_routing     5deccec   route       -70.2     -20,401    +10.1   0         not read  not read
top_clock_routing     bda323a   eco         +9.9      0          +7.8    0         0         not read
release_1_2_signoff   bda323a   recover     +5.1      0          +10.0   0         0         11,659
top_transport_stage   aeba08c   eco         -18.5     -1,534.5   -5.7    0         0         not read
top_transport_stage   aeba08c   grt         not read  not read   not     congested not run   not read
                                                                 read
top_transport_stage   aeba08c   recover     +3.2      0          +8.3    0         0         not read
top_transport_stage   aeba08c   recover     +12.7     0          -2.1    0         0         not read
top_transport_stage   aeba08c   recover     +12.6     0          +8.5    0         0         not read
release_1_3_signoff   74be47d   recover     +12.7     0          +9.5    0         0         11,865
top_clock_trunk       74be47d   cts         +11.1     0          not     not run   not run   not read
                                                                 read
top_clock_trunk       74be47d   cts         +25.4     0          not     not run   not run   not read
                                                                 read
top_clock_trunk       74be47d   grt         not read  not read   not     congested not run   not read
                                                                 read
top_clock_trunk       74be47d   grt         not read  not read   not     congested not run   not read
                                                                 read
top_clock_trunk       3796da0   recover     +12.9     0          +9.5    0         0         not read
top_eco_margin        7c4c3f5   recover     +25.2     0          +9.6    0         0         not read
release_1_4_signoff   ced9530   recover     +25.2     0          +9.6    0         0         11,864
top_clock_trunk       ced9530   cts         -8.7      not read   not     not run   not run   not read
                                                                 read
top_clock_trunk       ced9530   recover     +15.1     0          +0.9    0         0         not read
top_channels (D)      050ef93   route       -106.1    -10,064    +8.3    0         0         not read
top_channels (F)      050ef93   grt         -236.5    -28,358    -28.9   2         not run   not read
top_channels (F)      050ef93   route       -80.8     -8,978     +5.4    0         0         not read
top_channels (F)      050ef93   eco         -78.7     -8,217     +7.0    0         0         not read
top_channels (T1)     80f5a1e   grt         -31.9     -56        +9.1    0         not run   not read
top_channels (T2)     80f5a1e   grt         -82.1     -462       -0.0    0         not run   not read
top_channels (T2)     80f5a1e   route       +0.4      0          +6.0    0         0         not read
top_channels (T2)     894c4c0   eco         +14.5     0          +12.3   0         0         not read
top_channels (T3)     e84afb8   route       +1.4      0          +6.4    0         0         not read
top_channels (T3)     e84afb8   eco         stopped   not read   not     0         2 opens   not read
                                                                 read
top_held_command      6a91503   grt         -205.0    -8,694     +9.3    0         not run   not read
top_held_command      6a91503   route       -7.0      -9         +8.6    0         0         not read
top_held_command      6a91503   eco         +3.0      0          +8.1    0         0         not read
top_held_command      4365304   eco         +24.0     0          +8.2    0         0         not read
release_1_5_signoff   ac7fd7a   recover     +21.1     0          +8.2    0         0         12,196
release_1_5 (skew)    ac7fd7a   grt         -383.7    -10,552    +7.5    0         not run   not read
release_1_5 (skew)    ac7fd7a   route       -26.6     -3,342     +5.5    0         0         not read
release_1_5 (skew)    ac7fd7a   recover     +5.0      0          +1.9    0         0         not read
release_1_6 (skew)    0f717f6   eco         +28.4     0          +8.9    0         0         not read
release_1_6 (straps)  b3fce96   grt         stopped   not read   not     overflow  not run   not read
                                                                 read
release_1_6 (straps)  f1c66f1   grt         -150.9    not read   +8.1    0         not run   not read
release_1_6 (straps)  f1c66f1   recover     +17.8     0          +12.8   0         0         not read
release_1_6_signoff   147dc80   grt         -93.9     -1,180     +8.0    0         not run   not read
release_1_6_signoff   147dc80   route       +16.2     0          +5.2    0         0         not read
release_1_6_signoff   147dc80   recover     +21.0     0          +9.2    0         0         12,143
===================== ========= =========== ========= ========== ======= ========= ========= ==========
