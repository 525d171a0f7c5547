Runs
====

Each row is a run that decided something. Slack is setup at the slow corner
unless marked. Records of the runs are beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Forwarding loop (ps)
     - Pending-miss loop (ps)
   * - `S01 <s01_first_synthesis.rst>`_
     - 5c7c4d1
     - synthesis, ``UQ_DEPTH`` 4 to 16
     - 85,964 to 127,531
     - +17 (estimate, depth 8)
     -
     -
     -
     -
     - 23,277 (depth 8)
     -
     -
   * - `E01 <e01_saturating_trial.rst>`_
     - 5c7c4d1
     - synthesis of the saturating ALU
     - +73 an ALU
     - +71 into ``fwd_word_q``
     -
     -
     -
     -
     -
     -
     -
   * - `P01 <p01_first_placement.rst>`_
     - e4af3f3
     - detailed placement
     - 94,227
     - +60.7
     - 0
     - not run
     - 0 (trial)
     -
     - 43,171 (core)
     - +60.7
     - +166.9

   * - `P02 <p02_forward_loop_trials.rst>`_
     - e4af3f3
     - detailed placement, three RTL variants and three repair settings
     - 85,942 to 88,609
     - +44.4 to +144.6
     - 0
     - not run
     -
     -
     -
     - +49.6 to +160
     - +180.8

   * - `R01 <r01_first_route.rst>`_
     - fad42ed
     - routed GDS and the whole sign-off run
     - 93,000 placed before the tree, 14,681 hold buffers added
     - +24.9
     - 0
     - +5.9 (fast)
     - 0
     - 0 (router)
     - 43,171 (core)
     - +40.1
     - +136.1
   * - `R02 <r02_second_route.rst>`_
     - 775b15c
     - routed GDS and the whole sign-off run, with the held cycle
     - 96,154 placed before the tree, 7,339 hold buffers added
     - +17.0
     - 0
     - +7.1 (fast)
     - 0
     - 0 (router)
     - 43,357 (core)
     - +217.7
     - +146.8
   * - `R03 <r03_base_closure.rst>`_
     - 05545f8
     - routed GDS and the whole sign-off run, with replay turns, bank
       regions and spare cells; the base of the saturating revision
     - 97,468 placed before the tree, 6,260 hold buffers added
     - +48.3
     - 0
     - +6.8 (fast)
     - 0
     - 0 (router)
     - 43,357 (core)
     - +148.1 (stamp paths +143.9)
     - +144.3

   * - `E02 <e02_eco_trial.rst>`_
     - 3e6b882
     - the saturating revision edited into R02's and R03's routed databases
     - R02: 2,232 added, 1,737 removed (not timed, 55 router violations);
       R03: 18 added, 400 spares moved
     - R03: -652.9
     -
     - R03: +6.8 (fast)
     -
     - R03: 0 (router)
     -
     -
     -
   * - `R04 <r04_revision_base.rst>`_
     - ab5b284
     - routed GDS: the base with the revision's kept nets, their cones
       placed beside their registers (R04b) and timed with the layout's own
       budgets (R04c)
     - R04c: 98,252 placed before the tree, 7,284 hold buffers added
     - R04c: +46.4 on the sign-off's paths
     - 0
     - R04c: +7.4 (fast)
     - 0
     - 0 (router)
     - 43,357 (core)
     - R04c: +151.8 (stamp paths +147.1)
     - R04c: +157.1
   * - `E03 <r04_revision_base.rst>`_
     - ab5b284
     - the saturating revision by ECO on R04, R04b and R04c
     - 16 added, 416 spares moved (0.36%), 1,012 nets routed again
     - R04: -171.6, R04b: -111.8, R04c: +46.4
     - 0
     - R04c: +7.5 (fast)
     -
     - 0 (router)
     -
     - R04c: +108.3 (into ``t_refill_q`` +102.6)
     - R04c: +157.1
   * - `RL1 <rl1_release.rst>`_
     - 84fb7bc
     - release run: ``make signoff`` from a clean clone, both revisions
       rebuilt to GDS and signed off, and the own checks on each
     - 86,660 synthesized; the revision adds 16
     - base +47.4, revision +48.5 (sign-off)
     - 0
     - +7.1 both (fast, sign-off)
     - 0
     - 0 (router)
     - 43,357 (core)
     - base +151.8, revision +108.3
     - +157.1

   * - `RL1, release bars <rl1_release.rst>`_
     - 728bca7
     - ``signoff run --release`` on RL1's builds, each revision in turn
     - as RL1
     - base +47.4, revision +48.5 (sign-off)
     - 0
     - +7.1 both (fast, sign-off)
     - 0
     - 0 (router)
     - 43,357 (core)
     - base +151.8, revision +108.3 (RL1's builds)
     - +157.1 (RL1's builds)

   * - `C01 <c01_gate_split_trial.rst>`_
     - ecb4085
     - detailed route from R04c's placement with wide clock gates split
       (rejected: routed clock spread 43.9 ps against R04c's 31.3)
     - 521 clock gates and 2,326 tree buffers more than R04c
     - +17.7 (flow)
     - 0
     - +6.7 (fast, flow)
     - 0
     - 0 (router)
     - 43,357 (core)
     - +168.7
     - +182.4

   * - `E04a to E04d <e04_metal_only.rst>`_
     - 4a3f5c2 and the working tree
     - the saturating revision as a metal-only change of RL1's base (R04c),
       from the spare grid in place (rejected)
     - 0 added, 432 spares connected in place
     - E04b: -273.2, E04d: -281.7
     - E04d: -11,798.7
     - E04b: +7.5 (fast)
     -
     - E04a: 105 left, E04b and E04d: 0, E04c: 1 left
     -
     - E04b: -92.2, E04d: -176.2
     - +150.0, +151.4
   * - `R05 <e04_metal_only.rst>`_
     - 9e09588
     - routed GDS: the base with each spare placed beside the cells that the
       revision joins it to
     - 109,643 in the final netlist, 6,664 hold buffers added
     - +12.3 (flow, on the kept nets' budgets)
     - 0
     - +7.5 (fast)
     - 0
     - 0 (router)
     - 43,357 (core)
     - +192.3 (stamp paths +152.2)
     - +174.3
   * - `E04 <e04_metal_only.rst>`_
     - f3bd24e
     - the saturating revision as a metal-only change of R05's routed
       database
     - 0 added, removed, moved or resized; 432 spares connected; 1,462
       nets of the base routed again
     - +39.7 (flow)
     - 0
     - +7.3 (fast)
     -
     - 0 (router)
     - 43,357 (core)
     - +40.7 (into ``t_refill_q`` +77.7)
     - +174.3
   * - `RL2 <rl2_release.rst>`_
     - ea03c2f
     - release run of release 1.1: ``make signoff`` from a clean clone, the
       base (R05) and its metal-only revision (E04) rebuilt to GDS and
       signed off, and the own checks on each
     - 86,660 synthesized; the revision adds none
     - base +71.9, revision +53.1 (sign-off)
     - 0
     - base +7.5, revision +7.4 (fast, sign-off)
     - 0
     - 0 (router)
     - 43,357 (core)
     - base +192.3, revision +40.7
     - +174.3
   * - `RL2, release bars <rl2_release.rst>`_
     - efea29c
     - ``signoff run --release`` on RL2's builds, each revision in turn
     - as RL2
     - base +71.9, revision +53.1 (sign-off); SIGNOFF PASS for both
     - 0
     -
     - 0
     - 0 (router)
     - 43,357 (core)
     - as RL2
     - as RL2
   * - `M01a <m01_meter_remainder.rst>`_
     - bb5d80e
     - the meter keeps its remainder; base routed with R05's spare places,
       and its metal-only revision
     - 87,892 synthesized
     - base +3.4, revision -50.3 (flow)
     - 0
     - base +6.1 (fast, flow)
     - 0
     - 0 (router)
     - 43,357 (core)
     - base +160.8, revision +25.6
     - +150.3
   * - `M01b <m01_meter_remainder.rst>`_
     - bb5d80e and a trial placement
     - as M01a, the refill choice's AND3 and inverter placed amid the
       refill registers (rejected)
     - 87,892 synthesized
     - base +0.9, revision -32.2 (flow)
     - 0
     - base +5.7 (fast, flow)
     - 0
     - 0 (router)
     - 43,357 (core)
     - base +173.7, revision -32.1
     - +168.0
   * - `M01c <m01_meter_remainder.rst>`_
     - 8fb70e2
     - as M01a, the carry's cone and the spare grid midway between the
       result and refill registers
     - 87,892 synthesized
     - base +16.5, revision +16.5 (flow)
     - 0
     - base +5.9, revision +6.6 (fast, flow)
     - 0
     - 0 (router)
     - 43,357 (core)
     - base +160.7, revision +79.6
     - +135.2
   * - `RL3 <rl3_release.rst>`_
     - 7112f79
     - release run of release 1.2: ``make signoff`` from a clean clone, the
       base (R06, M01c's flow) and its metal-only revision (E05) rebuilt to
       GDS and signed off, and the own checks on each
     - 87,872 synthesized; the revision adds none
     - base +29.0, revision +27.8 (sign-off)
     - 0
     - base +6.2, revision +6.2 (fast, sign-off)
     - 0
     - 0 (router)
     - 43,357 (core)
     - base +160.7, revision +79.6
     - +135.2
   * - `RL3, release bars <rl3_release.rst>`_
     - 789db91
     - ``signoff run --release`` on RL3's builds, each revision in turn
     - as RL3
     - base +29.0, revision +27.8 (sign-off); SIGNOFF PASS for both
     - 0
     -
     - 0
     - 0 (router)
     - 43,357 (core)
     - as RL3
     - as RL3
   * - `C02 <c02_clock_leaf_trim.rst>`_
     - 4729570 (R06 rebuilt), then 48bae81
     - per-leaf clock arrivals of R06; the leaf trim in the detailed-route
       stage from R06's global route, to GDS and its metal-only revision
       (accepted: registers' spread 31.2 to 23.4 ps, revision 32.5 to 24.2)
     - 137 leaf buffers swapped to a twin; no cell added
     - base +16.5, revision +16.5 (flow)
     - 0
     - base +6.5, revision +6.6 (fast, flow)
     - 0
     - 0 (router)
     - 43,357 (core)
     - base +160.7, revision +81.1
     - +135.2
   * - `RL4 <rl4_release.rst>`_
     - 2d16050
     - release run of release 1.3: ``make signoff`` from a clean clone, the
       base (R07, C02's flow) and its metal-only revision (E06) rebuilt to
       GDS and signed off, and the own checks on each
     - 87,872 synthesized; the revision adds none
     - base +27.8, revision +28.4 (sign-off)
     - 0
     - base +6.2, revision +6.2 (fast, sign-off)
     - 0
     - 0 (router)
     - 43,357 (core)
     - base +160.7, revision +81.1
     - +135.2
   * - `RL4, repeat and release bars <rl4_release.rst>`_
     - 51462ec, then 37bfbb0
     - ``make signoff`` on a new machine with no build, then ``signoff run
       --release`` on that build, each revision in turn
     - as RL4
     - base +27.8, revision +28.4 (sign-off); SIGNOFF PASS for both, in
       both runs
     - 0
     - base +6.2, revision +6.2 (fast, sign-off)
     - 0
     - 0 (router)
     - 43,357 (core)
     - as RL4
     - as RL4
   * - `T01 <t01_pending_miss_trace.rst>`_
     - 9e09588 (R05 rebuilt) and 51462ec (R07)
     - timing of the paths into the pending-miss registers on R05 and R07:
       the figure comes from the allocation path from ``a_line_q``; its fall
       after R05 begins in synthesis
     - as R05 and R07
     - R05 +12.3, R07 +16.5 (flow)
     -
     -
     -
     -
     -
     - R05 +192.3, R07 +160.7
     - R05 +174.3, R07 +135.2 (the entries' own loop +263.3, +185.7)

``signoff.csv`` beside this file is written by the sign-off command's
``--record`` option.
