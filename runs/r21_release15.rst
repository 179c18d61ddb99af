=================================
r21: release 1.5's first layout
=================================

Release 1.5 is release 1.3's RTL with the log hold and four repairs (the specification and the interface
description describe it), laid out in one new run, since the repairs add registers to every link and cannot be
made on release 1.3's spare cells. r21 and r22 are each one ``make signoff`` in a clean clone of main with an empty build
folder, at the Makefile's 12 threads.

r21 (commit 89d6888, then 272b684 for the scripts of the own checks) was stopped in detailed routing. While it
ran, the bench's new resumption cases found that the first word written to an elastic buffer entry after an rx
reset could be dropped (``+test=resume_repairs``, cases S2 and S4, 495 errors: with the mark at the earliest edge
after the reset, the interval's first flit was lost and every later one came a slot late). The fix (e6e7dd4)
changes the RTL, so the layout was started again as r22 (commit 8c0860a, record ``r22_closing.rst``).

r21 up to detailed routing
==========================

=====================================  ===========================================================================
Stage                                  r21
=====================================  ===========================================================================
Synthesis                              55,624 cells (r19: 53,421); the checker's head registers and the log hold
Floorplan                              the frozen 307.80 x 153.90 um core at 52.54% starting utilization (8,213.4 um2
                                       of cells, 1,186.4 um2 of scan growth for 16,274 flops, 15,489.4 um2 of macros)
Clock tree and shift hold              1,075 hold buffers after the tree (r19: 843), 1,855 in ``shift`` (r19: 2,807)
Global route                           overflow 0; setup +30.8 ps at SS in ``full`` (the flow's figure, global-route
                                       parasitics)
Detailed routing                       25,824 violations after iteration 0 and 3,357 after iteration 1 (r19: 27,403
                                       and 3,493); stopped in iteration 2
=====================================  ===========================================================================

The floorplan step sized a core of 308.88 um for the grown netlist, whose die (48,709 um2) is over the frozen
48,373 um2, so ``flow/floorplan_size.tcl`` now keeps the widest core whose die fits (85b1a09), and the floorplan
check accepts a starting utilization up to 53.0% (ac3564c).

.. image:: images/r21_global_route.png

*r21 after global route: links 0 to 3 from west to east in green, yellow, cyan and magenta, shared logic in grey.*

Clock skew in ``shift``
=======================

``make clock-report`` now measures the ``scan_clk`` domain of ``shift``, in which every register is clocked
through the test muxes. On r21's clock tree before the test-leg balance (``4_1_cts.odb``, placement estimate) it
reports::

    scan_clk     16368     169.5     367.4     449.5   280.0         -        80  u_link0/u_eb/mem[1][96]$_DFFE_PP_/CLK
    scan_clk   earliest sink scan_lockup_34/CLK
    CLOCK REPORT OVER scan_clk skew 280.0 ps against 80 ps

at SS, and 174.6 ps at FF (91.9 to 266.4 ps). That database is the tree stage's first one: the test-leg balance
of the shift session (``4_cts.odb``) then brings the core, rx and ``hclk`` trees to the same mean arrival, 442 to
454 ps by its own log, and the report there gives 167.1, 447.7 and 484.1 ps, a skew of 316.9 ps at SS. The
earliest sinks are the clock switch's own flops and the three scan lockups behind them, which ``scan_clk``
reaches through the switch's source test muxes, and which no step balanced. The miss is listed in
``signoff/pending``. Before the report lifted the test enable's constant from the clock gates' SE pins, 7,213 of
the 16,352 register clock pins behind the 204 gates had no rising arrival in OpenSTA and the report stopped.

Not run
=======

No stage after detailed routing ran in r21: no post-route ECO, final database, sign-off, own checks on a
routed database, mode power or hand-off views.
