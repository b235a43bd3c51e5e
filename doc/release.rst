=============
Release notes
=============

Main holds release 1.6, the compact derivative. Each earlier release is built from its release commit by its own target, which exports or clones that commit under ``build/releases/`` and runs its own targets there: ``make release-1.0`` and ``make release-1.1`` from commit 8cf6fec, where the 1.1 change was still a patch applied to a copy (``make signoff`` and ``make release`` for 1.0, ``make eco-signoff`` and ``make eco-release`` for 1.1), ``make release-1.2`` from c695b2d, ``make release-1.3`` from c107e48 and ``make release-1.4`` from 88a3895. Release 1.5 has no target of its own: ``make signoff`` and ``make release`` in a clone of commit 223d2b0 build and judge it. The exports of 1.0 to 1.3 are no git checkout and have no locked files beside them, so their lock check has nothing to compare and is not applicable. Release 1.4 is a clone with its history, since its ECO's lockstep check reads release 1.3 from git. ``make releases`` runs all five, 1.0 before 1.1, since 1.1 is an ECO on the 1.0 database. Releases 1.1 and 1.4 also need ``patch``.

Release 1.0
===========

Release 1.0 of Uvarovite-FBC is commit 3869ac4: the frame-buffer block compressor as one flat ASAP7 macro at 1.188 GHz, with five palette engines and seven SRAM macros on a die of 184.842 x 118.800 um.

Verdict
-------

On a clean build of that commit, ``make signoff`` ended SIGNOFF PASS (29 checks passed, record renewed) with every own check passing, and ``make release`` ended SIGNOFF PASS at the release bars (30 checks passed, the record held). The figures are in ``runs/14-closure-signoff.rst`` and the README. Run 17 rebuilt it from commit 8cf6fec with ``make release-1.0`` on a clean checkout: SIGNOFF PASS at sign-off and at the release bars, record 21 of 21, and the views below byte for byte.

Views
-----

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
----------------

- The SRAM macros have a typical Liberty view only and no layout. Their timing, power and drop figures are estimates, and they are empty cells in the GDS.
- One mutant survives, a row-buffer bit whose inversion always cancels. The clock-gate mutants are caught only by the clock gate bench, which does not count at a release.
- The free-running tree of the input stage, decision, output stage and ring crossing is about a third of the idle power (12.0% against the 15% limit).
- Power is measured at TT on zero-delay activity.
- No SoC clock tree was built, so the clock windows in the integration notes are a requirement on it.

Release 1.1
===========

Release 1.1 adds ``CONTROL[1]`` ``FORCE_RAW``, the raw-only mode of the interface specification, to the signed-off 1.0 layout as a functional ECO. The RTL and bench change is ``eco/force_raw.patch``, applied to a copy. The ECO added 84 cells (25 flops) and removed, resized and moved none. The outline, pins, LEF and every 1.0 cell's place are those of 1.0.

Verdict
-------

On a clean build of commit b60def9 (run 16), ``make eco-signoff`` ended SIGNOFF PASS for ``fbc-eco1`` (31 checks passed, figures recorded), and every own check on the ECO layout passed on the same build (run again with commit 8eb436c, whose recipe no longer rebuilds the 1.0 synthesis from the copy), and ``make eco-release`` ended SIGNOFF PASS at the release bars (32 passed, record 21 of 21). On the same build ``make signoff`` still ended SIGNOFF PASS for 1.0 with run 14's recorded figures, and ``make release`` too. Run 17 rebuilt it from commit 8cf6fec with ``make release-1.1`` on a clean checkout: SIGNOFF PASS at sign-off and at the release bars, record 21 of 21, and the views below byte for byte.

Views
-----

``make eco-views`` writes these files into ``build/eco1/views``, and the LEF, both Liberty files and both SDCs are committed in ``views/eco1/``. The development build and run 16 gave the same sums. The LEF is the 1.0 file.

.. code-block:: text

   9f17f71132f035054b882a75b220855dd3d90799d8be8b9c2557eddaa01e4d9a  fbc.gds
   2b37a99fb78f8a3c2a2e331049dc4361f614704091dbd29289f8048bfb235d00  fbc.v
   24a43305a34ba3a941a20fad27011c21132d708f1ceb574af9cb40b83ab7be78  fbc.spef
   e17ac9a733dbfa686cd55a3082dd175d693026fbf843373fecb0f54a6e379f12  fbc.lef
   d87965bed213ec6216b89cf8b1b52ef072c4918adf93a8ed1d0c0d1d8839994b  fbc_slow.lib
   9ce73cd37d34ea495072b3728b230cb24e891c680cb58d492716145dc0d9b79a  fbc_fast.lib
   44acfe568edcb223253f188282f19dfade95e5e1a2206fee4fe20dc29e19d4ba  fbc_func.sdc
   de4a4aef614900348d0d64d35f7d6e55d4f4835a00bb71ecd6ef48460cacf2e4  fbc_shift.sdc

Known weaknesses
----------------

- Those of 1.0 stand.
- No mutant of the sign-off draw falls in the new logic. Eight planted faults there (``tests/faults/eco1``) are each caught by the bench in sign-off's ``faults`` check, which does not run at a release.
- A fault that loads the core's copy from the ring register instead of the held word shows only inside the window in which two writes race a transfer, where the specification allows either value, and the bench does not catch it. The crossing check holds the structure of the transfer.
- The 1.1 timing models differ slightly from 1.0's, so an SoC must read the models of the release that it places.

Release 1.2
===========

Release 1.2 is main from commit fe44f4a on. It stops the clock of the input stage, the decision, the output stage and the stores' control while the core has no work (interface specification, Power), and folds the 1.1 change into the source. Every port behaves as in 1.1 in every cycle. The outline, pins and LEF are 1.0's. The Liberty views change, because ``s_axis_tvalid`` now reaches the core gates' enables (its setup time at the clock pin is 176.5 ps at SS in the model).

Verdict
-------

Release 1.2 is released with one item open, and it is the release to use.

On a clean build of commit fe44f4a (run 19), ``make signoff`` ended SIGNOFF PASS (30 checks passed, record renewed) with every own check passing: idle 2.05% of the sustained figure, sustained 21.620 mW against 1.1's 21.779 mW. ``make release`` on the same build ended SIGNOFF FAIL on the mutants bar alone: the design's own bench caught 25 of the 30 mutants drawn, where a release needs 26.

Run 20 added the core sleep checker and recorded what the command concluded on each of the five mutants that the own bench misses: its proof that a mutant changes no output gave no verdict on any of them within its limit, which ``patience`` did not raise, and the lockstep check with each enable mutant planted found every port unchanged. The item is listed in ``signoff/pending`` with a reason that starts with ``tool:``, and own checks stand in (README, Status). On a clean build of commit af79d57 (run 20), whose layout and views are byte for byte run 19's, ``make signoff`` ended SIGNOFF PASS (31 checks passed, record 21 of 21) with every own check passing, and ``make release`` ended SIGNOFF FAIL on mutants alone, with the row's reason printed. Release 1.1 is still built by ``make release-1.1``.

Views
-----

``make views`` writes these files, and the LEF, both Liberty files and both SDCs are committed in ``views/``. A development build and run 19 gave the same sums. The LEF is the 1.0 file.

.. code-block:: text

   8931bcacd9f3c5cb3d05869721e7e34f7de7477f59b0aa1896d162a3926ce66c  fbc.gds
   a7417aa31a1e4b0db2e5a431d3c4150c96b7ce26cd2da724bfde8f795f0144dc  fbc.v
   0bf803d39acbedd619738d84a32f54a8c48210661b5b9130d70083d7f19b0348  fbc.spef
   e17ac9a733dbfa686cd55a3082dd175d693026fbf843373fecb0f54a6e379f12  fbc.lef
   a7cfae00023791fc6f8fb1c294a506d563fdc84192fba1b13624c71cc60a5d06  fbc_slow.lib
   64f032e0b4814c99be3fe8a424ba29a47e62eeaa1e5b39941f009fb472303319  fbc_fast.lib
   0ee3e7900307ff4d7940a9a4c40c3d3f00a92739b84d7efa52168d8c158bba5f  fbc_func.sdc
   706fbe6144f890e4f7bffcc6c00dcdec76866e9c17bf52cddab7a0b89b7fb995  fbc_shift.sdc

Known weaknesses
----------------

- The release bar on mutants is missed, as above, and stands as an open item with own checks in place of the command's proof.
- Several wake terms are not needed by any test, since other terms cover them.
- Port registers sit up to 17.4 ps from the mean clock arrival at SS (1.0: 3.4 ps), within the 42.1 ps limit.
- Those of 1.1 stand.

Release 1.3
===========

Release 1.3 is main from the commit that records run 22. It is release 1.2's design, unchanged in RTL, ports and function, laid out at 800.0 ps: one layout, one netlist, DEF and GDS, that signs off as two speed grades, ``fbc`` at 1.188 GHz (841.7 ps) and ``fbc-1g25`` at 1.25 GHz (800.0 ps). The outline, pins and LEF are 1.0's; the LEF file is byte for byte 1.0's. The timing models and every SDC are new, since the layout is new. No second layout is kept for the 1.188 GHz grade: release 1.2 is built from its commit by ``make release-1.2``.

Verdict
-------

Release 1.3 is signed off at both grades, with the mutants item of 1.2 open at the release bars.

On a clean clone of commit 5486dcd with an empty build folder (run 22), the sign-off command ended SIGNOFF PASS fbc (30 passed) and SIGNOFF PASS fbc-1g25 (30 passed), each renewing its record row, with gate-level runs, coverage, mutants (29 of 30 and 20 of 20), power and the 18 faults at the grade's own period. ``make own-checks`` on the same clean build passed for both grades: idle 2.2% of sustained at each grade, sustained 21.753 mW at 1.188 GHz (bound 21.997 mW) and 22.887 mW at 1.25 GHz. At the release bars the mutants item failed under both configurations alone among the checks that had ended, with the same survivors as 1.2 (run 22); it is open under a ``tool:`` row for each configuration.

Views
-----

``make views`` writes these files from the one layout (run 22); a development build and the clean build of run 22 gave the same sums. The LEF, both Liberty files, both grades' ``func`` SDCs and the ``shift`` SDC are committed in ``views/``, and both configurations hold them to the build (``rebuilt``). An SoC uses ``fbc_func.sdc`` at 1.188 GHz and ``fbc-1g25_func.sdc`` at 1.25 GHz, with the same LEF, Liberty and shift SDC.

.. code-block:: text

   117e434efbfc81e3fe242e87619081ee4f33830e818edaaccb0a7cefc1585048  fbc.gds
   59e787e571ed70de7cbb4811a70fcbf531ee21fcba76c4b42bc512a63e86e840  fbc.v
   3ba0623eb801d6e52ef91b1694113c85f2a9df58cbc93348b9f5e6be3c7f06db  fbc.spef
   e17ac9a733dbfa686cd55a3082dd175d693026fbf843373fecb0f54a6e379f12  fbc.lef
   b7b96afb132a97af2cf381dbc392d4943b406a49e5feb90c15087889e7ce49d9  fbc_slow.lib
   2be72a2501ef3db1b1bb484af6488edd1e001f2f27e8f56ea8c7aaaf2c59a4a8  fbc_fast.lib
   63a0cb123dd42c072d875e12e663eb5fa7e15380c9219572542d71c0d81d9855  fbc_func.sdc
   88035f31c28323b3891bdf924bc81bb32ff7313334d272eef2f06ed86c6afadf  fbc-1g25_func.sdc
   8b054da4cc273bb3a20da631f3627940e39fdbc402bf15de47d5f6b2c65242d6  fbc_shift.sdc

Known weaknesses
----------------

- The candidate store's read data into the packer's ``b_data`` registers is the worst setup path at 800 ps (+17.6 ps at SS); the region planned for it was not tried.
- Engine 4 keeps 73% of its registers in its column, three points above the floorplan rule.
- Those of 1.2 stand, but port skew: the port registers now sit within 8.9 ps of the mean at SS (1.2: 17.4 ps).

Release 1.3 from its commit (run 23): ``make release-1.3`` exported c107e48 into an empty build and ran its ``make signoff`` (SIGNOFF PASS under both configurations, own checks of both grades pass) and ``make release`` (SIGNOFF FAIL under both, 29 passed each, mutants alone, each printed with its ``tool:`` row). That is the whole verdict of 1.3.

Release 1.4
===========

Release 1.4 is release 1.3's layout with spare cells in its base layers (the base), and ``CONTROL[2]`` ``STOP_ON_ERROR`` added by a metal-only ECO on the routed base (the ECO), which is the layout that 1.4 hands off. The RTL in ``rtl/``, the bench in ``tb/``, the SDC, the ports, the outline and the LEF are 1.3's; ``eco/stop_on_error.patch`` holds the RTL and bench change, which make applies to a copy. The ECO took 19 spare gates and one spare ``ring_clk`` flop, rerouted 46 nets, and added, removed, moved and resized no cell.

Verdict
-------

Release 1.4 is signed off at both grades, base and ECO, with the mutants item of 1.2 and 1.3 open at the release bars, and it is the release to use.

On a clean clone of commit df4b5a6 with an empty build folder (run 24), the sign-off command ended SIGNOFF PASS under ``fbc`` and ``fbc-1g25`` for the base (29 passed each) and under ``fbc-eco2`` and ``fbc-1g25-eco2`` for the ECO (30 passed each), each renewing its record row. ``make own-checks`` passed for both grades on the base (sustained 21.821 mW at 1.188 GHz against 21.997 mW, idle 2.1% and 2.0%), and ``make eco-own-checks`` for both grades on the ECO at commit 7d20644, after a fix to its own equivalence proof. At the release bars the mutants item failed under all four configurations alone, with the same survivors as 1.3, each under a ``tool:`` row (run 24).

The ECO took 19 spare gates and the ``ring_clk`` spare flop ``spare_c007_flop_6``, rerouted 46 nets, and added, removed, moved and resized no cell; the base layers, M8, M9 and their vias are the base's (``frozen``), and so are the supply wires of M1 to M7.

Views
-----

``make eco-views`` writes these files from the ECO layout (run 24); the development build, its rebuild and the clean clone of run 24 gave the same sums. The LEF, both Liberty files, both grades' ``func`` SDCs and the ``shift`` SDC are committed in ``views/``, and both ECO configurations hold them to the build (``rebuilt``). The LEF is 1.0's byte for byte. The base's own views are in ``views/base/``, held by the base's configurations.

.. code-block:: text

   76b7e657027a63769a22c62540d713ae52aec1793cdd3655dfbedc2fcf820bc0  fbc.gds
   25456127bfd6c54e69bf224eeb509a72809bf1bf434f3152bdd1ac8fd0e402e4  fbc.v
   5267584ff1941feaa81c1049e6661a4301c28dbf172b9f8cbd46bd4846c5814a  fbc.spef
   e17ac9a733dbfa686cd55a3082dd175d693026fbf843373fecb0f54a6e379f12  fbc.lef
   f0ae3f7903983fbbd18326e6dd620565c1e80de0acdbd2057ad14d778a5c3541  fbc_slow.lib
   294f300279749345d0db2ab93f469d1d5672b2ba64376e09e319b0917ce7d443  fbc_fast.lib
   0c163fdbd48c8cb466a69437ab74a5ceefd2fea42a78670e7d2b030339a8ae40  fbc_func.sdc
   35bc1956f68bd95639db868d196cc335831b6350b0659982f7338f66f5d42f5c  fbc-1g25_func.sdc
   4d68a2e4ff31d9c6f7f1c9ece20d56e48464c81315978437c1c18faf9b9adb34  fbc_shift.sdc

How it is built
---------------

From its release commit 88a3895 by ``make release-1.4`` at main: the target clones that commit under ``build/releases/88a3895`` with its history, builds the base and the ECO once, and runs that commit's ``make signoff``, ``make release``, ``make eco-signoff`` and ``make eco-release`` as separate makes on the one build, at most four at a time, the release bars one grade a make. Each has its own log under ``build/releases/logs-1.4`` and its own verdict, so the base's release bars, which end on the listed mutants item, stop none of the others.

Known weaknesses
----------------

- Release 1.3's stand: the ``b_data`` path region not tried, and engine 4 keeps 73% of its registers in its column (rule 70%).
- Hold at FF is +4.8 ps on the base and +5.5 ps on the ECO after the 8 ps uncertainty (1.3: +9.1 ps), with the spare flops among the tree's sinks.
- The sign-off mutant draw lands in none of the new logic; the seven planted faults of the ECO stand in for it.
- The taken flop keeps its spare name, ``spare_c007_flop_6``, in the netlist, the DEF and the views, for the register ``u_ring.control_stop_on_error``.
- Those of 1.2 stand (README, Status).

Release 1.5
===========

Release 1.5 is the compact derivative as recorded by run 28, up to commit 223d2b0. It is release 1.4's function on a new outline for a second SoC, at 1.188 GHz: ``STOP_ON_ERROR`` is folded into ``rtl/`` and ``tb/`` (byte for byte 1.4's patched copy, run 25), and the layout is new, on a die of 172.80 x 110.16 um (19,036 um2, against the standard part's 21,959 um2). Ports, clocks, modes, port budgets and pin edges are 1.4's; the pin positions along each edge, the LEF, the timing models and the constraints are new. The standard part stays release 1.4, built from its commit by ``make release-1.4``.

Verdict
-------

Release 1.5 is signed off under ``fbc-compact``, with the mutants item of 1.2 to 1.4 open at the release bars, and it is the part for the second SoC's smaller place; the standard part stays release 1.4.

On a clean clone of commit f59fca0 with an empty build folder (run 28), ``make signoff`` ran the sign-off command and every own check. The command's first run ended SIGNOFF FAIL on ``faults`` alone, four planted faults whose bench build did not end within 60 minutes while the machine had no memory left; run again on the same build with the record, it ended SIGNOFF PASS (29 passed, ``faults`` 25 of 25). Every own check passed, the sustained power at 21.875 mW against 21.997 mW and idle at 2.0%. ``make release`` ended SIGNOFF FAIL on mutants alone (29 passed), with the same survivors as 1.4, now under a ``tool:`` row for ``fbc-compact``.

Views
-----

``make views`` writes these files from the final layout of commit f59fca0 (runs 27 and 28); the development build and the clean clone gave the same sums. The LEF, both Liberty files and the ``func`` and ``shift`` SDCs are committed in ``views/`` and held to the build by ``rebuilt``.

.. code-block:: text

   069cb26bd762e0ff240daf17b47433fca1a7dcb7383703dd11d4c5c6b95b44da  fbc.gds
   416ed24b1dcc5afe506d87b9f13d01f005fa574386c9dbeecbbff68bcc0b7846  fbc.v
   85d00ab00a4c8762163c26937ad32b9637aa07373870b40914286c1c147f6aa4  fbc.spef
   0dd293ad210d20980176803694673f4d868c7728ea5b93df2c782a230df28561  fbc.lef
   8bb3fd7b27eae1c253d466f598cf98a1d0cc09146a0beefb304ce9b5393198c3  fbc_slow.lib
   7a0a0b521d5631bf68d15de8823f20743efeea8307b1af001c63a98d071fdfd5  fbc_fast.lib
   a6d2c690cfd2f1fbaa12ef9b1375989a3c16873f2fee89a95aeadcfff436c0f7  fbc-compact_func.sdc
   9cfefdc1f2d7eac02b1261844416b172ba73b66aca91b3f170a44775e79d2f3a  fbc_shift.sdc

How it is built
---------------

From a clone of commit 223d2b0: ``make signoff`` and ``make release`` (that commit's ``README.rst``, Building).

Known weaknesses
----------------

- The four faults that release 1.6 repairs (below).
- Global routing leaves two gcell edges over by one track each at the engines' result OR tree, which detailed routing clears.
- The engines and the west band's units are held by fences through global placement; the floorplan check's locality rule then holds by construction (100% in each slot), and measures only how far legalization and repair moved them.
- The ``clk`` chains begin and end on ring slice registers in the west band, up to 225 um from their scan pins.
- Wire length is 11% above the standard part's on 13% less die.
- Those of 1.4 and 1.2 stand where they concern the function (README, Status).

Release 1.6
===========

Release 1.6 is the compact derivative that main holds: release 1.5's outline, floorplan and layout settings, with four faults of its RTL and constraints repaired (commit e56fa2f) and the layout run again from synthesis (run 30). The outline, pins and LEF are 1.5's; the timing models and the constraints are new.

- A frame start in mid-block reopens right after its padding. The port takes a block only while the slot and engine after the block's own are free, so a stall on ``m_axis_tready`` lets 15 blocks in from the port, where 1.5 took 16 and could then hold ``s_axis_tready`` low inside the block that a held frame start opened.
- ``SIZE_ERROR`` is judged on the same read of ``FRAME_SIZE`` as the tiles.
- No asynchronously asserted reset gates the load of a register that it leaves alone. The ring side takes the core reset from the first ``ring_clk`` edge after ``rst_n`` falls, so a count transfer whose registers change at that edge now completes.
- ``ring_rst_n`` is bounded into the core's own synchronizer as ``rst_n`` is.

The interface specification states the new edges and the one case in which ``s_axis_tready`` is still low inside a block. Software sees no other change.

Verdict
-------

Release 1.6 is signed off under ``fbc-compact``, with the mutants item open at the release bars as in 1.2 to 1.5 (run 31).

On a clean clone of commit 1e84fb6 with an empty build folder (run 31), one ``make signoff`` ran the sign-off command, which ended SIGNOFF PASS in its first pass (29 passed, ``faults`` 25 of 25), and then every own check, which all passed, the sustained power at 21.911 mW against 21.997 mW and idle at 2.3%. ``make release`` ended SIGNOFF FAIL on mutants alone (29 passed), with the same survivors as 1.2 to 1.5, under the ``tool:`` row of ``fbc-compact``.

Views
-----

``make views`` writes these files from the final layout of commit e56fa2f (runs 30 and 31); the development build and two clean clones gave the same sums. The LEF is 1.5's, byte for byte.

.. code-block:: text

   eecb67299a26b51b9db881956702326b335a35ad9474bb2c455e88001ff8690b  fbc.gds
   0f0d15f067c66f9009e4fec9a9ac56986bec7dd0a371ef00633fec1cdf0d74cf  fbc.v
   2eb459f885102bff9cecc3bdf39022f9014c5439b84cac849c0d465dfd64be7c  fbc.spef
   0dd293ad210d20980176803694673f4d868c7728ea5b93df2c782a230df28561  fbc.lef
   b3188d199fafa0af7d91bbb1743baad933707db88721975ced4091f3fdeccf43  fbc_slow.lib
   d04b6c4db36afdeae595609ff4a7421a796bfb7ca8b5313707ab56f1db62920a  fbc_fast.lib
   44f5d22ddfeaabca35798524205f2a5390600995597797524c5466bc23a44334  fbc-compact_func.sdc
   b254fa94319d8655e406549c21175d8857f06cea1c3b81d7c768e916bba69a2e  fbc_shift.sdc

How it is built
---------------

From a clone of main: ``make signoff`` and ``make release`` (``README.rst``, Building).

Known weaknesses
----------------

- A block opened by a frame start in mid-block has no slot kept for it. A second frame start in mid-block inside it, while no slot or engine is free, holds ``s_axis_tready`` low after its padding until one is (interface specification, Pixel input).
- A torn load cannot be shown in a zero-delay simulation. The reset-load check proves on the RTL that no such load remains, and no gate-level simulation with delays was run.
- The lockstep against earlier releases keeps its stimulus clear of the four changed corners (at most 12 slots in use, no small frame size landing at a frame start, no count transfer crossing when ``rst_n`` falls), so those corners are compared with no older release.
- Global routing leaves five gcell edges over by one track each, which detailed routing clears.
- Those of 1.5 stand where they concern the layout, and those of 1.4 and 1.2 where they concern the function (README, Status).
