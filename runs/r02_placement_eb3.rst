==========================================
r02: placement at EB_DEPTH 3, all checks
==========================================

The committed RTL at ``EB_DEPTH`` = 3, from a clean build folder through ``make flow-ci`` (synthesis, floorplan,
scan swap, macro and pin placement, power grid, global placement with scan stitching, resizing, detailed
placement and the flow's checks) with 4 threads. It took 13 min 40 s. The figures below come from
``scripts/place_timing.tcl`` on ``3_place.odb``.

.. image:: images/r02_place.png
   :width: 100%

Links 0 to 3 are coloured green, yellow, cyan and magenta, shared logic grey.

Figures
=======

=====================================  ==================================
Synthesized cells (Yosys)              53,438
Placed instances                       61,924: 56,376 standard cells, 16 macros, 5,532 taps and endcaps
Flops                                  15,978 (swapped to scan flops after floorplan)
Core                                   307.80 x 153.90 um at 51.90% starting utilization
Design area after placement            25,099 um2, 53% utilization
Setup, all paths                       WNS -112.66 ps, TNS -278.2 ps
Setup, functional paths                WNS 0.00 ps, worst endpoint +137.8 ps
Flow checks                            0 failures (constraints matching nothing, unconstrained endpoints,
                                       macros, supplies)
=====================================  ==================================

The worst functional path is the pass-through's input leg, well inside its 424 ps budget::

   Startpoint: pt_in[256] (input port clocked by clk_core)
   Endpoint: u_passthrough/west_stage[256]$_DFF_P_
                         517.6  517.6 ^ input external delay
        1    8.9   45.1   23.2  540.9 ^ pt_in[256] (in)
        1   20.4   22.7   43.8  584.7 ^ wire6392/Y (BUFx16f_ASAP7_75t_R)
        1   23.8   98.9   93.6  678.3 ^ place10550/Y (BUFx3_ASAP7_75t_L)
                170.2   47.0  725.3 ^ u_passthrough/west_stage[256]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                        -28.2  912.9   clock uncertainty
                        -49.8  863.1   library setup time
                               137.8   slack (MET)

Diagnosis
=========

The functional design meets 941.176 ps at placement with scan flops, clock gates, 5% derates and uncertainty in,
so the placement target of the specification (within about 5% of the period) is met. The remaining misses are the
same three scan-shift endpoints as in r01, timed against functional clocks because the flow leaves ``scan_en``
free. They are not functional paths, and the ``shift`` mode times them against ``scan_clk``.

The floorplan holds: each link's logic stays in its column channel between its macros, the shared units gather
at mid-north below the logs of links 1 and 2, and the mid-height band is free for the trunk. The picture also
shows what is still wrong. The pass-through stages (grey, 1,026 flops) spread over the band and the lower
channels rather than gathering near W/3 and 2W/3, and link 0's logic leans east towards link 1's channel.

The placed count, 56,376 standard cells, is 23% above the planned 46,000 (the limit is 92,000). ``EB_DEPTH`` is
already at its lowest accepted setting, and no function was cut to reach the count.

Not run
=======

Clock tree, routing and every sign-off check after placement. Hold was not judged.

What follows
============

Regions for the two pass-through stages in the band, then the clock tree (core tree below the switch, SRAM clock
pins hung on the register tree after it, M5 clock wires, LVT/SLVT buffers) and routing.
