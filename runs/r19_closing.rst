====================================
r19: the closing run of release 1.3
====================================

Run r19 is ``make signoff`` in a clean clone of main at commit 85e76d8 with an empty build folder, at the
Makefile's 12 threads, from 15:38 to 21:07 (328 minutes). It is r18's flow with the three fixes that
r18's misses called for: the hold touch-up by threshold voltage after the post-route ECO, no extra hold margin
on the tester inputs in the ECO, and a switch trim that takes the loads which delay ``clk_full`` least. After
it, ``make handoff`` and ``signoff run signoff/oxeye_lsr.toml --release`` ran on the same database, each with
its own output folder. Figures are the sign-off command's unless marked as the flow's or as an own check's.

The sign-off ended in SIGNOFF PASS with 29 checks passed, every own check passed, the release run passed, and
``make handoff`` ended in HANDOFF CHECK PASS. Release 1.3 is cut from r19.

Flow
====

==========================  ==========  ========================================================================
Stage                       Time        Result
==========================  ==========  ========================================================================
Synthesis to placement      16 min      53,421 cells synthesized; 693 spare and tie cells placed
Clock tree and shift hold   14 min      843 hold buffers after the tree, 2,807 in ``shift`` (capture included)
Global route                8 min       overflow 0
Detailed routing            1 h 36 min  14 markers left (27,403, 3,493, 2,348, 97, 14, 14 by pass)
Post-route ECO (5_4)        2 h 13 min  ``shift``: 715 new cells; ``full``: one resized; whole design routed again
                                        (1 h 58 min) to 0 markers
Slew swap (5_5)             4 min       no slew to repair; two input buffers swapped for hold
Switch trim (5_6)           5 min       1.061 and 0.109 ps at SS and FF before, 0.097 and -0.213 ps after, one
                                        load, +2.7 ps from ``clk_full`` to the root at SS
Final report and GDS        6 min
Sign-off and own checks     35 min      side by side, then 11 minutes of ``make mode-power``
==========================  ==========  ========================================================================

Every stage up to detailed routing gave r18's databases bit for bit (``5_3_fillcell.odb`` has the same checksum),
since the commits between touch only the post-route stages. Detailed routing took 16 minutes longer than in
r18 because a second sign-off shared the machine during it. The ECO's report after its routing, in the flow's
extraction with both corners in one session, gave ``full`` -20.66 ps of setup at SS and ``shift`` +0.94 ps of
hold at FF. The slew swap stage then gave the input buffers of ``pt_in[113]`` and ``pt_in[499]`` the next slower
threshold voltage (LVT to RVT) and took ``shift`` hold to +2.23 ps at FF in the flow.

Sign-off
========

::

   PASS  slack        66 of 66 items passed, 266 s
   PASS  drc          3 of 3 items passed, 963 s
           note: the deck ran on 100 of the die's 496 windows; --seed draws others
           note: 91745 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  routing      6 of 6 items passed, 989 s
   PASS  clocks       45 of 45 items passed, 2106 s
   PASS  record       22 of 22 items passed, 0 s
   figures: ... cell_area_um2=10632 wire_length_um=7.5952e+05 power_mw=134.5 setup_slack_ns=0.035805
            hold_slack_ns=0.001815 timed_endpoints=1.2284e+05 exceptions=24 excepted_endpoints=2984 multicycles=3
   SIGNOFF PASS oxeye_lsr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The 29 checks are lock, placement, size, structure, design, grid, coverage, bench, macros, parasitics,
electrical, corners, slack, crossings, lvs, equiv, power, ir, gatesim, drc, routing, mutants, rtl, exceptions,
clocks, constrained, sdc, goals and record. The least setup slack is ``pt_in[297]`` into the pass-through's west
stage (+35.8 ps at SS in ``full``), and the least hold slack ``pt_in[154]`` into the same stage (+1.8 ps at FF
in ``shift``). The capture path that missed in r18 (``u_link0/u_eb/mem[1][53]`` to ``rd_flit[53]``) has
+2.9 ps at FF.

============================  ===========================================================================
Own check                     r19
============================  ===========================================================================
Switch wires after the trim   pass, 90 switch nets and 70 switch cells the same in the final DEF
Clock report                  pass: core 311.8 to 371.4 ps at SS in ``full`` (limit 380 ps), skew 59.6 ps;
                              ``half`` 305.4 to 365.0 ps; FF and the rx trees pass
Floorplan and scan plan       pass; spares 693 cells in 33 islands, farthest register 26.2 um
SLVT share                    pass, 18.50% (12,253 of 66,221 cells)
Gray pointer skew             pass, 79.3 ps at SS, 39.9 ps at FF
Scan shift                    pass, 16 chains of 998 and 999 flops, 2,062 shift cycles
Switch simulation             pass, distortion 0.117 ps at SS and -0.211 ps at FF
Switch offset, -10 and +10    pass in FULL and HALF at SS and FF
Whole-block switch run        pass, 0 violations; shortest pulse 470.469 ps at SS, 470.378 ps at FF
============================  ===========================================================================

``make mode-power`` after the sign-off (estimates, since the SRAMs have typical views only), in mW:

======  ======  ======  ======
Mode    TT      SS      FF
======  ======  ======  ======
FULL    134.49  128.35  150.53
HALF    86.89   84.66   94.88
SHIFT   52.13   52.06   54.89
======  ======  ======  ======

The spare cells in r19's final DEF, by region and kind (counted by name, ``spare_<region>_<island>_<kind><n>``;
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

The floorplan check of ``make signoff`` finds the same 693 cells in 33 islands, with every register of the block
at most 26.2 um from an island.

Against r16, the signed-off closing run of release 1.2:

==========================================  ======================  ======================
Figure                                      r16                     r19
==========================================  ======================  ======================
``full`` setup at SS                        +25.1 ps                +35.8 ps
Least hold, every mode and corner           +2.5 ps (``shift`` FF)  +1.8 ps (``shift`` FF)
Worst slew at SS; clock-pin slew at TT      315.4 ps; 24.9 ps       303.4 ps; 29.2 ps
Placed standard cells; spare and tie        65,423; none            66,221; 693
Core insertion at SS in ``full``            318.5 to 374.6 ps       311.8 to 371.4 ps
Trim loads; port to root at SS              four; +9.3 ps           one; +2.7 ps
Switch distortion, final database, SS/FF    -0.123 / -0.120 ps      0.117 / -0.211 ps
Power, FULL at TT (estimate)                134.19 mW               134.5 mW
IR drop, worst rail (estimate)              1.64%                   1.65%
Hold cells in the final database            4,120                   4,237
Time from an empty build folder             300 min (d3d9fca)       328 min
==========================================  ======================  ======================

Hold cells by what they delay (``make hold-classes``: the worst hold path in FULL, and in SHIFT for the cells
with none in FULL; r16's on its sign-off extraction at SS, r18's and r19's on the flow's):

==========================  ======  ======  ======
Class                       r16     r18     r19
==========================  ======  ======  ======
Scan hop                    255     265     265
Input, at the port          1,837   1,925   1,843
Between trees (capture)     880     935     935
Between registers           605     592     592
Into an SRAM                539     597     597
Scan input, other loads     4       5       5
All                         4,120   4,319   4,237
==========================  ======  ======  ======

The 82 fewer input cells than in r18 are the tester inputs' extra margin, taken out of the ECO.

.. image:: images/r19_final.png

*Final database of r19, cells only, spare islands in red (``make layout-image STAGE=6_final LAYOUT_SPARES=1``).*

What the fixes did
==================

**Capture hold.** r18's miss, from ``u_link0/u_eb/mem[1][53]`` on link 0's rx tree to ``rd_flit[53]`` on the
core tree, now has +2.9 ps at FF in the sign-off. The ECO's own repair met it this time, and the least hold of
``shift`` is +1.8 ps at FF, from ``pt_in[154]`` into the pass-through's west stage.

**Setup.** With the extra tester-input margin gone, no long delay cell sits on a ``pt_in`` path, and the worst
``full`` path at SS is ``pt_in[297]`` into ``u_passthrough/west_stage[297]`` at +35.8 ps. The record check
compares it with r16's +25.1 ps within its 18.8 ps tolerance.

**Insertion.** The trim needed one load on the gated ``clk_full`` net, which adds 2.7 ps from the port to the
root at SS, and the latest core register is 371.4 ps from ``clk_full`` at SS, 8.6 ps inside the limit (r18:
380.05 ps with six loads).

Runs on the final database after the sign-off
=============================================

The runs below were made on r19's final database in the same clone after its sign-off, each with its own
output folder.

- ``make handoff``: HANDOFF CHECK PASS for the views, the constraints of ``full``, ``half`` and ``shift``, and
  the late and early models of FULL and HALF at SS and FF. With the models' own transitions every sampled setup
  and hold check reads back within 0.3 ps of the netlist with SPEF. Behind the ``BUFx4`` drivers the models are
  at most 0.3 ps optimistic and 19.9 ps pessimistic (input setup of ``pcs_rx0_flit[120]`` at SS).
  ``make check-handoff-bad`` rejected its four bad inputs.
- ``signoff run signoff/oxeye_lsr.toml --release``: SIGNOFF PASS with 29 checks passed and the same five
  not applicable, under the release bars (21:07 to 21:48 at 8 cores).
- ``make switch-offset`` with the ends at -17 and +24 ps passed in FULL and HALF at SS and FF (least hold
  0.9 and 0.5 ps at FF), and ``make switch-offset-beyond`` at -18 and +25 ps failed as it must (-0.1 ps into
  ``full_sync`` and -0.5 ps into ``half_sync`` at FF), as did the bad input at -40 and +40 ps. The switch
  flops therefore allow -17 to +24 ps on this database, against r16's -15 to +25 ps, and the stated 10 ps
  either way keeps 7 ps early and 14 ps late.
- ``make switch-sim-offset`` at -17 and +24 ps: pass at SS and FF, with the same shortest pulses as
  without the offset (470.471 ps at SS, 470.377 ps at FF)
- ``make switch-sim-block-offset`` at -17 and +24 ps: pass at SS and FF at both ends, with no violation
  and the same shortest pulses as without the offset (470.469 ps at SS, 470.378 ps at FF).
- ``make switch-sim`` with ``clk_half`` 100 ps early and late: pass at SS and FF, with the same shortest pulses as
  without the offset
- ``make scan-shift-bad``: fails as it must, with chain 3 alone wrong and its ``scan_out``
  matching after 997 shifts; ``make mode-power-bad``: rejected, since the core root toggles 0 times a
  second instead of 2e+08
- ``signoff run signoff/oxeye_lsr.toml --record -j 10`` (22:00 to 22:31): SIGNOFF PASS with 28 checks, record
  not applicable in a recording run. It wrote r19's figures into ``runs/signoff.csv`` (setup 0.035805 ns, hold
  0.001815 ns, power 134.502 mW, cell area 10,632.4 um2, wire 759,522 um, 122,845 timed endpoints), which
  replace r16's as the figures that later runs are compared with.
- ``make hold-classes``: the table above. ``scripts/pin_map.tcl``: the same pin tables as r16's.

Not run or open
===============

- The hand-off read-back's tolerances were derived on r16 and sit close to their bounds on r19: behind the
  drivers the bound on the sampled ports is 31.7 ps at SS against the 30 ps allowed (19.9 ps measured), and the
  interpolation bound of one output table is 2.81 ps against 3 ps. A correct model of a later database can
  therefore fail the check, as a false failure.
- The margins are small in places: ``shift`` hold +1.8 ps at FF, the latest core register 8.6 ps inside its
  limit, and the worst slew 303.4 ps against 320 ps.
- The DRC deck judged 100 of the die's 496 windows, and LVS traced the GDS's metal and vias only, since the kit
  has no LVS deck.

Tape-out reference
==================

Release 1.3 is taped out from r19's own final files, as the run left them in the build folder of its clean clone
(``build/flow/results/asap7/oxeye_lsr/base``). Their sha256 sums were taken there after the run. The GDS and ODB
sums are the same as those that the sign-off's report of r19 lists for its inputs.

================  ===========  ================================================================
File              Bytes        sha256
================  ===========  ================================================================
``6_final.gds``   106,265,226  498b9c4420ecc8b93691e3a98affc75bb5b971cc59b0be8d9ecf1a4dca7812c8
``6_final.def``   91,045,702   fb13676c100f47e96a5704cd2a2d955fd59c0dacd53736c65b69d0c32d3cf216
``6_final.odb``   139,011,304  74fdfdd73216b99202cfedc1e6eb6d1244703d1a8283fe1879bfa4ff520e0324
``6_final.v``     12,196,907   cb576e8885fee7412ac49313d495bba8168511f36a49b536208bc3fba26f2456
``6_final.spef``  117,002,641  4637ba9a6619340cb83c54e73c1c5dc8c9d40cf3d55d6fc2d0968475af62d561
================  ===========  ================================================================

``eco/tapeout_reference.json`` keeps these sums with a digest of each layer of ``6_final.gds`` and a digest of
``6_final.def`` (``make tapeout-reference``, ``scripts/gds_layers.py``). The GDS header carries the date of
writing, so a rebuilt GDS of the same layout has another checksum, and the layers are compared instead. Each of
the 47 layers and datatypes with shapes or labels under ``oxeye_lsr`` (18 base layers, from the wells to V0, and
29 metal, via, pin and label layers from M1 up) is flattened into the top cell, merged, and hashed as sorted
polygons in database units (0.25 nm) followed by its sorted labels. Cell names, hierarchy and dates do not
count. The SRAM macros are empty cells in the GDS, so their own layout is not covered. The DEF digest covers the
outline and units, the 17 vias, the 183,316 components with their places and orientations, the 3,534 pins, the
two supply nets with 114,569 wire segments and the 67,453 signal nets with 1,386,277, each section as sorted
statements, so that comments, header lines and order do not count. Rows, tracks and groups are not covered.

``make check-tapeout-reference`` holds a rebuilt final GDS and DEF to the reference. On r19's own files it passed
in 3.5 minutes with all 47 layers and the five DEF sections the same. ``make check-tapeout-reference-bad``
rejected a GDS with one M6 box moved by a track, a DEF with one cell moved by a site and a missing GDS, and passed
the DEF with its components and nets in reverse order.
