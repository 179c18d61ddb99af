============
Verification
============

The design is verified by a self-checking testbench written from the specification, two Murphi models of the
replay protocol, a four-state reset run, and the sign-off command's own checks (bench on RTL and netlists,
coverage, mutants, equivalence, crossings, timing, layout). Where the sign-off command does not measure a target,
a short script of the project checks it. Each such script is shown failing once on a bad input kept in
``tests/cases/``.

Testbench
=========

``tb/oxeye_lsr_tb.sv`` runs ten tests, one per ``+test=`` value (workload, faults, slips, align, rewind, half,
switch, ahb, resets, reset_steps). It compares every port against the Python reference model's vectors and the
specification's rules, and prints ``CASE`` lines naming the review item that each case covers. The workload run
gives the throughput and latency figures and the activity for power.

Mutants
-------

Each surviving mutant gets a test that kills it. Two survive, and both are equivalent in any zero-delay
simulation of the ports and registers:

``lsr_elastic_buffer``, reset value of ``wr_gray`` 0111 changed to 0110
   The reset value is seen only through the core-side synchronizer. Both codes decode to synchronized address 0,
   so a centring on either gives read address 1. The rx reset reaches the core through a synchronizer of the
   same depth as the pointer's, so the hold is up no later than the edge at which the reset value arrives, and
   the first written value (0101) differs from both codes, so centring happens at the same edge in both designs.
   What remains is that the first step after an rx reset changes two Gray bits instead of one, which only a
   timing simulation could show.

``lsr_sched_checker``, ``~stop`` term of ``rebase`` held at 1
   The extra rebase happens only when ``stop`` rises in the slot-253 cycle of a resumed session that is not yet
   active, and that same edge clears ``session`` and ``active``. Its effects reach the outputs only through
   logic gated by ``active``, which returns only after a new start S, at S + 5. A fresh start reloads the base;
   otherwise ``stop`` is low in the slot-253 cycle and the unchanged rebase loads the same base at S + 4, while
   ``active`` is still 0.

Own checks
==========

=========================  ===============================================  ==============================
Check                      Command                                          Bad input
=========================  ===============================================  ==============================
Floorplan and scan plan    ``make check-floorplan`` (CI)                    ``tests/cases/floorplan/``
SLVT share, 32%            ``make check-slvt`` (CI on the netlist)          ``tests/cases/slvt_share/``
Gray pointer skew          ``make check-gray-skew``, each mode and corner   ``tests/cases/gray_skew/``
Scan shift, 16 chains      ``make scan-shift``                              ``tests/cases/scan_shift/``
Clock switch, SDF          ``make switch-sim``                              ``tests/cases/switch_sim/``
Insertion delay and skew   ``make clock-report``                            the design itself (core, SS)
Four-state reset run       ``make xcheck`` (CI)                             ``--undriven-reset``
Hand-off views             ``make check-handoff``                           ``make check-handoff-bad``
Hold buffers by class      ``scripts/hold_buffer_classes.tcl`` (a report)   ``tests/cases/hold_classes/``
Switch trim, an ECO        ``make -f flow/switch_trim.mk switch-trim``      ``switch-trim-bad`` target
Switch wires after trim    ``make check-switch-wires``                      ``tests/cases/switch_trim/``
Whole-block switch run     ``make switch-sim-block``, SDF at SS and FF      two ``switch-sim-block-*`` targets
Power by mode and corner   ``make mode-power``, TT, SS and FF               ``tests/cases/power/``
Core clocks' pin offset    ``make switch-offset``, -10 and +10 ps           ``switch-offset-beyond`` target
=========================  ===============================================  ==============================

``make signoff`` builds the design from a clean checkout to GDS, runs the sign-off command in every mode and
corner, and then runs every check above on the final database.

Release 1.4
===========

Release 1.4 is verified from a patched copy of the sources (``make eco-src``), so that release 1.3's bench keeps
checking release 1.3. The patched bench runs eleven tests: the ten above, with ``ID`` expected as 0x4F4C_5302,
and ``+test=log_hold``, which covers the specification's section Release 1.4: log hold on every link.

====  ===========================================================================================================
Case  What ``+test=log_hold`` checks
====  ===========================================================================================================
H1    ``ID`` reads 0x4F4C_5302
H2    ``ARM`` and ``LOG_HOLD`` written together and read back in every combination on every link
H3    the hold set and cleared against an event in every cycle, the log cut at one edge inside the write, reads
      of the held log, resumption at ``LOG_COUNT mod 128`` and a wrap of the ring after it
H4    the hold kept across a rewind
H5    the hold kept across a live switch from FULL to HALF, and cleared in HALF
H6    the hold set in HALF and kept across a live switch back to FULL
H7    ``hresetn`` alone keeps ``LOG_HOLD``, and ``rst_core_n`` clears it
====  ===========================================================================================================

The bench places the edge at which a write takes effect only inside the write's span, so a design whose hold
acted one edge later than specified would still pass. The sign-off's equivalence and RTL checks tie the layout to
the patched RTL, where that edge is fixed.

``signoff/oxeye_lsr_eco.toml`` signs off the ECO's database with the same limits, its bench from the patched copy,
and the frozen check against release 1.3's final database. The own checks of the table above run on the ECO's
database with ``make eco-own-checks`` (benches from the patched copy, switch wires against release 1.3's trim
database), and the floorplan check then counts the spare cells that ``flow/eco_map.tcl`` lists as used.

================================  ============================================  =============================
Check of release 1.4              Command                                       Bad input
================================  ============================================  =============================
Patch applies exactly             ``make eco-src`` (CI)                         ``tests/cases/eco/``
Tape-out reference of 1.3         ``make check-tapeout-reference``              ``check-tapeout-reference-bad``
Layers of the two GDS             ``scripts/gds_layers.py compare``             ``check-gds-layers-bad``
Timing of the mapped netlist      ``flow/eco_timing.tcl``, every mode at SS/FF  ``eco-timing-bad`` target
Held wires after routing          ``scripts/check_held_wires.py``               ``tests/cases/eco_route/``
Used spares                       ``make eco-check-floorplan`` (CI on facts)    ``tests/cases/floorplan/``
================================  ============================================  =============================

Timing exceptions within one clock
==================================

The sign-off command lists the exceptions that it cannot prove itself. Each rests on the argument below.

``set_false_path -hold`` to the scan inputs of the clock switch's own flops (FULL and HALF)
   In both modes ``scan_en`` is 0, and it alone drives every SE pin through buffers, so each scan flop of the
   switch captures D and never SI. A hold miss on the SI pin therefore cannot change a flop's state. The hops
   are still bounded to one core period for setup, and the ``shift`` mode times them for setup and hold.

``set_multicycle_path -setup 2`` and ``-hold 1`` from ``scan_en`` to the SE pins of the switch's two falling-edge flops (SHIFT)
   The test protocol changes ``scan_en`` only while ``scan_clk`` is stopped, at least one period before its
   next rising edge (specification, Test). Every edge after a change therefore comes after that rising edge,
   and the first falling edge after a change, where these flops sample, comes 1.5 periods or more after it,
   which is what the setup check with the multiplier of 2 allows from the launching edge. The next change
   comes only once the clock has stopped again, after the last falling edge of the pulses that use the value,
   so the hold check one cycle back holds as well. The scan shift simulation drives ``scan_en`` this way. The
   protocol is a requirement on the chip's test controller, stated in the integration notes (Scan).

