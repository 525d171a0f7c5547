RL3: release run of release 1.2
===============================

RL3 is ``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 7112f79 with no ``build/``, beside the folder that holds the
locked limits. It synthesizes the base with the meter that keeps its
remainder (run M01), lays it out to GDS (layout R06), runs both benches,
makes the saturating revision as a metal-only change of the rebuilt base's
routed database (E05), runs the sign-off command on each revision in turn,
and then the project's own checks on each. Synthesis and layout ran on 6
threads as set in ``tools/``.

Rebuild
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Time from start
     - Result
   * - Base: bench, synthesis, layout to GDS
     - 0 to 8 min
     - 87,892 cells synthesized with the macros; routed with 0 router
       violations; flow's setup WNS +16.5 ps, hold +5.9 ps (fast)
   * - Saturating revision: bench, metal-only ECO to GDS
     - 8 to 11 min
     - 0 cells added, removed, moved or resized; 432 spares connected,
       1,032 nets routed in one router call with 0 violations, 860 of the
       base's nets changed; setup +16.5 ps, hold +6.6 ps (fast)
   * - Base: sign-off
     - 11 to 45 min
     - SIGNOFF PASS
   * - Saturating revision: sign-off
     - 45 to 90 min
     - SIGNOFF PASS
   * - Own checks on both
     - 90 to 91 min
     - all pass; ``make signoff`` exit 0 after 91 min

The synthesized netlist, both ``final.def`` files and both ``final.v`` files
are byte for byte those of run M01c in the working build (the same sha256),
made from the same sources apart from a report procedure and documents.

Base revision's sign-off
------------------------

::

    figures: bench_bank_mcmd_per_s=898.7 bench_hit_latency_cycles=9 bench_cycles=9233
      synth_cells=87872 die_area_um2=44286 core_area_um2=43357 cell_area_um2=20079
      wire_length_um=1.2786e+06 power_mw=165.13 period_ns=1.111 setup_slack_ns=0.02897
      hold_slack_ns=0.006189 timed_endpoints=1.3487e+05 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS menton_fsc: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

Saturating revision's sign-off
------------------------------

::

    figures: bench_bank_mcmd_per_s=898.7 bench_hit_latency_cycles=9 bench_cycles=9233
      synth_cells=87466 die_area_um2=44286 core_area_um2=43357 cell_area_um2=20079
      wire_length_um=1.2801e+06 power_mw=165.24 period_ns=1.111 setup_slack_ns=0.02778
      hold_slack_ns=0.006224 timed_endpoints=1.3488e+05 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS menton_fsc_eco: 29 passed; not applicable: antenna, rebuilt,
      levels, faults, record

Its frozen check gave ``base_layers``, ``clock_tree``, ``pins``,
``pin_order``, ``ports`` and ``outline`` 0 changes each, and its goals
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` 0
each (at most 0). It counts 1,292 nets routed again, the 860 of the base
and the 432 new ones. The ``equiv`` and ``rtl`` checks proved the metal-only
netlist equal to the patched RTL's netlist and to the patched RTL (605
outputs, 32,386 registers, 2,760 macro inputs, with ``scan_en`` at 0).

.. list-table:: Both revisions in RL3, against release 1.1's RL2
   :header-rows: 1

   * - Figure
     - RL2 base (R05)
     - RL2 revision (E04)
     - RL3 base (R06)
     - RL3 revision (E05)
   * - Setup slack, slow corner (ps)
     - +71.9
     - +53.1
     - +29.0
     - +27.8
   * - Hold slack, fast corner (ps)
     - +7.5
     - +7.4
     - +6.2
     - +6.2
   * - Static drop, VDD and VSS
     - 1.857%, 1.765%
     - 1.858%, 1.766%
     - 1.858%, 1.762%
     - 1.859%, 1.763%
   * - Power on the workload (mW)
     - 165.2
     - 165.3
     - 165.1
     - 165.2
   * - Wire (m)
     - 1.263
     - 1.265
     - 1.279
     - 1.280
   * - Cell area (um2)
     - 20,133
     - 20,133
     - 20,079
     - 20,079
   * - Clock skew at the registers, sign-off (ps)
     - 30.7
     - 32.2
     - 32.4
     - 33.7
   * - Largest port register offset from the mean clock, slow corner (ps)
     - 11.2
     - 11.7
     - 13.0
     - 12.7
   * - Mutants caught, all and control
     - 90%, 85%
     - 90%, 85%
     - 90%, 85%
     - 90%, 85%
   * - Run time (jobs)
     - 86 min (14)
     - 96 min (14)
     - 34 min (14)
     - 45 min (14)

The worst setup path of both revisions runs from the ``mem_req_ready`` port
into the memory link's grant register (R05's ran elsewhere), and the worst
hold path is a scan link into the ALU's tag-stage registers. The loops keep
their reserves by the flow's extraction (``runs/loop_closure.rst``). Both
revisions' drops lie at the tag macros of banks 1 (VDD) and 3 (VSS). The
mutation runs' six survivors are again 0, 10, 20, 90, 95 and 100. The
``lock`` check passed on both. The DRC deck ran on 92 of the die's 459
windows of 10 um, drawn by the command; no further draw was run on RL3's
GDS, so the other windows have not been checked on R06 or E05. The run
times are shorter than RL2's on the same 14 jobs; the machine's speed, not
the design, accounts for that, and they are not compared further.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - Saturating revision
   * - Scan flush, 16 chains of 2,024 to 2,025 flip-flops
     - PASS
     - PASS (metal-only netlist)
   * - Four-state reset of the synthesized netlist
     - PASS
     - PASS
   * - Targets that the sign-off does not measure
     - 9 of 9 (starting utilization 52.33%; SLVT 10.4%, 11,396 of 109,721
       cells; forwarding loop +160.7 ps, stamp paths +107.6 ps against the
       reserves; trace match, 27,667 responses)
     - 8 of 8 (SLVT 10.4%; forwarding loop +79.6 ps, refill registers
       +41.0 ps; trace match of the revision's workload against the base's
       reference, 27,667 responses)
   * - Equivalence of the metal-only netlist with the patched RTL
     -
     - EQUIVALENT (28 s)
   * - Masks against the base (``make mask-diff``)
     -
     - every cell placement and definition identical; 30 of 42 layers the
       same, M2 to M7 and V1 to V6 differ

Beside the run, in the same clone and without touching its builds: ``make
handoff`` wrote both revisions' views, and ``make reset-paths``, ``make
scan-enable-arrival`` (both revisions) and ``make clock-branches`` wrote
their reports, from which the integration notes and the plan take R06's and
E05's figures. ``.ci/run`` passed in another clone of the same commit with
an empty home (556 s, 11 steps passed).

Release bars
------------

The sign-off command's release bars ran after RL3, one revision at a time,
in the same clone, moved on to commit 789db91 (RL3's record) and with RL3's
builds left in place, at 14 jobs:

.. code-block:: text

   signoff run signoff/menton_fsc_eco.toml -D layout=build/layout \
       -D eco=build/eco -j 14 --release --out build/signoff_release/menton_fsc_eco
   signoff run signoff/menton_fsc.toml -D layout=build/layout \
       -D synthesis=build/synth -j 14 --release --out build/signoff_release/menton_fsc

The commits from 7112f79 to 789db91 change no input of the builds: they add
the scan enable report to ``tools/README.rst`` and RL3's record in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict, as printed
     - Run time
   * - Saturating
     - ``SIGNOFF PASS menton_fsc_eco: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
     - 49 min
   * - Base
     - ``SIGNOFF PASS menton_fsc: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``
     - 33 min

Each printed the same figures line as in RL3, to the last digit, and each
``record`` check passed with the recorded figures equal to RL3's record. The
revision's ``frozen`` check and cell goals gave the same items as in RL3,
and the ``lock`` check passed on both.

