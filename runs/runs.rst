Runs
====

Every placed run of the full design, newest last. Setup figures are at the slow corner in
mode ``func`` with placement parasitics, 5% OCV and 0.2 ns uncertainty, before the clock
tree, so they are estimates of the sign-off figures, up to r07. Run r08 gives sign-off's own
figures (worst mode and corner for hold), global-route overflow and the router's violations.
From r09 on every stage times wires with sign-off's capacitance scaling and via resistance,
with the clock propagated after the tree; hold before repair is the worst of both corners.

====  =======  ==========================  ========  ========  ======  ========  ===  ===============
Run   Commit   Stage reached               WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Cell area (um2)
====  =======  ==========================  ========  ========  ======  ========  ===  ===============
r02   e8b523a  detailed placement          -1.420    -567.2    --      --        --   1,238,172
r03   726fd8f  detailed placement          -1.984    -65.1     --      --        --   1,258,363
r04a  726fd8f  placement, repair_timing    -1.401    -55.0     --      --        --   +0.1%
r04b  726fd8f  placement (ABC speed)       -2.834    -926.1    --      --        --   1,340,559
r05   92e8a00  detailed placement          -3.331    -341.2    --      --        --   1,242,476
r05a  92e8a00  placement, density 0.62     -0.666    -19.7     --      --        --   1,234,959
r05b  92e8a00  placement, density 0.70     -0.412    -12.2     --      --        --   1,227,977
r06   6ba885b  placement, fences           -0.637    -148.7    --      --        --   1,255,859
r06a  6ba885b  placement, repair           0.000     0.0       --      --        --   +0.1%
r07   4d58dd1  clock tree, repair          -0.015    -0.0      0.030   --        --   --
r08   4d58dd1  GDS, whole sign-off         -1.600    -275.1    -1.222  0         0    1,362,097
r09   8e59f2a  placement, repair           -0.493    -7.3      --      --        --   +0.5%
r09   8e59f2a  stock tree, repair          -1.077    -26.6     -1.135  --        --   --
r09c  8e59f2a  planned tree, repair        -0.907    -19.8     -0.676  --        --   --
r09c  8e59f2a  global route, repair        -1.617    -333.3    -0.156  0         --   --
r09c  8e59f2a  GDS, part of sign-off       -2.442    -873.3    -0.045  0         0    1,371,430
r09e  7e8cb13  ECO on r09c, GDS (opens)    -0.941    -40.7     -0.056  --        0    +0.1%
r10   7e8cb13  placement, repair           -0.428    -4.6      --      --        --   --
r10   7e8cb13  planned tree, repair        -0.625    -6.2      -0.824  --        --   --
r10   7e8cb13  global route, repair        -1.288    -381.6    0.002   0         --   1,383,620
r10c  7e8cb13  tree again, split twice     -0.625    -6.0      -0.824  --        --   --
r11   f423bea  placement, repair           -0.428    -4.6      --      --        --   --
r11   f423bea  global route, repair        -1.277    -349.1    0.001   0         --   --
r11   f423bea  GDS, whole sign-off         -2.855    -1491.8   -0.030  0         0    1,384,510
r11e  98dcb54  ECO on r11, full route      -1.733    -795.9    0.077   --        0    --
r12   9ed1b0b  placement, repair           -0.035    -0.0      --      --        --   --
r12   9ed1b0b  planned tree, repair        -0.016    -0.0      -0.303  --        --   --
r12   9ed1b0b  global route, repair        -0.853    -184.0    0.034   0         --   --
r12c  1f0040a  global route, fitted RC     -0.712    -166.9    -0.007  0         --   --
r12c  1f0040a  GDS, whole sign-off         -0.946    -75.7     -0.003  0         0    1,368,520
r13   (trial)  placement, repair           -1.726    -27.3     --      --        --   --
r14   d2edc3b  placement, repair           -0.196    -2.2      --      --        --   --
r14   d2edc3b  planned tree, repair        -0.330    -4.2      0.051   --        --   --
r14   d2edc3b  global route, repair        -0.833    -188.2    0.009   0         --   --
r14   d2edc3b  detailed route, extracted   -0.877    -143.9    -0.021  0         0    --
r14   3055eb3  ECO sizing, old wires       -0.042    -0.1      -0.021  --        --   --
r14   3055eb3  ECO, full route, GDS        -0.508    -9.7      0.085   --        0    1,366,540
r15A  275277f  ECO round 2, margin 0.15    -0.210    -0.5      0.089   --        0    --
r15C  275277f  ECO round 2, margin 0.3     -0.109    -0.3      0.092   --        0    --
r15D  (trial)  ECO round 2, global routes  -0.171    -1.1      0.085   --        0    --
r15E  275277f  ECO round 3 on r15C         -0.163    -0.2      0.100   --        0    --
r16   f62b7cd  r15C to GDS, sign-off       -0.109    -0.3      0.092   --        0    1,367,780
r17   (trial)  round 3, changed nets       stopped   --        --      --        --   --
r18   (trial)  round 3, changed nets       -0.189    -2.1      0.073   --        0    --
r19   (trial)  round 3, full route         -0.237    -2.7      0.100   --        0    --
r21   (trial)  round 3, unbuffer move      stopped   --        --      --        --   --
r22   (trial)  round 3, rebuffers out      -0.226    -3.2      0.102   --        0    --
r23   119ec22  patch round 1, sign-off     -0.078    -0.2      0.092   --        0    --
r24   (trial)  patch round 2, moves        -0.065    -0.1      0.092   --        0    --
r25   (trial)  patch round 2, no moves     -0.074    -0.2      0.092   --        0    --
r26   eb9a1cf  patch round 1 to GDS        -0.078    -0.2      0.092   --        0    1,367,830
r27   9cc2d87  round 2, later clocks       +0.023    0.0       0.092   --        0    1,367,891
r28   9fc0448  round 2 with diodes, GDS    +0.024    0.0       0.082   --        0    1,368,239
r29   093598e  clean rebuild, GDS          +0.008    0.0       0.077   --        0    1,367,914
r30   5ae809c  release 1.5 rebuilt, GDS    +0.008    0.0       0.077   --        0    --
r30R  ad0bb4d  ECO stage on r30's route    -1.030    -63.2     -0.022  --        0    --
r30E  ad0bb4d  ECO of release 1.6, GDS     +0.008    0.0       0.082   --        0    --
r31E  e225ee2  ECO, own tie cells, GDS      +0.008    0.0       0.082   --        0    1,368,038
r32   c5131e9  folded sources, placement   -1.390    -45.2     --      --        --   1,266,716
r35   629df1c  before the mends, GRT       -0.775    -236.4    0.031   0         --   --
r36   feecf89  mends, global route         -1.187    -220.3    0.033   0         --   --
r37   f8d32d2  mends, patch round 2        -0.027    -0.1      0.082   0         0    --
r37   44e999a  patch round 2 again, GDS    +0.023    0.0       0.082   0         0    1,372,873
r37   3a7fee4  patch round 3, sign-off     +0.024    0.0       0.082   0         0    1,372,898
====  =======  ==========================  ========  ========  ======  ========  ===  ===============

Records: ``r01_first_synthesis.rst`` (cell count and lane count), ``r02_first_placement.rst``,
``r03_place_after_fixes.rst``, ``r04_synthesis_adders.rst``,
``r05_place_split_adders.rst``, ``r06_place_fences.rst``, ``r07_clock_tree.rst``,
``r08_first_route.rst``, ``r09_signoff_corners.rst``, ``r09e_eco.rst`` (the ECO stage and
the nets it left open), ``r10_slew_limit.rst`` (the flow's slew limit, the split clock
buffers and synthesis trials for the multipliers), ``r11_clean_signoff.rst`` (``make
signoff`` from a clean checkout, and the layers' capacitance fitted to its extraction),
``r11e_eco.rst`` (the ECO stage with a full route), ``r12_module_synthesis.rst`` (synthesis
module by module, the reciprocal without restoring, the lane trial r13 and the route of
r12 with the fitted capacitance, r12c), ``r14_outline_eco.rst`` (the frozen outline,
constants across module ports, and the ECO stage sizing on extracted parasitics in the
chain to the GDS), ``r15_eco_rounds.rst`` (further ECO rounds on r14's routed database;
the r15 figures are the flow's extraction, with no GDS or sign-off run), ``r16_release.rst``
(r15C's database taken to the GDS, views and sign-off, release 1.2), ``r17_eco_round3.rst``
(a third ECO round on r15C, routing only the changed nets or the whole design; flow
figures only), ``r23_patch.rst`` (the held-wire patch stage, its first sign-off on r23
and the trials of a second round, r24 and r25), ``r26_release.rst`` (r26 taken to the
GDS, views and sign-off, release 1.3), ``r28_release.rst`` (the second patch round: later
clocks for the failing ends' registers, r27, and antenna diodes at the TAP memories'
address inputs, r28, release 1.4; r27's figures are the flow's, r28's sign-off's), ``r29_clean_rebuild.rst`` (every stage rebuilt from a clean checkout, the patch
stage's antenna passes, the stages repeated in a second clone, release 1.5),
``r30_eco.rst`` (release 1.5 rebuilt with every stage pinned to its thread count, r30,
the ECO stage of release 1.6 rehearsed on its detailed-route database, r30R, whose setup,
TNS and hold are its start's, which the ECO did not move, and the ECO on its final
database, r30E), ``r31_release.rst`` (r30E judged whole, the stricter antenna deck's new
gate, and r31E, the ECO with tie cells of its own: the layout of release 1.6),
``r32_switch_over.rst`` (release 1.6 folded into the sources, placed with ``own_tag``
off the chains by the flow), ``r37_mends.rst`` (five function faults mended: r35 before the mends and r36 with the fixed division in
the reciprocal, both stopped before their detailed routes, and r37, the layout of release
1.7).
