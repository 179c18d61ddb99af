====
Runs
====

One row for each run that decided something. Timing is setup at the slow corner (SS, 0.63 V, 100 C) in mode
``full`` with 5% derates, 3% setup uncertainty and 10% on the macros. At placement the clocks are ideal and wires
are estimated from placement. "Functional" leaves out the scan data inputs, whose shift paths are timed against
the functional clocks in the flow's constraints only so that hold repair covers them (shift timing itself is the
``shift`` mode's). Cells are placed standard cells, without taps, endcaps and macros.

====  ==============  ================  ====================  ==================  ==================  =======
Run   Commit          Stage reached     Setup at SS (ps)      Hold                Routing             Cells
====  ==============  ================  ====================  ==================  ==================  =======
r01   a2d1644+        placement         -112.38 (TNS -279.1)  not run             --                  --
r02   0e924c3         placement         0.00 (functional      not run             --                  56,376
                                        +137.8)
r03   0ba966e         placement (CI)    0.00 (functional      not run             --                  56,371
                                        +138.8)
r04   9223505         global route      +10.4                 +5.0 ps at FF,      overflow 0          --
                                                              placement RC
r05   baf3c54, sign-  GDS and sign-off  -73.0 on one scan     -8.4 ps at FF;      2,003 router and    65,451
      off at 5b7e558                    path (functional      shift -122.7 ps     148 deck markers
                                        +58.2)
r06   a540d4b to      global route      +14.4                 shift repaired in   overflow 0          66,142
      4782966                                                 the flow
r07   80ce4a1         global route      +20.1                 4,304 hold buffers  overflow 0          63,835
r08   21d88d4         global route      +33.8                 3,125 hold buffers  overflow 0          62,963
                      (detailed route
                      running)
r09   88e8a54         GDS and sign-off  met in every mode     -1.8 ps at FF;      1,611 router        63,167
                      (no trim, no                            shift -24.4 ps      markers, all at
                      ECO)                                                        the log pins
r10   388cd24 to      make signoff      -15.7 on 19 pt_in     -2.0 ps at FF;      0 markers; drc      64,204
      b924e48         from a clean      paths (half           shift -59.7 ps      and lvs clean
                      checkout (ECO     +271.6)
                      not routed)
r11   b924e48 with    global route      +54.6                 229 hold buffers    overflow 0          --
      the M5 grid
      of 95cb41b
r12   9c79b99 to      make signoff      +20.7 (half +265.3)   +0.001 ps at FF;    1 violation (3      64,956
      8290bc8         from a clean                            shift -47.1 ps      router markers);
                      checkout (ECO                                               drc and lvs clean
                      not routed)
r13   r12's stages    make final and    -126.1 on 56 pt_in    +3.0 ps at FF;      0 markers; drc      65,280
      to the trim,    make signoff in   paths (half +266.0)   met in every mode   and lvs clean
      then 607ddf0    r12's checkout
                      (ECO routed)
r14   r12's stages    make final and    +25.1 (half +265.5)   +2.5 ps at FF;      0 markers; drc      65,423
      to the trim,    make signoff in                         met in every mode   and lvs clean
      then dfa0f20    r12's checkout
                      (ECO routed)
r15   r14's stages    make final and    +25.1 (half +265.5)   +2.5 ps at FF;      0 markers; drc      65,423
      to the ECO,     make signoff in                         met in every mode   and lvs clean
      then 64b4011    r12's checkout
                      (slew swap)
r16   dfa0f20 to      make signoff      +25.1 (half +265.5)   +2.5 ps at FF;      0 markers; drc      65,423
      b974c1c         from a clean                            met in every mode   and lvs clean
                      checkout;
                      SIGNOFF PASS
r17   3f64817 to      parts of 1.3 on   +33.3 (half and       shift -6.7 ps at    0 markers; drc      --
      5ccb21b         r16's databases;  shift met)            FF on 3 tester      and lvs clean;
                      make signoff                            inputs; capture     trim failed on the
                      from r16's                              met                 spares
                      global
                      placement;
                      SIGNOFF FAIL
r18   625bc27         make signoff      +0.7 (half and        shift -0.5 ps at    0 markers; drc      66,347
                      from an empty     shift met)            FF on one capture   and lvs clean
                      build folder;                           path; every other
                      SIGNOFF FAIL                            met
r19   85e76d8         make signoff      +35.8 (half           +1.8 ps at FF;      0 markers; drc      66,221
                      from an empty     +268.2)               met in every mode,  and lvs clean
                      build folder;                           capture included
                      SIGNOFF PASS
r20   1227027 +       make eco on a     +35.5 (half           +1.0 ps at FF;      0 markers; drc      66,221
                      copy of r19's     +268.0)               met in every mode   and lvs clean
                      build; SIGNOFF
                      FAIL on record
                      alone
r21   89d6888         detailed routing  +30.8 at global       1,075 hold          overflow 0; 3,357   --
                      (stopped for an   route                 buffers, 1,855 in   violations after
                      RTL fix)                                ``shift``           iteration 1
r22   8c0860a, then   post-route ECO    +36.3 in ``full``     +3.6 ps at FF       0 markers after     --
      86a020f and     routing (stopped  before the ECO (the   before the ECO      detailed routing
      0e941eb         with the          flow's extraction)    (``full``, flow)
                      session)
r23   94ed373, then   make signoff      -8.3 on one pt_in     +2.1 ps at FF;      0 markers; drc      69,182
      dd50f1f         from an empty     path (half +182.0)    met in every mode   and lvs clean
                      build folder;
                      SIGNOFF FAIL
                      (crossings,
                      slack, record)
r24   137ff4b         make signoff      -62.8 on pt_in        -42.4 ps at SS in   9 markers (the      71,421
                      from an empty     paths (the ECO        ``shift``, -2.9 ps  ECO's routing did
                      build folder;     stopped)              at FF in ``full``   not run); drc and
                      SIGNOFF FAIL                                                lvs clean
                      (routing, slack,
                      clocks)
r25   9c7e5bf, then   make signoff      +4.7 on one pt_in     +1.3 ps at FF in    0 markers; drc      68,439
      7d94e32 (hold   from r24's        path (half +180.7)    ``shift``; met in   and lvs clean
      fix)            clock tree, then                        every mode
                      the hold fix and
                      make signoff;
                      SIGNOFF PASS
====  ==============  ================  ====================  ==================  ==================  =======

A commit with + is that commit with RTL edits still in the working tree. The r05 figures are the sign-off
command's, on extracted parasitics: its setup miss is a scan-input path that the kit's scan flop times whatever
``scan_en`` is, and its functional setup slack is the flow's final report. The r06 to r08 figures are the flow's
own, at global route with global-route parasitics; none of them has been signed off. The r09 and r10 figures
are the sign-off command's on their routed databases. r10 is the closing run and release 1.0. r11 is the flow
of r10 with the finer M5 grid, judged at global route (the flow's figures). r12 is the closing run with that
grid and the shift ECO, whose routing did not finish; its figures are the sign-off command's. r13 continues r12's checkout
from the switch trim with the ECO routed on the whole design; its figures are the sign-off command's. r14 does the same with
the ECO's new nets judged on placement estimates; its figures are the sign-off command's. r15 adds the slew swap
after the ECO on r14's database; its figures are the sign-off command's, and every check passed but the pending
row that it made obsolete; a second sign-off on the same database with the row removed gave SIGNOFF PASS. r16 is
the closing run of release 1.2, ``make signoff`` from a clean checkout of main (stages up to global route built
in it at dfa0f20, the rest at b974c1c), and the first whose sign-off ends in SIGNOFF PASS; its final DEF and
netlist are the same as r15's. r17 tried the parts of release 1.3 on r16's databases and ran the flow from r16's
global placement. r18 is the first closing run of release 1.3, one ``make signoff`` from an empty build folder;
its figures are the sign-off command's, and its cells include 693 spare and tie cells. r19 is the second, with
r18's fixes, and release 1.3; its figures are the sign-off command's, and its cells include the same 693. r20 is
the first trial of release 1.4's metal-only change on a copy of r19's build folder (``make eco``, then the ECO's
sign-off); its figures are the sign-off command's, 58 of its spare cells are in use, and only ``record`` failed,
for want of a recorded row. r21 and r22 lay out release 1.5 anew: r21 was stopped in detailed routing for an
RTL fix of the elastic buffer, and its figures are the flow's. r22, the closing run, was built up to global
route at 8c0860a and taken on from there in the same build folder; its figures are the flow's, and it was
stopped in the post-route ECO's routing. r23 lays out release 1.5 with the status and centring repairs of the
switch and the buffer, one ``make signoff`` from an empty build folder, started again at dd50f1f (same flow
inputs) when the first start's machine was replaced; its figures are the sign-off command's, its cells are those
the SLVT check counts (without taps and fill), and it failed on the switch's select synchronizer, one setup path
and the record. r24 lays out the two-stage select synchronizer, one ``make signoff`` from an empty build folder;
its figures are the sign-off command's, its cells are those the SLVT check counts, ``crossings`` passed, and it
failed on a west clock trunk routed on M4 and M5 and on a post-route ECO that stopped on a router error. r25 is
the closing run of release 1.5: ``make signoff`` at 9c7e5bf from r24's stages up to the clock tree (same inputs),
whose sign-off failed on ``shift`` hold alone (-7.2 ps at FF), then the hold fix of 7d94e32 on its trim's
database and ``make signoff`` again in the same build folder; its figures are the second sign-off's, its cells
are those the SLVT check counts, and it ends in SIGNOFF PASS.

Records: `r01 <r01_first_placement.rst>`_, `r02 <r02_placement_eb3.rst>`_, `r03 <r03_ci_placement.rst>`_, `r04 <r04_cts_global_route.rst>`_, `r05 <r05_first_full_pass.rst>`_, `r06 <r06_channels_grid_shift.rst>`_, `r07 to r09 <r07_restitch_trunk.rst>`_, `r09 routed <r09_routed.rst>`_, `r10 <r10_closing.rst>`_, `r11 <r11_m5_grid.rst>`_, `r12 <r12_closing.rst>`_, `r13 <r13_closing.rst>`_, `r14 <r14_closing.rst>`_, `r15 <r15_slew_swap.rst>`_, `r16 <r16_closing.rst>`_, `r17 <r17_release13_trials.rst>`_, `r18 <r18_closing.rst>`_, `r19 <r19_closing.rst>`_, `r20 <r20_eco_trial.rst>`_, `r21 <r21_release15.rst>`_, `r22 <r22_closing.rst>`_, `r23 <r23_closing.rst>`_, `r24 <r24_closing.rst>`_, `r25 <r25_closing.rst>`_.
