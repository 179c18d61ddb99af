=============
Design review
=============

The architecture plan was reviewed before any design work by reviewers who had no part in it. They were given
only the requirements and the plan, worked concrete cases through it, and reported only faults that they could
show with a failing case. The plan was fixed for each one. A second reading of the fixed plan found six more
cases, R11 to R16, from the plan alone, with nothing run. Test names of the form ``+test=NAME`` are testbench
runs of ``oxeye_lsr_tb``. Later changes found by the Murphi models got the same treatment, as R17 and R18.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A single violation port carried one event a cycle. Four links missing one slot, or a missing entry and
       a bad flit on one link in the same cycle, flagged the later events at 10 to 12 cycles against 9, and the
       log needed two writes in a cycle.
     - high
     - ``ckpt_viol_valid[3:0]`` with a four-bit class mask per link, registered together. One log word holds
       both events of a cycle.
     - ``+test=faults`` (four links in one cycle, two classes on one link), figure ``flag_latency_cycles``
   * - R2
     - A peer two slots late at tolerance 0: flit k arrived while entry k+2 was current and k+1 was the last
       missing entry, so it was classed as a tag error, never late.
     - high
     - Late is a tag between the oldest unmatched missing tag and the current expected tag (16-bit modular
       compare).
     - ``+test=slips``
   * - R3
     - The latency from the pins to the compare stage was 5 or 6 edges by rx phase while the mark was fixed,
       and the checker restarted at the mark with old flits in its pipeline. One phase flagged a whole
       interval, and an on-time stream shifted by one cycle gave a tag error at every mark.
     - high
     - One fixed latency of 6 edges, set when a link is armed or re-centred. The mark is delayed by the same 6
       edges, and the entry index runs on across marks, so windows can cross a mark.
     - ``+test=align`` (phases, wander, re-centring), ``+test=slips`` (a shift within tolerance across a mark)
   * - R4
     - Fabric flits sampled one to three edges after a rewind were written into retention while replay read
       the same single-port macro (replay from address 0, write pointer at 40, both in macro 0). Dropping them
       instead lost flits.
     - high
     - A three-entry skid buffer per link. Replay reads up to the last flit written before the rewind, then
       sends the skid entries and writes each into retention as it leaves. Busy falls when the skid is empty.
     - retention model (``make model``), ``+test=rewind`` (fabric flits around the rewind)
   * - R5
     - Retention indexed by slot with an idle slot 2: replay sent a stale payload tagged 0x1002 and the real
       0x1002 payload tagged 0x1003.
     - high
     - Only valid flits are written. Each mark records the write pointer and next sequence number, and replay
       rebuilds the tag as that number plus the address distance modulo 512.
     - retention model, ``+test=rewind`` (an interval with gaps)
   * - R6
     - Half the FULL period is 470.59 ps. The rise and fall delays of the ICG and the OR gate differ by 3.7 to
       7.5 ps at SS, so the root's high pulse was about 465 to 467 ps in every FULL cycle, before any switch.
     - high
     - The switch and test muxes are built from inverting stages in matched pairs with equal loads, with a
       duty-cycle budget of 0.5 ps at SS and FF.
     - gate-level switch simulation with SDF at SS and FF (not written yet)
   * - R7
     - Core insertion delay of 400 to 540 ps against 380 ps, from about 150 ps in an RVT mux and about 270 um
       from mid-north to the south flops of link 0.
     - high
     - LVT or SLVT mux and clock buffers (explicit CTS buffer list), clock wires estimated on M5, budget of
       40 + 90 + 250 ps, trunk along the mid-height band.
     - ``scripts/clock_report.tcl`` on the routed design in each mode (not run yet: no routed design)
   * - R8
     - SHIFT defined neither ``clk_full`` nor ``clk_half``, so the switch's own synchronizer flops were
       unclocked and could not shift, and the falling-edge flops would have been swapped to rising-edge scan
       flops.
     - medium
     - Test muxes on ``clk_full`` and ``clk_half`` ahead of the switch. Falling-edge flops map to ``SDFLx1``.
     - ``signoff --early`` in ``shift`` (CI), scan shift simulation (not written yet)
   * - R9
     - Mid-north lay under the log of link 1 and the context of link 2, 21.6 to 42 um deep, which left no rows
       for the rewind controller, the AHB units and the clock mux beside their 124 pins.
     - medium
     - Context macros on the west in links 0 and 1 and on the east in links 2 and 3, so the two log macros meet
       at mid-north. The shared units sit below them and in the band, and pins cross the logs on M5 and M7.
     - floorplan check in CI, layout picture of run r02
   * - R10
     - Chains stitched within columns: about 550 flops in column 0 and 728 in columns 1 and 2, 32% apart
       against 5%.
     - medium
     - Chains balanced by count (about 640 each). Columns 0 and 3 take the nearest pass-through and mid-north
       flops along the band.
     - floorplan and scan check in CI (chain lengths), scan shift simulation (not written yet)
   * - R11
     - A flit lost or late near a mark was reported with the epoch in which it was seen, so the controller
       rewound to a checkpoint newer than the fault.
     - high
     - A violation reports the epoch of the interval that owns the schedule entry.
     - messages model, ``+test=faults`` (entry 255 lost across a mark)
   * - R12
     - A replay from the previous checkpoint could last past the next mark, and a mark taken during it broke
       recovery.
     - high
     - No mark is issued until replay has ended at both ends of every link. A mark during a replay is refused,
       and checking resumes at the first mark after it.
     - messages and retention models, ``+test=rewind`` (a mark during a replay)
   * - R13
     - Flits still on the wire when the peer took its mark were not replayed, because they belonged to the
       peer's new interval.
     - high
     - A programmable flight time F. The pointers are recorded as they were F cycles before the mark.
     - retention model (F of 0 to 2), ``+test=rewind`` (flight times)
   * - R14
     - An AHB read of the log waited for a cycle without a log write and could hold the bus for ever on a
       dead link, which writes a missing entry in every cycle.
     - medium
     - The read ends with an ERROR response when none of the first 29 core cycles of its wait is free of a log
       write, 32 core cycles after it reached the core.
     - ``+test=slips`` (log read on a dead link)
   * - R15
     - A context indexed by flit number could not describe idle slots.
     - high
     - The context is indexed by slot, with a valid bit per entry.
     - ``+test=faults`` (idle slots)
   * - R16
     - With a non-zero tolerance, one lost flit made every later flit a violation.
     - high
     - Every arrival is compared with every open window, and each entry has a matched bit.
     - ``+test=faults`` (tolerance 1, one lost flit)
   * - R17
     - A missing entry of the previous interval was still in the checker's pipeline when a rewind, caused by
       another link, was sampled. Stopping the checker at once dropped it, so its interval was never repaired
       (messages model, fault DROP_PENDING_AT_REWIND).
     - high
     - A rewind stops checking only after every slot that ended by the edge that sampled it has been
       classified and reported.
     - messages model, ``+test=rewind``
   * - R18
     - A rewind naming the previous epoch was sampled at edge r and a mark at r + 1, before busy rose. The mark
       was accepted and the named epoch became two back (retention model, fault MARK_REFUSED_ONLY_WHEN_BUSY).
     - high
     - A mark sampled at the same edge as a rewind or the edge after it is refused.
     - retention model, ``+test=rewind``
   * - R19
     - The specification said that a fabric flit presented against the busy rule is always dropped. The RTL
       judges the rule per link, so a link whose own replay has ended sends such a flit normally while
       another link still holds ``ckpt_replay_busy`` high.
     - low
     - The specification and the interface now state the per-link rule, which the RTL implements. The flit is
       legal to send, since that link's replay and skid are complete.
     - not yet covered by a bench case; the bench's rewinds keep all links in step
   * - R20
     - The clock switch took ``clk_sel_half`` into one flop and fed that flop to both sides' enable logic, so a
       metastable first stage reached two flops (sign-off crossings check on the first routed netlist, run r05).
     - medium
     - The select passes a two-flop synchronizer on the ``clk_full`` side, and only its second stage feeds both
       sides. A switch takes one ``clk_full`` cycle longer.
     - crossings check; ``+test=switch``, ``+test=half``
   * - R21
     - The AHB slave read the first stage of the ``hresetn`` synchronizer to know the cycle before the release,
       so a metastable first stage reached the slave's state (crossings check, run r05).
     - medium
     - The ``hresetn`` synchronizer has three stages and the lookahead comes from the last two. The other
       synchronizers keep two stages. With three on every reset, minimum-length rx resets from a random start
       gave false violations (``+test=resets``), so the rx reset release and the core's two-stage view of it
       keep their present depths.
     - crossings check; ``+test=ahb``, ``+test=reset_steps``, ``+test=resets``

Log hold
========

The log hold (``LINKn_CTRL.LOG_HOLD`` and the layout revision in ``ID``) was reviewed by reading before it was
built, against the specification and the interface description, release 1.3's final netlist of run r19 and the
planned change to the register file, the event log and the bench. The cases keep the numbers under which they
were found.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R32
     - No run of release 1.3's bench writes bit 1 of ``LINKn_CTRL``, and its reset check reads ``LINKn_CTRL``
       with a mask of 0x1. A ``LOG_HOLD`` that left reset at 1, or a log whose ``word_valid`` ignored the hold,
       would pass every one of those runs.
     - medium
     - The bench reads ``LINKn_CTRL`` after reset with a full mask, and ``+test=log_hold`` covers every value of
       ``ARM`` and ``LOG_HOLD``, set and cleared against an event in every cycle, held reads, a wrap of the
       ring, a rewind, live switches, ``hresetn`` and ``rst_core_n``.
     - ``+test=log_hold`` (cases H1 to H7) in the sign-off's bench, and the sign-off's mutants
   * - R34
     - ``hresetn`` is asserted while a write of 0x3 to ``LINK2_CTRL`` is in the core. The core completes the
       write and its answer is dropped, so ``LOG_HOLD`` is 1 although software saw no OKAY, and link 2's log
       stays still after the reset. The collisions of the log hold gave no outcome for it.
     - low
     - A row of the interface description (Collisions) gives the outcome and tells software to read
       ``LINKn_CTRL`` back after ``hresetn``.
     - not covered by a bench case. ``+test=reset_steps`` cuts only a context write.
