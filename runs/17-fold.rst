===============================================================
Run 17: release 1.1 folded into the source, 1.0 and 1.1 rebuilt
===============================================================

Release 1.2 starts from the source of release 1.1. Until now 1.1 was a patch (``eco/force_raw.patch``) that the build applied to a copy, so commit 887af5b applied it to ``rtl/``, ``tb/`` and ``design.json`` and moved the ECO stage, its configuration and views out of main. Releases 1.0 and 1.1 are now built from their release commit 8cf6fec by ``make release-1.0`` and ``make release-1.1``.

Equivalence of the fold
=======================

``rtl/``, ``tb/`` and ``design.json`` of commit 887af5b are byte-identical to those of commit 8cf6fec with its patch applied (``diff -r`` of the two trees, both exported with ``git archive``), so the folded RTL is the patched copy that release 1.1 was signed off against. Release 1.1's sign-off (below) proves its ECO netlist against the synthesized patched copy (``equiv``) and against the patched RTL (``rtl``), so the same proofs hold for the folded RTL. ``tb/`` equals the locked 1.1 bench, and at main ``signoff run signoff/fbc.toml --only lock,design,bench,faults`` passed the lock, 16 of 16 bench items, and the eight planted raw-only faults (now in ``tests/faults/force_raw``).

Earlier releases from a clean checkout
======================================

``make releases`` ran on a clean clone of commit 887af5b with ``build/`` linked to an empty folder. It exported commit 8cf6fec to ``build/releases/8cf6fec`` and ran there, in sequence, ``make signoff`` and ``make release`` for 1.0, then ``make eco-signoff`` and ``make eco-release`` for 1.1. The export has no locked files beside it, so the lock check had nothing to compare and reported not applicable; at that commit it passed (run 16).

.. code-block:: text

   SIGNOFF PASS fbc: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS fbc: 29 passed; not applicable: lock, frozen, antenna, levels, faults   (release bars)
   SIGNOFF PASS fbc-eco1: 31 passed; not applicable: lock, antenna, levels
   SIGNOFF PASS fbc-eco1: 31 passed; not applicable: lock, antenna, levels   (release bars)

1.0's record check held run 14's figures, 21 of 21 (setup +24.787 ps, hold +6.763 ps, power 74.673 mW), and its own checks passed as in run 14 (idle 12.0%, 17 chains, 623 shifts).

All eight 1.0 views of the export (GDS, netlist, SPEF, LEF, both Liberty files, both SDCs) have the SHA-256 sums that the 1.0 release note gives, so this build reproduced release 1.0 byte for byte.

1.1's sign-off passed frozen (7 of 7), goals (7 of 7), its eight faults, ``equiv`` of the ECO netlist against the synthesized patched copy and ``rtl`` against the patched RTL, and its record check held run 16's figures (21 of 21). Its own checks passed (idle 12.2%, the four-state check on the patched RTL and the ECO netlist), and all eight 1.1 views have the sums of the 1.1 release note.

The first attempt of this run was stopped by mistake during 1.0's sign-off (run 18) and started again on the same build, whose layouts were kept, content-keyed.
