=================================================
r20: release 1.4's metal-only change, first trial
=================================================

Run r20 makes release 1.4's change (``LINKn_CTRL.LOG_HOLD`` and ``ID`` 0x4F4C_5302, the specification, section
Release 1.4: log hold) on release 1.3's final database with ``make eco`` and signs it off with
``signoff/oxeye_lsr_eco.toml``, in the working build folder of main, whose release 1.3 results are a copy of
r19's own build folder. It is a trial: the stages ran from commits 1227027 and ca25a5f of main and from the
working tree while they were being fixed, as told below, and not from one clean checkout. Figures are the sign-off
command's unless marked as the flow's or an own check's.

The sign-off passed 29 checks and failed one, ``record``, because ``runs/signoff.csv`` had no row for the ECO's
configuration yet. ``equiv``, ``rtl`` and ``frozen`` passed against the patched RTL and release 1.3's database.
A second run on the same database with ``--record`` ended in SIGNOFF PASS (29 checks passed, ``record`` not
applicable in a recording run) and wrote the ECO's rows into ``runs/signoff.csv``, so that a later run of the
ECO is held to r20's figures. A third, ``signoff run signoff/oxeye_lsr_eco.toml --release -j 8`` with the rows
committed and the goal on ``nets_rerouted`` (92) added, ended in SIGNOFF PASS with 30 checks passed, ``record``
and all 13 goals among them (antenna, rebuilt, levels and faults not applicable), in 51 minutes.

.. image:: images/r20_eco.png
   :width: 100%

*r20's final database, cells only: the links in their colours, the spare islands in red, and the 58 spare cells
in use in dark green, in the shared island and the four islands around the register file at mid-north.*

Start
=====

``make check-tapeout-reference`` held the copied release 1.3 final GDS and DEF to ``eco/tapeout_reference.json``
(r19's own files, record of r19, section Tape-out reference) and passed: all 47 layers and the five DEF sections
the same. The patched RTL (``make eco-src``) went through the unchanged synthesis script into
``build/eco/flow/results/asap7/oxeye_lsr/base/1_2_yosys.v``, 53,503 cells against r19's 53,421.

Mapping
=======

``flow/eco_map.tcl`` uses 58 of the 660 spare cells, in the shared island and the four islands around the register
file. It adds, removes, moves and resizes no cell. The four spare flops that hold ``LOG_HOLD`` are renamed to the
registers that synthesis of the patched RTL names, so that the equivalence check pairs them.

==========  =====  ================================================================================================
Island      Cells  Used (flop holds)
==========  =====  ================================================================================================
shared_0    12     write enable, reset and write data buffers, read of bit 1 (aoi1 buf0 buf1 inv0-2 mux0-1 nor0-2 oai0)
band_3      11     ``LOG_HOLD`` of link 0 (aoi0 flop0 inv0-2 mux0 nand0-1 nor0-2)
link1_5     12     ``LOG_HOLD`` of link 1, the western enable buffer (aoi0 buf0 flop0 inv0-2 mux0 nand1-2 nor0-2)
link2_4     12     ``LOG_HOLD`` of link 2, the eastern enable buffer (aoi0 buf0 flop0 inv0-2 mux0 nand0-1 nor0-2)
band_4      11     ``LOG_HOLD`` of link 3 (aoi0 flop0 inv0-2 mux0 nand0-1 nor0-2)
==========  =====  ================================================================================================

By kind: 15 inverters, 15 NOR2, 8 NAND2, 6 AO22, 5 AOI21/AOI22, 4 buffers, 4 flops and one OAI21. The change
has 92 nets: 58 new ones, 29 existing nets that gain or lose a pin (all with wires on M5 or below), and the five
islands' tie nets. Two pins of existing cells move: B of ``u_link<n>/u_log/_572_`` (the AND in front of each
``word_valid``) to the held event, and B of ``u_regfile/_4523_`` from ``!selected[0]`` to ``!selected[8]``, which
takes ``ID`` out of the product that reads 1 at bit 0; A2 of ``u_regfile/_4478_`` takes ``_2057_ | sel0 |
sel6 & LOG_HOLD[link]`` for bit 1.

Three mappings came before this one. The first decoded the enable from ``state[2]``, ``selected[6]`` and
``access_write``: the equivalence check found six registers different, because it compares next states for all
register values and the one-hot decodes differ from synthesis where several bits are set. The second took the
enable from each ``arm[n]``'s next-state terms, which passed the equivalence check, but re-routing ``arm[1]``,
``u_regfile/_2316_`` and ``u_regfile/_2309_`` put their new wires within corner spacing of neighbours at their
drivers (the deck of the flow flagged M4.S.3 and M2.S.6 there in a trial cut), and a blockage at one of them left
a short. This one takes ``X | arm[n]`` from the flops' QN and the register file's own terms instead.

Before routing, ``flow/eco_timing.tcl`` timed every used cell and every changed net in every mode at SS and FF,
on parasitics estimated from placement (the flow's figures):

=====  ======  ==========  =========  ==================================
Mode   Corner  Setup (ps)  Hold (ps)  Worst slew of a changed net
=====  ======  ==========  =========  ==================================
full   SS      +138.7      +59.6      169.1 ps (``u_regfile/_2312_``)
full   FF      +503.0      +25.1      83.9 ps
half   SS      +350.9      +59.6      169.1 ps
half   FF      +576.8      +25.1      83.9 ps
shift  SS      +3815.1     +59.6      169.1 ps
shift  FF      +4234.8     +25.1      83.9 ps
=====  ======  ==========  =========  ==================================

The hold of +25.1 ps at FF is a scan path through ``!selected[0]``, an existing net that gains a load. No spare
buffer was needed for hold.

Routing
=======

``flow/eco_route.tcl`` routed the 92 nets alone on M2 to M5, with every other net held as special wires. The
first attempt left no router marker but one new checker marker, a corner spacing between ``eco_reset`` and
``net7458`` on M4 at (154.93, 119.64) um; the second attempt, with a blockage there, left none. The held-wire
check then failed on the four renamed flops, which it compared with the released DEF under their new names; with
``--renamed`` it passed: 67,419 held nets, 183,316 components and both supply nets the same. That fix came after
the second attempt, so the check, the GDS stream and the views of this trial were run by hand on the attempt's
database, with the stage's own commands.

New wire of the change: 487 um of M2, 783 um of M3, 402 um of M4 and 192 um of M5, with 418 V1, 1,374 V2, 733 V3
and 165 V4 cuts. The per-layer comparison of the two GDS (``scripts/gds_layers.py compare --allow
M1,...,V4``):

    GDS LAYERS PASS: 9 of 47 layers differ, all allowed (M1 M2 V1 V2 M3 V3 M4 V4 M5)

M1 changes only by the spare cells' pin connections (10 places, 0.02 um2). M6 to M9, V5 to V9 and every device
layer are the same, so the change costs the masks of M1 to M5 and V1 to V4. The comparison lists 63 of the 496
windows of the sign-off's DRC as touched.

Sign-off
========

``signoff run signoff/oxeye_lsr_eco.toml``: SIGNOFF FAIL on ``record`` alone, 29 checks passed, antenna, rebuilt,
levels and faults not applicable. Against r19:

======================  ==========================================  =======================================
Figure                  r19 (release 1.3)                           r20 (release 1.4 trial)
======================  ==========================================  =======================================
Setup at SS             ``full`` +35.8 ps                           ``full`` +35.5 ps (``pt_in[297]``)
Hold                    +1.8 ps (``shift``, FF, ``pt_in[154]``)     +1.0 ps (the same path)
Hold, full and half     +22.9 ps at SS, +4.0 ps at FF               the same
Worst slew              303.4 ps                                    303.4 ps (``u_regfile/_3531_/B``)
Clock-pin slew          29.2 ps                                     29.2 ps
IR drop VDD / VSS       1.57% / 1.65%                               1.57% / 1.65% (estimates)
Power, workload, TT     134.5 mW                                    134.5 mW (estimate)
Wire length             759,522 um                                  760,883 um
Bench                   10 runs                                     11 runs, ``+test=log_hold`` included
Frozen                  --                                          every kept item and layer the same;
                                                                    cells added 4, removed 4 (the renamed
                                                                    flops), moved 0, resized 0; 92 nets
                                                                    re-routed
======================  ==========================================  =======================================

The hold of ``pt_in[154]`` in ``shift`` at FF fell by 0.8 ps. Its input delay follows the register nearest the
core tree's mean arrival, and new wires beside the tree at mid-north add a little coupling to it; the figure
stays within the record's tolerance of the period's 2%. The sign-off's own DRC judged 100 windows, and 91,742
markers lie in the 17 rules that stock blocks break too.

DRC of the touched windows
==========================

The sign-off's DRC judges a sample of 100 windows, so each of the 63 windows that the comparison lists was judged
apart: ``scripts/drc_windows.py`` cut it with a 1 um margin from both GDS, ran the flow's KLayout deck
(``asap7.lydrc``) on each cut, and compared the markers that lie inside the window. 2,042 markers in release 1.3
and 2,043 in release 1.4, all of rules that release 1.3 breaks in the same windows (GATE.S.1, M1.S.6, M4.S.3,
M4.S.4, M4.S.5, M5.S.5 and V1.S.4):

    DRC WINDOWS PASS 63 windows judged by the deck in both layouts: no new marker of a rule that release 1.3 does
    not break there (9 new markers of such rules listed)

The nine are eight M4.S.5 (parallel run of M4 on adjacent tracks) in windows (13,13), (15,11) and (15,12), and
one V1.S.4 in (13,13), at the new wires of the register file and the link1_5 island; both rules are among the 17
that the sign-off finds stock blocks break, and r19's own sample holds 1,798 and 1,258 of them. On one window the
check failed, as it must, with a 10 nm wide M2 box added to the ECO's GDS (three new M2.W.1 markers). The trial
cut of the earlier mapping showed that the deck does flag the corner spacing that the router's checker found
(M4.S.3 and M2.S.6). The windows took 45 minutes at six jobs on a loaded machine.

Own checks
==========

``make eco-own-checks`` on the ECO's database, with the benches of the patched copy: switch wires against release
1.3's trim database (90 nets, 70 cells the same), clock report in full and half at SS and FF (the same figures as
r19), floorplan with the used spares (58 used in 5 islands, 602 unused held to the tie and dont_touch rules,
40,446 checks passed), SLVT share 18.50%, Gray skew 79.3 and 39.9 ps, scan shift through 16 chains (unchanged,
15,979 flops), switch simulation (distortion 0.094 and -0.217 ps, shortest pulses 470.494 and 470.371 ps),
switch offset at -10 and +10 ps, and the whole-block switch simulation with the patched bench, which reads the new
``ID`` (0 violations at SS and FF, shortest pulses 470.495 and 470.373 ps): all passed. The four-state run of the
patched RTL (``make eco-xcheck``) passed too.

``make eco-mode-power`` on the ECO's sign-off parasitics and workload (estimates, as the SRAMs' views are typical
only):

=====  ===========================  ===========================
Mode   r19, TT / SS / FF (mW)       r20, TT / SS / FF (mW)
=====  ===========================  ===========================
FULL   134.49 / 128.35 / 150.53     134.49 / 128.36 / 150.54
HALF   86.89 / 84.66 / 94.88        86.89 / 84.67 / 94.88
SHIFT  52.13 / 52.06 / 54.89        52.13 / 52.06 / 54.90
=====  ===========================  ===========================

Hand-off
========

``make handoff`` on the ECO's database (``FLOW_WORK=build/eco/flow HANDOFF_DIR=build/eco/handoff``) built every
view and read it back: HANDOFF CHECK PASS, at most 0.3 ps optimistic with the models' own transitions and behind
``BUFx4`` (19.9 ps pessimistic), as on r19. The LEF abstract is byte for byte r19's. The models have the same arcs as
r19's, and their tables differ by at most 4.41 ps at SS and 2.55 ps at FF (``scripts/compare_libs.py``, an output
transition of ``fab_rx1_flit[0]``). The flat SDC files differ only in the reference pins of port delays
(``rx_clk1`` ports in FULL and HALF, every ``scan_clk`` port in SHIFT): the register nearest the tree's mean
arrival is another one once the new wires are extracted. ``make check-handoff-bad`` then rejected its four bad
inputs on the ECO's views as on r19's.

Not run or open
===============

- The closing run: ``make signoff`` of one commit in a clean clone, which makes both releases, has not been made.
- The first sign-off failed ``record`` for want of a row; the recording run wrote it, and the release run then
  passed with ``record`` judged. All three ran on this trial's database, not on a closing run's.
- ``flow/eco_route.tcl`` carries its own copy of the DEF route reader of ``flow/switch_trim.tcl``, because release
  1.3's scripts are stage inputs that stay as they are.
- The four ``LOG_HOLD`` flops are outside the scan chains. At least the 32 stuck-at faults of the 16 nets between
  each flop and its own gates (D, QN, the inverted QN and the multiplexer output) go untested by scan; no ATPG
  ran, so the count comes from the netlist's structure alone.
