=======================================================
r17: the parts of release 1.3, tried on r16's databases
=======================================================

Release 1.3 adds capture timing, spare cells, the switch trim as the last wire change, hand-off models for hold,
the allowed offset between the two core clocks at the pins and the power of every mode. Run r17 tried each part
on copies of r16's databases (the clean checkout of b974c1c), and the flow as a whole from r16's global placement
(section Flow trial). Nothing here is signed off. Figures are the sign-off command's unless marked as the flow's
or an own check's.

Capture timing
==============

The ``shift`` constraints now leave ``scan_en`` free with the tester's budget of the other inputs (0 to 50% of
the 10 ns period), so that one mode times shift and capture. Timed this way, r16's routed database gives
(``signoff run --only slack,sdc,constrained,exceptions,crossings`` on r16's final database)::

   FAIL  slack        64 of 66 items passed, 165 s
           fail hold/shift/TT: -0.001682 ns (at least 0), scan_en to u_link2/u_log/ram_ce$_SDFF_PP0_/SE; 5 of 49833 endpoints miss
           fail hold/shift/FF: -0.011564 ns (at least 0), scan_en to u_link2/u_log/ram_ce$_SDFF_PP0_/SE; 14 of 49833 endpoints miss
   PASS  exceptions   3 of 3 items passed
   PASS  constrained  26 of 26 items passed
   PASS  sdc          39 of 39 items passed
   PASS  crossings    15 of 15 items passed
   figures: ... timed_endpoints=1.2285e+05 exceptions=24 excepted_endpoints=2984 multicycles=3

Every capture path between the trees meets setup and hold, with the least hold at FF on a capture path
+2.5 ps (``u_link3/u_eb/rd_flit[37]``, the same endpoint as r16's worst shift hold). The misses are all
``scan_en`` into the SE pins of link 2's log write register, which release 1.2's flow never repaired because
its shift sessions held ``scan_en`` at 1. The flow's shift sessions now hold only ``test_mode``.

Before the exception on the two falling-edge flops of the clock switch, setup failed on their SE pins by
1.11 ns at SS: a half-cycle path from an input that may arrive half a period late. The multicycle of 2 (hold 1)
from ``scan_en`` to those two pins rests on the test protocol (verification notes, Timing exceptions within one
clock). With it, setup in ``shift`` is +3.66 ns at SS, as in r16. The recorded figures move to 24 exceptions,
2,984 excepted endpoints and 122,850 timed endpoints (106,869 in r16).

Spare cells
===========

The spare stage (``flow/spares.tcl``) was run on r16's global placement with 8 threads and the flow continued
to global route, with release 1.2's shift files so that the spares were the only change. It places 33 islands,
each of 20 spares and a tie cell:

======  =====  =====  =====  =====  =====  =====  ==========  =====  ======  =====  =====
Region  inv    buf    nand   nor    aoi    oai    mux (AO22)  xor    flop    tie    cells
======  =====  =====  =====  =====  =====  =====  ==========  =====  ======  =====  =====
link0   18     12     18     18     12     12     12          12     6       6      126
link1   18     12     18     18     12     12     12          12     6       6      126
link2   18     12     18     18     12     12     12          12     6       6      126
link3   18     12     18     18     12     12     12          12     6       6      126
band    24     16     24     24     16     16     16          16     8       8      168
shared  3      2      3      3      2      2      2           2      1       1      21
all     99     66     99     99     66     66     66          66     33      33     693
======  =====  =====  =====  =====  =====  =====  ==========  =====  ======  =====  =====

The 660 spares are 1.0% of r16's 65,423 placed cells and take 78.9 um2. The farthest register is 26.2 um from
an island's centre (``u_link1/u_tx/skid_flit[1][130]``), against 30 um. ``make check-floorplan`` passes on the
placed database (39,655 items), and its two new bad inputs fail: broken islands (7 failures) and a register
36.3 um from every island (1 failure).

======================================================  ======================  ======================
Figure                                                  r16                     with spares
======================================================  ======================  ======================
Cells at placement / clock tree / global route          56,223 / 64,776 /       56,916 / 65,325 /
                                                        64,952                  65,505
Utilization with macros, placement                      52.39%                  52.56%
Hold buffers after the tree; shift hold buffers         895; 2,834              843; 2,807
Core insertion at SS after the tree (estimate)          316.9 to 367.0 ps       319.2 to 368.0 ps
Global route overflow; wirelength                       0; 868,423 um           0; 860,625 um
FULL at SS on global-route parasitics, setup / hold     +43.3 / +22.5 ps        +61.1 / +20.0 ps
FULL at FF, hold                                        +5.01 ps                +5.05 ps
======================================================  ======================  ======================

.. image:: images/r17_placed_spares.png

*Placed design with the spare islands in red (``make layout-image STAGE=3_place LAYOUT_SPARES=1``).*

A first attempt tied the spare flops' clock low, which the CI flow check rejects as 33 unclocked registers, and
set dont_touch before ``global_connect``, which then left 1,320 supply pins of the spares open. The stage now
connects the supplies first and joins the flops' clock to the core root.

Switch trim last
================

The trim was run as the new last stage on r16's slew-swap database, followed by ORFS finish. With r16's four
trim loads already in that database it passed at its first measurement (-0.190 ps at SS, -0.106 ps at FF, both
within 0.5 ps) and changed nothing, and the final DEF is r16's byte for byte. ``make check-switch-wires``
passes on it (88 switch nets, 74 switch cells) and fails on its bad input (one via dropped from ``full_gated``)
and on r16's own order (59 differences, ``clk_core``, ``full_gated`` and ``full_source`` among them), where the
ECO routed the pairs again after the trim.

To see the trim act after the ECO, r16's two loads on ``full_gated`` were deleted from a copy of the same
database (1.617 ps at SS, 0.493 ps at FF). The trim added three loads and took two away in one round and passed
at -0.138 ps at SS and +0.003 ps at FF, and the check passes after finish:

======================================================  ======================  ======================
Figure                                                  r16                     trim after the ECO
======================================================  ======================  ======================
``make switch-sim``, distortion at SS / FF              -0.123 / -0.120 ps      -0.068 / -0.015 ps
``make switch-sim``, shortest high pulse                470.465 / 470.468 ps    470.520 / 470.573 ps
``make switch-sim-block``, shortest high pulse          470.462 / 470.473 ps    470.516 / 470.576 ps
Core insertion, FULL at SS                              318.5 to 374.6 ps       317.1 to 373.2 ps
Setup, ``full`` / ``half`` / ``shift`` at SS            +25.1 / +265.5 /        +25.4 / +263.6 /
                                                        +3664.8 ps              +3664.8 ps
Hold, ``full`` at FF / ``shift`` at FF                  +3.6 / +2.5 ps          +3.6 / +2.6 ps
======================================================  ======================  ======================

The second case starts from a database the flow would never write, and its first attempt, with all four loads
deleted, failed on two fill shorts against wire stubs that the deletion had left. Only a whole run shows the
trim on a database that the ECO routed without loads (section Flow trial).

Hand-off models
===============

``make handoff`` on r16's final database with the late and early models: every sampled port at SS and FF reads
back within 0.3 ps of the netlist with the models' own input transitions, on setup and hold of inputs and
outputs. Behind the SDC's ``BUFx4`` drivers the models are never more than 0.2 ps optimistic and up to 17.8 ps
pessimistic (input setup of ``pcs_rx0_flit[120]`` at SS), within the tolerances of 3 ps and 30 ps. Output hold
was 39.1 to 40.0 ps optimistic at SS with release 1.2's models. The four bad inputs are rejected, the new one
(an early model copied from the late one) on all 16 sampled outputs' hold. The idle core clock's tree paths now
end at the switch registers that it drives: 47.65 ps at SS for ``clk_half`` in FULL, where
``write_timing_model`` gave 336.07 ps.

Offset between the core clocks
==============================

The 11.0 ps at SS (5.9 ps at FF) between the FULL and HALF core references of r16 arises between the ports and
the root pin: 4.3 ps from the coupling of the ``clk_full`` port wire to ``clk_sel_half``, 4.2 ps from the two
trim loads on ``full_gated``, and 2.5 ps from the combining NOR and the FULL side's longer nets (specification,
Clocking). The allowed offset at the pins comes from two hold paths between the switch's own flops:

=================  ==============================================  ============================================
Offset             Run on r16's database                           Result
=================  ==============================================  ============================================
-10 and +10 ps     ``make switch-offset``                          SWITCH OFFSET PASS
-15 and +25 ps     the same, with these ends                       pass, least hold 0.8 and 0.2 ps at FF
-16 and +26 ps     the same                                        hold fails at FF, -0.2 ps (``full_sync``)
                                                                   and -0.8 ps (``half_sync``)
-40 and +40 ps     ``make switch-offset-beyond``                   fails in FULL and HALF at FF, as it must
-15 and +25 ps     ``make switch-sim-offset``                      470.465 / 470.468 ps, as without offset
-15 and +25 ps     ``make switch-sim-block-offset``                0 violations, 470.462 / 470.473 ps
=================  ==============================================  ============================================

Power
=====

``make mode-power`` on r16's final database with the sign-off's parasitics and activity (9 min 38 s):

=====  ================  ================  ================
Mode   TT (mW)           SS (mW)           FF (mW)
=====  ================  ================  ================
FULL   134.2             128.1             150.1
HALF   86.7              84.5              94.7
SHIFT  52.1              52.0              54.9
=====  ================  ================  ================

FULL at TT is the sign-off's 134.19 mW to within 0.01 mW. Every figure is an estimate, since the macros have
typical views only. The bad input (a frozen shift VCD) fails on the core root's toggle rate.

Flow trial
==========

The whole flow of main at 5ccb21b ran in a clean clone, with r16's databases up to global placement
(``3_3_place_gp``, which a build from an empty folder reproduces bit for bit, as the record of r16 shows) and
the Makefile's 12 threads: ``make route`` from 03:13 to 04:57, then ``make signoff`` from 04:57.

==========================================  ==========  ==================================================
Stage                                       Time        Result
==========================================  ==========  ==================================================
Resize, spares, detailed placement          4 min       693 spare and tie cells placed
Clock tree and shift hold (4_1, 4_2)        14 min      2,807 shift hold buffers, capture included (r16
                                                        2,834 with shift alone)
Global route                                10 min      overflow 0, wirelength 860,625 um (r16 868,423)
Detailed routing                            1 h 20 min  14 markers left (27,403, 3,493, 2,348, 97, 14, 14
                                                        by pass; r16 3), peak 35.4 GB
Post-route ECO (5_4)                        1 h 30 min  shift: 692 new cells (r16 466), full: 1 resized;
                                                        routing of the whole design to 0 markers
Slew swap (5_5)                             5 min       nothing to swap
Switch trim (5_6)                           5 min       SWITCH TRIM FAIL: its routing copy could not remove
                                                        the dont_touch spares (ODB-0362), so the final
                                                        database is untrimmed
Sign-off and own checks                     31 min      SIGNOFF FAIL, 27 checks passed (below)
==========================================  ==========  ==================================================

The ECO's own report after its routing, with both corners in one session, gave ``full`` -14.52 ps and
``half`` -10.65 ps of setup at SS and ``shift`` -16.89 ps of hold at SS. The sign-off, one corner a session,
finds both functional modes met and three hold misses in ``shift``::

   FAIL  slack        63 of 66 items passed, 324 s
           fail hold/shift/SS: -0.00087 ns (at least 0), pt_in[154] to u_passthrough/west_stage[154]$_DFF_P_/D; 1 of 49832 endpoints miss
           fail hold/shift/TT: -0.000645 ns (at least 0), pt_in[346] to u_passthrough/west_stage[346]$_DFF_P_/D; 1 of 49832 endpoints miss
           fail hold/shift/FF: -0.006678 ns (at least 0), fab_tx1_flit[5] to u_link1/u_tx/in_flit[5]$_DFF_P_/D; 3 of 49832 endpoints miss

The whole sign-off ended::

   FAIL  record       20 of 21 items passed
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): multicycles
   figures: ... cell_area_um2=10630 wire_length_um=7.5674e+05 power_mw=134.47 setup_slack_ns=0.033314
            hold_slack_ns=-0.006678 timed_endpoints=1.2284e+05 exceptions=24 excepted_endpoints=2984 multicycles=3
   SIGNOFF FAIL oxeye_lsr (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna,
   rebuilt, levels, faults

Every other check passed with the spares in the netlist and the GDS: structure, equiv, rtl, lvs, drc, routing,
electrical, clocks, crossings and the rest. ``full`` setup is +33.3 ps at SS (r16 +25.1), and every recorded
figure lies within its tolerance of r16's in ``runs/signoff.csv`` but the new multicycle count, which the file
now lists (3). The own checks:

============================  ===========================================================================
Check                         Result
============================  ===========================================================================
Floorplan and scan plan       pass, 39,655 items, spares included
SLVT share                    pass, 18.51% of 66,197 cells
Clock report                  pass; core 309.9 to 366.5 ps at SS in ``full``, skew 56.6 ps (48.2 at FF)
Gray pointer skew             pass, 79.9 ps at SS, 40.1 ps at FF
Scan shift                    pass, 16 chains, 15,979 flops, no spare flop in a chain
Switch offset, -10 and +10    pass in FULL and HALF at SS and FF (untrimmed switch)
Switch simulation             fail at SS, distortion 0.644 ps on the untrimmed switch; pass at FF
Whole-block switch run        fail at SS (2,531 root pulses under 470 ps, shortest 469.947 ps), 0
                              violations; pass at FF
Switch wires after the trim   fail, no trimmed database
============================  ===========================================================================

The core tree's insertion is about 8 ps earlier than r16's (318.5 to 374.6 ps), on an untrimmed switch, where
r16 carried four trim loads, two of them on the FULL path. The trim that now passes on this database adds
11.3 ps from port to root at SS, which would take the latest core arrival to about 377.8 ps against the limit
of 380 ps, so the insertion and the offset figures must be taken again on the next run.

The three misses are tester inputs into their first register (``fab_tx1_flit[5]``, ``pt_in[154]`` and
``pt_in[346]``), not capture paths between trees. The ECO's shift session repaired them to its 5 ps margin on
placement estimates of the changed nets, and its routing of the whole design then took up to 12 ps from them
(``fab_tx1_flit[5]``: -6.7 ps at FF behind one hold buffer, ``hold15075``). In r16 the least such slack after the
ECO was +2.5 ps. The fix is for the next run: a hold margin that covers the ECO's own rerouting in ``shift``, or
a touch-up after it that swaps a driver on the miss to a slower threshold voltage of the same footprint, as
the slew swap does for slew.

.. image:: images/r17_final.png

*Final database of the flow trial, cells only, spare islands in red (``make layout-image STAGE=6_final
LAYOUT_SPARES=1``).*

The switch trim failed because its routing copy removes every cell outside a window around the switch, and
the spares are dont_touch. The copy now clears dont_touch first (e3d01fc). Run on this trial's slew-swap
database with that fix, the trim passes at -0.037 ps at SS and -0.016 ps at FF with five loads (0.681 ps and
-0.149 ps before), and moves the FULL port-to-root delay by +11.3 ps at SS and +6.5 ps at FF. The final
database of the trial stays untrimmed, so its switch simulation and the switch-wire check fail.

Not run or open
===============

- No ``make signoff`` of main from an empty build folder has been run, so release 1.3 is not signed off.
- The hand-off models' internal guards (pi-model sum, missing clock tree paths, an earliest arrival after the
  latest) have not been seen failing on a bad input, and a multi-corner session reading both models was not
  tried.
- The offset was timed at SS and FF, not at TT, and its limits are r16's. No crosstalk analysis is run, so the
  coupling of ``clk_sel_half`` into the ``clk_full`` port wire is counted only as load.
- HALF's power activity is FULL's workload at half the rate, and SHIFT's comes from random scan data.
