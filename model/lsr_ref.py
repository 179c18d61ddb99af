"""Reference model of Oxeye-LSR schedule checking, event logging and transmit replay.

The checker works on slots at the pins: it is given, slot by slot, the tag of the flit that belongs to the
slot (or None) and returns the event of that slot. Timing inside the block is not modelled. The retention
model works on fabric flits by the core edge that samples them and returns what a rewind must send.
"""

TAG_MOD = 1 << 16
SLOTS = 256
EPOCHS = 256
MAX_TOL = 3
RING = 512
SKID = 3
LOG_WORDS = 128

EARLY = 1
LATE = 2
MISSING = 4
TAG_ERROR = 8

CLASS_NAMES = {EARLY: "early", LATE: "late", MISSING: "missing", TAG_ERROR: "tag"}


def tag_in(a, low, high):
    """a lies in [low, high), modulo 2^16."""
    return (a - low) % TAG_MOD < (high - low) % TAG_MOD


def epoch_age(epoch, current):
    """How far an epoch lies behind the current one, read modulo 4."""
    return (current - epoch) % 4


def oldest_epoch(epochs, current):
    """Oldest of epochs by age behind the current epoch modulo 4; the first on a tie."""
    oldest = epochs[0]
    for epoch in epochs[1:]:
        if epoch_age(epoch, current) > epoch_age(oldest, current):
            oldest = epoch
    return oldest


class ContextEntry:
    def __init__(self, offset=0, tol=0, valid=False):
        self.offset = offset
        self.tol = tol
        self.valid = valid

    def word(self):
        return (self.offset & 0xFFFF) | (self.tol & 3) << 16 | int(self.valid) << 31

    @classmethod
    def from_word(cls, word):
        return cls(word & 0xFFFF, (word >> 16) & 3, bool(word >> 31 & 1))


def check_window_order(context):
    """The compiler's rule: for valid i < j, i - t_i < j - t_j and i + t_i < j + t_j, across the boundary too."""
    valid = [(j, e.tol) for j, e in enumerate(context) if e.valid]
    if not valid:
        return True
    ring = valid + [(j + SLOTS, t) for j, t in valid[:1]]
    for (i, ti), (j, tj) in zip(ring, ring[1:]):
        if not (i - ti < j - tj and i + ti < j + tj):
            return False
    return True


class Event:
    def __init__(self, slot, epoch_of):
        self.slot = slot
        self.mask = 0
        self.arrival_tag = 0
        self.missing_tag = 0
        self.epochs = []
        self.epoch_of = epoch_of
        self.current = epoch_of(slot)

    @property
    def epoch(self):
        return oldest_epoch(self.epochs, self.current)

    def add(self, kind, epoch, tag):
        self.mask |= kind
        self.epochs.append(epoch)
        if kind == MISSING:
            self.missing_tag = tag
        else:
            self.arrival_tag = tag

    def log_word(self, stamp=0):
        return (self.arrival_tag | self.missing_tag << 16 | self.mask << 32 | self.epoch << 36
                | (stamp & 0xFFFFF) << 44)

    def __repr__(self):
        kinds = "+".join(CLASS_NAMES[k] for k in (EARLY, LATE, MISSING, TAG_ERROR) if self.mask & k)
        return (f"Event(slot={self.slot}, {kinds}, epoch={self.epoch}, arrival={self.arrival_tag:#06x}, "
                f"missing={self.missing_tag:#06x})")


class EventLog:
    """One link's log ring. Each flagged event writes a word at LOG_COUNT mod 128 and steps LOG_COUNT, unless
    LOG_HOLD was 1 at the edge that flagged it (release 1.4)."""

    def __init__(self):
        self.words = [0] * LOG_WORDS
        self.count = 0
        self.hold = False

    def flag(self, event, stamp):
        if self.hold:
            return False
        self.words[self.count % LOG_WORDS] = event.log_word(stamp)
        self.count = (self.count + 1) % TAG_MOD
        return True


class _Window:
    __slots__ = ("slot", "tag", "tol", "epoch", "matched")

    def __init__(self, slot, tag, tol, epoch):
        self.slot = slot
        self.tag = tag
        self.tol = tol
        self.epoch = epoch
        self.matched = False


class Checker:
    """One link's classification, from the slot where checking starts (slot 0 of an interval)."""

    def __init__(self, context):
        assert len(context) == SLOTS
        self.context = context
        self.flits = sum(e.valid for e in context)
        self.checking = False

    def start(self, base, epoch):
        self.checking = True
        self.base = base % TAG_MOD
        self.epoch0 = epoch % EPOCHS
        self.slot = 0
        self.windows = []
        self.next_interval = 0
        self.newest_opened = (base - 1) % TAG_MOD
        self.missing_tag = None
        self.missing_epoch = None

    def stop(self):
        self.checking = False

    def slot_epoch(self, slot):
        return (self.epoch0 + slot // SLOTS) % EPOCHS

    def _instantiate(self):
        while self.next_interval * SLOTS <= self.slot + MAX_TOL:
            k = self.next_interval
            interval_base = (self.base + k * self.flits) % TAG_MOD
            for j, entry in enumerate(self.context):
                if entry.valid:
                    self.windows.append(_Window(k * SLOTS + j, (interval_base + entry.offset) % TAG_MOD,
                                                entry.tol, self.slot_epoch(k * SLOTS)))
            self.next_interval += 1

    def step(self, tag):
        """Classify the slot's flit (tag or None) and close windows; returns an Event or None."""
        if not self.checking:
            return None
        s = self.slot
        self._instantiate()
        open_windows = [w for w in self.windows if w.slot - w.tol <= s <= w.slot + w.tol]
        opened = [w for w in self.windows if w.slot - w.tol <= s]
        if opened:
            self.newest_opened = opened[-1].tag
        event = Event(s, self.slot_epoch)

        if tag is not None:
            candidates = [w for w in open_windows if not w.matched and w.tag == tag]
            if candidates:
                candidates[0].matched = True
            elif 1 <= (tag - self.newest_opened) % TAG_MOD <= TAG_MOD // 2 - 1:
                event.add(EARLY, self.slot_epoch(s), tag)
            else:
                late = False
                if self.missing_tag is not None:
                    limit = open_windows[0].tag if open_windows else (self.newest_opened + 1) % TAG_MOD
                    late = tag_in(tag, self.missing_tag, limit)
                if late:
                    event.add(LATE, self.missing_epoch, tag)
                else:
                    event.add(TAG_ERROR, self.slot_epoch(s), tag)

        closing = [w for w in self.windows if w.slot + w.tol == s]
        assert len(closing) <= 1, "windows out of order"
        for w in closing:
            if not w.matched:
                event.add(MISSING, w.epoch, w.tag)
                if self.missing_tag is None:
                    self.missing_tag = w.tag
                    self.missing_epoch = w.epoch
        self.windows = [w for w in self.windows if w.slot + w.tol > s]
        self.slot += 1
        return event if event.mask else None


class Retention:
    """One link's transmit ring, checkpoint pointers and replay, by sampling edge."""

    def __init__(self, flight=0):
        self.flight = flight
        self.flits = []          # (edge, tag, payload) of every flit sampled, in order
        self.written = 0         # flits in the ring
        self.skid = []           # indices into flits held in the skid
        self.pairs = {}          # epoch -> (pointer, tag)
        self.busy = False

    def sample(self, edge, tag, payload):
        """A fabric flit sampled at edge; returns False if dropped against the busy rule."""
        if self.busy:
            if len(self.skid) >= SKID:
                return False
            self.flits.append((edge, tag, payload))
            self.skid.append(len(self.flits) - 1)
            return True
        self.flits.append((edge, tag, payload))
        self.written = len(self.flits)
        return True

    def mark(self, edge, epoch):
        """An accepted mark sampled at edge starts epoch; keeps this pair and the one before.

        Flits sampled at the same edge are given to sample() first.
        """
        first = edge + 1 - self.flight
        pointer = self.written
        for index in range(self.written - 1, -1, -1):
            if self.flits[index][0] >= first:
                pointer = index
            else:
                break
        if pointer < self.written:
            tag = self.flits[pointer][1]
        elif self.written:
            tag = (self.flits[self.written - 1][1] + 1) % TAG_MOD
        else:
            tag = 0
        older = {e: p for e, p in self.pairs.items() if e == (epoch - 1) % EPOCHS}
        older[epoch] = (pointer, tag)
        self.pairs = older

    def held(self, epoch):
        if epoch not in self.pairs:
            return False
        pointer, _ = self.pairs[epoch]
        return self.written - pointer < RING - SKID

    def rewind(self, epoch):
        """A rewind sampled now: returns (held, pointer, count, tag) and enters replay."""
        self.busy = True
        if not self.held(epoch):
            return (False, 0, 0, 0)
        pointer, tag = self.pairs[epoch]
        return (True, pointer, self.written - pointer, tag)

    def skid_sent(self):
        """A link's skid flit leaves after its own replay and is written behind the ring's flits."""
        if self.skid:
            self.skid.pop(0)
            self.written += 1

    def replay_done(self):
        """The skid has been sent and written."""
        self.busy = False
        self.written = len(self.flits)
        self.skid = []


def run_link(context, stream, base, epoch, start_slot):
    """Events of one link whose checking starts at slot start_slot of stream (a list of tags or None)."""
    checker = Checker(context)
    events = []
    for s, tag in enumerate(stream):
        if s == start_slot:
            checker.start(base, epoch)
        if s >= start_slot:
            event = checker.step(tag)
            if event:
                event.slot = s
                events.append(event)
    return events


def _self_test():
    """The specification's two worked examples."""
    context = [ContextEntry(j, 1, True) for j in range(SLOTS)]
    stream = [j for j in range(2 * SLOTS)]
    stream[10] = None
    events = run_link(context, stream, 0, 1, 0)
    assert len(events) == 1 and events[0].mask == MISSING and events[0].slot == 11, events

    context = [ContextEntry(j, 0, True) for j in range(SLOTS)]
    stream = [j for j in range(100)] + [None, None] + [j for j in range(100, 200)]
    events = run_link(context, stream, 0, 1, 0)
    assert events[0].mask == MISSING and events[1].mask == MISSING
    assert all(e.mask == LATE | MISSING for e in events[2:]), events[:4]
    assert not any(e.mask & TAG_ERROR for e in events)

    # a late epoch four intervals old reads as the current one, so a missing entry of the interval before is older
    assert oldest_epoch([3, 6], 7) == 6 and oldest_epoch([2, 6], 7) == 2 and oldest_epoch([3, 7], 7) == 3

    # held events write nothing, and logging goes on at LOG_COUNT mod 128
    log = EventLog()
    for stamp in range(200):
        event = Event(stamp, lambda slot: 1)
        event.add(MISSING, 1, stamp)
        log.hold = 50 <= stamp < 120
        assert log.flag(event, stamp) != log.hold
    assert log.count == 130
    assert log.words[49] >> 44 == 49 and log.words[50] >> 44 == 120 and log.words[1] >> 44 == 199
    print("lsr_ref self-test passed")


if __name__ == "__main__":
    _self_test()
