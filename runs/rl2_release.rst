RL2: release run of release 1.1
===============================

RL2 is ``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit ea03c2f with no ``build/``, beside the folder that holds the
locked limits. It synthesizes the base, lays it out to GDS (layout R05),
runs both benches, makes the saturating revision as a metal-only change of
the rebuilt base's routed database (E04), runs the sign-off command on each
revision in turn, and then the project's own checks on each. Synthesis and
layout ran on 6 threads as set in ``tools/``.

An earlier release run of commit bc9832d, whose builds were the same, had
passed the base's sign-off and was stopped with the machine during the
revision's; nothing of it is counted here.

Rebuild
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Time from start
     - Result
   * - Base: bench, synthesis, layout to GDS
     - 0 to 17 min
     - 86,660 cells synthesized; routed with 0 router violations; flow's
       setup WNS +12.3 ps on the kept nets' budgets, hold +7.5 ps (fast)
   * - Saturating revision: bench, metal-only ECO to GDS
     - 17 to 24 min
     - 0 cells added, removed, moved or resized; 432 spares connected, 1,032
       nets routed again in one router call (39 s) with 0 violations;
       setup +39.7 ps, hold +7.3 ps (fast)
   * - Base: sign-off
     - 24 to 110 min
     - SIGNOFF PASS
   * - Saturating revision: sign-off
     - 110 to 206 min
     - SIGNOFF PASS
   * - Own checks on both
     - 206 to 208 min
     - all pass; ``make signoff`` exit 0 after 208 min (3 h 28 min 37 s of
       wall time, 23.2 GB at most in one process)

The layout and ECO stages gave the same figures as runs R05 and E04 in the
working build (``runs/e04_metal_only.rst``), to the last digit of their
summaries. The working build did not survive the machine, so the files were
not compared byte for byte in this run; the stopped run of commit bc9832d
had found both revisions' ``final.def`` and ``final.v`` identical to the
working build's, and the commits from bc9832d to ea03c2f change a comment of
the ECO script, documents and tests only.

Base revision's sign-off
------------------------

The command's verdict and figures, as it printed them::

    figures: bench_bank_mcmd_per_s=898.7 bench_hit_latency_cycles=9 bench_cycles=9233
      synth_cells=86660 die_area_um2=44286 core_area_um2=43357 cell_area_um2=20133
      wire_length_um=1.2629e+06 power_mw=165.17 period_ns=1.111 setup_slack_ns=0.071852
      hold_slack_ns=0.007517 timed_endpoints=1.3538e+05 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS menton_fsc: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

Saturating revision's sign-off
------------------------------

::

    figures: bench_bank_mcmd_per_s=898.7 bench_hit_latency_cycles=9 bench_cycles=9233
      synth_cells=86558 die_area_um2=44286 core_area_um2=43357 cell_area_um2=20133
      wire_length_um=1.2646e+06 power_mw=165.29 period_ns=1.111 setup_slack_ns=0.053099
      hold_slack_ns=0.007444 timed_endpoints=1.3539e+05 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS menton_fsc_eco: 29 passed; not applicable: antenna, rebuilt,
      levels, faults, record

Its frozen check, as the report gives its items::

    base_layers pass 0 changes
    clock_tree pass 0 changes
    pins pass 0 changes
    pin_order pass 0 changes
    ports pass 0 changes
    outline pass 0 changes

and its goals: ``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0 each (at most 0), ``bench_bank_mcmd_per_s`` 898.7 (at
least 893), ``bench_hit_latency_cycles`` 9 (at most 9), ``die_area_um2``
44,286 (at most 44,300). It counts 1,894 nets routed again: the 1,462 of the
base whose wires changed and the 432 new ones. Its synthesized netlist, the
patched RTL built with the base's choices, has 86,558 cells. The sign-off's
``equiv`` and ``rtl`` checks proved the metal-only netlist equal to it and to
the patched RTL (605 outputs, 32,514 registers and 2,760 macro inputs, with
``scan_en`` at 0), and the project's own equivalence run proved it equal to
the patched RTL.

.. list-table:: Both revisions in RL2, against release 1.0's RL1
   :header-rows: 1

   * - Figure
     - RL1 base (R04c)
     - RL1 revision (E03)
     - RL2 base (R05)
     - RL2 revision (E04)
   * - Setup slack, slow corner (ps)
     - +47.4
     - +48.5
     - +71.9
     - +53.1
   * - Hold slack, fast corner (ps)
     - +7.1
     - +7.1
     - +7.5
     - +7.4
   * - Static drop, VDD and VSS
     - 1.86%, 1.77%
     - 1.86%, 1.77%
     - 1.857%, 1.765%
     - 1.858%, 1.766%
   * - Power on the workload (mW)
     - 165.4
     - 165.5
     - 165.2
     - 165.3
   * - Wire (m)
     - 1.249
     - 1.252
     - 1.263
     - 1.265
   * - Cell area (um2)
     - 20,027
     - 20,029
     - 20,133
     - 20,133
   * - Clock skew at the registers, sign-off (ps)
     - 31.8
     - 31.8
     - 30.7
     - 32.2
   * - Largest port register offset from the mean clock, slow corner (ps)
     -
     -
     - 11.2
     - 11.7
   * - Mutants caught, all and control
     - 90%, 85%
     - 90%, 85%
     - 90%, 85%
     - 90%, 85%
   * - Run time (jobs)
     - 77 min (12)
     - 107 min (12)
     - 86 min (14)
     - 96 min (14)

Both revisions' drops lie at the tag macros of banks 1 (VDD) and 3 (VSS).
The mutation runs' six survivors are those of R03 (0, 10, 20, 90, 95 and
100), listed with their reasons in the bench guide. The ``lock`` check
passed on both: the clone stood beside the folder that holds the locked
limits. The DRC deck ran on 92 of the die's 459 windows of 10 um, drawn by
the command; no further draw was run on RL2's GDS, so the other windows
have not been checked on R05 or E04.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - Saturating revision
   * - Scan flush, 16 chains of 2,032 to 2,033 flip-flops
     - PASS
     - PASS (metal-only netlist)
   * - Four-state reset of the synthesized netlist
     - PASS
     - PASS
   * - Targets that the sign-off does not measure
     - 9 of 9 (SLVT 8.5%, 9,352 of 109,623 cells; trace match, 27,667
       responses)
     - 8 of 8 (SLVT 8.5%; trace match of the revision's workload against
       the base's reference, 27,667 responses)
   * - Equivalence of the metal-only netlist with the patched RTL
     -
     - EQUIVALENT (46 s)
   * - Masks against the base (``make mask-diff``)
     -
     - every cell placement and definition identical; 30 of 42 layers the
       same, M2 to M7 and V1 to V6 differ

Release bars
------------

The sign-off command's release bars ran after RL2, one revision at a time,
in the same clone, moved on to commit efea29c (RL2's record) and with RL2's
builds left in place, at 14 jobs:

.. code-block:: text

   signoff run signoff/menton_fsc_eco.toml -D layout=build/layout \
       -D eco=build/eco -j 14 --release --out build/signoff_release/menton_fsc_eco
   signoff run signoff/menton_fsc.toml -D layout=build/layout \
       -D synthesis=build/synth -j 14 --release --out build/signoff_release/menton_fsc

The commits from ea03c2f to efea29c change no input of the builds: they add
the reset paths' report and its make rule, the units' picture of R05, the
plan's reset figures, and RL2's record in ``runs/signoff.csv``.

The saturating revision's bars ran first, then the base's:

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict, as printed
     - Run time
   * - Saturating
     - ``SIGNOFF PASS menton_fsc_eco: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
     - 87 min
   * - Base
     - ``SIGNOFF PASS menton_fsc: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``
     - 67 min

Each printed the same figures line as in RL2, to the last digit; each
``record`` check passed with each of the 15 recorded figures equal to RL2's
record (the command allows 2% of each, and 2% of the period for the
slacks), and the revision's ``frozen`` check and cell goals gave the same
items as in RL2. The ``lock`` check passed on both. The checks that stayed
not applicable, with the command's reasons:

- ``frozen`` (base only): the configuration freezes nothing;
- ``antenna``: the kit has no antenna rules;
- ``rebuilt``: no committed view is listed to compare with a rebuilt one;
- ``levels``: no macro is a hardened block with a GDS and no netlist;
- ``faults``: the configurations list no fault of the project's own.
