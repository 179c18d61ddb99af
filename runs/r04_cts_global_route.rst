=====================================================
r04: first clock trees and global route
=====================================================

The placed database of a run at commit 9223505 (RTL at ``EB_DEPTH`` = 3, before the checker kept classifying up
to a rewind), taken through clock tree synthesis, timing repair after the tree and global route with 6 threads, in
``full``, with the clock-tree and routing hooks committed with this record. It was the first time the design met a clock tree, so its job was to find what the tree and the repair
need. Detailed routing was started from it and had not finished when this record was written.

.. image:: images/r04_grt.png
   :width: 100%

The tool's lines
================

The first attempt stopped in hold repair::

   [INFO RSZ-0032] Inserted 12936 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   worst hold endpoint u_clock_switch/u_status_sync/stage1[0]$_DFF_P_/D   -436 ps

After the fixes below, global route had no overflow::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              808488        200047           24.74%             0 /  0 /  0
   M3             1150470        346562           30.12%             0 /  0 /  0
   M4              878984        223992           25.48%             0 /  0 /  0
   M5             1034305        187090           18.09%             0 /  0 /  0
   M6              837006        265515           31.72%             0 /  0 /  0
   M7              837003         40301            4.81%             0 /  0 /  0
   Total          5546256       1263507           22.78%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 835414 um

Diagnosis and fixes
===================

The switch's enable flops run on the source clocks and reach the core only through ``u_status_sync``. Timed as a
synchronous path, a source edge was set against the whole core tree's insertion, so hold repair chased 436 ps.
That path is a two-flop synchronizer of a quasi-static status, and it is now bounded like the other asynchronous
crossings (one core period, no hold check), with its reason in the constraints. The clock pairs that meet only in
scan chains were bounded the same way.

The SRAM clock pins are disconnected before the tree and joined after it, each through its own SLVT BUFx12 beside
the pin fed two levels above the nearest register leaf. Hung directly on a tree net, a 25 fF SRAM clock pin gave a
188 ps buffer stage with a 328 ps slew and a -101 ps hold miss. Clock buffers are SLVT BUFx4, x8 and x12, the hold
margin is 5 ps, and the HB delay cells are freed for hold repair only.

Figures
=======

=====================================  ===================  ===================  ==================
Step                                   Setup WNS (SS)       Hold (FF)            Hold buffers
=====================================  ===================  ===================  ==================
CTS, SRAM clocks on tree nets          -1.8 ps (TNS -3)     -101 ps              5,427
CTS, one buffer a SRAM (this run)      +15.4 ps             +1.6 ps              5,844
Global route, repaired                 +10.4 ps             +5.0 ps              +1,087
=====================================  ===================  ===================  ==================

The hold figures after the tree use placement parasitics. The run has 71,412 instances, 3,700 of them clock cells.

Insertion delay and skew after the tree (``scripts/clock_report.tcl``, one corner a session, placement
parasitics):

==============  ====================  ====================  ========================
Domain          FULL, SS              FULL, FF              Limit
==============  ====================  ====================  ========================
core            551 to 650 ps, 99     326 to 406 ps, 80     380 ps, skew 80 ps
rx0 to rx3      258 to 319 ps, 28     156 to 195 ps, 16     350 ps, skew 80 ps
hclk            210 to 228 ps, 18     124 to 133 ps, 10     skew 80 ps
==============  ====================  ====================  ========================

HALF gives the same within 20 ps. The rx and hclk trees meet their limits. The core tree misses both: about 303 ps
from the ports to the root at SS against the 130 ps budget, because placement put the clock switch in the band at
y of about 80 um instead of beside the clock ports at mid-north, with x1 NAND stages slewing at about 100 ps; two
tree buffers inside the switch add about 60 ps; and the 115 clock gates sit on a tree of their own, which delays
the register tree by about 57 ps to match.

Not run or still open
=====================

Detailed routing, fill, GDS and the whole sign-off. About 2,300 of the hold fixes are on scan inputs, because chains
stitched by placement join flops on different branches of the tree. ``test_mode`` and ``scan_en`` have 1.4 to
1.8 ns slews, since nothing buffered them at placement, which the slew check will fail.

What follows
============

Place the clock switch beside the clock ports and keep tree buffers out of it, restitch the chains by clock leaf
after the tree, buffer ``test_mode`` and ``scan_en``, and balance the gated branches against the register tree.
