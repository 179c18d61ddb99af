==================
Oxeye-LSR hand-off
==================

Chip integration gets the block as layout, an abstract, two netlists, parasitics at both corners, flat
constraints for each mode and Liberty timing models of FULL and HALF at SS and FF, each as a late model for setup
and an early one for hold. ``make handoff`` builds all of them from the final database of a flow run and then
reads them back (``make check-handoff``). The run is
chosen with ``FLOW_WORK`` (default ``build/flow``), and the views go to ``build/handoff/`` (``HANDOFF_DIR``),
which is never committed.

.. code-block:: sh

   make handoff FLOW_WORK=build/flow_v5
   make check-handoff-bad FLOW_WORK=build/flow_v5

Times are in ps and capacitances in fF, the units of the kit's Liberty. The SDC files carry no ``set_units``.

Views
=====

=========================================  ============================================================
File                                       Contents
=========================================  ============================================================
``gds/oxeye_lsr.gds``                      copy of ``6_final.gds``, with fill; the SRAMs are empty cells
``lef/oxeye_lsr.lef``                      abstract: outline, signal pins on M4 to M7, ``VDD`` and
                                           ``VSS`` on the M9 straps, one obstruction a used layer
``verilog/oxeye_lsr.v``                    netlist for timing and equivalence, without taps, fill and
                                           decaps and without supply pins
``verilog/oxeye_lsr_physical.v``           netlist for LVS and power, with every cell and ``VDD``/``VSS``
``spef/oxeye_lsr_slow.spef``, ``_fast``    extracted parasitics of each corner
``sdc/oxeye_lsr_full.sdc``, ``_half``,     each mode's constraints, flat, as they apply to the final
``_shift``                                 netlist, with propagated clocks
``lib/oxeye_lsr_full_ss.lib``, ``_ff``,    late timing models (setup) of the block in FULL and HALF
``lib/oxeye_lsr_half_ss.lib``, ``_ff``
``lib/*_early.lib``                        early timing models (hold) of the same modes and corners
``lib/*_model.sdc``, ``*_drivers.sdc``,    the constraints under which the models were written, kept
``lib/*_transitions.sdc``                  beside them
=========================================  ============================================================

Layout, abstract and netlists
-----------------------------

The GDS is the flow's own stream-out. The abstract comes from ``write_abstract_lef -bloat_occupied_layers``,
so each layer that the block uses is one obstruction over the whole outline with the pins left open. The block
uses M1 to M9, so nothing can be routed across it. The supply pins are the 47 ``VDD`` and 48 ``VSS`` straps of
the M9 mesh, the grid's pin layer. M8 carries the mesh too but is only an obstruction in the LEF.

``write_verilog -include_pwr_gnd`` writes the physical netlist. The logical one leaves out every master of type
``CORE_SPACER`` or ``CORE_WELLTAP`` (fill, decaps and taps, 117,079 instances in r19).

Parasitics
----------

We extract the final database again at each corner in its own session, with ``extract_parasitics`` and the
platform's rules (``rcx_patterns.rules``), rather than copying a sign-off run's files, so that the hand-off needs
only the flow's database. The rules hold a single process model, so SS and FF get the same wire parasitics.
Via resistance comes from the database, where the flow has written the platform's per-cut values. The session
checks them against the platform before extracting. On r19 the result equals the flow's ``6_final.spef`` apart
from the date line, and the sign-off's ``SS.spef`` and ``FF.spef`` apart from the date line and the hierarchy
divider.

Constraints
-----------

Each mode's SDC in ``constraints/`` is read on the final database, with both corners loaded, their SPEF read
first and ``scan_en`` tied as in sign-off (``OXEYE_SCAN_FREE`` unset). Port budgets then refer to the register
nearest the mean clock arrival at both corners. All clocks are propagated, and ``write_sdc`` writes the result as
one flat file, so the helper procedures and ``at_mean_arrival`` are gone and every reference pin is named.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session of its own with one corner loaded. With a
second corner in the session the FF model would take the SS delays and hide hold misses. The netlist carries the
corner's SPEF, and every clock is propagated, so each arc includes the insertion delay from its clock port and
each clock port has min and max clock tree paths (``clk_full`` 43 to 343 ps at SS, 26 to 230 ps at FF in
r19).

The model constraints (``oxeye_lsr_<mode>_model.sdc``) are the mode's flat SDC with three changes:

* ``clk_core`` is removed. A Liberty arc can refer only to a port, and ``clk_core`` is defined on the switch's
  root pin, so its arcs would be dropped. Its master (``clk_full`` in FULL, ``clk_half`` in HALF) reaches the core
  registers through the switch instead, and the exceptions that named ``clk_core`` name the master.
* Port delays and derates are left out, since ``write_timing_model`` does not use them. The integrator applies
  OCV to the model.
* No input has a driving cell. ``write_timing_model`` adds a driving cell's delay into every arc from its port,
  and the integrator's own driver would add it again. On r05 this counted the SDC's ``BUFx4`` twice on data
  inputs as well as on the clock ports, 4 to 36 ps at SS on the sampled inputs. No later run measured it,
  because the models have been written without drivers since. The drivers are kept in
  ``oxeye_lsr_drivers.sdc``, and each input instead gets the transition that its driver gives it at that corner
  (``oxeye_lsr_<ss|ff>_transitions.sdc``, written by a session of its own, since a driving cell cannot be
  removed from a session again).

Output tables
~~~~~~~~~~~~~

``write_timing_model`` gives each output a table of delay and transition against the load. It makes that table from
the last cell's own table, as if the load sat on the cell's output pin, so the resistance of the wire from the cell
to the port is left out. The port nets are long (``pcs_tx0_flit[135]`` had 2.1 kohm and 9.51 fF in r16), and a load
behind that wire costs the netlist about twice what the cell's table adds. At FF on r16, 4 fF on that port added
8.2 ps in the netlist and 4.4 ps in the model. This example was not timed again on r19, where the same net has 1.3
kohm and 9.13 fF. The same session therefore times every output again, once without a load and once for each point
of its table, with that point's load less the port's own capacitance placed on the port. The SPEF is read again
after each change of the loads, because the timer does not see a port load that changes after the net's parasitics
were reduced. ``scripts/handoff_output_tables.py`` then rewrites each output table from these delays and
transitions. The session records the earliest arrival and transition of each output as well, and the early model's
tables are written from those in the same way. Table points below the port's own capacitance cannot be reached by
any load and continue the line from the port's capacitance to the first timed point, each bound its own line;
where the two lines cross there, the early value is held at the late one, so that a timer reading such a point
stays pessimistic for hold (r25: 4 values in FULL at SS, first ``pt_out[73]`` rising at 1.44 fF, where the first
timed point lay 0.08 fF above the port's capacitance). The rewrite fails if the model
and the netlist differ by more than 0.05 ps at the port's own capacitance with no load, which would mean that they
were not timed under the same constraints and corner, or if an earliest arrival lies after the latest.

On r19 the rewritten tables give a later output than ``write_timing_model`` did at every output, both at the
SDC's 4 fF and at 20 fF. At 4 fF the change is 1.6 ps in the median and at most 9.9 ps at SS (2.0 ps and
11.7 ps at FF), and at 20 fF it is up to 48.8 ps at SS and 57.9 ps at FF. These four largest changes are all
on ``scan_out[15]``. The largest change over the whole table, at its largest load, is 965.2 ps at SS and
1,023.5 ps at FF (``fab_rx0_flit[54]``, falling). The models as ``write_timing_model`` wrote them and the output
timing are kept in ``build/handoff/model/``, which is not handed off.

Early and late models
~~~~~~~~~~~~~~~~~~~~~

``write_timing_model`` gives each output one clock-to-output delay, the latest, and each input one lumped
capacitance. With that alone, a hold check at the top level would see every output at its latest (up to 44.7 ps
late at SS on ``pcs_tx3_flit[119]`` and 23.7 ps at FF on ``scan_out[4]`` in r19) and every driver of an input
slower than in the netlist. Each mode and corner therefore has two models of the same cell, with the same pins
and arcs:

======================================  ============  ================================  ============================
Model                                   Analysis      Clock-to-output tables            Input pin capacitance
======================================  ============  ================================  ============================
``oxeye_lsr_<mode>_<ss|ff>.lib``        late, setup   latest arrival at each load       whole port net
``oxeye_lsr_<mode>_<ss|ff>_early.lib``  early, hold   earliest arrival at each load     near capacitance of the
                                                                                        net's pi model
======================================  ============  ================================  ============================

The setup and hold constraints of the inputs and the clock tree paths are the same in both. OpenSTA reads the pair
for one corner as shown below, with ``-corner`` in a session of several corners, and then takes the latest
arrivals and the setup arcs from the late model and the earliest arrivals and the hold arcs from the early one.

.. code-block:: tcl

   read_liberty -max lib/oxeye_lsr_full_ss.lib
   read_liberty -min lib/oxeye_lsr_full_ss_early.lib

The two must be read as a pair. The capture clock of a hold check is timed late, so the early model read alone
for a hold run would make that clock early too, which is not safe.

A Liberty pin carries one lumped capacitance, while in the netlist the wire's resistance shields part of the port
net from the driver. For ``pt_in[342]`` at SS the net's pi model is 0.97 fF, 687 ohm and 8.25 fF, and the pin
carries the whole 9.22 fF. On the late model's pin a driver at the top level sees the whole net, more than it
effectively drives in the netlist, and on the early model's pin only the near capacitance, which is less. Its
delay is therefore overestimated for setup and underestimated for hold, and both errors are pessimistic. The same
holds for the clock ports. The pi models are those of the timer's own delay calculation, taken in the transitions
session with the SPEF and the drivers loaded (``model/oxeye_lsr_<ss|ff>_ports.txt``, not handed off). The nine
inputs without a load keep a capacitance of 0. How large the pessimism can be is derived under Read-back check.

Clock tree paths
~~~~~~~~~~~~~~~~

Each clock port has a min and a max clock tree path, which a clock tree builder at the top level can take as the
block's insertion delay. ``write_timing_model`` gave the idle core clock the core tree's latency, because data
paths of that clock pass its stopped gate and reach the core's clock pins. The model session therefore times the
paths again at every register and SRAM clock pin from the clock paths alone, and both models take these values.
On r19 that changes only the idle clock's latest rising path, which now ends at the switch registers that the clock
still drives:

=====  ============  ======  ===========================  ==============
Mode   Idle clock    Corner  ``write_timing_model`` (ps)  Models (ps)
=====  ============  ======  ===========================  ==============
FULL   ``clk_half``  SS      338.11                       47.24
FULL   ``clk_half``  FF      227.75                       27.95
HALF   ``clk_full``  SS      342.65                       49.71
HALF   ``clk_full``  FF      230.36                       29.25
=====  ============  ======  ===========================  ==============

Every other clock tree path agrees with ``write_timing_model`` within 0.05 ps.

SHIFT has no model. Arcs through the SRAMs rest on their typical-only views at both corners and are estimates.

Read-back check
===============

``make check-handoff`` runs every part again on each call and fails if any part fails or cannot run.

Layout views
------------

``scripts/handoff_check_views.py`` reads the LEF, the GDS (KLayout, labels on the metal label layers of the
platform's layer map), both netlists and both SPEF files. It fails on a LEF statement it does not know.

=====================================================  =====================================
Check                                                  r25
=====================================================  =====================================
LEF macro and GDS top cell have the same name          ``oxeye_lsr``
LEF outline equals the top cell's box within 1 nm      309.96 x 156.06 um
LEF pins and GDS labels have the same names            3,534 and 3,534
Each label lies on a shape of its LEF pin, same layer  all
``VDD`` (POWER) and ``VSS`` (GROUND) are LEF pins       47 and 48 M9 shapes
Netlist ports equal the LEF signal pins, same dir.     3,532
Physical netlist ports equal all LEF pins              3,534
SPEF ports equal the netlist ports, design name        3,532 at each corner
Physical cells only in the physical netlist            118,490 and 0
=====================================================  =====================================

Constraint read-back
--------------------

Each mode's flat SDC is read on the logical netlist in a session of its own. A warning from the timer while it
reads (an object not found, for example) fails the check.

Models against the netlist
--------------------------

The models are compared with the flat netlist in the same timer (OpenSTA in OpenROAD), one mode and corner at a
time. One session reads the logical netlist with its SPEF and the model constraints. The other reads the
block's LEF and the pair of models (``read_liberty -max`` and ``-min``) under a wrapper with the same ports, and
the commands of the model constraints that refer only to ports and clocks. The internal ones (``set_sense``, case
analysis, exceptions) are already in the models.

The samples are 16 inputs and 16 outputs a mode, taken from the ports that the flat SDC times against one clock
without an exception or a constant. The ports of each clock are sorted by name and picked at even spacing, with
the count shared over the clocks, so the same ports are chosen on every run of the same design. Each sample gets a
zero port delay on its clock. Both sessions then report the worst setup and hold slack of its paths on that clock
twice: first with the model's input transitions, then with the SDC's ``BUFx4`` drivers added. The model's slack
minus the netlist's is compared with the tolerance, where a positive difference means that the model is
optimistic. At least 10 inputs and 10 outputs must have a setup and a hold path, and a path on one side only
fails.

==========================  ==========  ===========
Context                     Optimistic  Pessimistic
==========================  ==========  ===========
transitions (as written)    3 ps        3 ps
drivers (``BUFx4``)         3 ps        30 ps
==========================  ==========  ===========

Under the transitions with which the models were written, the check arcs are the timer's own figures, written to
0.01 fs, and the output tables hold the netlist's earliest and latest arrival at their own points. Only the linear
interpolation between two table points remains, at the check's load of the port's own capacitance plus 4 fF.
Bounded from each table's second differences as h²·\|f''\|/8, it is at most 2.81 ps over all 1,752 outputs of the
eight models of r19 (``pcs_tx0_flit[97]`` falling in the early FF models, between the points at 11.52 and
23.04 fF) and at most 1.56 ps at every other output. The largest values all come from second differences that take
in a table point below the port's own capacitance, on the line continued from the port's capacitance. We allow
3 ps either way. That was set at about twice r16's bound of 1.63 ps, and it is still well below the faults that the
check must find: a changed arc of 10 ps, the model of the other corner (setup arcs 18 to 20 ps apart in the median
on r16, clock-to-output arcs at least 112 ps apart on r19), or the latest clock-to-output in the early model (up to
44.7 ps).

Behind a driver the only new error is the driver's delay across the shielded part of the port net, and the pair of
models makes it pessimistic (see Early and late models), so the optimistic limit stays at 3 ps. The pessimistic
error of an input is at most the driver's delay per fF times the far capacitance of the pi model, once for the data
port and once for its clock port. ``BUFx4`` adds at most 2.07 ps a fF at SS (0.93 ps at FF), between 2.88 and
5.76 fF, the steepest part of its table. The 30 ps allowed comes from r16's samples, whose largest sum of far
capacitances was 14.0 fF (29.1 ps at SS). On r19 the largest sum is 15.3 fF (``fab_tx3_flit[114]`` with 11.15 fF
on ``clk_full`` with 4.15 fF), which gives 31.7 ps at SS, above the tolerance, while the largest pessimism measured
is 19.9 ps. The tolerance was not changed in release 1.3, so a correct model of a later database can fail the check
on the pessimistic side. That would be a false failure and never a false pass, because the optimistic limit of 3 ps
still applies. An output has only its clock port's share, at most 8.21 fF (``rx_clk3``) or 17.0 ps.

Largest difference, optimistic and pessimistic, model slack minus netlist slack in ps, run r25 (``make handoff``
and ``make check-handoff-bad`` on the final database of r25, the closing run of release 1.5; r19's largest
pessimism was 19.9 ps on input setup, 12.0 ps on input hold and 9.9 ps on output hold at SS):

=====  ======  ===========  ============  ============  ============  ============
Model  Corner  Context      Input setup   Input hold    Output setup  Output hold
=====  ======  ===========  ============  ============  ============  ============
FULL   SS      transitions  +0.0 / 0.0    +0.0 / 0.0    +0.4 / 0.0    +0.0 / -0.3
FULL   SS      drivers      +0.0 / -19.1  +0.0 / -13.9  +0.4 / 0.0    +0.0 / -7.2
FULL   FF      transitions  +0.0 / 0.0    +0.0 / 0.0    +0.2 / 0.0    +0.0 / -0.1
FULL   FF      drivers      +0.0 / -10.3  +0.0 / -4.7   +0.2 / 0.0    +0.0 / -3.4
HALF   SS      transitions  +0.0 / 0.0    +0.0 / 0.0    +0.4 / 0.0    +0.0 / -0.3
HALF   SS      drivers      +0.0 / -19.1  +0.0 / -13.9  +0.4 / 0.0    +0.0 / -7.0
HALF   FF      transitions  +0.0 / 0.0    +0.0 / 0.0    +0.2 / 0.0    +0.0 / -0.1
HALF   FF      drivers      +0.0 / -10.3  +0.0 / -4.7   +0.2 / 0.0    +0.0 / -3.3
=====  ======  ===========  ============  ============  ============  ============

The check passes on r25 in every context, and the full table is in ``build/handoff/check/timing.txt``. The largest
pessimism is on ``pcs_rx0_flit[24]`` (input setup), ``pt_in[342]`` (input hold) and ``fab_rx0_flit[77]``
(output hold) (r19: ``pcs_rx0_flit[120]``, ``fab_tx3_flit[114]`` and ``ahb_hrdata[6]``). With one model of the latest timing for both analyses, as handed off up to release 1.2, the same
check on r16 gave output hold +39.1 ps at SS and +20.9 ps at FF with the models' own transitions, +40.0 ps and
+21.6 ps behind the drivers, and input hold up to +6.8 ps behind the drivers. Output hold was then not judged.

The output tables were rewritten after r10, where the check first failed. The same comparison on r10, with
the figures for the output tables of ``write_timing_model`` in brackets, was not made again, because the check
now reads only the rewritten models:

==========  ======  ===========  ===========  ==============  ==============  ===========
Model       Corner  Input setup  Input hold   Output setup    Output hold     Context
==========  ======  ===========  ===========  ==============  ==============  ===========
FULL        SS      0.0          0.0          +0.3 (+3.4)     +37.2 (+36.1)   transitions
FULL        SS      -8.2         +8.4         +0.4 (+3.4)     +38.4 (+37.3)   drivers
FULL        FF      0.0          0.0          +0.1 (+4.2)     +20.8 (+19.3)   transitions
FULL        FF      -5.7         +5.8         +0.3 (+4.1)     +21.4 (+19.8)   drivers
HALF        SS      0.0          0.0          +0.3 (+3.4)     +37.9 (+36.8)   transitions
HALF        SS      -8.2         +8.4         +0.4 (+3.3)     +39.1 (+38.0)   drivers
HALF        FF      0.0          0.0          +0.1 (+4.2)     +21.3 (+19.8)   transitions
HALF        FF      -5.7         +5.8         +0.3 (+4.1)     +22.0 (+20.4)   drivers
==========  ======  ===========  ===========  ==============  ==============  ===========

With the tables of ``write_timing_model`` the check had failed on r10 on ten output setup comparisons in the
transitions context, 3.1 to 4.2 ps over the netlist (``pcs_tx0_flit[135]`` at SS and FF, ``fab_rx2_flit[0]``,
``pt_out[193]`` and ``pt_out[406]`` at FF, in both models), which is the wire resistance described under
Output tables. With no load on the ports, the condition under which the models are written, the model's
clock-to-output delay and the netlist's agreed within 0.001 ps at all 1,752 outputs of the four models, so
neither the corner nor the input transitions were the cause. Output hold grows by up to 1.6 ps, because the
model's one clock-to-output delay now includes the wire as well.

Bad inputs
----------

``make check-handoff-bad`` passes only when four edited copies are rejected, each for the edit that was made
(``tests/cases/handoff/``):

* a LEF in which ``ckpt_mark`` is renamed ``ckpt_mark_b``, which the views check must report;
* the FULL model at SS with both setup constraints of the first sampled input 10 ps larger, which the timing
  comparison must report as over its tolerance;
* the FULL model at SS as ``write_timing_model`` wrote it with the output timing of FF, which the rewrite of
  the output tables must refuse;
* an early FULL model at SS that is a copy of the late one, as the models were before they came in pairs, which
  the timing comparison must report as optimistic on output hold.

On r19 the views check reports the renamed pin six times, because the GDS labels, the netlist and the physical
netlist each have a ``ckpt_mark`` that the LEF lacks and lack its ``ckpt_mark_b``. The edited arc
(``fab_tx1_flit[31]``) shows -10.0 ps in the transitions context, over its tolerance, and -23.2 ps behind the
drivers, within the 30 ps allowed there, so only the first context rejects it. The rewrite stops at the first
output (``ahb_hreadyout``, 290.7 ps in the SS model against 166.1 ps timed at FF). The copy of the late model puts
all 16 sampled outputs over the tolerance on hold in both contexts (+15.5 to +35.6 ps with the models'
transitions, up to +36.7 ps behind the drivers) and 7 inputs on hold behind the drivers (up to +9.2 ps).

What is not covered
===================

* The output tables come from the same timer and netlist as the check, so the output comparison tests the
  clock arcs and the interpolation between table points, not the delay calculation. Their points below the
  port's own capacitance are extrapolated.
* The output tables count the model's output pin capacitance (the port net's) into the load, as OpenSTA does. A
  timer that leaves an output pin's capacitance out reads them at too small a load.
* At large loads the port wire gives transitions far over the kit's 320 ps limit (3.7 ns at 737 fF on
  ``fab_rx0_flit[54]`` at FF in r19), and the model says so. The port budgets assume 4 fF on every output
  (Oxeye-LSR chip integration, Port budgets), and no larger load has been agreed.
* A changed arc of 10 ps is within the tolerance of the drivers context (see Bad inputs).
* Behind a driver at the top level the models are pessimistic, by up to 19.9 ps on input setup, 12.0 ps on input
  hold and 9.9 ps on output hold at SS on the sampled ports (drivers context, r19). Ports with longer nets were
  not sampled, and the bound of the tolerance derivation is larger there: ``pt_in[383]`` has 24.8 fF behind
  2.04 kohm, which with ``clk_full`` gives up to 60 ps on its setup and hold at SS.
* On r19's samples the bound of the tolerance derivation (31.7 ps) exceeds the 30 ps allowed behind the drivers,
  so the drivers context can reject a correct model on the pessimistic side (see Models against the netlist).
* On r19 the interpolation bound of one output table (2.81 ps) comes close to the 3 ps allowed in the transitions
  context.
* A timer that reads one library per corner cannot use the early models safely (see Early and late models).
* In some tables of the early models the earliest path's transition is larger than the latest path's, as the
  timer gives them (by 1.8 ps at 92.16 fF on ``pcs_tx0_flit[81]`` at SS in r19, for example).
* The check arcs are scalars. They hold for the transition each input had when the model was written, not for
  another driver's.
* The read-back propagates its clocks through the models' arcs and does not use the clock tree paths. They are
  compared only with the values of ``write_timing_model`` (see Clock tree paths).
* The check samples 32 of 3,532 ports a mode and corner. Ports under an exception (resets, ``clk_sel_half``,
  ``scan_out``) and the constant ``scan_en`` and ``test_mode`` are not sampled.
* The port budgets of the flat SDC refer to registers chosen with both corners loaded. The sign-off reads one
  corner a session and so picks other registers near the same mean arrival. All six reference pins differed on
  r05, the only run on which they were compared, because the hand-off does not compare them. The difference this
  makes to the budgets was not measured.
* The SPEF of both corners comes from one process model, since the platform gives only one.
* The GDS is read for its outline and labels only. DRC, LVS and antennas of the layout are the sign-off's, and the
  LEF obstructions are not compared with the GDS geometry.
* The SHIFT constraints are only read back. There is no SHIFT model.

``make handoff`` runs two OpenROAD sessions of two threads at a time and took 13 minutes on r16 before the early
models (16 to 19 minutes on r10, 18 on r12). With the early models, and with one thread a session
(``HANDOFF_OPENROAD="openroad -exit -no_splash -threads 1"``), it took 15 minutes on r16, of which each model
session took about 4.5 minutes and the read-back of each netlist 1.5 minutes. ``make check-handoff-bad`` then took
14 seconds. The sessions do not log their memory. Sampled from the process list every 10 seconds in that run, the
sessions peaked at 2.2 GB (constraints), 1.4 GB (models), 1.1 GB (read-back), 0.8 GB (transitions) and 0.4 GB
(parasitics). Neither the times nor the memory were measured again on r19.

Releases
========

Release 1.5's views are built from r25's final database (``make handoff``: HANDOFF CHECK PASS for the views, the
constraints of ``full``, ``half`` and ``shift`` and the models of FULL and HALF at SS and FF; ``make
check-handoff-bad`` rejects its four bad inputs). The layout views table and the read-back table above give
r25's figures; every other figure in this document that names r19 or an earlier run was not measured again on
r25. Release 1.3's views came from r19.
