RL4: release run of release 1.3
===============================

RL4 is ``make signoff SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` in a fresh
clone of commit 2d16050 with no ``build/``, beside the folder that holds the
locked limits. It rebuilds the base with the clock leaf trim (run C02) to GDS
(layout R07), runs both benches, makes the saturating revision as a
metal-only change of the rebuilt base's routed database (E06), runs the
sign-off command on each revision in turn, and then the project's own
checks on each. ``make signoff`` ended with exit 0 after 105 minutes.

The synthesized netlist, both ``final.def`` files, both ``final.v`` files
and the routed SPEF are byte for byte those of C02's last flow run (the same
sha256). The two builds' GDS files have different sha256, and no layer
comparison of them was run.

Base revision's sign-off
------------------------

::

    figures: bench_bank_mcmd_per_s=898.7 bench_hit_latency_cycles=9 bench_cycles=9233
      synth_cells=87872 die_area_um2=44286 core_area_um2=43357 cell_area_um2=20077
      wire_length_um=1.2786e+06 power_mw=165.13 period_ns=1.111 setup_slack_ns=0.027826
      hold_slack_ns=0.006189 timed_endpoints=1.3487e+05 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS menton_fsc: 28 passed; not applicable: frozen, antenna, rebuilt,
      levels, faults, record

Saturating revision's sign-off
------------------------------

::

    figures: bench_bank_mcmd_per_s=898.7 bench_hit_latency_cycles=9 bench_cycles=9233
      synth_cells=87466 die_area_um2=44286 core_area_um2=43357 cell_area_um2=20077
      wire_length_um=1.2801e+06 power_mw=165.24 period_ns=1.111 setup_slack_ns=0.028402
      hold_slack_ns=0.006224 timed_endpoints=1.3488e+05 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS menton_fsc_eco: 29 passed; not applicable: antenna, rebuilt,
      levels, faults, record

.. list-table:: RL4 against RL3 (release 1.2)
   :header-rows: 1

   * - Figure
     - RL3 base (R06)
     - RL3 revision (E05)
     - RL4 base (R07)
     - RL4 revision (E06)
   * - Setup slack, slow corner (ps)
     - +29.0
     - +27.8
     - +27.8
     - +28.4
   * - Hold slack, fast corner (ps)
     - +6.2
     - +6.2
     - +6.2
     - +6.2
   * - Clock skew at the registers, sign-off (ps)
     - 32.4
     - 33.7
     - 25.3
     - 26.0
   * - Static drop, VDD and VSS
     - 1.858%, 1.762%
     - 1.859%, 1.763%
     - 1.858%, 1.762%
     - 1.859%, 1.763%
   * - Nets routed again (sign-off)
     -
     - 1,292
     -
     - 1,278

The worst setup path of both revisions runs from the ``mem_req_ready`` port
into the memory link's grant register. The DRC deck ran on 92 of the die's
459 windows on each revision; no further draw was run on RL4's GDS. Own
checks: scan flush of all 16 chains PASS, four-state netlist reset PASS,
targets 9 of 9 (base) and 8 of 8 (revision), SLVT 10.4% (11,457 of 109,705
cells), trace match 27,667 responses. ``make provision-cost`` on RL4's build
gave 1,099 cells, 112.89 um2 and 59.9 uW, as on RL3.

The release bars and ``.ci/run`` were not run in RL4's session; they ran
in the next one, on the repeat below.

Repeat and release bars
-----------------------

The next session had a new machine and no build. ``make signoff
SIGNOFF_JOBS=14`` at commit 51462ec (RL4's commit with the release's
documents) rebuilt both revisions and gave SIGNOFF PASS for each (base 29
passed, revision 30, now with the ``record`` check), with RL4's figures
line to the last digit, ``clock_skew`` 25.3 and 26.0 ps and
``nets_rerouted`` 1,278, and the own checks passing on both (82 minutes).
In that build the metal-only stage's splice report gives 846 nets of the
base routed again and 432 new nets, and a comparison of the two final DEFs'
net entries gives the same 846, none of them a clock net, and 432: the
sign-off's 1,278 counts the same nets. Release 1.3's notes first gave 887
for the base's nets, a figure that no report of the build gives; the
integration notes and the README now give 846.

The sign-off command's release bars then ran on that build, one revision at
a time, at commit 37bfbb0, which changes only those two documents:

.. code-block:: text

   signoff run signoff/menton_fsc_eco.toml -D layout=build/layout \
       -D eco=build/eco -j 14 --release --out build/signoff_release/menton_fsc_eco
   signoff run signoff/menton_fsc.toml -D layout=build/layout \
       -D synthesis=build/synth -j 14 --release --out build/signoff_release/menton_fsc

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict, as printed
     - Run time
   * - Saturating
     - ``SIGNOFF PASS menton_fsc_eco: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
     - 41 min
   * - Base
     - ``SIGNOFF PASS menton_fsc: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``
     - 34 min

Each printed RL4's figures line, and each ``record`` check passed against
RL4's record in ``runs/signoff.csv``.

``.ci/run`` passed its 11 steps in clean clones with an empty home at
commit bfff4c4 (547 s, with this record, beside two short timing runs of
four threads) and at 3f9929a (545 s, with ``make loop-paths``, with nothing
else running).
