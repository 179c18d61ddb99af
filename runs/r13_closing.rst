======================================================================
r13: the closing run's ECO routed, on the whole design from its guides
======================================================================

Run r13 is ``make final`` and then ``make signoff`` again in r12's checkout, whose stages up to the switch trim
(5_4) are r12's and stay as they were (9c79b99's inputs, 12 threads a stage). The checkout was moved to 049e99e
for a first attempt and to 607ddf0 for the run that finished; from the post-route ECO (5_5) on, every stage is
607ddf0's. The commits after 8290bc8 change only the ECO (flow/route_eco.tcl, the new
flow/clock_leaf_move.tcl and the ECO stage's dependencies in the Makefile), the scan-shift script, documents and
records, so no stage before 5_5 had to run again. Figures are the sign-off command's unless marked as the
flow's or as an own check's.

What changed since r12
======================

- The ECO's shift session moves a clock leaf buffer that sits more than 40 um from every register it drives to
  the centre of those registers, with its dummy loads (flow/clock_leaf_move.tcl). On r12's database two
  buffers qualify, both of the gated hclk branch behind ``u_ahb_bridge/_359_``: ``clkbuf_1_0__f`` from (73.1,
  111.8) to (115.3, 147.1) um with its dummy load ``clkload4``, and ``clkbuf_1_1__f`` from (100.3, 121.2) to
  (120.2, 144.9) um. Legalisation now keeps only unchanged cells in place; before, a cell that kept its master
  was locked even when moved.
- The ECO's routing step removes the wires of every signal net and routes the whole design again on its
  guides (the main routing's, and the ECO's own for the changed nets), as the main routing does.

The ECO's routing, three attempts
=================================

The first attempt (049e99e) routed only the ECO's open nets (642) on the routed design. Its repair sessions
gave the same result as r12's (323 new cells in shift, one in full, none in half), and its routing stopped in
the third pass on the same pin as r12's::

   [ERROR DRT-1231] Pin u_link1/fab_rx_flit\[20\]$_DFF_P_/SI does not have access point
   ROUTE ECO RETRY 1 nets without access point

The retry, with that net's wires removed (the lookup fixed in 07fafd9 worked), passed the pin and stopped in
the third pass again, on five other scan-in and scan-enable pins of untouched flops::

   [ERROR DRT-1231] Pin u_link0/u_tx/skid_flit\[1\]\[122\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin u_link1/u_tx/in_flit\[20\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_link1/fab_rx_flit\[57\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_link1/u_eb/mem\[1\]\[41\]$_DFFE_PP_/SE does not have access point
   [ERROR DRT-1231] Pin u_link2/u_checker/v_tag\[2\]$_DFF_P_/SE does not have access point

The neighbours of the first pin's flop are the same in the ECO's database as in the routed one (the ECO placed
no cell within 2 um of it), and every net had guides, so the stop is the router's, on routing that it did not
lay itself, and each retry moves it to new pins. The third attempt was stopped 23 minutes in. The routing step
was changed (607ddf0) to remove every signal wire and route from the guides, the way the main routing had run
without a DRT-1231 in r10 and r12, and ``make final`` was started again.

Flow
====

==========================  ==========  =====================================================================
Stage                       Time        Result
==========================  ==========  =====================================================================
Stages up to the trim       --          r12's (main routing left 3 markers; trim -0.076 and -0.035 ps)
ECO repair sessions (5_5)   8 min       as in r12: shift hold TNS -4,755 ps before, -1,157 after the test-leg
                                        balance, then 293 hold and 14 slew buffers; 2 clock buffers and a
                                        dummy load moved; one hold cell in full; 324 cells in all
ECO routing (5_5)           1 h 39 min  every signal wire removed (66,513 nets) and the whole design routed on
                                        its guides: 26,954, 3,603, 2,596, 98, 12, 12, 0 markers by pass,
                                        33.8 GB at 12 threads
ECO report (5_5)            4 min       flow's extraction, see below
Final report and GDS        10 min
Sign-off and own checks     35 min      side by side, with make handoff beside them
==========================  ==========  =====================================================================

The ECO's own report on the routed result, in the flow's extraction (``build/flow/reports/.../
5_5_route_eco.txt``):

=====  ============================  ============================  ==========================================
Mode   SS setup / hold (ps)          FF setup / hold (ps)          Slew misses
=====  ============================  ============================  ==========================================
full   -112.58 / +21.65              +137.46 / +3.03               146 (setup TNS -3,286.8 ps)
half   -60.02 / +21.65               +243.49 / +3.03               146 (setup TNS -1,819.9 ps)
shift  +3,683.50 / -5.74             +4,158.99 / -3.31             146 (hold TNS -13.2 ps)
=====  ============================  ============================  ==========================================

Before the ECO, the same extraction had full setup at +46.4 ps and no slew miss. The worst slews are at the
outputs of the ECO's own hold cells and at the inputs that they drive::

   Pin                                    Limit    Slew   Slack
   input1665/A                           320.00  453.20 -133.20 (VIOLATED)
   hold15339/Y                           320.00  450.89 -130.89 (VIOLATED)
   input1906/A                           320.00  410.67  -90.67 (VIOLATED)
   hold15334/Y                           320.00  406.17  -86.17 (VIOLATED)

``hold15339`` is an HB4xp67 that the shift session put at the ``pt_in[33]`` port, at (52.1, 86.1) um; its
load, the input buffer ``input1665``, stands beside the west pass-through stage at (103.0, 86.9) um, so the
delay cell drives 51 um of wire. The repair sessions judged such new nets without extraction, which showed
neither the slew nor the setup loss (full setup +46.4 ps and no slew miss after repair). This is the fault
that the tree stage's wire hand-off (r12) cured for its own delay cells.

Fix, after the run (d8cac54): in the ECO, a new delay cell whose farthest load is over 20 um away hands its
wire to a BUFx2 beside it. Tried through the repair sessions on r12's trimmed database (not routed): 190 of
the shift session's hold cells hand their wire on, and shift hold still meets at both corners in the flow's
figures (+5.08 ps at SS, +5.02 ps at FF); full and half need no hand-off.

Sign-off
========

``signoff run`` on r13's ``6_final`` (``make signoff``, which found every stage up to date): SIGNOFF FAIL, 24
checks passed; failed: routing, clocks, record; open: slack, electrical. routing and clocks failed only because
nothing under their pending rows fails any more (the command asks for the rows to be removed, which they now
are), and record on r12's figures (``runs/signoff.csv`` now holds r13's, written by
``scripts/record_figures.py``). With the rows removed and the figures recorded, the open classes are slack and
electrical.

============  =========================================================================  ====================
Check         r13                                                                        r12
============  =========================================================================  ====================
routing       0 violations                                                               1 violation
drc           pass                                                                       pass
lvs           pass                                                                       pass
slack         hold met in every mode at SS, TT and FF (worst +3.0 ps at FF); setup:      setup met; shift
              full -126.05 ps at SS on 56 endpoints (``pt_in[430]`` to                   hold -47.1 ps at FF
              ``u_passthrough/west_stage[430]``), met at TT (+35.2) and FF; half
              +266.0 ps, shift +3.67 ns at SS
electrical    146 pins over 320 ps at SS in every mode, worst 453.2 ps at                6 pins, 430.7 ps
              ``input1665/A``; 1 pin at TT (``place10242/A``, 321.8 ps)
clocks        pass (the moved hclk leaf buffers)                                         65.4 ps at TT
ir            1.64% (11.5 mV), pass, estimates                                           1.64%, 1.61%
power         134.2 mW in FULL at TT (84.6 mW of macros, estimates)                      133.8 mW
crossings     pass                                                                       pass
============  =========================================================================  ====================

Of the 146 slew misses at SS, 67 are outputs of the ECO's new hold cells and 72 the input buffers they drive;
the other 8 are on one scan-enable net, where the ECO's slew repair added ``wire15237`` to drive seven buffers
spread over 150 um (its worst load ``place10242/A`` is the one miss at TT).

Own checks (``make own-checks`` on the same database):

============================  =========================================================================
Check                         r13
============================  =========================================================================
clock-report                  PASS. Core 318.2 to 373.4 ps at SS in full (306.1 to 361.2 in half), skew
                              55.1 ps; 199.0 to 247.5 ps at FF, skew 48.6 ps; rx at most 245.3 ps at SS,
                              skew at most 16.0 ps; hclk skew 20.8 ps (r12 34.2)
check-floorplan               PASS, 21,452 items
check-slvt                    PASS, 18.77% of 65,280 cells
gray-skew                     PASS, worst spread 48.1 ps at SS, 17.4 ps at FF
scan-shift                    PASS, 16 chains of 998 and 999 flops (15,979)
switch-sim                    PASS. Shortest high pulse 470.556 ps at SS and 470.530 ps at FF,
                              distortion -0.032 and -0.058 ps
switch-sim-block              FAIL at SS: 0 violations and no root pulse under 470 ps (470.555 ps), but
                              2,521 pass-through failures ("pt_out does not carry pt_in of two edges
                              before"), the full-mode setup miss on the ``pt_in`` paths seen in simulation
                              with SDF. PASS at FF (0 violations, 470.529 ps)
============================  =========================================================================

``make handoff`` on the same database (views in a scratch folder): HANDOFF CHECK PASS (views, constraints of
full, half and shift, models of full and half at SS and FF); ``make check-handoff-bad`` rejects its three bad
inputs.

Causes and what is next
=======================

Hold, routing and clocks are closed by this run: the ECO's shift repair now reaches the GDS, the whole-design
routing of the ECO ends at zero markers, and the moved leaf buffers take the hclk clock-pin slew off the list.
What remains has one cause: the ECO's shift session adds HB4xp67 hold cells at the ``pt_in`` ports, 50 um from
the input buffers beside the west pass-through stage, and judges those new nets without extraction. After
routing they are slow (up to 453 ps) and the ``pt_in`` paths miss setup in full by 126 ps. The hand-off of
such wires to a buffer (d8cac54) is written and tried through the repair sessions but not routed; the next
step is ``make final`` again in this checkout (about 2 h 10 min: repair, whole-design routing, report) and a
sign-off. The scan-enable net behind ``wire15237`` needs its buffer placed among its loads, or the ECO's slew
repair judged on extraction; no attempt yet.

.. image:: images/r13_final.png
   :width: 100%

Not done in r13: a routed run with d8cac54; ``make signoff`` from a clean checkout (r13 continues r12's
checkout from the switch trim on).
