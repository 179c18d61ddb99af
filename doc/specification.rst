===================================
Oxeye-LSR link schedule and replay
===================================

Oxeye-LSR sits between the PCS of four scheduled chip-to-chip links and the compute fabric. The compiler fixes
the cycle of every flit on every link, so a flit that arrives early, late, out of order or not at all means that
the two chips no longer agree. We check every received flit against the schedule and report violations to the
chip's checkpoint controller. We also keep every transmitted payload until two checkpoints have passed, so that
when the controller asks for a rewind we can send the last one or two intervals of traffic again.

The block is one flat level, ``oxeye_lsr``, at 1.0625 GHz (941.176 ps) in FULL mode. Each of the four links
carries one 144-bit flit (128-bit payload, 16-bit tag) per core cycle in each direction.

Overview
========

Each link has its own column of logic with four SRAM macros.

.. code-block:: text

   pcs_rxN --> capture --> elastic buffer --> pipeline --> checker --> fab_rxN
               (rx_clkN)   (rx write,          |             |
                            core read)         |             +--> event log (128x64) --> AHB
                                               |             +--> rewind controller --> ckpt_viol_*
                                               +-- context SRAM (256x64) <-- AHB

   fab_txN --> input register --+--> output register --> pcs_txN
                                 +--> retention (2 x 256x128) --> replay --+

The shared units are the rewind controller (``lsr_rewind_ctrl``), the pass-through stream (``lsr_passthrough``),
the AHB-Lite front end and register file, the glitch-free core clock switch and the reset synchronizers.

Sizes
-----

=============================  ============================  ==========================================
Item                           Value                         Source
=============================  ============================  ==========================================
Flit                           144 bits (payload 128,        link format
                               tag 16 in bits 143:128)
Checkpoint interval            256 slots = 256 core cycles   checkpoint controller
Schedule context               256 entries x 64 bits         one entry per slot of an interval
Largest tolerance              3 slots                       2-bit field
Event log                      128 words x 64 bits           ring
Retention                      512 payloads x 128 bits       two 256x128 macros, address bit 8 selects
Skid buffer                    3 flits                       fabric reacts two edges after busy
Flight time                    0 to 63 core cycles           per-link register
Elastic buffer depth           ``EB_DEPTH`` = 3              3 to 6 accepted
Pass-through                   513 bits, 2 stages            ``clk_core``
=============================  ============================  ==========================================

Tags are link sequence numbers modulo 2^16. Consecutive valid flits on one link carry consecutive tags. All tag
arithmetic below is modulo 2^16, and "a lies in [b, c)" means ``(a - b) mod 2^16 < (c - b) mod 2^16``.

Clocks and modes
================

================  =========================  ==============  ==============  ==========
Clock             Source                     FULL            HALF            SHIFT
================  =========================  ==============  ==============  ==========
``clk_full``      PLL                        941.176 ps      mux input only  --
``clk_half``      same PLL, edge-aligned     mux input only  1882.352 ps     --
``clk_core``      switch output (root pin)   from clk_full   from clk_half   --
``rx_clk0..3``    link PHYs, mesochronous    941.176 ps      1882.352 ps     --
``hclk``          fabric, asynchronous       2500 ps         2500 ps         --
``scan_clk``      tester                     --              --              10 ns
================  =========================  ==============  ==============  ==========

The schedule counts core cycles, so in HALF mode every statement below holds with the HALF period. The rx clocks
run at the core rate with an unknown but slowly varying phase. Crossings from rx and hclk into the core are timed
as asynchronous and bounded to one core period.

Core clock switch
-----------------

The core root is ``clk_full`` or ``clk_half``, chosen by ``clk_sel_half`` (1 selects HALF), which is asynchronous
and may change at any time. The switch is the usual glitch-free pair: each source has an ICG whose enable comes
through two flops on that source (the second on the falling edge), and each enable is released only after the other
source's enable has been seen low. The select itself is first taken through a two-flop synchronizer on the
``clk_full`` side, whose first stage feeds only its second, and both sides decide on one register behind it
(``select_full``), because two edge-aligned sources could otherwise sample a changing select differently and
enable both gates for a cycle. ``select_full`` takes a change of ``clk_sel_half`` at the third rising edge of
``clk_full`` after it, or later when its own previous change is less than 8 ``clk_full`` cycles old, since it
holds every new value for 8 cycles. That is longer than the root can pause in a switch. A pulse of
``clk_sel_half`` that ``select_full`` takes therefore gives a switch and, 8 ``clk_full`` cycles later, a switch
back. A third ICG, always enabled, sits between the two inverting combine stages, so that
every cell on the FULL path has an identical partner in the opposite phase and the ICG's own rise and fall
difference (2 to 6 ps at SS) cancels. The two gated clocks are combined in inverting stages built in matched pairs,
so rise and fall delays cancel. The root therefore never carries a high or low pulse shorter than half a FULL
period (470.59 ps, budgeted at 470 ps at the root pin). During a switch the root stops low for at most two cycles
of the old source plus two of the new one.

The switch reports its source in ``STATUS.CLOCK_HALF`` and a switch in progress in ``STATUS.SWITCHING``. The pin
``clk_sel_half`` itself, ``select_full`` and the two gate enables pass a two-flop synchronizer on the core clock.
The register behind it takes CLOCK_HALF from the HALF gate's enable. It sets SWITCHING while the synchronized pin
differs from the synchronized ``select_full``, for every change of ``select_full``, and while the enables do not
yet match ``select_full``. The pin thus raises SWITCHING early, and ``select_full`` keeps it up until the switch
has ended, so every select change that the switch acts on is seen as a switch. The same register suspends
checking on every link, as described under Suspension and resumption.

A live switch follows this procedure, so that no flit is lost and no false violation is raised:

1. The chip stops every link's traffic into the block at least ``EB_DEPTH`` slots (three) before it changes
   ``clk_sel_half``, so that the elastic buffers are empty of valid flits when the switch begins.
2. ``clk_sel_half`` changes. The root pauses low for up to two cycles of each source, the PHYs retrain to the new
   rate, and the block suspends checking on every link.
3. When the switch reports the new source, the buffers re-centre.
4. Traffic resumes at the first valid slot of an interval that starts after the re-centring, with the tag that
   follows the last one sent. Checking resumes with that interval, and its first flit aligns the path.

The transmit path and the pass-through carry on through the switch in step with the root. Counted in root edges
that reach the core registers after ``clk_sel_half`` changes, the status synchronizer takes the pin at the first,
SWITCHING rises at the third, and the links' registers act on it at the fourth. This count does not depend on
``select_full``, which reaches the status synchronizer at least one edge after the pin. The first two of these
edges always come from the old source, and from FULL to HALF the third does as well. SWITCHING stays high at
least until ``select_full`` has followed the pin and both enables match it. It falls, and ``STATUS.CLOCK_HALF``
changes, at the third root edge from the new source.

A pulse of ``clk_sel_half`` that ends before ``select_full`` has taken it is ignored by the switch. If a root edge
samples the pulse, it still raises SWITCHING for a few edges, and the links suspend checking and re-centre their
buffers without a switch, so the flits in the buffers and those that arrive before the re-centring are dropped.
Because the root lags the ``clk_full`` pin by 200 to 370 ps in the layout, even a pulse shorter than a ``clk_full``
cycle can be missed by the switch and sampled by the root. The pin enters the status without the core reset, so a
core reset released while ``clk_sel_half`` is 1 raises SWITCHING at the first core edge after the release, while
the root still runs on ``clk_full``. The links then hold until the switch to ``clk_half`` has ended.

Flits that are still in an elastic buffer when the links act on the switch are dropped, and so is every flit
written into a buffer before it has re-centred (see Elastic buffer and alignment). The checker then expects a tag
that the peer has already sent, so traffic that goes on past the select change raises false early and missing
violations after the switch, unless it goes on long enough to reach the re-centred buffers, where the rebase on
the newest tag hides the dropped flits. A break of step 1 is therefore not always flagged.

Flits sent in the three slots before the select change may be dropped as well when the PHY changes rate around the
change, because a PHY that slows can write such a flit after the core side has read its entry, and one that speeds
up can overwrite it before it is read. The core side reads a late-written entry again one buffer lap (three cycles)
later, and the flit reaches ``fab_rxN`` three cycles late if that read comes by the third root edge after the
select change. Otherwise the links have acted and the flit is dropped. Since a word is at least one core period old
when it is read, that is always the outcome when the PHY slows no earlier than one core cycle before the select
change.

Test muxes put ``scan_clk`` on the switch's own flops and on the root, on every rx root and on ``hclk`` when
``test_mode`` is 1. In test mode the reset synchronizers are bypassed from the reset ports.

Receive path and checking
=========================

Slots and intervals
-------------------

The checkpoint controller pulses ``ckpt_mark`` for one cycle at the start of every interval. Let edge m be the
core edge at which the block samples ``ckpt_mark`` high. Slot k (0 to 255) of the interval that this mark starts
is the core cycle that ends at edge m + 1 + k. The next mark is due at edge m + 256. A flit belongs to slot k at
the pins when ``pcs_rxN_valid`` is sampled high at the first rising edge of ``rx_clkN`` after core edge m + k,
up to and including edge m + 1 + k. In other words the PHY's edge follows the core edge by a phase between
zero (exclusive) and one period (inclusive). Fabric flits into the block (``fab_txN``) belong to slot k when
they are sampled at core edge m + 1 + k.

Every interval has an epoch number. ``EPOCH`` counts up by one (modulo 256) at every accepted mark and takes the
new number at edge m + 1, so it holds the epoch of the current interval from slot 1 on and in slot 0 still reads
the previous one. It is 0 after reset and can be written while every link is disarmed and no replay runs. A write
numbers only the intervals of later marks. The retention pairs already recorded keep their numbers, so a rewind to
the written value before the next accepted mark is not held, and that mark numbers its interval one more than the
written value. A write that takes effect at the edge at which an accepted mark steps ``EPOCH`` wins over the step,
and that mark's interval and its retention pair take the written value.

A mark that arrives while ``ckpt_replay_busy`` is high, or that is sampled at the same edge as a rewind or at
the edge after it (before busy can rise), is not accepted. It does not advance the epoch, does not
record retention pointers and does not resume checking, and it sets ``ERRORS.MARK_IN_REPLAY``. Marks are also
expected exactly 256 cycles apart once a link is checking. A mark at any other time is still accepted for epochs
and retention, but a checking link keeps its own slot count and sets ``LINKn_ERRORS.MARK_MISPLACED``. It numbers
each of its own intervals with ``EPOCH`` as it stands six core edges after the edge at which the interval's mark
was due, and its events carry that number. A missing mark therefore leaves the number unchanged, and a misplaced
mark sampled up to five edges after the due edge renumbers that whole own interval.

The schedule context
--------------------

The context SRAM of a link describes one interval, one entry per slot. Entry j describes slot j.

==========  ===========  ===================================================================
Bits        Field        Meaning
==========  ===========  ===================================================================
15:0        OFFSET       expected tag, as an offset from the interval's base tag
17:16       TOL          tolerance t in slots (0 to 3)
30:18       --           stored, not used
31          VALID        a flit is due in this slot
63:32       --           stored, not used
==========  ===========  ===================================================================

The due cycle of an entry is its own slot, so an idle slot is simply an entry with VALID clear, and the index
stays in step with the interval whatever the schedule's gaps are. The interval's base tag B is the tag of its
first valid slot, whose OFFSET is therefore 0. The next interval's base is B + ``FLITS``, where ``FLITS`` is the
per-link register that holds the number of valid entries. The compiler must write windows in order: for valid
entries i < j, both i - t_i < j - t_j and i + t_i < j + t_j. At most one window then closes in a slot, and the
open windows form a queue of at most seven entries.

The window of valid entry j with tolerance t is slots j - t to j + t, counted across interval boundaries, so
entry 255 with tolerance 1 stays open into slot 0 of the next interval and entry 0 with tolerance 2 opens in slot
254 of the previous one. Each entry keeps the epoch and base tag of its own interval.

Classification
--------------

For each valid flit with tag g that belongs to slot s at the pins, in this order:

1. **On time.** g equals the expected tag of an entry whose window contains s and which has not been matched yet.
   That entry is marked matched (the oldest, if two qualify). Nothing is reported.
2. **Early.** g lies at or beyond the next tag that the schedule has not opened yet, that is
   ``(g - H) mod 2^16`` is between 1 and 2^15 - 1, where H is the expected tag of the newest entry whose window has
   opened by slot s (the base tag less one before any window has opened).
3. **Late.** A missing entry is outstanding and g lies in [M, L), where M is the expected tag of the oldest entry
   reported missing since checking last started, and L is the expected tag of the oldest entry whose window is
   open in slot s (or H + 1 when none is open).
4. **Tag error.** Anything else, for example a repeated tag or a tag far outside the schedule.

A valid entry whose window closes (after slot j + t) without a match is **missing**. The first missing entry
sets M, and M stays until checking starts again. A late arrival does not clear it.

These rules give one event for one fault. With flits due in every slot at tolerance 1 and flit 10 lost, flit 11
arrives in slot 11 while entry 10 is still open, matches entry 11 and is on time. Entry 10 closes after slot 11
and is the only missing flit. A peer that slips two slots at tolerance 0 gives missing entries and then late
arrivals, never tag errors.

One link can report an arrival event and a missing entry in the same cycle. Its class mask then has two bits set.

Reporting
---------

All four links report through one registered group of outputs, updated together in the same cycle:

- ``ckpt_viol_valid[n]`` is high for one cycle when link n has any event in that cycle.
- ``ckpt_viol_class[4n+3:4n]`` holds link n's class mask: bit 0 early, bit 1 late, bit 2 missing, bit 3 tag error.
- ``ckpt_viol_epoch`` is the oldest epoch among the events of that cycle on all links.

The epoch of an event is the epoch of the interval that owns the schedule entry concerned, not the interval in
which it was seen. For a missing entry this is the entry's own interval. For a late arrival it is the interval
of the oldest outstanding missing entry. For an early arrival or a tag error it is the interval of slot s.
Rewinding to that epoch is always enough, because every flit before its mark was checked and found in order. When
the reported epoch is not the current one the controller must rewind to the older checkpoint, which is why
retention keeps two intervals. A link with two events in one cycle reports the older of their epochs: that of the
late arrival (the epoch of M) when it comes with a missing entry, and that of the missing entry when it comes with
an early arrival or a tag error. The EPOCH field of the link's log word holds the same value.

The oldest of several epochs is found by distance back from ``EPOCH`` as it stands in the cycle before the edge
that loads ``ckpt_viol_*``, taken modulo 4. For a load at edge m + 1 that is still the previous interval's epoch
(see Slots and intervals). Every epoch of a missing, early or tag-error event is the current one or one of the two
before it. A late event carries the epoch of M, which is older only if the controller let a missing flit pass
without a rewind for three intervals, and its age is then read modulo 4. While ``ckpt_viol_valid`` is zero,
``ckpt_viol_class`` and ``ckpt_viol_epoch`` are zero.

Latency
-------

A violation is flagged within 9 core cycles. For an arrival, the cycles are counted from edge m + 1 + s (the
core edge at which slot s ends) to the edge that sets ``ckpt_viol_valid``. For a missing entry they are counted
from the edge that ends slot j + t. The planned path is 6 edges to the compare stage, one to classify and one into
the output register, so 8.

Elastic buffer and alignment
----------------------------

The elastic buffer of link n is written on ``rx_clkN`` in every rx cycle, valid or not, and read on the core clock
in every cycle, so that the core sees the link's cycle timing unchanged. Its storage is on ``rx_clkN`` and its read
multiplexer on the core side. Each entry carries a write toggle that flips at every write, and the core side keeps,
for every entry, the toggle of the word that it last took from it. A word is forwarded only if it is valid and the
rx side has written its entry since the core side last read it, so no flit is forwarded twice whatever ``rx_clkN``
does, whether it slows, stops or restarts. The rx side's Gray write pointer reaches the core through a two-flop
synchronizer. Whenever the buffer is centred (after ``rst_core_n``, after the link's rx reset, after a clock
switch, and when the link is armed) the read pointer is started at the synchronized write pointer itself, so it
trails the rx side's pointer by the two synchronizer stages. A word is then at least one core period old when it is
read, and three entries are enough.

The first centring after ``rst_core_n`` or after a hold of the link (``STATUS.SWITCHING`` high or the rx side in
reset) also sets the core side's toggle of every entry to that of the word the entry holds at that edge. Every word
written before the centring then counts as taken, and only words written after it are forwarded, even where the
read side runs faster than the write side (the core on ``clk_full`` against a PHY at the HALF rate after a core
reset). Any other centring, as at arming, keeps the toggles, so a flit already forwarded is not taken again.

Where the rx phase lies close to the core edge, centring can leave the path one cycle shorter or longer than
planned. The first valid flit after centring corrects this. Its slot is fixed by the schedule (the first valid
entry of the interval in which checking starts), and the peer must send it exactly in that entry's slot, whatever
the entry's tolerance, because a flit one slot off is taken as a path one cycle longer or shorter and moves the
tap. If it reaches the compare stage one slot early or one slot late, a tap in a short tag delay line ahead of the
checker is moved by one stage, and the flit is taken as on time. No flit is lost or repeated, and the fabric's
latency does not change. A first flit two or more slots away is not corrected. It is classified by the normal
rules, and ``LINKn_ERRORS.ALIGN`` is set. After arming, traffic may already run, so the flit that aligns is the one
that carries ``START_TAG``, and the flits before it are ignored for alignment. After a clock switch or an rx reset
the links retrain, and the peer sends nothing from the start of the switch or reset until the first valid slot of
the interval in which checking resumes. The first valid flit after centring then aligns the path. If no aligning
flit arrives within three slots after the first valid slot, ALIGN is set and the path keeps its nominal tap.

With the path aligned, a flit reaches the compare stage 6 edges after the edge that ends its slot and its event is
in the output register 8 edges after it. Received flits go to the fabric on ``fab_rxN_valid`` and ``fab_rxN_flit``
whatever the checker decides, including while the link is disarmed or suspended, 3 edges after the edge that ends
their slot (4 when the rx edge coincides with the core edge). While SWITCHING is high or the link's rx side is in
reset, and until the buffer has re-centred, nothing is forwarded. Up to three flits that were in the buffer when
the hold began are dropped, and so is every flit written before the re-centring. A peer that keeps sending through
an rx reset or a clock switch therefore loses what it sends until the buffer has re-centred.

Arming
------

A link is configured while disarmed: software writes the context, ``START_TAG`` (the tag of the first flit of the
first checked interval), ``FLITS`` and ``FLIGHT``, then sets ``LINKn_CTRL.ARM``. Checking starts with the interval
of the next accepted mark. The link needs about six cycles after ARM to centre its buffer and fetch the first
context entries, and a mark that comes earlier is not taken. The first checked interval is checked from its slot 0.
Centring restarts the buffer's read pointer, so when it happens with traffic running up to two flits on ``fab_rxN``
may be dropped, and none is repeated. Windows that open before slot 0 count as open from slot 0, and flits before
it are not checked. Clearing ARM stops checking at once. Open windows are then dropped without a report, and no
further events are raised or logged.

A rewind between ``ARM`` and the first mark that starts the link leaves the arming as it stands. The next mark
that starts the link does so with ``START_TAG``, and its flit aligns the path. Once a mark has started the link,
a rewind is followed by a resumption (see Suspension and resumption).

Suspension and resumption
-------------------------

Checking stops on every armed link, with open windows dropped and nothing reported, when:

- a rewind is sampled (the flits that follow are the peer's replay),
- ``STATUS.SWITCHING`` rises at a change of ``clk_sel_half`` (see Core clock switch), or
- the link's own rx reset is asserted.

A rewind suspends checking only after every slot that ended by the edge that sampled it has been classified,
so an arrival or a window close before the rewind is still reported and logged. Otherwise a missing flit of the
previous interval, still in the pipeline when another link's violation caused the rewind, would never be
repaired. A clock switch, an rx reset or a disarm acts in the cycle in which the link sees it, so the flits whose
slots ended in the six edges before it, still in the pipeline, are not checked, and neither are windows that close
then. An event already in the classify register is still reported and logged.

It starts again at the first accepted mark after the cause has ended: after the rewind, once ``ckpt_replay_busy``
has fallen; after a clock switch, once SWITCHING has fallen and the buffers have re-centred; after an rx reset,
once the rx side is out of reset and the buffer has re-centred. The interval of that mark is then checked from its
slot 0. Its base tag is one more than the tag of the last valid flit that reached the compare stage before slot 0,
and M is cleared. After a clock switch or an rx reset the first flit also aligns the buffer, as after arming. After
a rewind sampled at edge r, with ``ckpt_replay_busy`` falling at edge r + 5, the first accepted mark can come as
early as edge r + 6, and it too starts checking of its interval from slot 0.

The re-centring takes some cycles. Counting core edges from the first one after ``rst_rxN_n`` rises as edge 1, a
mark sampled at edge 4 or later resumes checking after an rx reset, or at edge 5 or later when the link's first
``rx_clkN`` rising edge after the release comes after edge 1. After a clock switch, a mark sampled at the second
core edge after the root's first edge on the new source, or later, resumes checking (the root's edges show on
``pt_out`` while ``pt_in`` changes in every cycle). An earlier mark is accepted for epochs and retention, and sets no error,
but the interval it starts is not checked, and checking resumes at the next accepted mark.

The event log
-------------

Each cycle in which a link has an event, one word is written into its log macro at the next ring position.

==========  ============  =========================================================
Bits        Field         Meaning
==========  ============  =========================================================
15:0        ARRIVAL_TAG   tag of the arrival that was early, late or a tag error, else 0
31:16       MISSING_TAG   expected tag of the missing entry, else 0
35:32       CLASS         the class mask, as on ``ckpt_viol_class``
43:36       EPOCH         the epoch reported for this link
63:44       STAMP         low 20 bits of the core cycle counter when the event was flagged
==========  ============  =========================================================

The stamp is the cycle counter in the cycle in which ``ckpt_viol_valid`` is high. ``LINKn_LOG_COUNT`` steps at the
edge that ends this cycle, and the macro takes the word one edge after that. ``LINKn_LOG_COUNT`` counts the words
written (modulo 2^16), so the newest word is at ring position ``(LOG_COUNT - 1) mod 128``. The log overwrites its
oldest word when full.

Log hold
~~~~~~~~

Software can stop a link's log while it reads it. Each link has a hold bit, ``LINKn_CTRL.LOG_HOLD`` (bit 1,
beside ``ARM``). It is cleared by ``rst_core_n``, like ``ARM``, and it can be written whether the link is armed or
not. Only a write of ``LINKn_CTRL`` or ``rst_core_n`` changes it, and rewinds, clock switches and rx resets leave
it as written. The register and the outcome where requests meet are in the interface description (Oxeye-LSR
interface, sections Link registers and Collisions).

While link n's ``LOG_HOLD`` is 1, its events are reported on ``ckpt_viol_valid``, ``ckpt_viol_class`` and
``ckpt_viol_epoch`` as usual, and a rewind that the controller asks for runs as usual. No word is written into the
link's log, however, and its ``LOG_COUNT`` does not step, so software reads a ring that does not move under it.
The held events are not logged later. They appear on the checkpoint outputs only. The hold of one link has no
effect on the logs of the other links.

When ``LOG_HOLD`` is cleared, logging goes on at ring position ``LOG_COUNT mod 128``, which follows the newest
word. The ring therefore has no gap, and the held events are simply missing from it. For example, if link 2's
``LOG_COUNT`` is 300 when its hold is set, its newest word is at position 43. Five events during the hold are
reported and leave ``LOG_COUNT`` at 300. The first event after the clear is written at position 44 and takes
``LOG_COUNT`` to 301.

To read a still log, software sets ``LOG_HOLD`` with ``ARM`` kept as it is, reads ``LOG_COUNT`` and the words it
needs, and clears ``LOG_HOLD`` again.

Which edge decides the hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We apply the hold where the log word is formed, in a register that is loaded at the same edge as the output
register of ``ckpt_viol_*``. The value of ``LOG_HOLD`` at the core edge that raises ``ckpt_viol_valid[n]`` for an
event decides whether that event is logged. Let edge w be the edge at which a write changes link n's ``LOG_HOLD``.
An event whose flag rises at edge w or earlier follows the old value, and an event whose flag rises at edge w + 1
or later follows the new one.

An event that was flagged at or before edge w while the log was running is already on its way to the macro. Its
word is still written, although ``LOG_HOLD`` is 1 by then. For an event flagged at edge w itself, the write is
issued at edge w + 1, where ``LOG_COUNT`` steps for it, and the macro takes the word at edge w + 2. Clearing the
hold works the same way. Events flagged up to edge w are not logged, and those flagged from edge w + 1 on are.

Edge w is the edge at which the register file executes the write. It lies after the start of the AHB transfer and
before its OKAY response. The response goes back to ``hclk`` through the bridge's synchronizers, which takes at
least two ``hclk`` periods (5 ns) after edge w + 1. The last logged word reaches the macro one core period after
edge w + 1, at most 1.88 ns later in HALF. Once the OKAY response of a write that sets ``LOG_HOLD`` has arrived,
the ring and ``LOG_COUNT`` no longer move, and once the response of a write that clears it has arrived, every later
event is logged. Events flagged during the transfer may fall on either side, but the cut lies at the one edge w, so
the log holds a run of the flagged events without a gap.

Reading the log while held
~~~~~~~~~~~~~~~~~~~~~~~~~~

A read of the log window returns the word as it stands in the macro, and while the link is held no word
changes. ``LOG_COUNT`` reads the same value until the hold is cleared. A log read waits for a core cycle without
a log write on its link. A held event writes no word, so its cycle is free for the read, and a read is not
delayed by held events. A read of a held log takes as many core cycles as a read of a quiet link, and it cannot
reach the 32-cycle limit that ends a waiting read with an error response.

Transmit path, retention and replay
===================================

Normal transmission
-------------------

A fabric flit sampled on ``fab_txN`` at edge e leaves on ``pcs_txN`` from the output register loaded at edge e + 2.
The flit is passed unchanged, tag included. Every valid flit is also written into retention at the write pointer W,
which then advances by one modulo 512. The link keeps S, the tag of the next valid flit, which is one more than the
tag of the last one written (0 after reset). A mark that comes before the fabric's first flit after ``rst_core_n``
therefore records S = 0, from which a replay rebuilds the tags, so the first valid flit on ``fab_txN`` after
``rst_core_n`` must carry tag 0.

Checkpoint pointers and flight time
-----------------------------------

At every accepted mark, each link records the pair (W, S) for the new interval and keeps the pair of the interval
before. The flight time ``FLIGHT`` (F cycles) is the time a flit takes from this block's transmit register to
the peer's pins. The peer's interval starts when its own mark is sampled, so the flits that were still on the wire
at that moment belong to the peer's new interval. We therefore record W and S as they were F cycles before the
mark: W - n and S - n, where n is the number of valid flits written in the F cycles before the mark. A flit sampled at edge e is
written into retention at edge e + 2, together with its output-register load, and the interval boundary is taken
at the output register: flits loaded at edge m + 3 - F or later belong to the new interval. With F = 0 the
recorded pointer is therefore that of the first flit sampled at edge m + 1 or later.

An epoch is held while every flit from its recorded pointer onward is still in the ring, that is while fewer than
509 flits (512 less the skid) have been written since the pointer was recorded. With F cycles of flight, a
rewind to the older of the two epochs must therefore arrive within 253 - F cycles of the newer mark when flits
are sent in every cycle.

Rewind and replay
-----------------

The controller asks for a rewind by raising ``ckpt_rewind_valid`` for one cycle with ``ckpt_rewind_epoch``. Let
edge r sample it. Every link then:

1. Stops normal transmission. Flits sampled at edge r - 1 or earlier still leave normally.
2. Finds the recorded pair (P, T) of the named epoch. If the link does not hold that epoch it sets
   ``LINKn_ERRORS.REWIND_NOT_HELD`` and sends no replay.
3. Sends the retained flits from address P up to the last flit sampled before edge r, one per cycle, with tag
   T + ((address - P) mod 512). The first replayed flit is in the output register at edge r + 7 at the latest
   (r + 5 planned).
4. Then sends the skid buffer's flits, each written into retention (advancing W and S) as it leaves.

A link that does not hold the named epoch still sends its skid flits, from edge r + 5. When no link has anything to
send, ``ckpt_replay_busy`` falls at edge r + 5. Skid flits follow the last replayed flit without a gap.

``ckpt_replay_busy`` rises at edge r + 1 and falls at the edge that loads the last link's last replayed or skid
flit into the output register. ``pcs_txN_valid`` is low between the last normal flit and the first replayed one,
and on links that have no replay to send.

The fabric sees ``ckpt_replay_busy`` two edges late. Its rule is: a flit may be presented at edge e only if
``ckpt_replay_busy`` was low after edge e - 2. So the flits sampled at edges r, r + 1 and r + 2 may still arrive,
and they go into the three-entry skid buffer, never into the macro while replay reads it. A flit presented against
the rule is dropped and sets ``LINKn_ERRORS.SKID`` while that link's own replay and skid are still running. Each
link judges the rule from its own replay, so once a link has sent its last replayed and skid flit it sends a
fabric flit normally, even while ``ckpt_replay_busy`` is still high for another link.

A rewind sampled at edge r while a replay runs starts the replay again from the newly named epoch. As at a first
rewind, the output register loaded at edge r + 1 still takes the next flit of the running replay or skid. Reads
already in flight are dropped, the output is idle at edges r + 2 to r + 4, and the new replay starts at edge r + 5.
It runs up to the current write pointer, which includes any skid flits already sent, since they were retained as
they left. Skid flits not yet sent stay in the skid and still go last. A mark must not come while
``ckpt_replay_busy`` is high, and across the link it must not come until the replay has ended at both ends of every
link and the far end's last replayed or skid flit has arrived, that is at least F + 1 core cycles after
``ckpt_replay_busy`` has fallen at the far end, with F the link's flight time. An earlier mark lets the tail of the
far end's replay be checked in the resumed interval, where it raises false violations. A mark that breaks this rule
on our side is refused (see Slots and intervals), so ``ERRORS.MARK_IN_REPLAY`` means that the two ends of a link
are out of step. The controller must also:

- name in a rewind during a replay the same epoch or an older one, since the violations of two epochs can reach it
  newest first;
- count a fall of ``ckpt_replay_busy`` as the end of a replay only after it has seen busy high after edge r + 1 of
  that rewind, since busy is a level;
- deliver marks and rewinds to both ends of a link within 5 + F cycles of each other, or the far end checks
  replayed flits.

While the replay runs the receive side is suspended on every link, so the peer's replayed flits are not checked.
Checking resumes at the first accepted mark after the replay, with the base tag taken from the last flit received.

Pass-through
============

``pt_in[512:0]`` enters a register at the west edge (stage 1, near x = W/3 in the mid-height band), then a second
register (stage 2, near x = 2W/3), and ``pt_out`` is driven from stage 2. The data sampled at edge e appears on
``pt_out`` after edge e + 1. Neither stage is reset.

Register interface
==================

The AHB-Lite port on ``hclk`` reaches the core-side register file through a four-phase request and
acknowledge handshake. The core shows two levels to the hclk side, engaged and acknowledge, and the hclk side
raises a new request only when both are low. A toggle handshake could not be reset from one side alone, since
after ``hresetn`` the core side would see a false new request. The address and data are held stable while they
cross, and so is the core's answer, which a core reset does not clear. Every access that reaches the core holds
``ahb_hreadyout`` low for a few hclk cycles. The register map, the SRAM windows, and the outcome of every
collision are in the interface description (Oxeye-LSR interface, sections Register map and Collisions).

``ID`` reads 0x4F4C_5303. Its bits 7:0 hold the layout revision (3).

Resets
======

Each reset port is asserted asynchronously into its own synchronizer and released on that domain's clock after
two edges, or three for ``hresetn``. The third stage lets the AHB slave know the cycle before the release without
reading the first stage, which may be metastable. All other flops use synchronous resets. No port accepts a transfer while the logic behind it is in
reset: the fabric and PCS inputs are ignored, ``pcs_txN_valid``, ``fab_rxN_valid``, ``ckpt_viol_valid`` and
``ckpt_replay_busy`` are low, and an AHB access either waits or ends with an error response.

=============  ==================================================================  ==========
Reset          What it alone does                                                  Minimum
=============  ==================================================================  ==========
rst_core_n     Clears every core-side register: links disarmed, configuration to   40 ns
               defaults, epoch 0, retention pointers, skid, replay, log counts,
               the core side of the AHB bridge apart from its held answer.
               The clock switch returns to
               clk_full, so the core clock runs during reset. The switch's own
               flops have no reset, so during the first core reset after
               power-up clk_half must also run, for at least one of its cycles
               that begins after the tenth rising edge of clk_full. After that
               clk_half may stop while clk_sel_half stays 0. Macro contents are
               kept but no epoch is held. An AHB access to the core ends with an
               error response while the core is in reset.
rst_rxN_n      Clears link N's capture and buffer write side. The core side        40 ns
               suspends checking on link N and re-centres the buffer when the rx
               side is out of reset. Other links are not affected. It is applied
               while the link retrains, with its traffic stopped at least three
               slots before, as for a clock switch.
hresetn        Clears the AHB slave and the hclk side of the bridge. An access in  40 ns
               flight to the core completes there, and its answer is dropped.
               Transfers around the release end as the interface description
               gives (Oxeye-LSR interface, Collisions).
=============  ==================================================================  ==========

The minimum of 40 ns covers the longest chain that a reset must clear: the synchronizer of the slowest clock it
meets (hclk, 2.5 ns) for three edges, the handshake's partner synchronizer in the other domain for three more,
and sixteen HALF core cycles for the core pipelines (30.1 ns), with margin.

Test
====

Full scan with 16 chains, four per link column, balanced by flop count. The chains are first stitched by
location after global placement and stitched again after the clock tree, so that flops on one clock leaf are
neighbours and a chain changes leaf as seldom as it can. A lockup latch stands between flops of the same edge on
different clock trees, never behind a synchronizer's first stage. The few falling-edge flops (those of the
clock switch) sit between rising-edge flops of their own tree, behind a lockup latch: a falling-edge flop at the
head of a chain or right behind a rising-edge flop would take its bit in the same cycle as its neighbour, and
the chain would shift one stage fewer than it has flops. With this order every chain shifts exactly as many
stages as it has flops. Scan ports stand in the RTL, with ``scan_out`` tied low there. Clock gates take ``test_mode`` on
their test enable. ``scan_en`` (about 16,000 scan flops) and ``test_mode`` (clock gates, clock muxes and reset
bypasses) are buffered as trees by design repair at placement.

A stuck-at test loads the chains with ``scan_en`` at 1, gives one capture pulse with ``scan_en`` at 0 and
unloads the chains again, all on ``scan_clk`` at 100 MHz with ``test_mode`` at 1. The test protocol changes
``scan_en`` only while ``scan_clk`` is stopped, at least one period before its next rising edge, and
``test_mode`` only between tests. The ``shift`` mode times both kinds of cycle. It holds ``test_mode`` at 1
and leaves ``scan_en`` free, a tester input with the same budget as the others (at most half a period after
the clock, at the earliest with it), so that every shift hop, every functional path between the four trees
(all on ``scan_clk`` in test mode), the reset bypasses and ``scan_en`` itself are checked for setup and hold at
every corner. The flow's shift hold repair after the clock tree and the shift session of the post-route ECO
use the same constraints, so capture hold is repaired there too. Before that repair, the scan leg of each test
mux gets delay cells until the mean ``scan_clk`` arrival of its registers meets the latest tree's. The tree
stage does this for the root muxes, and the post-route ECO does it again on the extraction, for the switch's two
source muxes as well, whose own flops and lockups would otherwise take ``scan_clk`` over 400 ps at SS ahead of the
trees. The tester's times refer to the register nearest
the tree's mean arrival, which the constraints choose when they are read, so every post-route session reads the
extraction first, as the sign-off does. The post-route ECO routes the whole design again after its repair, and
what that rerouting takes from hold is given back by the hold touch-up that follows it: a cell on the path takes
a slower threshold voltage of the same footprint, only where at least 30 ps of setup slack pass through it in
every mode. A larger hold margin for the tester inputs in the ECO was tried (run r18) and put delay cells of
187 ps on ``pt_in`` paths whose FULL setup then had 0.7 ps left, since the repair sees one mode's setup. Only the ``scan_en`` pins of the switch's two
falling-edge flops get an exception, a setup check one cycle later and the hold check one cycle earlier. The
first edge after a change of ``scan_en`` is the rising edge of a pulse, so a falling-edge flop samples the new
value 1.5 periods or more after the change, and the next change comes only once the clock has stopped again.
Without the exception, the half-cycle path from the port would have to carry the tester's whole budget. In
FULL and HALF ``scan_en`` is 0, and the flow bounds its tree by one core period without a hold check.

Timing budget
=============

At 941.176 ps the setup uncertainty is 3% of the period (28.24 ps) and every path carries a 5% derate, early
and late. That leaves about 870 ps of logic and wire between two registers at the slow corner (SS, 0.63 V,
100 C). Hold is judged at SS and FF with 8 ps of uncertainty.

Port delays are budgets from the mean clock arrival at the port registers, as a share of the period of the
clock that launches or captures them. What remains inside the block is:

====================  ============  ==========================  ===============
Group                 Outside       Inside, FULL                Inside, HALF
====================  ============  ==========================  ===============
PCS in and out        40%           565 ps                      1129 ps
Fabric                50%           471 ps                      941 ps
Checkpoint            50%           471 ps                      941 ps
Pass-through in       55%           424 ps                      847 ps
Pass-through out      45%           518 ps                      1035 ps
AHB-Lite (hclk)       45%           1375 ps                     1375 ps
====================  ============  ==========================  ===============

Every port is registered directly behind one buffer, so the inside budgets hold a wire and a buffer, not logic.
The pass-through crosses about 292 um in three segments of about 97 um (pin to stage 1, stage 1 to stage 2,
stage 2 to pin), against 424, 870 and 518 ps.

The macros have only a typical timing view. We derate it by 10%, so a read takes about 240 ps from the clock
(218 ps typical) and the address needs 55 ps of setup. Every macro output goes into a flop beside the macro
before any logic, and every macro input comes from a flop, so a macro path never shares a cycle with logic.

Crossings from ``rx_clkN`` and ``hclk`` into the core, and every asynchronous input, are bounded by a maximum
delay of one core period (941 ps, in every mode) with no hold check. The same bound keeps the bits of a Gray
pointer within one core period of each other, so the synchronized pointer is never more than one step off.

Latencies
---------

=================================  ===========  ======  ====================================================
Path                               Planned      Limit   Stages
=================================  ===========  ======  ====================================================
Violation flag                     8 cycles     9       6 edges to the compare stage, classify, output
First replayed flit                5 cycles     7       input, broadcast, macro address, macro read into a
                                                        flop, output
=================================  ===========  ======  ====================================================

The replay chain has two cycles to spare, one of which is kept for the 230 um from the rewind controller at
mid-north to the southern retention macros.

Sizing
------

Retention must hold two intervals, because a violation found up to 9 cycles after a mark may belong to the
interval before it. Two intervals of 256 flits fill the 512-entry ring. Recording the pointers F cycles early
and the three skid entries use part of that margin, which gives the rule of 253 - F cycles for a rewind to the
older epoch.

The skid buffer has three entries because the fabric reacts to ``ckpt_replay_busy`` two edges after the edge that
sets it, which is itself one edge after the rewind is sampled.

The elastic buffer needs at least three entries: the read pointer trails the rx side's pointer by the two
synchronizer stages, and the synchronizer adds up to one more cycle of uncertainty. Each entry costs four 145-bit registers for the
four links. ``EB_DEPTH`` is set within 3 to 6 to bring the placed design nearest the planned 46,000 cells, and it
changes neither throughput nor latency. The first synthesis at depth 4 gave 54,921 cells (Yosys, before placement), above the
planned 46,000, so the depth is set to 3, the setting nearest the plan. The placed counts are in the run records.

Clocking
========

The core tree is built below the clock switch and its test muxes. Its insertion delay is at most 380 ps from
the ``clk_full`` and ``clk_half`` ports through the mux, budgeted as 40 ps from the ports to the mux, 90 ps in
the muxes and 250 ps in the tree. The rx trees are at most 350 ps. Skew is at most 80 ps in every domain and
mode. The mux and every core and rx clock buffer are LVT or SLVT, and clock wires are estimated on M5, which has
a third of the resistance that the platform assumes for clock wires.

The core trunk runs from the clock ports at mid-north down into the mid-height band and along it east and west,
then branches north and south into the link columns. The SRAM clock pins are joined to the register tree after
it is built, so that a macro is clocked with the flops around it rather than on a tree of its own.

The switch and its test muxes sit in a small region (8.64 um by ten rows) right under the two log macros at
mid-north, about 25 um from the clock ports, and no tree buffer is left inside it. The RTL draws the switch
from x1 cells. The flow sizes each matched pair up together before the tree is built (the three clock gates
to SLVT x2, the three mux output NANDs to SLVT x2), and it turns the clock gates that synthesis inserts into
their SLVT twins, so that the 130 gated branches do not set the depth of the whole tree.

The two source paths are built alike from the ports to the mux, and the tree below the root pin is shared, so
the two modes differ only by the few picoseconds that arise between the ports and the root pin (see Offset
between FULL and HALF). Each mode's port budgets count from its own core reference, so one tree meets them from
either source.

Half of the FULL period is 470.59 ps, and the switch simulation requires no pulse under 470 ps at the root pin.
That leaves 0.59 ps of duty-cycle distortion from the port to the root, budgeted at 0.5 ps at SS and FF. This is
why the switch and test muxes are built from inverting stages in matched pairs with equal loads.

What routing leaves of the distortion is trimmed on the routed database with dummy loads (``INVx1_ASAP7_75t_SL``,
output open) on the nets between the paired stages. The trim is the last stage that changes a switch net. It runs
after the post-route ECO, which routes the whole design again, and after the slew swap; the hold fix after it
routes only the nets of the registers that it delays, and the final views are written without a change to any
other wire, so the switch pairs keep the wires on which the trim measured them.

Offset between FULL and HALF
----------------------------

The core tree below the root pin is shared, but the path from ``clk_full`` to the root pin is slower than the
path from ``clk_half``, so the core registers see FULL later than HALF. In r16 the mean arrival at the core
registers, which sets the core reference, is 321.2 ps from ``clk_full`` in FULL and 310.2 ps from ``clk_half``
in HALF at SS, 11.0 ps apart, and 208.8 and 202.9 ps at FF, 5.9 ps apart. All of it arises between the ports and
the root pin. Neither mode's constraints give its source a latency, so none of it comes from the constraints.

We traced both paths on r16's final database with the sign-off's extracted parasitics, one mode and corner a
session, taking each pin's arrival as the mean of its early and late arrival, as the reference does:

===============================================  ==========  ==========  ===========  ===========
Stage                                            FULL, SS    HALF, SS    Difference   Difference
                                                 (ps)        (ps)        SS (ps)      FF (ps)
===============================================  ==========  ==========  ===========  ===========
Port's driving cell and wire to the source mux   14.7        10.4        4.3          1.8
Source test mux, two NAND2x2                     24.7        24.5        0.2          0.0
Wire, source clock gate, wire                    19.1        15.4        3.7          2.3
Combining NOR2 (input A in FULL, B in HALF)      15.2        12.3        2.9          1.7
Balancing gate to the root pin                   56.0        56.0        0.0          0.0
**Root pin**                                     **129.7**   **118.7**   **11.0**     **5.9**
Root pin to the core reference                   191.6       191.6       0.0          0.0
===============================================  ==========  ==========  ===========  ===========

There are three causes:

- The two port wires are equally long (about 24 um from the north edge down to the source muxes), but
  ``clk_full`` has its pin on M7 beside the pin of ``clk_sel_half``, and the two wires run down on neighbouring
  M7 tracks for about 20 um. The extraction gives the pair 2.3 fF of coupling. ``clk_half`` runs on M5 with
  0.5 fF to its neighbour. Static timing counts coupling as load, so the port's driver sees 6.9 fF on
  ``clk_full`` and 4.7 fF on ``clk_half``, which costs FULL 4.3 ps at SS and 1.8 ps at FF. No crosstalk
  analysis is run, so the effect of a select change on a ``clk_full`` edge beside it has not been checked.
- Two of the four trim loads (``u_trim_load_0`` and ``u_trim_load_1``) sit on ``full_gated``, the output of the
  ``clk_full`` clock gate, which HALF never passes. They slow the gate and, through its slower edge, the NOR
  after it. With the two loads taken out of the timing graph, the FULL reference moves 4.2 ps earlier at SS and
  2.4 ps at FF. The other two loads sit inside the root test mux, which both modes pass.
- The rest, 2.5 ps at SS and 1.7 ps at FF, comes mostly from the combining NOR2 and the nets around the
  ``clk_full`` clock gate. At equal slew and load, the NOR2's A input is 1.2 ps slower at SS than its B input.
  The FULL side also has more wire: 3.4 um on the source mux's output and 1.8 um on the clock gate's (part of
  it to the trim loads), against 2.3 and 0.3 um on the HALF side.

The source test muxes are matched and carry equal loads (their clock gate and one ``BUFx4f`` for the switch's
own flops), so they add only 0.2 ps. The offset therefore follows the switch trim and the routing of the two
port wires, and it changes whenever either is redone. It costs no timing inside the block, because every port
budget counts from its own mode's reference. The chip balances each mode against that mode's reference, and
keeps the two clock pins within the tolerance given in the integration notes (Oxeye-LSR chip integration,
Clocks).

Floorplan
=========

The core is a 2:1 rectangle with its long side east-west, sized for 52% starting utilization with the macros
counted. With about 6,700 um2 of standard cells after scan and 15,489 um2 of macros that is about 292 by
146 um. The outline is fixed from the first real synthesis and held from RTL freeze.

=====================  ==============  =============  ==================================================
Macro                  Size (um)       Count          Place
=====================  ==============  =============  ==================================================
fakeram_256x128        16.72 x 84.0    8              south edge, two per link column at its sides
fakeram_256x64         16.72 x 42.0    4              north edge, context, west side in links 0 and 1,
                                                      east side in links 2 and 3
fakeram7_128x64        16.72 x 21.6    4              north edge, log, the other side of the column
=====================  ==============  =============  ==================================================

Each link owns a column about 73 um wide, link 0 at the west. Its macros stand at the column's two sides, flush
with the core edge and turned (R0 or MY) so that their pins face the column's centre. The centre is a channel
about 40 um wide that carries the link's logic, with the receive capture, elastic buffer and transmit output near
the south pins and the checker and fabric ports near the north. The logs of links 1 and 2 meet at mid-north,
which leaves rows below them for the rewind controller, the AHB units and the clock switch, beside their pins.

Between the southern and northern macros a band about 25 um high crosses the whole block. It holds the two
pass-through stages and the core clock trunk. The west stage's 513 flops are set out evenly over a stretch of
the band about 22 um wide centred on W/3, and the east stage's over the same stretch centred on 2W/3, so that
the three wire legs of the pass-through (west pins to the west stage, west to east stage, east stage to the east
pins) are each about a third of the width. The global placer cannot take a region this small beside the
macros (it diverges), so the flops are held at their places through global placement and only legalized after
it. The pass-through wires run on M6 over the macros where needed.

Macro pin channels
------------------

Every macro has all of its signal pins on one side edge, on M4, with a pitch of 0.144 um (every third M4 track)
on the log macro and about 0.3 um on the others. An escape from such a pin runs west or east on M4 and turns up
to M5 to spread out. When the pins' vias stand side by side at the edge, the M5 line ends of neighbouring
escapes break the end-of-line keep-out. In the first full run, with a 1.08 um halo, that left 1,996 router
markers, every one within 1 um of a log macro's pin edge and none at the context and retention macros.

The pin side of each macro therefore keeps a channel free of cells, deep enough to hold one M5 track for every
pin along any 21.6 um of edge, so that every escape can turn up at an x of its own. The other sides keep the
1.08 um halo.

=====================  ============  ======================  ===============  ==================
Macro                  Signal pins   Pins per 21.6 um edge   M5 tracks        Channel (um)
=====================  ============  ======================  ===============  ==================
fakeram7_128x64        138           138                     138 x 0.048      6.642
fakeram_256x64         139           72                      72 x 0.048       3.456
fakeram_256x128        267           69                      69 x 0.048       3.348
=====================  ============  ======================  ===============  ==================

Depths are rounded up to the 0.054 um site. The channels cost about 1,300 um2 of the core's free area, of which
about two thirds is still free after placement.

The channels alone did not cure the log macros' edges: run r09 still ended detailed routing with 1,611 router
markers, again nearly all within 0.1 um of the four log macros' pins. The cause was the pins' place on the
routing grid. The pins are 24 nm squares, and with the macros placed on the rows each log pin's centre sat
12 nm off its M4 track and 14 nm off the nearest M5 track, so the router reached every pin by a jog or a via
at the edge and the neighbours' jogs collided. Each macro is therefore moved, by less than one track pitch
(48 nm) and into the core, until its pins' centres lie on the M4 and M5 tracks; the floorplan check allows
that much beside the planned spot. Routing the 138 nets of one log macro alone in a window of the r09 global
route gave 358 markers at the planned place and 8 on the tracks (none at the pins).

Pins are on M5 and M7 on the north and south edges and on M4 and M6 on the west and east edges. PCS pins sit
under their link column on the south edge with the link's rx clock and reset beside them. Fabric pins sit over
their link column on the north edge. Checkpoint, AHB-Lite, clock and reset pins sit at north middle, and each
scan chain's ends sit on the north edge over its column.

Spare cells
-----------

A functional fix after tape-out is cheap only if it can be made in the metal and via layers, with gates that are
already in the base layers. The block therefore carries spare cells in small islands spread over the whole core,
so that every register has a group of spare gates within 30 um.

Each island holds the same mix of 20 spare cells and one tie cell, all LVT like the flops, about 2.4 um2 in all.
The library has no 2:1 mux, so ``AO22x1`` stands in for it, with one of the island's inverters giving the inverted
select.

=========  ==============================  =======  =================================================
Kind       Cells                           Count    Typical use
=========  ==============================  =======  =================================================
``inv``    ``INVx2``                       3        polarity, a mux select
``buf``    ``BUFx2``                       2        a load split or a delay on a hold path
``nand``   ``NAND2x1``                     3        gating, a missing term
``nor``    ``NOR2x1``                      3        gating, a missing term
``aoi``    ``AOI21x1``, ``AOI22x1``        2        a forced or masked bit
``oai``    ``OAI21x1``, ``OAI22x1``        2        a forced or masked bit
``mux``    ``AO22x1``                      2        a 2:1 select
``xor``    ``XOR2x1``                      2        a parity or compare bit
``flop``   ``SDFHx1``                      1        a missing pipeline stage or state bit
``tie``    ``TIELOx1``                     1        holds every input of the island low
=========  ==============================  =======  =================================================

The islands stand on a square lattice over the core. With a pitch of at most 30 um times the square root of 2
(42.4 um), no point of the core is farther than 30 um from a lattice point. The 307.8 by 153.9 um core takes 8 by
4 points at a pitch of 38.5 um in both directions, so the worst point is 27.2 um away and about 3 um is left for
the island's own size and for legalization. The row of points at mid-height falls in the band and gives eight band
islands. The other 24 points fall in the link channels, close to their sides, and give six islands in each link
column. A point that lies over a macro is moved into its column's channel. One more island stands in the rows
under the two log macros at mid-north, so that the shared logic (rewind controller, AHB units and clock switch)
has an island of its own. That gives 33 islands, 660 spare cells and 33 tie cells, which is 1.0% of the 65,423
placed cells of run r16 and 79 um2 (0.17% of the core).

The spares are placed after the placement's design repair and before detailed placement, so that repair never sees
them there, and legalization moves them by a few um at most. The regions are found from the database: the band
between the southern and northern macros, each column's channel between its macros, and the rows under the log
macros. The shared island is kept below the clock switch's region, whose free sites are left to the switch. Every
input of a spare is on its island's tie net, the flop's data, scan input and scan enable included, and every
output is open.

The flop's clock pin is the exception. It is joined to the core root before the tree is built, so each spare flop
is a core register on a leaf like any other (33 of them, beside about 16,000 registers in the block). A flop with
its clock tied would be an unclocked register, which the flow's own setup check rejects, and the core domain holds
most of the registers that a fix would touch. An ECO in an rx or ``hclk`` domain moves the clock pin to a leaf net
of that domain, which is a metal change as well. Its output drives nothing and its data is held low, so it adds no
timed path and costs only its share of the clock power.

The combinational spares, the tie cells and the tie nets are dont_touch, so that no repair step sizes, buffers or
removes them. The spare flops are not, because the tree builder stops on a dont_touch flop. Repair leaves them
alone all the same: a flop whose output drives nothing and whose other inputs hang on a dont_touch net has no
slew, load or timing to fix, and dead logic is removed only at the floorplan, before the spares exist. The scan
stitching after the tree leaves out every cell named ``spare_*``, so no spare flop joins a chain, and an ECO that
uses one leaves its scan input and enable tied.

Each spare is named ``spare_<island>_<kind><n>``, with islands ``link0_0`` to ``link3_5`` (numbered by lattice row
from the south, west side first), ``band_0`` to ``band_7`` (from the west) and ``shared_0``. The second NAND of
the fourth island in link 2 is ``spare_link2_3_nand1``, and its tie net is ``spare_link2_3_low``. An ECO takes the
island nearest the registers that it changes, clears dont_touch on the cells it uses, moves their inputs from the
tie net to the new logic, and routes the changed nets incrementally, as in any metal-only change. The floorplan
check holds every island to the mix above, requires one island in each region and at least the lattice's count,
every spare input but the flop's clock on a tie cell and that clock on a clock net, dont_touch as planned, every
island's cells within 8 um of its centre and every register within 30 um of an island's centre.

Core clock tree
---------------

The core tree is built in two parts. The flow places the upper part itself, from the switch's root pin down
to the taps, and the tree builder then adds two levels below each branch. Every core register sits exactly six
cells below the root pin: a root buffer, a trunk buffer, a tap, a branch, the builder's top buffer and a
leaf buffer. A gated register has its clock gate as the branch. A free register has a buffer there that stands
in for a clock gate, so gated and free registers see the same depth and no delay buffer is needed to balance
the gated branches against the rest.

========  ==============  ==============================================  ==================
Level     Cells           Place and load                                  Count
========  ==============  ==============================================  ==================
Root      BUFx12 (SLVT)   beside the clock switch, one for each half of   2
                          the die, each driving the long wire down to
                          the band and along it
Trunk     BUFx16f (SLVT)  one for the north and one for the south taps    4
                          of each half, halfway between the band centre
                          and their taps
Tap       BUFx16f (SLVT)  among its branches, a third of the way towards  34, with 6 to 12
                          its trunk buffer                                branches each
Branch    ICGx1 or        among its registers, at most 80 registers       147 gated, 138
          BUFx6f (SLVT)   within 50 um (width plus height)                free
Top       BUFx12 (SLVT)   placed by the tree builder, 2 to 8 leaves       285, one a branch
Leaf      BUFx12 (SLVT)   placed by the tree builder, 3 to 19 registers   1,540
                          (8 typical)
========  ==============  ==============================================  ==================

Each link column is cut into a north and a south side at the middle of the band, and its free registers are
split into branches by cutting the group across its longer side until each part is small and compact. The cut
falls at the widest gap between registers (a macro, mostly) where that leaves at least eight registers on each
side, and at the median otherwise. The placer leaves a clock gate near its enable logic, up to about 80 um from
its registers, so each gate is moved to the register nearest the middle of its registers. A gate with more
registers than a branch holds is split the same way, and each part gets its own copy of the gate on the same
enable and test enable. The 115 core gates become 147 branches this way. Without the split the tree builder
gives a 144-register gate a third level, which alone costs about 25 ps. The branches of one column and side
are then gathered into taps of at most 12 branches within 60 um.

The SRAM clock pins join the tree after it is built, as before. Each one gets its own buffer fed from the
branch net above the leaf nearest to it, so an SRAM clocks one level ahead of its registers. The SRAM pins are
the earliest core sinks.

The rx and hclk trees are built the same way. Each root, behind its test mux, drives one or two taps
directly, and the taps drive the branches.

Delays
~~~~~~

The figures below were measured at the clock-tree stage on the placed database of the frozen RTL, with placement
parasitics, clock wires on M5 and the 5% derate. They are the late arrivals of the rising edge in ``full``. In
``half`` every level below the root pin is 3 ps earlier at SS and 2 ps at FF.

==========================================  ===================  ===================
Stage                                       SS (ps)              FF (ps)
==========================================  ===================  ===================
Ports to the root pin (the switch)          138.3                79.5
Wire to the root buffers                    0.4                  0.6
Root buffer                                 30.4                 17.2
Wire along the band to the trunk buffers    21.8 to 25.6         22.0 to 25.9
Trunk buffer (7 to 10 taps)                 34.2 to 36.0         20.7 to 21.4
Wire to the taps                            0 to 20              0 to 20
Tap (8.4 branches on average)               27.0 to 31.9         16.4 to 19.1
Wire to the branches                        up to 17             up to 18
Branch: clock gate or buffer                17 to 21             10 to 12
Builder's top buffer                        25 to 30             15 to 18
Leaf, with its wire to the register         26 to 30             16 to 18
**Core registers**                          **325.6 to 373.3**   **205.4 to 247.2**
==========================================  ===================  ===================

The latest register at SS is 373.3 ps from the ports, against the 380 ps limit. Its path spends 138.3 ps in the
switch, 8.3 ps over the 130 ps that the clocking budget gives the ports and the muxes, and 235.0 ps in the tree,
15 ps under its 250 ps. The wires are a large part of the tree. The root buffer's wire to its trunk buffers is
about 110 um long, and on M5 the wire alone takes 22 to 26 ps. The switch path is made up of these stages:

======================================================  ==============  ==============
Stage of the switch in ``full``                         SS (ps)         FF (ps)
======================================================  ==============  ==============
Port, its driving cell and wire to the source mux       14.9            7.9
Source test mux, two NAND2x2                            28.7            16.4
Source clock gate, ICGx2                                17.9            10.3
Combining NOR2                                          16.0            10.1
Balancing clock gate, ICGx2                             18.1            10.5
Restoring NOR2                                          15.2            8.4
Root test mux, two NAND2x2, driving the root buffers    27.5            15.9
**Root pin**                                            **138.3**       **79.5**
======================================================  ==============  ==============

In ``half`` the root pin is reached at 135.3 ps at SS and 77.6 ps at FF. The switch's own flops hang on a
buffer behind each source mux, not on the mux itself, so that each mux drives its clock gate and one light
load. The scan lockups that join those flops after the tree then stay off the path to the root as well.

The root buffers are BUFx12 because the root NAND's load sets the switch's duty-cycle distortion at the root
pin. With two BUFx16f, whose input is twice as large, the distortion rose from 0.33 to 1.6 ps at SS.

Results
~~~~~~~

==========  ======  =============================  =============================  ==================
Domain      Mode    SS: min to max, skew (ps)      FF: min to max, skew (ps)      Limit (ps)
==========  ======  =============================  =============================  ==================
core        full    325.6 to 373.3, 47.7           205.4 to 247.2, 41.8           380, skew 80
core        half    322.6 to 370.4, 47.7           203.5 to 245.3, 41.8           380, skew 80
rx0 to rx3  both    192.3 to 240.7, at most 21.1   114.6 to 142.0, at most 13.9   350, skew 80
hclk        both    178.5 to 185.6, 7.1            104.3 to 110.1, 5.9            skew 80
==========  ======  =============================  =============================  ==================

The clock slew at the core registers is at most 26.6 ps at SS. The switch's static distortion is 0.33 ps at SS
and 0.95 ps at FF against the 0.5 ps budget. The miss at FF is the switch's own: the tree builder's tree on
the same database gives 0.80 ps.

These figures rest on placement parasitics. In the flow itself, with the scan restitch, the SRAM hook-up,
timing repair and the shift-mode balancing after it (run r08, tree stage), ``make clock-report`` gave the core
322.1 to 367.7 ps at SS with 45.6 ps of skew, and 205.1 to 243.8 ps at FF, and the rx trees at most 268.0 ps.
The margin of 12.3 ps at SS is still to be confirmed on the routed and extracted database.

Power grid
----------

Signals use M1 to M7. M8 and M9 carry the power mesh under the chip's bumps. The block is fed from the chip's
bump array over it, 43.2 um by 39 um with the two rails alternating like a checkerboard (28 bumps, 14 a rail).
Each bump lands on a 16 um pad whose via array reaches every M9 strap of its rail under the pad, and the
sign-off configuration feeds each such strap at three points under the pad.

The limit is 2% static drop a rail, 14 mV at 0.7 V. The first full run drew 130.9 mW at TT, 84.6 mW of it in
the macros (the macros' own typical view plus the specification's 36.8 mW), so each rail carries about 187 mA,
or 13.4 mA a bump. Its grid (M8 and M9 straps 1.6 um wide at a 21.6 um pitch, fed at three points of one strap
under each pad) dropped 8.2% and 8.5%, 3.4% on average, and no cell saw less than 1.6%. Most of it was the
spreading from the feed points into the thin top mesh. The drop in a square mesh fed at a pad of radius r_i is
about I R / (2 pi) ln(r_o / r_i), where R is the mesh's sheet resistance in one direction (0.401 ohm a square
times pitch over width) and r_o is half the distance to the next bump of the same rail (29 um). With r_i = 8 um
the mesh takes

=====  =======================  =======================  =====================
Grid   Straps (width / pitch)   Mesh sheet resistance    Drop at 13.4 mA
=====  =======================  =======================  =====================
r05    1.6 / 21.6 um            5.41 ohm                 about 30 mV (r_i 1.6)
now    1.92 / 6.48 um           1.35 ohm                 3.7 mV
=====  =======================  =======================  =====================

The straps are kept under the deck's 2 um maximum width, with 1.32 um between the rails. Below the mesh the
drop is shared out by level, for the logic's average density of about 2.0 uA/um2 (66 mA over 32,900 um2), with
each strap carrying a uniform load between the straps above it (i R L^2 / 8):

=============================  ==========================  ==========  ==========
Level                          Straps (width / pitch)      Span (um)   Drop (mV)
=============================  ==========================  ==========  ==========
M8 and M9 mesh                 1.92 / 6.48                 (spread)    3.7
M7                             0.544 / 10.8                6.48        0.1
M6                             0.288 / 10.8                10.8        0.4
M5                             0.12 / 5.4                  10.8        0.6
Vias M2 to M5                  one stack a crossing        .           0.3
M1 and M2 rails                0.018 / 0.54                5.4         0.1
Total                                                                  5.2
=============================  ==========================  ==========  ==========

That leaves 8.8 mV for cells of several times the average density, for rail ends and for the macros. The M5
pitch is half that of M6 and M7 because of the rail ends. The rows run up to each macro's 1.08 um halo, but
pdngen drops an M5 pair that falls inside the halo, so the last stretch of every rail there is fed from one
side only and carries its whole load to its tip (i R L^2 / 2 rather than / 8). The clock tree's leaf buffers
gather at such row ends. In run r09, with M5 at 10.8 um, twelve leaf buffers (217 uA) at the end of a 10.5 um
overhang by link 1's context macro drew the rails down by 14 mV on VDD and 19 mV on VSS, and the sign-off read
24.6 mV and 28.8 mV there, with the dense leaf clusters elsewhere at 14 to 15.7 mV. Solved again with the same
feed points, resistances and instance powers, the 5.4 um pitch gives 12.3 mV and 12.1 mV on r09's placement,
and 13.1 mV and 10.5 mV on a new placement made with it (run r11, global route). Both are estimates, since
the macros' power rests on their typical views. Keeping the tree's leaf and tap buffers off the last pair's
overhang would take the new placement to about 10.4 mV, and is the next step if the margin proves too thin. A log macro draws about
4.2 mW (6 mA a rail) from 361 um2 through 28 M4 supply bars a rail. Over every macro, M5 straps of 0.12 um and
M6 straps of 0.288 um at a 2.16 um pitch collect the bars and join the M7 straps, which keeps the macro's own
drop to about 2.5 mV (most of it in the single V5 cut of each M5 and M6 crossing). Counting the spacing that
wide straps need, the grid blocks about 8% of the M5 tracks, 8% of M6 and 13% of M7 in the logic, and the via
stacks' pads 5% of M3 (4.5% of M5 and 2.6% of M3 at the 10.8 um pitch). Global routing of the trial placement
had no overflow, with M5 at 20% and M3 at 33% usage. Over the macros it takes about 13% of M5 and 30% of M6,
where the pass-through wires and the mid-north pins cross.
