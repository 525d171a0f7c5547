RL1: release run of both revisions
==================================

RL1 is ``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 84fb7bc with no ``build/``. It synthesizes the base, lays it
out to GDS, runs both benches, makes the saturating revision by ECO on the
rebuilt base's routed database, runs the sign-off command on each revision
in turn, and then the project's own checks on each. Synthesis and layout ran
on 6 threads as set in ``tools/``.

An earlier clean run of commit ab5b284 had rebuilt both revisions in 27
minutes and passed every own check, but the sign-off command refused
``--release`` beside ``--record`` ("CI and releases compare figures with the
record; write it in a run of your own"). RL1 therefore records, and the
release bars are a run of their own (below).

Rebuild
-------

.. list-table::
   :header-rows: 1

   * - Step
     - Time from start
     - Result
   * - Base: bench, synthesis, layout to GDS
     - 0 to 18 min
     - 86,660 cells synthesized; routed with 0 router violations; flow's
       setup WNS +10.0 ps on the kept nets' budgets, hold +7.4 ps (fast)
   * - Saturating revision: bench, ECO to GDS
     - 18 to 25 min
     - 16 cells added, 416 spares moved (0.36%), 1,012 nets routed again,
       0 router violations, setup +46.4 ps, hold +7.5 ps (fast)
   * - Base: sign-off
     - 25 to 102 min
     - SIGNOFF PASS
   * - Saturating revision: sign-off
     - 102 to 209 min
     - SIGNOFF PASS
   * - Own checks on both
     - 209 to 211 min
     - all pass; ``make signoff`` exit 0 after 211 min

The rebuilt base's ``final.def`` and ``final.v`` and the revision's are
identical to those of runs R04c and E03 in the working build, so those
runs' stage figures hold for RL1.

Base revision's sign-off
------------------------

The command's verdict and figures, as it printed them::

    figures: bench_bank_mcmd_per_s=898.7 bench_hit_latency_cycles=9 bench_cycles=9233
      synth_cells=86660 die_area_um2=44286 core_area_um2=43357 cell_area_um2=20027
      wire_length_um=1.2493e+06 power_mw=165.41 period_ns=1.111 setup_slack_ns=0.047366
      hold_slack_ns=0.007104 timed_endpoints=1.3538e+05 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS menton_fsc: 27 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels, faults, record

.. list-table:: Base revision, R03 and RL1
   :header-rows: 1

   * - Figure
     - R03
     - RL1
   * - Setup slack, slow corner (ps)
     - +52.7
     - +47.4
   * - Hold slack, fast corner (ps)
     - +6.5
     - +7.1
   * - Static drop, VDD and VSS
     - 1.86%, 1.76%
     - 1.86%, 1.77%
   * - Power on the workload (mW)
     - 165.5
     - 165.4
   * - Wire (m)
     - 1.220
     - 1.249
   * - Clock skew at the registers, sign-off (ps)
     -
     - 31.8
   * - Mutants caught, all and control
     - 90%, 85%
     - 90%, 85%
   * - Run time
     - 69 min (8 jobs)
     - 77 min (12 jobs)

The mutation run's six survivors are those of R03 (0, 10, 20, 90, 95 and
100), listed with their reasons in the bench guide.

Saturating revision's sign-off
------------------------------

::

    figures: bench_bank_mcmd_per_s=898.7 bench_hit_latency_cycles=9 bench_cycles=9233
      synth_cells=86558 die_area_um2=44286 core_area_um2=43357 cell_area_um2=20029
      wire_length_um=1.2521e+06 power_mw=165.54 period_ns=1.111 setup_slack_ns=0.048455
      hold_slack_ns=0.007115 timed_endpoints=1.3539e+05 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS menton_fsc_eco: 28 passed; not applicable: lock, antenna,
      rebuilt, levels, faults, record

Its frozen check found no change to ports, clock tree, placement (the used
spares excepted), pins, pin order or outline, and its goals held: 16 cells
added (at most 300) and 416 moved (at most 1,161). The command counts 4
cells removed and 2,376 nets routed again, against the ECO stage's 0 and
1,012: it counts the four tie cells, whose nets went, and every net whose
wires the router touched. Static drop 1.86% on VDD and 1.77% on VSS, 31.8
ps of clock skew, mutants 90% and 85%. Its synthesized netlist, the patched
RTL built with the base's choices, has 86,558 cells; it is the netlist that
the command proved the routed ECO netlist equal to.

Own checks
----------

In RL1 the own checks followed the two sign-off runs, and gave the same
results as the earlier clean run of commit ab5b284.

.. list-table::
   :header-rows: 1

   * - Check
     - Base revision
     - Saturating revision
   * - Scan flush, 16 chains of 2,032 to 2,033 flip-flops
     - PASS
     - PASS (routed netlist)
   * - Four-state reset of the synthesized netlist
     - PASS
     - PASS
   * - Targets that the sign-off does not measure
     - 9 of 9
     - 8 of 8
   * - Equivalence of the routed ECO netlist with the patched RTL
     -
     - EQUIVALENT

Release bars
------------

The sign-off command's release bars ran after RL1, one revision at a time,
in the same clone, moved on to commit 728bca7 (RL1's record) and with RL1's
builds left in place:

.. code-block:: text

   signoff run signoff/menton_fsc.toml -D layout=build/layout \
       -D synthesis=build/synth -j 12 --release --out build/signoff_release/menton_fsc
   signoff run signoff/menton_fsc_eco.toml -D layout=build/layout \
       -D eco=build/eco -j 12 --release --out build/signoff_release/menton_fsc_eco

The commits from 84fb7bc to 728bca7 change no input of the builds: they add
the ECO picture's script and rule, move the revision's hand-off rules in the
Makefile, write RL1's record and ``runs/signoff.csv``, and take the
revision's row out of ``signoff/pending``. The builds are RL1's, byte for
byte.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict, as printed
     - Run time
   * - Base
     - ``SIGNOFF PASS menton_fsc: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``
     - 77 min
   * - Saturating
     - ``SIGNOFF PASS menton_fsc_eco: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
     - 91 min

Both printed the same figures line as RL1, to the last digit, and their
``record`` checks passed (17 of 17 figures within the record's bounds). The
``lock`` check passed on both. In RL1 it had been not applicable, because the
clean clone lay outside the folder that holds the locked limits, so that RL1
compared nothing with them; for the release bars the clone had them beside
it. The checks that stayed not applicable, with the command's reasons:

- ``frozen`` (base): the configuration freezes nothing;
- ``antenna``: the kit has no antenna rules;
- ``rebuilt``: no committed view is listed to compare with a rebuilt one;
- ``levels``: no macro is a hardened block with a GDS and no netlist;
- ``faults``: the configurations list no fault of the project's own.

As in every run, the DRC deck ran on 92 of the die's 459 windows of 10 um,
drawn by the command. Three more draws on each revision's GDS (``signoff
run ... --only drc --seed N`` for N of 1, 2 and 3, each with an ``--out`` of
its own) passed on 92 windows each:

.. list-table::
   :header-rows: 1

   * - Draw
     - Base: verdict, markers in the 15 rules that stock blocks break too
     - Revision: verdict, markers
   * - ``--seed 1``
     - PASS, 90,435
     - PASS, 90,665
   * - ``--seed 2``
     - PASS, 87,014
     - PASS, 86,434
   * - ``--seed 3``
     - PASS, 91,513
     - PASS, 91,700

The draws may share windows, so between 92 and 368 of the 459 have been
checked on each revision, and the rest have not.
