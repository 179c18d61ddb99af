=====================================================================
r14: the post-route ECO judges its new nets on placement estimates
=====================================================================

Run r14 is ``make final`` and then ``make signoff`` again in r12's and r13's checkout, moved to dfa0f20. Its
stages up to the switch trim (5_4) are r12's and stayed as they were (9c79b99's inputs, 12 threads a stage); the
post-route ECO (5_5) and every later stage are dfa0f20's. The commits after 607ddf0 change only the ECO
(flow/route_eco.tcl), documents and records, so no stage before 5_5 had to run again. Figures are the sign-off
command's unless marked as the flow's or as an own check's.

A clean checkout of dfa0f20 (empty build folder, 12 threads a stage) was run beside it up to the clock-tree
stage: its databases up to ``4_cts.odb`` are bit for bit r12's (same SHA-1 for ``2_floorplan``, ``3_place``,
``4_1_cts``, ``4_2_shift_hold`` and ``4_cts``). It is not a sign-off run.

What changed since r13
======================

r13's sign-off had ``full`` setup at -126.1 ps and 146 slew misses, all from the ECO's own new nets: the
repair sessions judged every net they created with no wire at all (the timer warned ``EST-0027 no estimated
parasitics. Using wire load models``), and a later session read the first one's nets with the extraction's
stale parasitics or none. Two changes:

- d8cac54: a new ECO delay cell whose farthest load is over 20 um away hands its wire to a BUFx2 beside it.
- dfa0f20: each repair session first estimates every net from placement, which makes the placement the
  resizer's parasitics source, then reads the extraction again over it, so that every net the extraction
  names keeps its extracted parasitics; the nets that the session has changed so far and those that earlier
  sessions changed (a list that each session extends, beside the extraction) are estimated again. Every net the
  resizer then edits is estimated as it edits it. In the shift session the estimate comes after the clock leaf
  move and the test-leg balance, which edit the database outside the resizer; with the estimate set up first,
  the resizer stopped on those edits (``EST-0104 inconsistent parasitics state``, found in the trial below).

Tried through the repair sessions on r12's trimmed database before the run: ``full`` went from +46.4 ps with
the shift session's nets unjudged to +38.1 ps with its 764 changed nets estimated, every mode met and no slew
miss in the flow's figures.

Flow
====

==========================  ==========  =====================================================================
Stage                       Time        Result
==========================  ==========  =====================================================================
Stages up to the trim       --          r12's (main routing left 3 markers; trim -0.076 and -0.035 ps)
ECO repair sessions (5_5)   11 min      shift: 2 clock leaf buffers moved, 16 test-leg delay cells, 13 slew
                                        buffers and 2 resized cells, 274 hold cells, 163 of which hand their
                                        wire to a new BUFx2 (466 new cells, 764 nets changed); full: 1 hold
                                        cell; half: none
ECO routing (5_5)           1 h 35 min  every signal wire removed and the whole design routed on its guides:
                                        27,448, 3,630, 2,506, 124, 11, 0 markers by pass, 33.8 GB at 12
                                        threads; no DRT-1231
ECO report (5_5)            5 min       flow's extraction, see below
Final report and GDS        6 min
Sign-off and own checks     42 min      side by side, with make handoff beside them
==========================  ==========  =====================================================================

The ECO's repair sessions, in the flow's extraction (``build/flow/reports/.../5_5_route_eco.txt``):

=====  ==========================================  ==========================================
Mode   Before repair, SS / FF (ps)                 After repair, SS / FF (ps)
=====  ==========================================  ==========================================
shift  hold -26.92 / -47.07, 6 slew misses         hold +5.08 / +5.02, no slew miss
full   setup +38.07 at SS with shift's nets        setup +38.07, hold +21.96 / +5.02
       estimated; hold -1.43 at FF
half   setup +50.17; hold met                      unchanged
=====  ==========================================  ==========================================

The ECO's own report on the routed result, in the flow's extraction:

=====  ============================  ============================  ==========================================
Mode   SS setup / hold (ps)          FF setup / hold (ps)          Slew misses
=====  ============================  ============================  ==========================================
full   +11.33 / +22.08               +210.38 / +3.56               1 (320.22 ps)
half   +22.95 / +22.08               +273.30 / +3.56               1
shift  +3,682.24 / -2.62             +4,157.91 / -2.26             1 (hold TNS -7.9 ps)
=====  ============================  ============================  ==========================================

r13's same report had ``full`` at -112.58 ps and 146 slew misses. The one miss left is
``u_link3/u_log/_590__part1/SE``, the scan-enable pin of a clock gate in ``u_link3``'s log, 0.22 ps over.

Sign-off
========

``signoff run`` on r14's ``6_final`` (``make signoff``, which found every stage up to date): SIGNOFF FAIL, 26
checks passed; failed: slack and record; open: electrical. slack failed only because nothing under its pending
row fails any more (the row is now removed), and record on r13's figures (``runs/signoff.csv`` now holds r14's,
written by ``scripts/record_figures.py``). With the row removed and the figures recorded, the one open class
is electrical, one pin 0.2 ps over.

============  =========================================================================  ====================
Check         r14                                                                        r13
============  =========================================================================  ====================
routing       0 violations, 0 shorts, 0 opens                                            0 violations
drc           pass (no judged marker)                                                    pass
lvs           pass                                                                       pass
slack         met in every mode at SS, TT and FF. Setup: full +25.1 ps at SS             full setup -126.05
              (``pt_in[507]`` to ``u_passthrough/west_stage[507]``), +143.4 at TT,       ps at SS; hold met,
              +197.5 at FF; half +265.5 ps; shift +3.66 ns. Hold: worst +2.5 ps at FF    +3.0 ps at FF
              in shift (``u_link3/u_eb/mem[1][37]`` to ``rd_flit[37]``), +3.6 ps at FF
              in full and half, +9.7 ps at SS in shift (``pt_in[363]``)
electrical    1 pin over 320 ps at SS in every mode,                                     146 pins, 453.2 ps
              ``u_link3/u_log/_590__part1/SE`` at 320.2 ps (314.9 ps at TT, 315.5 ps
              at FF); capacitance met
clocks        pass; clock-pin slew at most 24.9 ps at TT                                 pass
ir            1.64% VDD (11.5 mV), 1.61% VSS, pass, estimates                            1.64%
power         134.2 mW in FULL at TT (84.6 mW of macros, estimates)                      134.2 mW
crossings     pass                                                                       pass
============  =========================================================================  ====================

The pin over the limit is on ``net10262``, which the buffer ``load_slew10279`` (BUFx16f, RVT) drives to seven
clock gates' scan-enable pins and two buffers. It was under the limit in r12's sign-off and went 0.2 ps over
when the ECO routed the whole design again; the repair sessions saw no miss on it on r12's extraction.

Own checks (``make own-checks`` on the same database):

============================  =========================================================================
Check                         r14
============================  =========================================================================
clock-report                  PASS. Core 318.5 to 374.6 ps at SS in full (306.8 to 363.0 in half), skew
                              56.1 ps; 199.5 to 248.0 ps at FF, skew 48.5 ps; rx at most 245.9 ps at SS,
                              skew at most 16.1 ps; hclk skew 20.2 ps
check-floorplan               PASS, 21,452 items
check-slvt                    PASS, 18.73% of 65,423 cells
gray-skew                     PASS, worst spread 49.6 ps at SS, 18.5 ps at FF
scan-shift                    PASS, 16 chains of 998 and 999 flops (15,979)
switch-sim                    PASS. Shortest high pulse 470.468 ps at SS and 470.470 ps at FF,
                              distortion -0.120 and -0.118 ps
switch-sim-block              PASS at SS and FF: 0 violations, shortest high pulse 470.466 ps at SS and
                              470.475 ps at FF, 7,220 and 7,198 flits forwarded (r13 failed at SS on
                              the ``pt_in`` setup miss)
============================  =========================================================================

``make handoff`` on r14: HANDOFF CHECK PASS (views, constraints of full, half and shift, models of full and
half at SS and FF); ``make check-handoff-bad`` rejects its three bad inputs.

What is left
============

- Electrical: one pin 0.2 ps over. The next step is a scripted stage on the routed database that swaps the
  driver of each pin over the limit to the faster threshold voltage of the same footprint, which changes
  neither placement nor routing, and reports every mode again on the same extraction.
- The closing run: one ``make signoff`` from a clean checkout of one commit on main. r14 ran from r12's
  stages; its stages up to the tree are shown to rebuild bit for bit from a clean checkout.
- The ECO's stale routing logs: the 5_5 report gathers every ``5_5_*.log``, and r13's second and third
  routing attempts' logs stood beside r14's, so r14's ``5_5_route_eco.txt`` also holds their lines. The stage
  now removes its old logs first.

.. image:: images/r14_final.png
   :width: 100%
   :alt: r14 routed design, cells only
