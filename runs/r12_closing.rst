===========================================================
r12: the closing run with the finer grid, ECO not routed
===========================================================

Run r12 is ``make signoff`` from a clean checkout of main at commit 9c79b99 with an empty build folder, 12
threads a stage, 22:37 to 02:49. While the switch trim ran, after detailed routing, the checkout was moved to
8290bc8. The commits between change only the post-route ECO's routing step, the whole-block switch bench, the
hand-off scripts and documents, and they empty ``signoff/pending``, so every stage up to routing ran on
9c79b99's inputs and every later one on 8290bc8's. Figures are the sign-off command's unless marked as the
flow's or as an own check's.

What changed since r10
======================

- Core M5 straps at 5.4 um instead of 10.8 um (95cb41b), for the rail ends at macro halos and channels.
- At the tree stage, a hold delay cell whose estimated slew is over 200 ps hands its wire to a BUFx2 beside it
  (982 cells in r12). In r10 such cells drove the long input wires at 374 ps after routing.
- The post-route ECO's shift session balances the test legs again on the extraction before it repairs hold.
  The tree stage's estimate puts the long ``scan_clk`` wires to the rx muxes at about 1.5 times their extracted
  capacitance (r10: 25.9 fF estimated and 16.4 fF extracted behind ``place10257``), so after routing the rx
  trees came 60 to 107 ps early against the core tree.
- The ECO's routing takes up to eleven passes and retries, without the wires of any net that DRT-1231 names.
- Every stage runs on 12 threads (8 in r10).

Flow
====

==========================  ==========  =====================================================================
Stage                       Time        Result
==========================  ==========  =====================================================================
Synthesis to global route   40 min      no overflow; setup +47.6 ps at SS (flow), 116 hold buffers at global
                                        route; 2,834 shift hold buffers and 982 wire buffers at the tree stage
Detailed routing            1 h 38 min  3 markers left (26,945, 3,559, 2,458, 119, 4, 3 by pass), 35.6 GB
Switch trim (5_4)           10 min      2.248 ps at SS and 0.978 ps at FF before, -0.076 and -0.035 ps after
                                        four loads
Post-route ECO (5_5)        55 min      repaired, then its routing stopped (see below); not in the GDS
Final report and GDS        8 min
Sign-off and own checks     37 min      side by side
==========================  ==========  =====================================================================

Before the ECO, the flow's extraction had full setup at +46.4 ps (r10: -14.0), full hold at -1.4 ps at FF,
and shift hold at -26.9 ps at SS and -47.1 ps at FF with 6 slew misses (r10: -49.1, -59.7 and 111). The new
balance step added 16 delay cells to the rx legs (none removed, as the hclk tree was latest) and took the shift
hold TNS from -4,755 to -1,157 ps. The repair then added 293 hold and 14 slew buffers in shift and one cell in
full, 324 cells in all (r10: 1,690), after which every mode met at both corners in the flow's extraction.

The ECO's routing of the whole design stopped in its third pass, 53 minutes in, on a scan pin of an untouched
flop::

   [ERROR DRT-1231] Pin u_link1/fab_rx_flit\[20\]$_DFF_P_/SI does not have access point
   ROUTE ECO FAIL DRT-1231 names u_link1/fab_rx_flit[20]$_DFF_P_/SI, which has no net

The retry looked the pin up without the backslashes that the database's names keep, so it failed and ``make
final`` went on with the trimmed database, as it is written to. The lookup is fixed (07fafd9) and was tried on
r12's ECO database and log, where it removes the net's wires and writes the retry database. A retry costs a
second routing of the whole design (about an hour), so it was not run in this session.

Sign-off
========

``signoff run`` on r12's ``6_final``: SIGNOFF FAIL, 24 checks passed. routing, slack, clocks and electrical
are open, and record failed on r10's figures (``runs/signoff.csv`` now holds r12's, written by
``scripts/record_figures.py`` from the run's ``report.json``).

============  =========================================================================  ====================
Check         r12                                                                        r10
============  =========================================================================  ====================
routing       1 violation (V3 cut spacing on ``clknet_0_u_link0/u_checker/_3732_`` at     0
              53.145, 108.564 um, one of the router's three markers)
drc           pass                                                                       pass
lvs           pass                                                                       pass
slack         setup met in every mode; full and half hold met; shift hold -23.8 ps at    setup -15.7; hold
              SS (105 endpoints), -47.1 ps at FF (491)                                   -2.0; shift -59.7
electrical    6 pins over 320 ps at SS, worst 430.7 ps at ``u_link0/u_log/_590__part1``  111 pins, 377.8 ps
              SE, in every mode
clocks        clock-pin slew 65.4 ps at TT against 60 ps on 2 of 16,010 pins             29.0 ps
              (``u_ahb_bridge/hold_wdata[29]`` and ``[30]``)
ir            1.64% VDD (11.5 mV at clktrunk_tap_2_north_4), 1.61% VSS (11.3 mV),        3.24%, 2.52%
              estimates
power         133.8 mW in FULL at TT (84.6 mW of macros, estimates)                      133.9 mW
============  =========================================================================  ====================

Own checks (``make own-checks`` on the same database):

============================  =========================================================================
Check                         r12
============================  =========================================================================
clock-report                  PASS. Core 320.3 to 375.0 ps at SS in full (308.2 to 362.9 in half), skew
                              54.8 ps; 200.9 to 249.3 ps at FF, skew 48.4 ps; rx at most 244.3 ps at SS,
                              skew at most 16.0 ps; hclk skew 34.2 ps
check-floorplan               PASS, 21,452 items
check-slvt                    PASS, 18.84% of 64,956 cells
gray-skew                     PASS, worst spread 73.4 ps at SS, 36.4 ps at FF
scan-shift                    FAIL inside make signoff: the script could not model a DLLx2_ASAP7_75t_R
                              lockup latch. With the script fixed (52a3f9a), PASS, 16 chains of 998 and
                              999 flops; its bad input fails as it must
switch-sim                    PASS. Shortest high pulse 470.573 ps at SS and 470.539 ps at FF,
                              distortion -0.015 and -0.049 ps
switch-sim-block              PASS at SS and FF: 0 violations, 7,220 flits forwarded and 2,053 replayed
                              (SS); shortest root pulses 470.572 ps (SS), 470.537 ps (FF)
============================  =========================================================================

Causes of the misses
====================

Shift hold is the same skew between trees as in r10, now smaller: the worst paths run from the rx trees'
elastic-buffer registers into the core tree (``u_link0/u_eb/mem[1][52]`` to ``rd_flit[52]``) and from
``pt_in`` ports. The ECO repairs it in the flow's extraction; it is missing only because the ECO did not route.

The six slew misses are scan-enable (SE) pins fed by the ``scan_en`` tree, in link 0's log, the AHB bridge
and link 1's elastic buffer, the worst two at clock gates in ``u_link0/u_log``.
They are over the limit in every mode, and the ECO's slew repair covers them.

The routing violation is one of the three markers that the main routing left after its sixth pass, at two
clock nets of ``u_link0/u_checker`` on M4 and V3. The ECO's routing would have taken them on.

The clock-pin slew miss is a gated hclk branch of two flops behind ``u_ahb_bridge/_359_``. The flops sat at
(115.6, 147.2) um from placement on, and the tree stage put the branch's only buffer at (73.1, 111.8) um, 78 um
away, so its wire to them is slow.

The IR drop passes with the 5.4 um M5 straps, the first run in which it does. Setup is met in every mode
(full +20.7 ps at SS), and the ``pt_in`` setup and slew misses of r10 are gone with the buffers behind the
delay cells.

.. image:: images/r12_final.png
   :width: 100%

Not done in r12: the ECO's routing (the DRT-1231 retry, fixed after the run), and any rerun of ``make final``
with it.
