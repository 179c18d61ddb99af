=====================================
r22: the closing run of release 1.5
=====================================

Run r22 lays out release 1.5, release 1.3's RTL with the log hold and the four repairs, as one ``make signoff``
in a clean clone of main with an empty build folder, at the Makefile's 12 threads. It was started at commit
8c0860a and ran to detailed routing, where the end of a working session stopped it. The same build folder was
then taken on: its checkout was brought to 86a020f, whose changes after 8c0860a touch only the bench, the
documents and a make target of the own checks, and ``make signoff`` went on from the global route database
(``5_1_grt.odb``), so every stage up to global route is 8c0860a's. Before the post-route ECO started, the
checkout was brought to 0e941eb, which adds the clock switch's source legs to the ECO's test-leg balance
(0c50cc9), the bench case for the last mutant without a test (8ebe174) and the ECO's repaired database as a make
target of its own (0e941eb). None of these changes a stage before the ECO, and a clean build of 0e941eb runs the
same commands in every stage.

Flow
====

==========================  ==========  ========================================================================
Stage                       Time        Result
==========================  ==========  ========================================================================
Synthesis to placement      29 min      55,190 cells synthesized (r21: 55,624); 52.44% starting utilization in
                                        the frozen 307.80 x 153.90 um core
Clock tree and shift hold   28 min      902 hold buffers after the tree, 2,710 in ``shift`` (r19: 843 and
                                        2,807); 44 delay cells on the test legs
Global route                18 min      overflow 0; setup +13.2 ps at SS in ``full`` (the flow's figure,
                                        global-route parasitics; r21: +30.8 ps)
Detailed routing            3 h 53 min  0 markers (27,039, 3,655, 2,291, 117, 19, 0 by pass; r19: 1 h 36 min)
Post-route ECO repairs      14 min      ``shift``: 303 new cells, 1 clock leaf buffer moved, 32 test-leg delay
                                        cells added and 2 removed; ``full`` and ``half``: nothing to repair
Post-route ECO routing      --          started at 02:03 on 68,997 nets; not finished (see below)
==========================  ==========  ========================================================================

Detailed routing took 2.4 times as long as r19's at the same thread count, while the three cores that it left
free ran bench builds and a CI run for part of the time. In the flow's extraction of the
routed database, before the ECO, ``full`` had +36.3 ps of setup at SS and +3.6 ps of hold at FF, ``half``
+48.1 ps and +3.6 ps, and ``shift`` -21.4 ps of hold at SS and -50.7 ps at FF (hold TNS -7,246.8 ps). The
shift session's test-leg balance alone took the shift hold TNS to -693.7 ps, since most of it was the switch's
early flops launching into the trees, and its repair to +10.9 ps at SS and +5.0 ps at FF.

Clock skew in ``shift``
=======================

On r22's clock tree database (``4_cts.odb``, placement estimate) ``make clock-report`` gives, at SS::

    scan_clk     16368     127.4     558.3     581.1   453.7         -        80  u_link0/u_log/ram_wdata[33]$_DFFE_PP_/CLK
    scan_clk   earliest sink scan_lockup_30/CLK
    CLOCK REPORT OVER scan_clk skew 453.7 ps against 80 ps

and 285.2 ps at FF (70.8 to 355.9 ps). The tree stage's test-leg balance had brought the mean arrivals of the
core, rx and ``hclk`` trees to 554.0 to 574.9 ps at SS, and every register and SRAM clock pin of those trees lies
at 530 to 581 ps. The 12 sinks ahead of them, at 127 to 133 ps, are the clock switch's nine own flops
(``select_sample``, ``select_full``, the three bits of ``select_age``, ``full_sync``, ``full_enable``,
``half_sync`` and ``half_enable``) and the three scan lockups that follow them in their chains. They take
``scan_clk`` through the switch's source test muxes ``u_full_mux`` and ``u_half_mux``, whose scan legs no step
balanced.

Those two legs are idle in ``full`` and ``half``, as the other test legs are, so the route ECO's shift session
now balances them with the rest (0c50cc9, ``flow/tree_balance.tcl``). A leg first takes HB4 delay cells while it
is more than one of them short of the latest tree's mean, then BUFx2 cells, each placed 0.6 um beyond the last.
Tried on r22's global route database with placement estimates and the ECO's arguments, the balance gave the
full leg 10 cells (7 HB4) and the half leg 8 HB4 cells, and after legalisation of the new cells the skew at SS
was 57.2 ps (545.0 to 602.2 ps, the latest sink now ``half_sync``), against 452.7 ps before. With 29 BUFx2 cells
dropped on one spot the half leg had come out 76 ps late after legalisation (skew 107.5 ps), since the balance
reads new nets without wire and legalisation scatters a chain over about 5 um.

The balance on the extraction of the routed design, in the ECO's shift session::

    Shift: u_hclk_mux loses u_hclk_mux/u_hclk_mux_test_delay2111255, mean arrival 576.8 -> 560.1 ps
    Shift: u_hclk_mux loses u_hclk_mux/u_hclk_mux_test_delay2011254, mean arrival 560.1 -> 544.3 ps
    Shift: latest mean sink arrival 550.0 ps
    Shift: u_rx_clock_mux0 596 sinks, mean arrival 468.6 -> 548.5 ps with 3 delay cells (1 coarse)
    Shift: u_rx_clock_mux1 596 sinks, mean arrival 496.7 -> 556.4 ps with 4 delay cells (0 coarse)
    Shift: u_rx_clock_mux2 596 sinks, mean arrival 522.3 -> 552.8 ps with 2 delay cells (0 coarse)
    Shift: u_rx_clock_mux3 596 sinks, mean arrival 496.7 -> 542.5 ps with 3 delay cells (0 coarse)
    Shift: u_clock_switch/u_full_mux 9 sinks, mean arrival 134.7 -> 557.0 ps with 11 delay cells (7 coarse)
    Shift: u_clock_switch/u_half_mux 3 sinks, mean arrival 128.4 -> 554.0 ps with 9 delay cells (8 coarse)

``make clock-report``'s script on the ECO's repaired database (``build/flow/route_eco/repaired.odb``, before its
routing, so with placement estimates) gives 111.6 ps at SS (528.7 to 640.3 ps, latest ``u_link0/u_eb/mem[0][4]``)
and 44.9 ps at FF. The switch's flops are no longer the early sinks. The estimate puts the long ``scan_clk``
wires to the rx muxes at about 1.5 times their extracted capacitance, which is why the balance itself reads the
extraction, so the figure of the final database will differ and is the one that counts.

.. image:: images/r22_detailed_route.png

*r22 after detailed routing (``5_route.odb``), cells only: links 0 to 3 from west to east in green, yellow, cyan
and magenta, shared logic in grey, spare islands in red.*

Not run yet
===========

The ECO's routing of the whole design was still running when this record was written, and the end of the
working session stops it. The repair sessions' result is kept as ``build/flow/route_eco/repaired.odb``, from
which make restarts the routing (0e941eb). Not run yet on release 1.5: the ECO's routing and reports, the slew
swap, the switch trim, the final database, the sign-off, the own checks on a routed database, mode power and the
hand-off views. The shift skew of the final database, with extracted parasitics, is still to be measured.
