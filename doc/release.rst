===========
Release 1.0
===========

Release 1.0 of Uvarovite-FBC is commit 3869ac4: the frame-buffer block compressor as one flat ASAP7 macro at 1.188 GHz, with five palette engines and seven SRAM macros on a die of 184.842 x 118.800 um.

Verdict
=======

On a clean build of that commit, ``make signoff`` ended SIGNOFF PASS (29 checks passed, record renewed) with every own check passing, and ``make release`` ended SIGNOFF PASS at the release bars (30 checks passed, the record held). The figures are in ``runs/14-closure-signoff.rst`` and the README.

Views
=====

``make views`` writes these files. The LEF, both Liberty files and both SDCs are also committed in ``views/``. Two builds in separate folders gave the same sums.

.. code-block:: text

   32286db8f9c23428317e524fff6b21fc040710390c68b31b17f9602920bbafd7  fbc.gds
   98fbc0f0ec07e4f2177b393520be0402cc827b7dc17dc263208d87dc02b5e8c6  fbc.v
   b22a33c5c7f4f33eeb2227a5774eb9bd935d5ca1f1b82bce314c9f371552925f  fbc.spef
   e17ac9a733dbfa686cd55a3082dd175d693026fbf843373fecb0f54a6e379f12  fbc.lef
   8dfc7ceb161ed24ae3cd9c9875cfd806b5c23202d74c0a8a7d0712951f930e73  fbc_slow.lib
   6d0bb60dc040bef731fd9e67e311751e12dda721e999698abf596f528e21706b  fbc_fast.lib
   51ca8c3115e6f15bdf90a88129feb1c40ddcb8aeca4ef33352494a606a0df709  fbc_func.sdc
   3ba34c358adc9d420f30660ec631b5334e5ee8382de80642b8b44d3e4f8b7093  fbc_shift.sdc

The reference model is ``model/fbc_model.py`` and the testbench is in ``tb/``. The integration notes (``doc/integration.rst``) give placement, supply, clocks, resets, scan and the power figures.

Known weaknesses
================

- The SRAM macros have a typical Liberty view only and no layout. Their timing, power and drop figures are estimates, and they are empty cells in the GDS.
- One mutant survives, a row-buffer bit whose inversion always cancels. The clock-gate mutants are caught only by the clock gate bench, which does not count at a release.
- The free-running tree of the input stage, decision, output stage and ring crossing is about a third of the idle power (12.0% against the 15% limit).
- Power is measured at TT on zero-delay activity.
- No SoC clock tree was built, so the clock windows in the integration notes are a requirement on it.
