=====================================================
Run 29: release 1.4 rebuilt from its release commit
=====================================================

``make release-1.4`` (commit 1a8c30e) ran once on a clean clone of main in ``/var/cache/rel14``, with ``build/`` linked to an empty folder, at ``RELEASE_1.4_JOBS=2``. It cloned 88a3895 with its history under ``build/releases/88a3895``, built the base and the ECO once, and started the six makes of the four steps side by side, 100 s apart. This run was meant to be the end-to-end sign-off of 1.4's ECO on one commit that run 24 lacked. It did not get there: the machine ran out of memory, and the steps that the run lost could not be run again within the session.

What happened
=============

- A sign-off run holds 5.5 to 6.3 GB, and its fault and mutant stages start further processes of 0.6 to 1.4 GB. Six runs side by side, beside the derivative's sign-off and CI, took the machine's 47 GB. The kernel killed the ECO's release run under ``fbc-eco2`` after 602 s and the ECO's sign-off run under ``fbc-eco2`` after 2,612 s (both ``Killed``, out of memory).
- ``make release-1.4`` then got a bound of four makes at once and a way to run named steps again (commit 9f35dfd). The ECO's sign-off was started again at 11:26 and stopped at 12:53, and the base's sign-off step was stopped at 12:56 in its ``fbc`` grade's faults, after 28 checks had passed, because neither could end before the session's close and both held memory that the derivative's sign-off needed. Between 12:20 and 12:55 the machine had no memory left, and every run slowed.
- In that hour two planted faults under ``fbc-1g25`` and two under ``fbc-1g25-eco2`` found their bench build unfinished after 60 minutes (``pixel_copy``, ``write_bit``; ``clear_dropped``, ``status_held``: ``make had not finished after 60 minutes``), which the command counts as not caught. The same faults were caught under ``fbc`` in this run and under every configuration in run 24.

Verdicts
========

.. code-block:: text

   step                  make                              verdict
   build                 layout views eco-synth eco-layout built (about 9 min)
                         eco-views
   base sign-off         signoff (fbc, fbc-1g25, own)      not reached: stopped at 14,534 s in fbc's faults,
                                                           28 checks passed before it (every check but faults
                                                           and record under fbc); fbc-1g25 and the own checks
                                                           not run
   base release bars     release CHECK_GRADES=fbc          SIGNOFF FAIL fbc: 29 passed; failed: mutants
                                                           (25 of 30 by the design's own bench, printed with
                                                           its tool: row); lock not applicable in the clone
                         release CHECK_GRADES=fbc-1g25     SIGNOFF FAIL fbc-1g25: 28 passed; failed: mutants
                                                           (the same item), faults (16 of 18: pixel_copy and
                                                           write_bit timed out in their bench build)
   ECO sign-off          eco-signoff (both grades, own)    not reached: fbc-eco2 killed out of memory at
                                                           2,612 s after 12 checks passed; the run again
                                                           stopped at 12:53
   ECO release bars      eco-release CHECK_GRADES=fbc      not reached: killed out of memory at 602 s
                         eco-release CHECK_GRADES=fbc-1g25 SIGNOFF FAIL fbc-1g25-eco2: 29 passed; failed:
                                                           mutants (the same item, printed with its tool:
                                                           row), faults (5 of 7: clear_dropped and
                                                           status_held timed out in their bench build)

The mutants item fails at the release bars as in run 24, with the same five survivors and its ``tool:`` row printed; at 88a3895 the row exists for ``fbc`` and ``fbc-1g25``. Every other check that ended passed.

What it showed
==============

- The export keeps its history: the ECO's configurations and its own checks found release 1.3's commit (the ECO's sign-off got through its build and the checks above before it was killed).
- The four steps run as separate makes with their own logs and verdicts, and a failing step stops no other: the base's release bars ended FAIL on the listed item while the other makes went on.
- The memory bound of four makes at once came too late for this run. With it, the four steps need about 37 CPU-hours and 25 GB at a time; on this machine, beside other work, that is more than a session's last hours hold.

Left open
=========

- The ECO's sign-off of 1.4 on one commit, end to end, is still not on record (run 24's stands: both ECO configurations signed off on df4b5a6, its own checks at 7d20644).
- The base's sign-off and the ECO's release bars at 1.188 GHz of this run did not reach a verdict, and both release runs at 1.25 GHz lost two faults each to the time-out.
- Run it again with ``make release-1.4`` on a machine with nothing else to do; ``RELEASE_1.4_STEPS`` can name the steps that are missing, and the verdicts read every step's last status.
