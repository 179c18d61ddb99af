==================================================
r10: the closing run, routed clean, not signed off
==================================================

Run r10 is ``make signoff`` from a clean checkout of main, started at commit 388cd24 with an empty build
folder (8 threads, 15:54 to 20:22). Before the post-route ECO stage began, the checkout was moved to b924e48,
which changes only the ECO routing's thread count in the Makefile, so every stage's inputs are those of
b924e48. Its ``6_final`` database and GDS are those of release 1.0. Figures are the sign-off command's unless
marked as the flow's or as an own check's.

Flow
====

==========================  ==========  =====================================================================
Stage                       Time        Result
==========================  ==========  =====================================================================
Synthesis to global route   43 min      no overflow; setup met (+32.4 ps at SS, flow), 128 hold buffers
Detailed routing            2 h 07 min  0 markers (25,227, 3,248, 1,916, 155, 16, 0 by pass), 33.0 GB
Switch trim (5_4)           10 min      0.104 ps at SS and -0.229 ps at FF before the trim, so no load added
Post-route ECO (5_5)        62 min      repaired, then its routing stopped (see below); not in the GDS
Final report and GDS        8 min
Sign-off and own checks     32 min      side by side
==========================  ==========  =====================================================================

Moving the macros onto the routing tracks (680f073) cured the log macros' pin edges: r09's 1,611 router
markers, five deck rules and 76 shorts there are all gone, and the router ended at zero.

The ECO repaired shift mode in the flow's extraction (before: hold -49.1 ps at SS and -59.7 ps at FF, 111
slew misses; after: +23.5 and +5.0 ps, no slew miss) with 1,686 new cells and 3,629 changed nets, and full
mode's setup (-14.0 to +15.6 ps) with two cells. Its detailed routing of the whole design then stopped in the
second pass, 50 minutes in::

   [ERROR DRT-1231] Pin u_link0/u_checker/oldest_exp\[11\]$_SDFF_PP0_/SI does not have access point
   Error: route_eco.tcl, 109 DRT-1231

Five scan pins of untouched flops lost their access points next to new or moved cells. ``make final`` went
on with the trimmed database, as it is written to, so r10's GDS has no ECO.

Sign-off
========

``signoff run`` on r10's ``6_final``: SIGNOFF FAIL. 22 checks pass. routing, drc and lvs fail only because
their pending rows no longer match a miss (the rows are removed now), and record because it compared r09's
figures (``runs/signoff.csv`` now holds r10's). ir, slack and electrical are open.

============  =========================================================================  ====================
Check         r10                                                                        r09
============  =========================================================================  ====================
routing       0 violations, 0 shorts, 0 of 66,105 nets open                              1,605 markers
drc           no judged marker (82,905 in 18 rules that stock blocks break too; the      five rules
              deck ran on 100 of 496 windows)
lvs           0 shorts, 0 of 66,107 nets open (traced, the kit has no LVS deck)          76 shorts
clocks        pass, clock-pin slew at most 29.0 ps at TT                                 pass
crossings     pass                                                                       pass
slack         setup full -15.7 ps at SS (19 endpoints); hold full and half -2.0 ps at    +22.4; -1.8; -24.4
              FF (5); shift hold -49.1 ps at SS, -59.7 ps at FF (548)
electrical    111 pins over 320 ps at SS, worst 377.8 ps                                 6 pins, 326.9 ps
ir            3.24% VDD, 2.52% VSS (estimates)                                           3.52%, 4.12%
power         133.9 mW in FULL at TT (84.6 mW of macros, estimates)                      132.7 mW
============  =========================================================================  ====================

Own checks (``make own-checks`` on the same database):

============================  =========================================================================
Check                         r10
============================  =========================================================================
clock-report                  PASS. Core 303.2 to 357.7 ps at SS in full (302.0 to 356.5 in half), skew
                              54.5 ps; 191.6 to 237.5 ps at FF, skew 45.9 ps; rx at most 231.1 ps at SS,
                              skew at most 20.0 ps; hclk skew 27.1 ps
check-floorplan               PASS, 21,452 items
check-slvt                    PASS, 19.03% of 64,204 cells
gray-skew                     PASS, worst spread 82.7 ps at SS, 41.2 ps at FF
scan-shift                    PASS, 16 chains of 998 and 999 flops
switch-sim                    PASS. Shortest high pulse 470.677 ps at SS and 470.361 ps at FF, distortion
                              0.089 and -0.227 ps
switch-sim-block              FAIL at SDF annotation inside make signoff; PASS when run again
                              with the fixed script (see below)
============================  =========================================================================

The whole-block switch simulation did not run: Icarus splits an INTERCONNECT's port path at every dot, even
an escaped one, and the hclk reset synchronizer's lookahead flop, ``u_rst_hclk/g_lookahead.third_stage``,
came from a generate block after r05. The script now leaves out its three wires and counts them (9064d69).
A first rerun showed that Icarus also splits a CELL's instance name there, so the script now gives Icarus a
copy of the netlist with those names' dots made underscores, and the SDF names them alike (3c956aa). Run again
on r10's database with that script:

===================================  =====================================================================
Target                               r10
===================================  =====================================================================
switch-sim-block                     PASS at SS and FF: 0 violations, 7,220 flits forwarded, 2,053
                                     replayed (SS); shortest root pulses 470.677 ps (SS), 470.357 ps (FF)
switch-sim-block-unbalanced          fails on 2,531 root pulses under 470 ps, as it must
switch-sim-block-late-stop           0 violations flagged, so the bad input passed: a miss of the check
===================================  =====================================================================

On r05 the late stop made the checkers flag violations. On r10 the same stimulus, with the peers stopping only
at the select change, went through without one, so this run does not show that the simulation catches a broken
procedure. The cause was read after the run: the links see the select three core edges after it changes, when
the last flit has already left the buffer, so a stop at the select change loses nothing on the two-flop select
(r05's switch took the select into one flop). The bad input now keeps the peers sending for four slots past
the select change (76bc089). Run again on r10's database at SS, it fails as it must with 116 violations, and
the good case still passes with the figures above.

Hand-off
========

``make handoff`` on r10's final database built every view in 10 minutes. The views and constraints read back
clean. The timing comparison failed on ten output setup comparisons, the models being 3.1 to 4.2 ps over the
netlist against the 3.0 ps tolerance (hand-off notes, Read-back check). The cause, read after the run, is that
the timing model's output tables leave out the wire from the last cell to the port. With the tables measured in
the same session at each load (be6181c), ``make handoff`` on r10's database passes, the worst output setup
difference being +0.3 ps (+0.4 ps with the drivers).

Causes of the misses
====================

Slew and the pass-through's setup have one cause. At global route the flow repairs hold after slew, and the
hold repair puts delay cells (HB4xp67) at the input ports, where they drive the whole wire to the first
register. For ``pt_in`` that is the 100 um from the west edge to the pass-through's west stage at W/3::

   1   15.9729    0.3744    0.2861    1.1409 ^ hold14063/Y (HB4xp67_ASAP7_75t_R)
   1    0.5710    0.0221    0.0627    1.2036 ^ input1554/Y (BUFx2_ASAP7_75t_L)
                                      -0.0157   slack (VIOLATED)

The post-route ECO repairs both, but it did not route. A second slew repair after the hold repair at global
route was tried on the r11 flow (a hook after the global-route stage, then hold repair again): it found no net
over the 15% slew margin among 67,379, because the global-route estimate puts these port wires far below the
374 ps that extraction gives after routing. So that hook alone does not help, and it was not kept. What is
left to try is keeping the hold cells off the port side of long wires (repair at the register's pin, or a
stronger delay cell where the wire is long) and checking the estimate of these wires against extraction.

Shift hold is the skew between the trees on ``scan_clk`` (for example ``u_link0/u_eb/mem[2][58]`` on the rx
tree into ``rd_flit[58]`` on the core tree) and the input ports. The tree stage repairs it with placement
parasitics and a 5 ps margin, and routing took up to 65 ps of it back. A larger shift margin at the tree stage
is the next attempt. The 2.0 ps hold miss in full and half is at an SRAM's write data, whose hold time comes
from a typical-only view.

The IR drop is the rail-end case found in r09 (record r11: the finer M5 grid at global route). The VDD worst
is r09's spot at u_link1's context macro, and the VSS worst is the rx_clk3 tap at a row start by u_link3's
retry macro channel. The grid fix is in 95cb41b, after r10.

.. image:: images/r10_final.png
   :width: 100%

Not done in r10: the ECO's routing (the DRT-1231 trap), its marker guard's failure on a bad input, and any run
with the finer M5 grid past global route.
