==========================================================
r18: the closing run of release 1.3, not signed off
==========================================================

Run r18 is ``make signoff`` in a clean clone of main at commit 625bc27 with an empty build folder, at the
Makefile's 12 threads, from 08:12 to 12:48 (276 minutes). It is the first run of the whole flow from an empty
folder with every part of release 1.3: capture timed in ``shift``, the spare cells, the switch trim after the
post-route ECO and the slew swap, the late and early hand-off models and the power of every mode. Figures are
the sign-off command's unless marked as the flow's or as an own check's.

The sign-off ended in SIGNOFF FAIL with 27 checks passed, and one own check failed:

- ``slack``: hold in ``shift`` at FF misses by 0.5 ps on one endpoint, a capture path from the rx tree of link 0
  into the core tree.
- ``record``: ``full`` setup is +0.7 ps at SS, 24.4 ps below the recorded +25.1 ps (tolerance 18.8 ps).
- ``make clock-report``: the latest core register is 380.0 ps from ``clk_full`` at SS, over the 380 ps limit.

Each cause is traced below and has a fix on main; none of them has yet been through a whole run.

Flow
====

==========================  ==========  ========================================================================
Stage                       Time        Result
==========================  ==========  ========================================================================
Synthesis to placement      13 min      53,421 cells synthesized; 693 spare and tie cells placed
Clock tree and shift hold   13 min      843 hold buffers after the tree, 2,807 in ``shift`` (capture included)
Global route                8 min       overflow 0, 860,625 um
Detailed routing            1 h 20 min  14 markers left (27,403, 3,493, 2,348, 97, 14, 14 by pass, as r17)
Post-route ECO (5_4)        1 h 39 min  ``shift``: 836 new cells; ``full``: one resized; whole design routed again
                                        (1 h 25 min) to 0 markers
Slew swap (5_5)             5 min       nothing to swap
Switch trim (5_6)           5 min       0.806 and -0.078 ps at SS and FF before, -0.010 and -0.058 ps after, six
                                        loads, +13.6 ps from ``clk_full`` to the root at SS
Final report and GDS        7 min
Sign-off and own checks     33 min      side by side, then 11 minutes of ``make mode-power``
==========================  ==========  ========================================================================

Every stage up to detailed routing gave r17's figures, since r17 started from the same global placement and
the commits between change only the post-route stages. The ECO's report after its routing, in the flow's
extraction with both corners in one session, gave ``full`` -21.28 ps of setup at SS and ``shift`` -0.49 ps of
hold at FF.

Sign-off
========

::

   FAIL  slack        65 of 66 items passed, 258 s
           fail hold/shift/FF: -0.000535 ns (at least 0), u_link0/u_eb/mem[1][53]$_DFFE_PP_/QN to
           u_link0/u_eb/rd_flit[53]$_DFF_P_/D; 1 of 49832 endpoints miss, by 0.000535 ns in all
   FAIL  record       21 of 22 items passed, 0 s
           fail setup_slack_ns: 0.000701, recorded as 0.025105 (within 0.0188)
   figures: ... cell_area_um2=10644 wire_length_um=7.613e+05 power_mw=134.58 setup_slack_ns=0.000701
            hold_slack_ns=-0.000535 exceptions=24 excepted_endpoints=2984 multicycles=3
   SIGNOFF FAIL oxeye_lsr (not signed off): 27 passed; failed: slack, record; not applicable: frozen,
   antenna, rebuilt, levels, faults

Every other check passed: structure, equiv, rtl, gatesim, lvs, drc, routing, electrical, clocks, crossings,
sdc, constrained, exceptions, power, ir and the rest. The tester inputs that missed hold in r17 all meet it.

============================  ===========================================================================
Own check                     r18
============================  ===========================================================================
Switch wires after the trim   pass, 90 switch nets and 75 switch cells the same in the final DEF
Clock report                  fail: core 322.5 to 380.0 ps at SS in ``full`` (limit 380 ps), skew 57.6 ps;
                              ``half`` 308.3 to 365.9 ps; FF and the rx trees pass
Floorplan and scan plan       pass, 39,655 items; spares 693 cells in 33 islands, farthest register 26.2 um
SLVT share                    pass, 18.48% (12,258 of 66,347 cells)
Gray pointer skew             pass, 79.9 ps at SS, 40.1 ps at FF
Scan shift                    pass, 16 chains of 998 and 999 flops, 2,062 shift cycles
Switch simulation             pass, distortion 0.001 ps at SS and -0.079 ps at FF
Switch offset, -10 and +10    pass in FULL and HALF at SS and FF
Whole-block switch run        pass, 0 violations; shortest pulse 470.586 ps at SS, 470.508 ps at FF
============================  ===========================================================================

``make mode-power`` after the sign-off (estimates, since the SRAMs have typical views only), in mW:

======  ======  ======  ======
Mode    TT      SS      FF
======  ======  ======  ======
FULL    134.56  128.41  150.63
HALF    86.92   84.70   94.93
SHIFT   52.13   52.06   54.89
======  ======  ======  ======

The spare cells in the final DEF, by region and kind (counted by name, ``spare_<region>_<island>_<kind><n>``;
the masters are LVT INVx2, BUFx2, NAND2x1, NOR2x1, AOI21x1 and AOI22x1, OAI21x1 and OAI22x1, AO22x1 as the
mux, XOR2x1, SDFHx1 and TIELOx1):

======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
Region  inv    buf    nand   nor    aoi    oai    mux    xor    flop   tie    cells
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
link0   18     12     18     18     12     12     12     12     6      6      126
link1   18     12     18     18     12     12     12     12     6      6      126
link2   18     12     18     18     12     12     12     12     6      6      126
link3   18     12     18     18     12     12     12     12     6      6      126
band    24     16     24     24     16     16     16     16     8      8      168
shared  3      2      3      3      2      2      2      2      1      1      21
all     99     66     99     99     66     66     66     66     33     33     693
======  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

Against r16, the signed-off closing run of release 1.2:

==========================================  ======================  ======================
Figure                                      r16                     r18
==========================================  ======================  ======================
``full`` setup at SS                        +25.1 ps                +0.7 ps
Least hold, every mode and corner           +2.5 ps (``shift`` FF)  -0.5 ps (``shift`` FF)
Timed endpoints; exceptions                 106,869; 23             122,845; 24
Placed standard cells; spare and tie        65,423; none            66,347; 693
Cell area                                   10,544 um2              10,644 um2
Wire                                        755,446 um              761,300 um
Power, FULL at TT (estimate)                134.19 mW               134.58 mW
Core insertion at SS in ``full``            318.5 to 374.6 ps       322.5 to 380.0 ps
Hold cells in the final database            4,120                   4,319
Time from an empty build folder             300 min (d3d9fca)       276 min
==========================================  ======================  ======================

Hold cells by what they delay (``make hold-classes``: the worst hold path in FULL, and in SHIFT for the cells
with none in FULL; r16's on its sign-off extraction at SS, r18's on the flow's):

==========================  ======  ======
Class                       r16     r18
==========================  ======  ======
Scan hop                    255     265
Input, at the port          1,837   1,925
Between trees (capture)     880     935
Between registers           605     592
Into an SRAM                539     597
Scan input, other loads     4       5
All                         4,120   4,319
==========================  ======  ======

.. image:: images/r18_final.png

*Final database of r18, cells only, spare islands in red (``make layout-image STAGE=6_final LAYOUT_SPARES=1``).*

Causes and fixes
================

**Capture hold.** The miss is the path from ``u_link0/u_eb/mem[1][53]`` (rx tree of link 0) to
``rd_flit[53]`` (core tree), both on ``scan_clk`` in test mode, with the capturing register 72 ps later on its
tree than the launching one at FF. The ECO's shift session repaired it to its 5 ps margin on placement estimates
of the changed nets, and its routing of the whole design then took 5.5 ps of it. The slew swap stage now
gives a cell on such a path the next slower threshold voltage of the same footprint, where 30 ps of setup
slack or more pass through it, and the later modes' sessions give it back its old master where their setup
through it is less (99579e7). On r18's ECO database it swaps three cells in link 0's elastic buffer
(``_1850_`` and ``_1851_`` from SLVT to LVT for ``rd_flit[53]``, ``_1846_`` for ``rd_flit[54]``) and takes
``shift`` hold at the fast corner from -0.49 to +2.72 ps in the flow's extraction, with ``full`` and ``half``
unchanged.

**Setup.** The worst ``full`` path is ``pt_in[413]`` into ``u_passthrough/west_stage[413]``, which now passes a
187 ps delay cell (``hold15184``, HB4xp67) and a wire buffer. That delay came from the ECO's shift session,
whose tester inputs took 10 ps of extra hold margin in this commit, to cover the move of the tree's mean
arrival through the rerouting; the repair sees only the setup of the mode it runs in. The extra margin is
taken out again (99579e7). The tester inputs' misses of r17 came mostly from the reference register, which
the flow chose before it read the extraction. Every post-route session now reads the extraction first, as the
sign-off does (625bc27), and on r17's ECO database the flow then read ``fab_tx1_flit[5]`` at -6.1 ps at the
fast corner where the sign-off read -6.7 ps at FF, against -16.3 ps before.

**Insertion.** The trim's six loads added 13.6 ps between ``clk_full`` and the root at SS (r17's five loads
11.3 ps), and the core tree's tail is long: 66 registers are later than 375 ps and 728 later than 370 ps, the
latest the switch's own ``u_status_sync/stage1[2]`` at 380.05 ps. The trim now probes each candidate net's
delay along with its distortion and takes, among the load combinations predicted within half the limit at both
corners, the one that adds the least delay (d36b7b9). On r18's slew-swap database it passes with five loads at
0.038 ps at SS and 0.186 ps at FF and adds 11.5 ps, which would put the latest core register near 377.9 ps.

After the sign-off, ``make handoff`` on r18's final database ended in HANDOFF CHECK PASS (views, constraints of
``full``, ``half`` and ``shift``, late and early models of FULL and HALF at SS and FF): every sampled port's
setup and hold, inputs and outputs, read back within 0.3 ps of the netlist with SPEF, and behind drivers the
models were at most 0.2 ps optimistic and 19.9 ps pessimistic (input setup of HALF at SS), and ``make
check-handoff-bad`` rejected its four bad inputs on r18's views. The release run was
started and then stopped after six checks, since the sign-off had already failed.

Not run or open
===============

- Release 1.3 is not signed off. The three fixes have each been tried on r18's databases, not in a whole run.
  A trial of them together from r18's detailed routing (its 5_3 database in a clean clone of main, the ECO at
  99579e7 and the later stages at e6bff5a) was started after r18. Its ECO's shift session added 715 cells, its
  routing of the whole design stood at 26 markers for passes 5 to 7 and reached 0 in pass 8 (2 h 2 min), and the
  flow then read ``shift`` hold at +2.19 ps at SS and +0.94 ps at FF and ``full`` setup at -20.66 ps at SS
  (r18: -21.28 ps). The hold touch-up swapped two input buffers (``pt_in[113]`` and ``pt_in[499]``, LVT to RVT),
  which took ``shift`` hold to +2.23 ps at FF, and the trim needed a single load (1.061 to 0.097 ps at SS, 0.109
  to -0.213 ps at FF, +2.7 ps from ``clk_full`` to the root). Its sign-off was still running when this record
  was written. Its ``slack`` check passed in every mode at SS, TT and FF (worst paths in its timing reports:
  ``full`` setup +35.8 ps at SS, hold at least +1.8 ps, in ``shift`` at FF), and its clock report passed with
  the core tree at 311.8 to 371.4 ps at SS in ``full``. Its other checks and the whole verdict are not known.
- The margins left are small: the latest core register would be about 2 ps inside its limit, and the flow's
  extraction read the capture miss 0.05 ps above the sign-off.
