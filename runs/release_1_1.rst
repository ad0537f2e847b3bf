Release 1.1
===========

Release 1.1 is commit 1b38fa1. It holds the top's layout of run r23c, which signs off in its whole run, and the partition's layout of run r21.

The clean-checkout run
----------------------

A fresh clone of commit 1b38fa1 with an empty build folder ran::

    make -k signoff SIGNOFF_JOBS=8

from 01:37:30 UTC. It synthesized and laid out both levels, wrote their views, ran each level's whole sign-off with the burst workload and its shift workload's power and drop, and then the project's own checks. The rebuilt layouts are those of runs r21 and r23c to the byte: the final DEF and netlist of each level have the same SHA-256 as the ones those runs recorded.

.. list-table:: ``make signoff`` from a clean checkout of 1b38fa1
   :header-rows: 1
   :widths: 24 40 36

   * - Step
     - Verdict
     - Figures
   * - ``mcc_part``, whole run
     - SIGNOFF PASS, 30 checks
     - setup +22.9 ps at SS, hold +12.9 ps at FF, 69.25 mW
   * - ``mcc_part``, shift workload
     - power and ir pass
     -
   * - ``ammonite_mcc``, whole run
     - SIGNOFF PASS, 31 checks
     - setup +5.5 ps at SS, hold +8.0 ps at FF, drop 1.78% at the burst workload, 573.4 mW
   * - ``ammonite_mcc``, shift workload
     - power and ir pass
     - 72.38 mW
   * - Project's own checks
     - still running when this record was written (see below)
     -

The partition's whole run ended at 02:09 and its shift workload run at 02:22, the top's whole run at 04:23 and its shift workload run at 04:40 (the times at which each run wrote its report). The machine also ran other work during this run, so its wall times are longer than on an idle machine: the top's DRC took 103 minutes.

The release runs
----------------

Both release runs ran in the same clone and build folder, at commit 1b38fa1. The partition's started at 02:47, once the partition's sign-off runs in ``make signoff`` had ended and while the top's flow went on; the top's started at 04:39, once the top's whole and shift runs had ended and while ``make signoff`` ran the project's own checks. Neither changes what the other reads.

.. list-table:: Release runs at commit 1b38fa1
   :header-rows: 1
   :widths: 20 30 20 30

   * - Level
     - Verdict
     - Jobs
     - Wall time
   * - ``mcc_part``
     - SIGNOFF PASS, 30 checks; not applicable: frozen, antenna, levels, faults
     - 4
     - 02:47:07 to 03:32:29 UTC, 45 minutes
   * - ``ammonite_mcc``
     - SIGNOFF PASS, 31 checks; not applicable: frozen, antenna, faults
     - 8
     - 04:39:42 to 06:21:39 UTC, 102 minutes, nearly all of it DRC (6,104 s)

What release 1.1 closes and leaves open
---------------------------------------

Against release 1.0 it closes the top's slack (setup at the ingress inputs, hold at the port paths) and the drop in sign-off's own model, so both levels sign off in every mode with both workloads. It leaves open, as ``signoff/pending`` at that commit lists:

* the top's hold buffers, 8.72% of its cell area against 8% (closed after the release in run r24b, at 4.66%; see ``r24_hold_pads.rst``);
* flat timing's port setup at SS, up to 6.4 ps at the pilot and coefficient outputs, counted from a different reference register than sign-off's;
* the top bench's time, about 58 s for its twelve runs against 40 s.

The project's own checks in that run
------------------------------------

``make signoff`` runs the project's own checks last, one after another, and on this shared machine they had not ended when this record was committed; its exit status is not recorded here. Those that had ended by then gave the figures of run r23c, as the layouts are the same: scan shift of every chain, the top's chain check, the four-state reset check, MBIST with and without planted faults, the column clock simulation, the timed test clock simulation (131 checks) and the timed scan sequence (76 checks) pass; flat timing in function fails at SS on setup at the port paths (-6.4 ps, TNS -40.3 ps, listed at that commit) and passes at TT and FF, and shift at SS passes. The hold-buffer share, which fails at 8.72% on this layout, had not yet run.

``git checkout a994975 && make signoff`` still builds release 1.0.
