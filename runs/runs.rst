====
Runs
====

One row for each run that decided something. Timing is setup at the slow corner (SS, 0.63 V, 100 C) in mode
``full`` with 5% derates, 3% setup uncertainty and 10% on the macros. At placement the clocks are ideal and wires
are estimated from placement. "Functional" leaves out the scan data inputs, whose shift paths are timed against
the functional clocks in the flow's constraints only so that hold repair covers them (shift timing itself is the
``shift`` mode's). Cells are placed standard cells, without taps, endcaps and macros.

===  ==========  ============  =========  ========  ===========  ==========  =====  ========  ===  =========  ======
Run  Commit      Stage         WNS (ps)   TNS (ps)  Functional   Hold (ps)   Over-  DRC      Std  Core       EB
                                                    WNS (ps)                 flow   count    cells (um)     depth
===  ==========  ============  =========  ========  ===========  ==========  =====  ========  ===  =========  ======
r01  a2d1644+    placement     -112.38    -279.1    not split    not run     --     --        --   309.96 x   4
                                                                                                 154.98
r02  0e924c3     placement     -112.66    -278.2    0.00 (worst  not run     --     --        56,  307.80 x   3
                                                    +137.8)                                      376  153.90
r03  0ba966e     placement     0.00       0.00      0.00 (worst  not run     --     --        56,  307.80 x   3
                                                    +138.8)                                      371  153.90
r04  9223505     global route  +10.4      0.00      +10.4        +5.0 (FF,   0      not run   --   307.80 x   3
                 (after CTS)                                     placement                       153.90
                                                                 RC)
r05  baf3c54     GDS and       -73.0      -73.0     0.00 (worst  -8.4 (FF,   0      2,003     65,  307.80 x   3
     (sign-off   sign-off                           +58.2,       extracted)         router,   451  153.90
     at                                             flow)                           148 deck
     5b7e558)
===  ==========  ============  =========  ========  ===========  ==========  =====  ========  ===  =========  ======

A commit with + is that commit with RTL edits still in the working tree. From r05 the figures are the sign-off
command's, on extracted parasitics: its setup miss is a scan-input path that the kit's scan flop times whatever
``scan_en`` is, and its functional setup slack is the flow's final report.

Records: `r01 <r01_first_placement.rst>`_, `r02 <r02_placement_eb3.rst>`_, `r03 <r03_ci_placement.rst>`_, `r04 <r04_cts_global_route.rst>`_, `r05 <r05_first_full_pass.rst>`_.
