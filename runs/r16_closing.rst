================================================
r16: the closing run of release 1.2, signed off
================================================

Run r16 is ``make signoff`` in a clean checkout of main at commit b974c1c, 12 threads a stage. The checkout's
stages up to global route were built in it before it was moved to b974c1c: up to the clock tree at dfa0f20,
global route after it. The commits between touch only the post-route stages (the ECO's estimates, the slew
swap, the shared mode timing), the records and the documents, so ``make`` rebuilt nothing before detailed
routing, and every later stage ran on b974c1c's files. ``make signoff`` itself ran from 15:58 to 19:27 (209
minutes). Figures are the sign-off command's unless marked as the flow's or as an own check's.

Flow
====

==========================  ==========  =====================================================================
Stage                       Time        Result
==========================  ==========  =====================================================================
Synthesis to global route   40 min      bit for bit r12's databases up to the clock tree (SHA-1 of
                                        2_floorplan, 3_place, 4_1_cts, 4_2_shift_hold, 4_cts); no overflow
Detailed routing            1 h 22 min  3 markers left (26,945, 3,559, 2,458, 119, 4, 3 by pass, as r12),
                                        peak 33.8 GB
Switch trim (5_4)           5 min       2.248 ps at SS and 0.978 ps at FF before, -0.076 and -0.035 ps after
                                        four loads
Post-route ECO (5_5)        1 h 27 min  shift: 466 new cells (163 of them hand a delay cell's wire to a
                                        buffer), full: 1; routing of the whole design 27,448 to 0 markers in
                                        1 h 12 min
Slew swap (5_6)             4 min       ``load_slew10279`` BUFx16f R to L for ``u_link3/u_log/_590__part1/SE``
Final report and GDS        5 min
Sign-off and own checks     26 min      side by side
==========================  ==========  =====================================================================

The global route before detailed routing (flow's report, ``5_1_grt.log``)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              821120        224069           27.29%             0 /  0 /  0
   M3             1128176        375557           33.29%             0 /  0 /  0
   M4              869102        295267           33.97%             0 /  0 /  0
   M5              973077        195309           20.07%             0 /  0 /  0
   M6              787190        183913           23.36%             0 /  0 /  0
   M7              790229         37855            4.79%             0 /  0 /  0
   Total          5368894       1311970           24.44%             0 /  0 /  0

Every post-route stage reported the same lines as in r14 and r15, and the slew swap's report
(``5_6_slew_swap.txt``) is the same file as r15's. The final DEF (``6_final.def``) and netlist (``6_final.v``)
are byte for byte r15's; the databases and the GDS differ in their bytes only, since r15's were written in
another checkout.

Sign-off
========

``signoff run signoff/oxeye_lsr.toml`` inside ``make signoff``, with ``signoff/pending`` empty and r15's figures
in ``runs/signoff.csv``::

   PASS  slack        66 of 66 items passed, 224 s
   PASS  electrical   19 of 19 items passed, 218 s
   PASS  routing      6 of 6 items passed, 774 s
   PASS  drc          3 of 3 items passed, 900 s
   PASS  lvs          7 of 7 items passed, 260 s
   PASS  ir           2 of 2 items passed, 680 s
   PASS  clocks       45 of 45 items passed, 1552 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS oxeye_lsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============  =========================================================================
Check         r16
============  =========================================================================
slack         met in every mode at SS, TT and FF. full setup +25.1 ps at SS (``pt_in[507]`` to
              ``u_passthrough/west_stage[507]``), half +265.5 ps, shift +3.66 ns; hold +22.1 ps
              at SS and +3.6 ps at FF in full and half (``u_link0/u_checker/ram_we`` into the
              context macro, an estimate), shift +9.7 ps at SS and +2.5 ps at FF
electrical    0 pins over in every mode and corner; worst slew 315.4 ps at SS at
              ``u_link3/u_log/_590__part1/SE`` (limit 320 ps), worst capacitance 16.96 fF of 23.04
routing       0 violations, 0 shorts, 0 opens; 755,446 um of wire, 702,503 vias
drc, lvs      pass (the deck ran on 100 of the die's 496 windows)
clocks        pass; clock-pin slew at most 24.9 ps at TT; port skew within limits in every mode
ir            1.64% VDD (11.5 mV), 1.61% VSS (11.3 mV), estimates
power         134.2 mW in FULL at TT (84.6 mW of macros), estimates
============  =========================================================================

Own checks (``make own-checks`` beside it), all PASS: clock-report (core 318.5 to 374.6 ps at SS in full,
306.9 to 363.0 ps in half, skew 56.1 ps; 199.5 to 248.0 ps at FF, skew 48.5 ps; rx at most 245.9 ps; hclk skew
20.2 ps), check-floorplan, check-slvt (18.73% of 65,423 cells), gray-skew (49.6 ps at SS, 18.5 ps at FF),
scan-shift (16 chains of 998 and 999 flops, 15,979 in all), switch-sim (470.465 ps at SS and 470.468 ps at FF,
distortion -0.123 and -0.120 ps) and switch-sim-block (0 violations, 470.462 ps at SS, 470.473 ps at FF).
``make signoff`` ended with exit 0.

``signoff run signoff/oxeye_lsr.toml --release`` on the same database, with its own output folder, 19:37 to
20:04: SIGNOFF PASS, 29 checks passed, the release bars met with nothing open.

After it, in the same checkout, ``make handoff``: HANDOFF CHECK PASS (views, constraints of full, half and
shift, models of FULL and HALF at SS and FF), 13 minutes; ``make check-handoff-bad`` rejects its three bad
inputs (a renamed LEF pin, a setup arc 10 ps longer, the output timing of the other corner).

What is not covered
===================

The SRAM macros have typical views only, so every path into or out of a macro, the power and the IR drop are
estimates. The DRC deck judged 100 of 496 windows, and the kit has no LVS deck (the sign-off traces metal and
vias to the cells' pins). r16 is not one ``make`` from an empty build folder: it is the same clean checkout
throughout, with the stages up to global route made before the move to b974c1c, as said above. To show that
those stages stand for b974c1c, a fresh clone of b974c1c with an empty build folder was built up to global
route after the sign-off (``make cts``, then the flow's ``grt``, 33 minutes). Every database up to the clock tree
is the same file as r16's (SHA-1 of 1_synth, 2_floorplan, 3_place, 4_1_cts, 4_2_shift_hold, 4_cts and 4_cts.sdc),
the synthesized netlist differs only in the source paths that Yosys writes into its attributes, and global
route gives the same route guides and, written out, the same DEF and netlist. The global-route database and
its SDC differ in their bytes: the SDC lists two derate lines of one macro in another order.

.. image:: images/r16_final.png
   :width: 100%
   :alt: r16 routed design, cells only
