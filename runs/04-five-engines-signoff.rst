===================================================
Run 04: five engines, first whole sign-off run
===================================================

With ``NUM_ENGINES`` at 5 (run 01), the design was taken through the whole flow and then through every check of the sign-off command.

.. code-block:: text

   PASS  lock design bench coverage size equiv rtl structure crossings
         placement macros grid routing antenna power ir lvs corners
         parasitics slack clocks electrical sdc constrained exceptions goals
   FAIL  mutants  24 of 30 caught (at least 26)
   FAIL  drc      rule/M7.W.2 172 of 'Max. horizontal width of M7 : 640nm'
                  at (137.16, 62.07) ... ; stock blocks have none

   setup +30.2 ps (func, SS)   hold +9.4 ps (func, FF)
   clock latency 179 ps, skew 11.4 ps, port skew 3.3 ps, clock slew 29.1 ps
   power 74.6 mW (macros 53.5 mW), static drop 1.10%
   lines 100%, branches 100%

Every M7.W.2 marker sat on a via stack of the power grid from the M6 straps to the M9 straps. The generator put four columns of cuts under the 1.6 um M9 strap, which made each M7 landing pad 1.3 um wide, against the deck's 0.64 um. The M6 to M9 connection now takes a cut pitch of 1.6 um across the strap, so each stack has one column of cuts. The next whole run (run 05) found no marker in the judged rules, and the static drop rose from 1.10% to 1.71%, still under the 3% limit.

The six mutant survivors are listed in the pending list. None of them changes anything that a port shows: three clock-gate enables stuck at 1, the reset value of the core's tile count, which the first transfer overwrites before a frame can start, a row-buffer bit inverted on every tick, which cancels out for odd pixel positions, and a reset synchronizer's first stage without reset, which moves a release by one cycle behind a handshake. The bench gained a ring reset 0.5 to 3 cycles before a block boundary, which killed a seventh survivor (a synchronizer that passed the ring reset to the core one cycle late).
