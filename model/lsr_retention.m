-- Transmit retention, skid buffer and rewind pipeline of one link, one rule per core edge

const
  INTERVAL: 4;
  RING: 8;
  HALF_RING: 4;
  SKID: 3;
  TAGS: 16;
  EPOCHS: 4;
  MAX_FLIGHT: 2;

  -- readings of the specification that the model rejects, 0 for the checked design
  POINTER_AT_MARK: 0;
  END_FIXED_AT_FIRST_REWIND: 0;
  MARK_REFUSED_ONLY_WHEN_BUSY: 0;
  NO_SKID_BUFFER: 0;

type
  address_t: 0..RING-1;
  count_t: 0..RING;
  tag_t: 0..TAGS-1;
  epoch_t: 0..EPOCHS-1;
  flight_t: 0..MAX_FLIGHT;
  skid_count_t: 0..SKID;

  flit_t: record
    valid: boolean;
    tag: tag_t;
    data: tag_t;
  end;

  read_t: record
    valid: boolean;
    address: address_t;
    tag: tag_t;
  end;

  rewind_t: record
    valid: boolean;
    epoch: epoch_t;
  end;

  -- pointers recorded at a mark, and the flits written since
  checkpoint_t: record
    valid: boolean;
    epoch: epoch_t;
    pointer: address_t;
    tag: tag_t;
    written: count_t;
  end;

  state_t: record
    flight: flight_t;

    -- fabric side
    next_tag: tag_t;
    busy_before: boolean;

    -- checkpoint port registers
    rewind_input: rewind_t;
    rewind_broadcast: rewind_t;
    mark_input: boolean;
    mark_broadcast: boolean;
    mark_gap: 0..INTERVAL;
    epoch: epoch_t;
    busy: boolean;

    -- transmit pipeline and retention
    input: flit_t;
    middle: flit_t;
    output: flit_t;
    ring: array [address_t] of tag_t;
    write_pointer: address_t;
    write_tag: tag_t;
    last_pointer: address_t;
    last_tag: tag_t;
    current: checkpoint_t;
    previous: checkpoint_t;

    -- replay
    replaying: boolean;
    settle: 0..2;
    next_address: address_t;
    end_address: address_t;
    replay_pointer: address_t;
    replay_tag: tag_t;
    address_register: read_t;
    macro_output: flit_t;
    read_flop: flit_t;
    skid: array [0..SKID-1] of tag_t;
    skid_count: skid_count_t;
    not_held: boolean;

    -- what the peer has received, kept by the checks only
    peer_first: array [epoch_t] of tag_t;
    boundary_wait: 0..MAX_FLIGHT;
    boundary_epoch: epoch_t;
    boundary_pending: boolean;
    peer_expect: tag_t;
    peer_newest: tag_t;
  end;

var
  s: state_t;

function macro(address: address_t): 0..1;
begin
  return address / HALF_RING;
end;

function held(c: checkpoint_t; epoch: epoch_t): boolean;
begin
  return c.valid & c.epoch = epoch & c.written < RING - SKID;
end;

procedure count_write(var c: checkpoint_t);
begin
  if c.valid & c.written < RING then
    c.written := c.written + 1;
  end;
end;

function pipeline_empty(n: state_t): boolean;
begin
  return n.next_address = n.end_address
       & !n.address_register.valid
       & !n.macro_output.valid
       & !n.read_flop.valid;
end;

function work_left(n: state_t): 0..255;
begin
  return 4 * ((n.end_address + RING - n.next_address) % RING)
       + (n.address_register.valid ? 3 : 0)
       + (n.macro_output.valid ? 2 : 0)
       + (n.read_flop.valid ? 1 : 0)
       + n.skid_count
       + (n.middle.valid ? 2 : 0)
       + (n.input.valid ? 3 : 0)
       + n.settle;
end;

procedure clear_flit(var f: flit_t);
begin
  undefine f;
  f.valid := false;
end;

-- Only differences of tags and of epochs matter, so every state is stored with the next fabric
-- tag and the current epoch moved to 0. This divides the state count by TAGS times EPOCHS.
procedure move_tag(var tag: tag_t; shift: tag_t);
begin
  if !isundefined(tag) then
    tag := (tag + TAGS - shift) % TAGS;
  end;
end;

procedure move_epoch(var epoch: epoch_t; shift: epoch_t);
begin
  if !isundefined(epoch) then
    epoch := (epoch + EPOCHS - shift) % EPOCHS;
  end;
end;

procedure move_flit(var f: flit_t; shift: tag_t);
begin
  move_tag(f.tag, shift);
  move_tag(f.data, shift);
end;

procedure rebase(var n: state_t);
var tag_shift: tag_t;
var epoch_shift: epoch_t;
var first: array [epoch_t] of tag_t;
begin
  tag_shift := n.next_tag;
  move_tag(n.next_tag, tag_shift);
  move_flit(n.input, tag_shift);
  move_flit(n.middle, tag_shift);
  move_flit(n.output, tag_shift);
  move_flit(n.macro_output, tag_shift);
  move_flit(n.read_flop, tag_shift);
  move_tag(n.address_register.tag, tag_shift);
  for i: address_t do
    move_tag(n.ring[i], tag_shift);
  end;
  for i: 0..SKID-1 do
    move_tag(n.skid[i], tag_shift);
  end;
  move_tag(n.write_tag, tag_shift);
  move_tag(n.last_tag, tag_shift);
  move_tag(n.current.tag, tag_shift);
  move_tag(n.previous.tag, tag_shift);
  move_tag(n.replay_tag, tag_shift);
  move_tag(n.peer_expect, tag_shift);
  move_tag(n.peer_newest, tag_shift);

  epoch_shift := n.epoch;
  move_epoch(n.epoch, epoch_shift);
  move_epoch(n.rewind_input.epoch, epoch_shift);
  move_epoch(n.rewind_broadcast.epoch, epoch_shift);
  move_epoch(n.current.epoch, epoch_shift);
  move_epoch(n.previous.epoch, epoch_shift);
  move_epoch(n.boundary_epoch, epoch_shift);
  for e: epoch_t do
    if isundefined(n.peer_first[(e + epoch_shift) % EPOCHS]) then
      undefine first[e];
    else
      first[e] := n.peer_first[(e + epoch_shift) % EPOCHS];
      move_tag(first[e], tag_shift);
    end;
  end;
  n.peer_first := first;
end;

-- Ring entries that no held epoch covers are never read again, so they are dropped from the
-- state. The two newest entries stay, because a flight time of two edges can still record them.
function covers(c: checkpoint_t; address: address_t): boolean;
begin
  return c.valid & c.written < RING - SKID
       & (address + RING - c.pointer) % RING < c.written;
end;

procedure forget(var n: state_t);
begin
  for i: address_t do
    if !covers(n.current, i) & !covers(n.previous, i)
       & (n.write_pointer + RING - i) % RING > MAX_FLIGHT then
      undefine n.ring[i];
    end;
  end;
  if n.flight < 2 & POINTER_AT_MARK = 0 then
    undefine n.last_pointer;
    undefine n.last_tag;
  end;
end;

-- One core edge. The environment presents a fabric flit, a mark and a rewind (none, or naming
-- the current epoch or the previous one) in any combination that its rules allow.
ruleset present: boolean; mark: boolean; rewind: 0..2 do
  rule "core edge"
    (present -> !s.busy_before)
    & (mark -> s.mark_gap = INTERVAL)
  ==>
  var n: state_t;
  var accept_mark: boolean;
  var rewinding: boolean;
  var diverting: boolean;
  var read_macro: 0..2;
  var write_macro: 0..2;
  var named: epoch_t;
  var found: checkpoint_t;
  begin
    n := s;
    read_macro := 2;
    write_macro := 2;

    -- fabric input register
    if present then
      n.input.valid := true;
      n.input.tag := s.next_tag;
      n.input.data := s.next_tag;
      n.next_tag := (s.next_tag + 1) % TAGS;
    else
      clear_flit(n.input);
    end;
    n.busy_before := s.busy;
    n.middle := s.input;

    -- checkpoint port: a mark is refused from the edge that samples a rewind until busy is low
    n.rewind_broadcast := s.rewind_input;
    if rewind = 0 then
      undefine n.rewind_input;
      n.rewind_input.valid := false;
    else
      n.rewind_input.valid := true;
      n.rewind_input.epoch := (s.epoch + EPOCHS - (rewind - 1)) % EPOCHS;
    end;
    if MARK_REFUSED_ONLY_WHEN_BUSY = 1 then
      accept_mark := mark & !s.busy;
    else
      accept_mark := mark & rewind = 0 & !s.rewind_input.valid & !s.busy;
    end;
    n.mark_input := accept_mark;
    n.mark_broadcast := s.mark_input;
    if accept_mark then
      n.epoch := (s.epoch + 1) % EPOCHS;
      n.mark_gap := 0;
      n.boundary_pending := true;
      n.boundary_wait := MAX_FLIGHT - s.flight;
      n.boundary_epoch := n.epoch;
      undefine n.peer_first[(n.epoch + 2) % EPOCHS];
    elsif s.mark_gap < INTERVAL then
      n.mark_gap := s.mark_gap + 1;
    end;

    rewinding := s.rewind_broadcast.valid;
    diverting := s.replaying | rewinding;

    -- replay read pipeline
    if s.address_register.valid then
      read_macro := macro(s.address_register.address);
      n.macro_output.valid := true;
      n.macro_output.data := s.ring[s.address_register.address];
      n.macro_output.tag := s.address_register.tag;
    else
      clear_flit(n.macro_output);
    end;
    n.read_flop := s.macro_output;
    if s.next_address != s.end_address then
      n.address_register.valid := true;
      n.address_register.address := s.next_address;
      n.address_register.tag := (s.replay_tag + (s.next_address + RING - s.replay_pointer) % RING) % TAGS;
      n.next_address := (s.next_address + 1) % RING;
    else
      undefine n.address_register;
      n.address_register.valid := false;
    end;

    -- transmit output register, retention writes and the skid buffer
    clear_flit(n.output);
    if rewinding then
      clear_flit(n.macro_output);
      clear_flit(n.read_flop);
      undefine n.address_register;
      n.address_register.valid := false;
      named := s.rewind_broadcast.epoch;
      if held(s.current, named) then
        found := s.current;
      elsif held(s.previous, named) then
        found := s.previous;
      else
        undefine found;
        found.valid := false;
      end;
      n.replaying := true;
      n.settle := 2;
        if found.valid then
        n.not_held := false;
        n.replay_pointer := found.pointer;
        n.replay_tag := found.tag;
        if END_FIXED_AT_FIRST_REWIND = 0 | !s.replaying then
          n.end_address := s.write_pointer;
        end;
        n.next_address := found.pointer;
        n.peer_expect := s.peer_first[named];
      else
        n.not_held := true;
        n.next_address := s.write_pointer;
        n.end_address := s.write_pointer;
        n.peer_expect := (s.peer_newest + 1) % TAGS;
      end;
      if n.next_address != n.end_address then
        n.address_register.valid := true;
        n.address_register.address := n.next_address;
        n.address_register.tag := n.replay_tag;
        n.next_address := (n.next_address + 1) % RING;
      end;
    elsif s.read_flop.valid then
      n.output := s.read_flop;
    elsif s.replaying & s.settle = 0 & pipeline_empty(s) & s.skid_count > 0 then
      n.output.valid := true;
      n.output.tag := s.skid[0];
      n.output.data := s.skid[0];
      for i: 0..SKID-1 do
        if i + 1 < s.skid_count then
          n.skid[i] := s.skid[i+1];
        else
          undefine n.skid[i];
        end;
      end;
      n.skid_count := s.skid_count - 1;
      write_macro := macro(s.write_pointer);
      n.ring[s.write_pointer] := s.skid[0];
    elsif !diverting & s.middle.valid then
      n.output := s.middle;
      write_macro := macro(s.write_pointer);
      n.ring[s.write_pointer] := s.middle.data;
    end;

    if NO_SKID_BUFFER = 1 & diverting & s.middle.valid then
      write_macro := macro(s.write_pointer);
      n.ring[s.write_pointer] := s.middle.data;
    elsif diverting & s.middle.valid then
      assert n.skid_count < SKID "skid buffer overflow";
      n.skid[n.skid_count] := s.middle.tag;
      n.skid_count := n.skid_count + 1;
    end;

    assert read_macro = 2 | read_macro != write_macro "replay read and retention write on one macro";

    if write_macro != 2 then
      n.write_pointer := (s.write_pointer + 1) % RING;
      n.write_tag := (s.write_tag + 1) % TAGS;
      count_write(n.current);
      count_write(n.previous);
    end;
    n.last_pointer := s.write_pointer;
    n.last_tag := s.write_tag;

    -- record (W, S) as they were F cycles before the mark, two edges after it is sampled
    if s.mark_broadcast then
      n.previous := n.current;
      n.current.valid := true;
      n.current.epoch := s.epoch;
      if POINTER_AT_MARK = 1 then
        n.current.pointer := s.last_pointer;
        n.current.tag := s.last_tag;
      elsif s.flight = 0 then
        n.current.pointer := n.write_pointer;
        n.current.tag := n.write_tag;
      elsif s.flight = 1 then
        n.current.pointer := s.write_pointer;
        n.current.tag := s.write_tag;
      else
        n.current.pointer := s.last_pointer;
        n.current.tag := s.last_tag;
      end;
      n.current.written := (n.write_pointer + RING - n.current.pointer) % RING;
    end;

    -- busy rises one edge after the rewind is sampled and falls with the last flit out
    if s.settle > 0 & !rewinding then
      n.settle := s.settle - 1;
    end;
    if n.replaying & !rewinding & s.settle = 0 & pipeline_empty(n) & n.skid_count = 0
       & !n.middle.valid & !n.input.valid then
      n.replaying := false;
      n.busy := false;
      n.not_held := false;
      n.next_address := 0;
      n.end_address := 0;
      undefine n.replay_pointer;
      undefine n.replay_tag;
    end;
    if s.rewind_input.valid then
      n.busy := true;
    end;

    -- without a further rewind, the work left in a replay shrinks at every edge
    if s.busy & !s.rewind_input.valid & !s.rewind_broadcast.valid then
      assert !n.busy | work_left(n) < work_left(s) "replay does not end";
    end;

    -- the peer receives every flit once from the named mark on, in order, with its own payload
    if n.output.valid then
      assert n.output.data = n.output.tag "payload does not match its tag";
      assert n.output.tag = n.peer_expect "peer receives a flit out of order";
      n.peer_expect := (n.output.tag + 1) % TAGS;
      if n.output.tag = (s.peer_newest + 1) % TAGS then
        n.peer_newest := n.output.tag;
      end;
    end;

    clear_flit(n.output);

    -- the peer's interval starts with the first new flit that reaches it after its own mark
    if n.boundary_pending then
      if n.boundary_wait = 0 then
        n.peer_first[n.boundary_epoch] := (n.peer_newest + 1) % TAGS;
        n.boundary_pending := false;
        undefine n.boundary_epoch;
        undefine n.boundary_wait;
      else
        n.boundary_wait := n.boundary_wait - 1;
      end;
    end;

    forget(n);
    rebase(n);
    s := n;
  end;
end;

ruleset flight: flight_t do
  startstate "after reset"
  begin
    undefine s;
    s.flight := flight;
    s.next_tag := 0;
    s.busy_before := false;
    s.rewind_input.valid := false;
    s.rewind_broadcast.valid := false;
    s.mark_input := false;
    s.mark_broadcast := false;
    s.mark_gap := INTERVAL;
    s.epoch := 0;
    s.busy := false;
    s.input.valid := false;
    s.middle.valid := false;
    s.output.valid := false;
    s.write_pointer := 0;
    s.write_tag := 0;
    s.last_pointer := 0;
    s.last_tag := 0;
    s.current.valid := false;
    s.previous.valid := false;
    s.replaying := false;
    s.settle := 0;
    s.next_address := 0;
    s.end_address := 0;
    s.address_register.valid := false;
    s.macro_output.valid := false;
    s.read_flop.valid := false;
    s.skid_count := 0;
    s.not_held := false;
    s.boundary_pending := false;
    s.peer_expect := 0;
    s.peer_newest := TAGS - 1;
  end;
end;

-- properties

function intact(c: checkpoint_t): boolean;
begin
  return !c.valid | c.written >= RING - SKID
       | forall i: 0..RING-1 do
           i >= c.written | s.ring[(c.pointer + i) % RING] = (c.tag + i) % TAGS
         endforall;
end;

invariant "nothing of a held epoch is overwritten"
  intact(s.current) & intact(s.previous);

invariant "the write tag follows the write pointer"
  s.current.valid -> (s.write_tag + TAGS - s.current.tag) % TAGS = s.current.written
                     | s.current.written = RING;

cover "a replay from the previous epoch"
  s.replaying & !s.not_held & s.current.valid & s.previous.valid
  & s.replay_pointer = s.previous.pointer & s.current.pointer != s.previous.pointer;

cover "a full skid buffer"
  s.skid_count = SKID;

cover "a rewind that finds its epoch overwritten"
  s.not_held & s.replaying;

cover "a rewind while skid flits are sent"
  s.rewind_broadcast.valid & s.replaying & s.settle = 0 & pipeline_empty(s);
