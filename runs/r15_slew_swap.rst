=======================================================================
r15: the slew swap after the post-route ECO, every check passing
=======================================================================

Run r15 is ``make final`` and ``make signoff`` again in r14's checkout, moved to 64b4011, which adds one stage
after the post-route ECO: the slew swap (5_6, ``flow/slew_swap.tcl``). Every stage up to the ECO (5_5) is
r14's and stayed as it was; the slew swap and the final report are 64b4011's. The later commit 5201deb moves the
reading of one mode's timing, which the ECO and the slew swap both do, into ``flow/mode_timing.tcl``, with the
same swap and the same slacks on r15's database (shift session and the ECO's shift report, tried after the run).
Figures are the sign-off command's unless marked as the flow's or as an own check's.

The slew swap
=============

r14's sign-off left one pin over its slew limit, ``u_link3/u_log/_590__part1/SE`` at 320.2 ps at SS against
320 ps. The stage extracts the ECO's routed database and runs a session per mode. In each, the driver of every
pin over its limit takes the next faster threshold voltage of the same cell (R, then L, then SL), after a check
that the two masters have the same size and the same pin shapes, so that placement, routing and the extraction
stay valid. A swap is kept only if the pin then meets its limit and no corner's worst setup or hold slack falls
below zero by more than 0.1 ps; otherwise the driver gets its old master back. In the flow's extraction
(``build/flow/reports/.../5_6_slew_swap.txt``)::

   Slew swap shift: 1 slew violations, 1 pins
   Slew swap shift: load_slew10279 BUFx16f_ASAP7_75t_R -> BUFx16f_ASAP7_75t_L for u_link3/u_log/_590__part1/SE
   Slew swap shift: 1 drivers swapped, slew violations 1 -> 0
   Slew swap shift: slow  setup  3682.24 ps  hold    -2.63 ps
   Slew swap shift: fast  setup  4157.91 ps  hold    -2.27 ps

full and half then had no pin over. In the trial before the run, the first version of the check refused both
swaps because shift's worst hold, on another path, went from -2.623 to -2.628 ps in the flow's extraction; the
0.1 ps allowance was added for that, against the ECO's 5 ps hold margin, and sign-off reads shift's hold at
+9.7 ps at SS and +2.5 ps at FF on the same database. The stage took 6 minutes (extraction and three sessions),
the final report and GDS 7 minutes.

Sign-off
========

``signoff run`` on r15's ``6_final`` (``make signoff``): SIGNOFF FAIL, 28 checks passed; failed: electrical,
only because nothing fails under its pending row any more. Every other check passed, record included
(r14's figures in ``runs/signoff.csv``, within tolerance). The row was removed and r15's figures recorded with
``scripts/record_figures.py``.

============  =========================================================================
Check         r15
============  =========================================================================
electrical    every pin within its limits in every mode and corner; worst slew 315.4 ps at SS at
              ``u_link3/u_log/_590__part1/SE`` (r14 320.2 ps)
slack         met in every mode at SS, TT and FF; full setup +25.1 ps at SS, half +265.5 ps,
              shift +3.66 ns; hold at least +2.5 ps (shift at FF), full and half +3.6 ps at FF
routing       0 violations, 0 shorts, 0 opens
drc, lvs      pass
clocks        pass; clock-pin slew at most 24.9 ps at TT
ir            1.64% VDD (11.5 mV), 1.61% VSS, estimates
power         134.2 mW in FULL at TT (84.6 mW of macros, estimates)
============  =========================================================================

Own checks on the same database: clock-report PASS (core 318.5 to 374.6 ps at SS in full, skew 56.1 ps; 199.5
to 248.0 ps at FF, skew 48.5 ps; rx at most 245.9 ps; hclk skew 20.2 ps), check-floorplan PASS (21,452 items),
check-slvt PASS (18.73% of 65,423 cells), gray-skew PASS (49.6 ps at SS, 18.5 ps at FF), scan-shift PASS (16
chains), switch-sim PASS (470.465 ps at SS, 470.468 ps at FF, distortion -0.123 and -0.120 ps),
switch-sim-block PASS at SS and FF (0 violations, 470.462 and 470.473 ps). ``make handoff``: HANDOFF CHECK PASS;
``make check-handoff-bad`` rejects its three bad inputs.

A second ``make signoff`` on the same database, in the same working tree with ``signoff/pending`` empty and
r15's figures in ``runs/signoff.csv`` (the two files as committed with this record), 14:29 to 15:11:
**SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, levels and faults not applicable), and every own
check passed again with the same figures::

   SIGNOFF PASS oxeye_lsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

What is left
============

The closing run: one ``make signoff`` from a clean checkout of one commit on main. r15 is built on r12's stages
up to the switch trim; a clean checkout of dfa0f20 rebuilt them up to the clock tree bit for bit (r14's
record). Its detailed routing was ended by the kernel for want of memory (signal 9 at 35.6 GB, 57 minutes in,
while r15's stages, a CI run and the first sign-off ran beside it); it was started again after the second
sign-off and was still running when this record was written.

.. image:: images/r15_final.png
   :width: 100%
   :alt: r15 routed design, cells only
