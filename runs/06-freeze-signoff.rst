==========================================
Run 06: whole sign-off at RTL freeze
==========================================

The five-engine layout of run 05 went through every check of the sign-off command, with ``--record``, on commit e79c453.

.. code-block:: text

   PASS  lock design bench coverage gatesim size equiv rtl structure crossings
         placement macros grid routing power ir drc lvs corners parasitics
         slack clocks electrical sdc constrained exceptions goals      (27)
   OPEN  mutants      24 of 30 caught (at least 26); control 19 of 20
   FAIL  record       nothing fails under the pending row fbc:record
   N/A   frozen antenna rebuilt levels faults

   setup +24.7 ps (func, SS)    hold +8.6 ps (func, FF), +23.7 ps (func, SS)
   shift: setup +4.43 ns, hold +8.6 ps
   clock latency 182 ps, skew 10.9 ps, port skew 5.0 ps, clock slew 25.5 ps
   power 74.6 mW (macros 53.5 mW, leakage 0.96 mW), static drop 1.71% (12.0 mV)
   DRC: 0 judged markers on 46 of 228 windows; 19,757 markers in 16 rules that stock blocks break too
   die 21,959 um2, utilization 55.6%, 47,746 placed cells, wire 276 mm

The record check failed only because the pending row that waited for the first record had nothing left under it, so the row was removed. That leaves the mutant score as the one open item, whose six survivors are explained in run 04 and in the pending list.

Sign-off reads setup 5.3 ps looser than the flow's extracted timing of run 05 (+24.7 ps against +19.4 ps), and hold within 1 ps. The flow times the routed design with its own extraction and a 2 ps setup margin in the ECO stage, so it is the more pessimistic of the two here. The gate-level runs on the synthesized and final netlists passed from three random starts and from all ones.

Antenna reads N/A here because the kit has no antenna rules. Run 04 listed it among the passes, which judged no rule either.

Not run by the command and covered by the project's own checks: scan shift, the four-state reset check, the idle power ratio, the SLVT share and the floorplan rules, in ``07-own-checks.rst``.
