================================================================
r25: closing run of release 1.5 with the trunk kept on M6 and M7
================================================================

Run r25 lays out release 1.5 as r24 did, with two flow changes (commit 9c7e5bf): the global router runs in its
resistance-aware mode (``ENABLE_RESISTANCE_AWARE = 1``), and the post-route ECO's setup repair removes no buffer.
It is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of main at 9c7e5bf with the Makefile's 12 threads,
started at 03:59 on 29 December. The RTL, the constraints and every flow input of the stages up to the clock tree have the
content that r24 recorded for its build (checked against r24's ``base_inputs.json``: only ``flow/config.mk``
and ``flow/route_eco.tcl`` differ, and those two are read from global routing on), so the build folder was
seeded with r24's databases up to ``4_cts.odb`` with their dates, the clone's files were dated before them, and
make started at global routing. The clone's parent folder holds the locked limits, so ``lock`` runs.

Its first sign-off (on the trim's database, the flow of 9c7e5bf) ended in SIGNOFF FAIL on ``slack`` alone: 27
checks passed, and 12 register inputs at tester ports missed hold in ``shift`` at FF by up to 7.2 ps (2 at SS,
3.4 ps; 1 at TT, 1.6 ps). Every other check passed, among them ``routing``, ``clocks``, ``crossings``, ``drc``
and ``lvs``, and every own check passed, the clock report included: the core tree has a skew of 54.1 ps at SS
and 37.3 ps at FF in ``full``, and ``scan_clk`` 63.5 ps at SS and 44.2 ps at FF in ``shift``, under the 80 ps
limit. The post-route hold fix (commit 7d94e32, stage 5_7 of ``make final``) was then added and its target
built in the same build folder on the trim's database, with the scripts of that commit (two earlier attempts
stopped on the script's own lookup of the endpoint pin and of the new cell, mended before the commit), followed
by ``make signoff SIGNOFF_FLAGS=--record`` again, which rebuilt only the final views and the sign-off.

The second sign-off ended in SIGNOFF PASS with 28 checks passed (``frozen``, ``antenna``, ``rebuilt``,
``levels``, ``faults`` and ``record`` not applicable), and every own check passed. ``signoff run
signoff/oxeye_lsr.toml --release -j 8`` on the same database, with its own output folder, then passed with 29 checks, ``record`` (22 of 22 items) among them; the clone still held
``signoff/pending``'s row of r23's ``scan_clk`` skew, an own check's row that names no sign-off item, and the
run counted nothing open. ``make handoff`` on the same database ended in HANDOFF CHECK PASS after one change to
the models' table rewrite (commit ebed39d, see Hand-off), and ``make check-handoff-bad`` rejected its four bad
inputs. Release 1.5 is cut from r25.

Flow
====

==========================  ==========  ========================================================================
Stage                       Time        Result
==========================  ==========  ========================================================================
Synthesis to clock tree     --          r24's databases (55,659 cells synthesized; 857 hold buffers after the
                                        tree)
Global route                18 min      overflow 0 after 12 extra iterations, 891,334 um; no setup miss, hold
                                        repair of 111 endpoints from -3.7 ps (r24: 1,526 endpoints from
                                        -127.5 ps, 55 min)
Detailed routing            1 h 51 min  0 markers (25,283, 4,007, 2,736, 115, 5, 0 by pass), 771,581 um
Post-route ECO              2 h 14 min  ``shift``: hold from -30.16 ps at SS and -28.36 ps at FF to +5.34 and
                                        +5.00 ps (1,508 new cells, 670 of them wire buffers; changed nets
                                        estimated); ``full`` and ``half``: nothing to repair (setup +47.50 and
                                        +49.65 ps at SS, hold +5.00 ps at FF with the changed nets estimated);
                                        repair 10 min; routing of the whole design on its guides 1 h 58 min, 0
                                        markers (25,987, 3,920, 2,549, 94, 16, 8, 0 by pass) for 2,332 changed
                                        nets; after it ``full`` setup -4.10 ps at SS, ``shift`` hold -14.45 ps
                                        at SS and -10.96 ps at FF (TNS -95.7 ps), in the flow's extraction
Slew swap                   7 min       no slew miss; ``full``: one delay cell to SLVT, setup +5.01 ps;
                                        ``shift``: 30 input buffers to RVT, hold -4.35 ps at SS and -6.38 ps at
                                        FF with 15 endpoints under the 2 ps margin
Switch trim                 5 min       SWITCH TRIM PASS: distortion -0.369 ps at SS and -0.324 ps at FF, 2
                                        loads
Final report and GDS        8 min       --
Sign-off and own checks     57 min      SIGNOFF FAIL (slack); every own check passed
Hold fix (7d94e32)          11 min      15 delay cells, 30 nets routed alone; see below
Final report and GDS        9 min       --
Sign-off and own checks     1 h 9 min   SIGNOFF PASS; every own check passed
==========================  ==========  ========================================================================

Clock trunk
===========

Guide extents by layer of the six trunk nets in r25's ``5_1_grt.odb``, in um (pin stubs of 3 to 13 um on M1 to
M5 left out)::

    clknet_trunk_root_west   M6 74   M7 43      clknet_trunk_root_east   M6 69   M7 44
    clknet_trunk_west_north  M6 109  M7 65      clknet_trunk_east_north  M5 17  M6 97  M7 56
    clknet_trunk_west_south  M6 71   M7 88      clknet_trunk_east_south  M6 72  M7 90

r24 had the west root net on M4 (91 um) and M5 (134 um). The project's clock report, run on ``5_1_grt.odb`` with
global-route parasitics in place of an extraction (``full``), read the core tree at 318.2 to 370.8 ps at SS
(mean 348.3 ps, skew 52.7 ps) and 198.4 to 236.2 ps at FF (skew 37.8 ps); r24's final database had 315.2 to
494.6 ps at SS. The rx trees read at most 272.2 ps at SS, ``hclk`` 156.4 ps.

Post-route ECO
==============

The setup repair of the ECO's sessions no longer removes buffers (``-skip_buffer_removal``). Removing a buffer
merges the global routes of its two nets at its pins; in the ECO those routes come from the stored guides, which
need not end at a pin, and in r24 the ``full`` session's first move stopped there with GRT-0703. Before this run
the changed script ran on r24's database after its ``shift`` session (``repair_shift.odb``, three
threads): the ``full`` session ran through, from -72.86 ps of setup at SS (changed nets estimated) to +0.28 ps,
with 235 cells resized and no buffer added or removed.

First sign-off (9c7e5bf)
========================

``signoff run`` (1.6d) in ``make signoff`` on the trim's final database: SIGNOFF FAIL, 27 passed, failed
``slack``; ``frozen``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable (the record
row was written by ``--record``). Excerpt of the summary::

    FAIL  slack        63 of 66 items passed, 330 s
      fail hold/shift/SS: -0.003446 ns, pcs_rx1_flit[124] to u_link1/u_capture/cap_flit[124]; 2 of 50752 endpoints miss
      fail hold/shift/TT: -0.00159 ns, pt_in[282] to u_passthrough/west_stage[282]; 1 of 50752 endpoints miss
      fail hold/shift/FF: -0.007151 ns, pt_in[282] to u_passthrough/west_stage[282]; 12 of 50752 endpoints miss
    PASS  routing  6 of 6     PASS  clocks  45 of 45     PASS  crossings  15 of 15
    PASS  drc      3 of 3     PASS  lvs     7 of 7       PASS  equiv      6 of 6
    figures: setup_slack_ns=0.00474 hold_slack_ns=-0.007151 wire_length_um=7.9091e+05 power_mw=135.76

The worst path at FF, from the sign-off's ``shift/FF/hold.rpt`` (times in ns)::

    0.2664   input external delay (clock at u_link1/u_tx/mid_flit[60], the register nearest the tree's mean)
    0.2870 v pt_in[282] (in)
    0.3104 v input1613/Y (BUFx2_ASAP7_75t_R)
    0.3105 v u_passthrough/west_stage[282]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
    0.3051   u_passthrough/west_stage[282]$_DFF_P_/CLK, then uncertainty 0.0080 and hold time 0.0046
    -0.0072  slack (VIOLATED)

The port's register takes its clock 38.7 ps after the reference register, within the tree's skew, and the path
from the port is one input buffer. The post-route ECO's ``shift`` session had given such inputs delay cells and
wire buffers judged on placement estimates of their new nets, and after the ECO's routing they were faster
(-14.45 ps at SS); the slew swap's slower threshold voltages took the rest but 15 endpoints.

Own checks in the same ``make signoff``, all passed: clock report in every mode at SS and FF (``full``: core
319.4 to 373.6 ps at SS, skew 54.1 ps, latest u_link0/u_log/ram_wdata[2]; 199.4 to 236.8 ps at FF, skew 37.3 ps;
rx trees at most 250.0 ps, skew at most 20.1 ps; ``hclk`` skew 6.5 ps; ``shift``: ``scan_clk`` 478.0 to 541.6 ps
at SS, skew 63.5 ps, and skew 44.2 ps at FF), the bad-input copy of the clock report rejected in ``full`` and
``shift``, switch wires (140 nets and 121 cells as trimmed), Gray pointer skew (worst spread 80.1 ps at SS),
switch distortion (0.369 ps at SS, limit 0.5 ps), switch simulation of the cone and of the whole block at SS and
FF (shortest high 470.270 ps, 0 violations in the block run), switch offset of -10 and +10 ps, scan shift (16
chains, 16,277 flops), floorplan (39,956 items), SLVT share 18.19% (12,444 of 68,424 standard cells), and mode
power (``full`` 152.26 mW at FF, an estimate, since the SRAMs' power comes from typical views).

Hold fix (7d94e32)
==================

Stage 5_7 of ``make final`` (``flow/hold_fix.tcl`` with ``flow/eco_route.tcl``), on the trim's database with a
new extraction: every register input with ``shift`` hold slack under 2 ps at either corner gets a delay cell at
the pin, sized up until the placement estimate reaches 5 ps, and is placed with every other cell fixed; the
changed nets are routed alone up to M7 with every other net held as special wires, and the router's checker,
the held-wire comparison and a report of every mode on a new extraction judge the result. From the stage's
report (``5_7_hold_fix.txt``), in the flow's extraction::

    Hold fix shift, before the fix: slow  hold -4.35 ps   fast  hold -6.38 ps
    Hold fix: 15 endpoints under 2 ps; 15 HB1xp67_ASAP7_75t_R cells, largest move in legalisation 1.43 um
    Hold fix: u_passthrough/west_stage[282]$_DFF_P_/D   -6.38 ->  6.58 ps (placement estimate)
    Hold fix: u_link1/u_capture/cap_flit[124]$_DFF_P_/D -4.35 -> 20.38 ps
    ECO route: 0 router markers; 30 nets routed; 1 checker marker in 7 boxes, in the edited database already
      and not on a changed net
    HELD WIRES PASS 69624 held nets, 186945 components and 2 special nets, 30 changed nets on M7 or below
    after routing:  full  setup +5.02 ps SS, hold +4.30 ps FF;  half  setup +45.46 ps SS;
                    shift hold +2.49 ps SS, +2.07 ps FF; no slew or capacitance violation

The 30 nets use 11.2 um of M2, 15.5 um of M3 and 2.3 um of M4: each input buffer sits beside its register, so
both nets of a delay cell are short. The stage took 11 min (extraction 30 s, edit 2 min, routing and checks
3 min, extraction 30 s, three reports 4.5 min).

Second sign-off (7d94e32)
=========================

``signoff run`` (1.6d) in ``make signoff SIGNOFF_FLAGS=--record`` on the hold fix's final database: SIGNOFF PASS,
28 passed. Excerpt of the summary::

    PASS  slack        66 of 66 items passed, 454 s
    PASS  routing      6 of 6 items passed        PASS  clocks       45 of 45 items passed
    PASS  crossings    15 of 15 items passed      PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed        PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed      PASS  mutants      2 of 2 items passed
    PASS  electrical   19 of 19 items passed      PASS  ir           2 of 2 items passed
    figures: setup_slack_ns=0.004748 hold_slack_ns=0.001301 cell_area_um2=10946 wire_length_um=7.9092e+05
      power_mw=135.76
    SIGNOFF PASS oxeye_lsr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode at SS, TT and FF (ns), from the report's ``slack`` items:

=========  ============================  ============================
Mode       Setup (SS / TT / FF)          Hold (SS / TT / FF)
=========  ============================  ============================
``full``   +0.0047 / +0.1044 / +0.1589    +0.0221 / +0.0103 / +0.0043
``half``   +0.1807 / +0.3089 / +0.3346    +0.0221 / +0.0103 / +0.0043
``shift``  +3.5707 / +3.8863 / +4.0582    +0.0034 / +0.0055 / +0.0013
=========  ============================  ============================

The worst ``full`` setup at every corner is ``pt_in[421]`` into the pass-through's west stage; the worst
``shift`` hold is ``pt_in[185]`` at SS and TT and ``pt_in[452]`` at FF, both into the same stage. The worst ``full`` hold at FF is link 3's ``pcs_tx_flit[65]`` into its retention macro's write data. The 15
delayed endpoints are no longer the worst: the ``shift`` hold at FF is now set by ``pt_in[452]``, which the flow
read at +2.07 ps and the sign-off at +1.30 ps. Electrical: no pin over its slew or capacitance limit (worst slew
286.5 ps at SS, worst load 15.85 of 23.04 fF); clock-pin slew at most 20.3 ps at TT; IR drop 1.74% on VDD and
1.52% on VSS (estimates); routing: 0 violations, 0 shorts, 0 opens of 69,654 signal nets.

Own checks in the same ``make signoff`` all passed, with the first run's figures wherever the hold fix touches
nothing that they measure (it changes no clock or switch net): the switch wires (140 nets and 121 cells as trimmed), the clock report in every mode at SS and
FF with the same insertion delays and skews as above, Gray pointer skew, switch distortion, both switch
simulations, switch offset, scan shift, floorplan (farthest register 26.4 um from a spare island) and the SLVT
share, now 18.18% of 68,439 standard cells (the 15 delay cells are RVT). Mode power, after the sign-off (estimates, since the SRAMs' views are typical
only): FULL 135.74 / 129.53 / 152.27 mW at TT / SS / FF, HALF 87.52 / 85.29 / 95.75, SHIFT 52.43 / 52.36 /
55.30; 98.68% of the pins carry simulated activity in FULL and HALF, 98.62% in SHIFT.

After r25 the stage was changed for the case it never met there: with no endpoint under the margin the edit
step now writes ``nothing.txt`` and the stage passes the trim's database on, where 7d94e32 failed the stage
and left the trim's database to go on with a message. The edit step was run that way once, with a margin of
-100 ps on r25's hold fix database (0 endpoints, HOLD FIX EDITED 0 endpoints, nothing to fix).

The hold fix's report step was seen to fail on a bad input: run on the trim's database with its extraction in
``shift``, it printed hold -4.35 ps at SS and -6.38 ps at FF and ended in HOLD FIX FAIL.

Hand-off
========

``make handoff`` on the final database first stopped in the FULL SS model: the rewrite of the output tables
found an earliest arrival after the latest for ``pt_out[73]`` rising, at a table point below the port's own
capacitance. The table's point of 23.04 fF lies 0.08 fF above that capacitance, so the early and late lines
continued from it below the capacitance had slopes twofold apart (late 496.18 ps at 0.08 fF on the port and
495.47 ps without a load, early 460.98 and 460.62 ps) and crossed. No load reaches those points. The rewrite
now holds the early value there at the late one (4 values in the SS models of FULL and HALF, none at FF), and
still fails on any timed point where the earliest arrival lies after the latest. The second ``make handoff``
then passed (HANDOFF CHECK PASS: views, constraints of ``full``, ``half`` and ``shift``, models of FULL and HALF
at SS and FF), and ``make check-handoff-bad`` rejected a renamed LEF pin, a setup arc 10 ps longer, the output
timing of the other corner and an early model with the late timing. Largest differences, model slack minus
netlist slack, pessimistic side: 19.1 ps on input setup (``pcs_rx0_flit[24]``), 13.9 ps on input hold
(``pt_in[342]``) and 7.2 ps on output hold (``fab_rx0_flit[77]``) behind the drivers at SS; at most 0.4 ps
either way with the models' own transitions.

.. image:: images/r25_final.png
