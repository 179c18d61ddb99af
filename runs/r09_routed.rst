======================================================
r09: routed, signed off, and the cause at the log pins
======================================================

Run r09 is the flow of commit 88e8a54 (scripted core trunk, chains stitched again after the tree, the switch's
select synchronizer known to both stitchers) taken through detailed routing and the final report, with
``signoff run`` on its ``6_final`` database. It is not a closing run: it was built stage by stage from the
build cache, not by one ``make signoff`` from a clean checkout, and neither the switch trim nor the post-route
ECO is in its GDS. Its figures are the sign-off command's unless marked as the flow's.

Detailed routing
================

Detailed routing (8 threads) took 2 h 05 min and 32.9 GB, against 51 minutes for r05 at 12 threads, and stopped
after its six passes with 1,611 router markers (26,319, 4,696, 3,785, 1,807, 1,656, 1,611 by pass). Nearly all
of them lie within 0.1 um of the four log macros' pin edges (x = 61.3, 138.3, 171.7 and 248.6 um), on the
macros' own read and write nets:

=========================  =====
Router marker              Count
=========================  =====
Lef58EolKeepOut            808
Short                      231
Rect Only                  196
Metal Spacing              154
Lef58SpacingEndOfLine      100
Lef58CutSpacingTable       66
Cut Short                  56
=========================  =====

So the 6.64 um pin-side channels (r06 on) did not cure the edges. Reading the macro's abstract and the track
grid gave the cause: each pin is a 24 nm square on M4, every third M4 track, and with the macro's origin on the
rows (y = 133.380 um) each pin's centre lay 12 nm off its M4 track and 14 nm off the nearest M5 track. The
router then reached every pin by a jog or a via at the edge, and the jogs of neighbouring pins collided.

A window test confirmed it. The 138 nets of ``u_link0``'s log macro, cut out of the r09 global route with
everything else removed and routed alone (``flow/switch_trim.tcl``'s routing session, 4 or 8 threads, about 3
minutes each):

==============================================  ================  ===================================
Window, 138 nets                                Router markers    Where
==============================================  ================  ===================================
Macro as placed                                 358               340 at x = 61.3 um (the pins)
M5 keep-out from 1.0 um outside to 0.6 inside   932               895 at the pins: worse
Macro moved -14 nm in x, +12 nm in y            8                 none at the pins
==============================================  ================  ===================================

``flow/macros.tcl`` now moves every macro, by less than one track pitch and into the core, until its pins'
centres lie on the M4 and M5 tracks (680f073; the log macros move 14 to 20 nm in x and 36 nm down). The
floorplan check allows that much beside the planned spot, and the scripts that find the north and south macros
by their edge (``regions.tcl``, ``clock_trunk.tcl``) take any macro within one pitch of it (b37b54e). No full
run has been routed with the move yet.

Sign-off of r09
===============

``signoff run`` on r09's ``6_final`` (untrimmed, no post-route ECO):

==============  =========================================================================================
Check           r09
==============  =========================================================================================
crossings       passes on the routed netlist; only the stale pending row failed it, and the row is removed
clocks          passes (clock-pin slew at most 31.4 ps); only the stale pending row failed it, removed
slack           setup met in every mode (+22.4 ps at SS in full, +265.1 ps in half); hold -1.8 ps at FF
                in full and half (3 endpoints, ``pcs_rx0`` inputs); shift hold -21.5 ps (SS), -19.9 ps
                (TT), -24.4 ps (FF) on 125, 174 and 502 endpoints; the worst are input ports into the
                transmit flops, and the list holds removal checks at the reset synchronizers
electrical      6 pins over the 320 ps slew limit at SS in every mode, worst 326.9 ps (an input buffer)
ir              3.52% VDD, 4.12% VSS (r05: 8.16% and 8.50%); average drop 6.2 mV and 5.6 mV (0.9%),
                439 of 181,938 VDD terminals over 14 mV; the worst all at one spot, x = 76.4, y = 112.0 um,
                two trunk branch buffers and their flops at the corner of ``u_link1``'s context macro halo
routing         1,605 markers, the log macros' pin edges
drc             five rules (M4.AUX.3, M4.S.1, M5.S.2, V4 and V5 spacing), all at the log pins
lvs             76 shorts, all between log macro nets at the pins
others          pass: power, equiv, gatesim, mutants, bench, coverage, rtl, sdc, constrained, exceptions,
                goals, corners, parasitics, macros, grid, design
record          failed on figures recorded from r05; ``runs/signoff.csv`` now holds r09's
==============  =========================================================================================

The flow's final report for r09 read setup +18.0 ps and hold -1.5 ps at FF in full, about 4 ps more hopeful in
hold than the sign-off. Cells: 63,167 placed standard cells without taps and fill (68,707 with the 5,540 taps).

The IR figure is new information: the mesh derived in the specification (Power grid) holds the average drop to
under 1%, as the estimate said, but the estimate missed a local spot where a row ends against a macro halo and
the clock trunk's branch buffers stand together. It is not fixed.

Own checks on r09
=================

``make clock-report`` on r09's ``6_final`` (the flow's extraction, one corner a session):

=======  ======  ==================================  ======  ==================================
Mode     Corner  clk_core min / mean / max (ps)      Skew    rx worst max (ps), skew
=======  ======  ==================================  ======  ==================================
full     SS      304.4 / 338.9 / 365.9               61.5    219.2, at most 16.6
full     FF      193.4 / 220.2 / 245.0               51.6    132.9, at most 11.9
half     SS      302.2 / 336.7 / 363.6               61.5    219.2, at most 16.6
half     FF      191.8 / 218.7 / 243.5               51.6    132.9, at most 11.9
=======  ======  ==================================  ======  ==================================

CLOCK REPORT PASS in all four: core at most 380 ps and skew at most 80 ps, rx at most 350 ps. The scripted
trunk held on routing (tree stage of r08: 322.1 to 367.7 ps, skew 45.6 ps at SS). ``hclk`` is 165.3 to
185.0 ps at SS, skew 19.7 ps.

``make scan-shift`` on r09's routed netlist: SCAN SHIFT PASS, 16 chains, 15,979 flops, 998 to 999 a chain
(within 0.1% of each other), 2,062 shift cycles.

Switch trim and post-route ECO on r09
=====================================

``make final`` now runs both as stages between detailed routing and the final report (855aca5, 422a75f). On
r09's routed database:

- Switch trim (stage 5_4): 0.858 ps at SS and 0.343 ps at FF to 0.076 and -0.016 ps with six dummy loads,
  port to root +12.8 ps at SS; no new checker marker around the switch. SWITCH TRIM PASS.
- Post-route ECO (stage 5_5), on the flow's extraction: shift hold -19.8 ps (SS) and -20.8 ps (FF) before, with
  755 hold buffers and 49 slew buffers repaired to +5.0 ps; full hold +2.0 ps at FF before (the sign-off read
  -1.8 ps on the same database), one hold buffer; half needed nothing. Its routing of the 1,642 changed nets
  on the whole routed design had not finished when the session ended: the router's first pass had run 35
  minutes and stood at 90% with 6,993 markers (the first pass reports the design's pin-edge markers again as it
  goes). So the ECO's result was not judged, and its routing time, which decides whether the stage is practical
  in ``make final``, is unknown. Its marker guard (no more markers than the main routing left) has not yet been
  seen to fail on a bad input.

Not run or still open
=====================

No database with the macros on the tracks has been routed; routing, drc and lvs stay open until one is. The IR
spot, the shift input hold and the slew misses wait for the ECO's result and a new run. No closing run (one
``make signoff`` from a clean checkout) has been made, so the hand-off and release 1.0 were not built from one.
