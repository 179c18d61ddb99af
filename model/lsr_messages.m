-- Checkpoint, rewind and replay messages between two blocks and the checkpoint controller

const
  LINKS: 2;
  EPOCHS: 3;
  QUEUE_DEPTH: 3;

  -- spec variants, 0 everywhere for the checked protocol
  DROP_PENDING_AT_REWIND: 0;
  NEWER_EPOCH_ON_RESTART: 0;
  WATCH_OWN_BUSY_ONLY: 0;
  MARK_DURING_REPLAY: 0;

type
  block_t: 0..1;
  link_t: 0..LINKS-1;
  epoch_t: 0..EPOCHS-1;
  depth_t: 0..QUEUE_DEPTH;

  message_kind_t: enum { MARK, REWIND, VIOLATION, BUSY_RISE, BUSY_FALL };

  message_t: record
    kind: message_kind_t;
    epoch: epoch_t;
    with_mark: boolean;
  end;

  queue_t: record
    count: depth_t;
    entry: array [0..QUEUE_DEPTH-1] of message_t;
  end;

  transmit_mode_t: enum { TX_NORMAL, TX_REPLAY, TX_DONE };
  receive_mode_t: enum { RX_CHECKING, RX_SUSPENDED };

  receiver_t: record
    mode: receive_mode_t;
    from_current: boolean;
    pending: epoch_t;
  end;

  block_state_t: record
    epoch: epoch_t;
    held_current: boolean;
    held_previous: boolean;
    busy: boolean;
    replay_from: epoch_t;
    transmit: array [link_t] of transmit_mode_t;
    receive: array [link_t] of receiver_t;
  end;

  controller_t: record
    epoch: epoch_t;
    recovering: boolean;
    rewind_epoch: epoch_t;
    awaiting_rise: array [block_t] of 0..QUEUE_DEPTH+1;
    busy_seen: array [block_t] of boolean;
  end;

var
  blocks: array [block_t] of block_state_t;
  controller: controller_t;
  broadcast: queue_t;
  to_controller: array [block_t] of queue_t;

  -- faults detected but not yet repaired by a finished replay, per epoch and block
  unrepaired: array [epoch_t] of array [block_t] of boolean;
  marks_refused: boolean;

-- queues

procedure push(var queue: queue_t; message: message_t);
begin
  assert queue.count < QUEUE_DEPTH "queue overflow";
  queue.entry[queue.count] := message;
  queue.count := queue.count + 1;
end;

procedure pop(var queue: queue_t);
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i+1];
    end;
  end;
  undefine queue.entry[queue.count-1];
  queue.count := queue.count - 1;
end;

procedure send(var queue: queue_t; kind: message_kind_t; epoch: epoch_t; with_mark: boolean);
var message: message_t;
begin
  undefine message;
  message.kind := kind;
  if kind = REWIND | kind = VIOLATION then
    message.epoch := epoch;
  end;
  if kind = REWIND then
    message.with_mark := with_mark;
  end;
  push(queue, message);
end;

-- epochs

function back(current: epoch_t; epoch: epoch_t): epoch_t;
begin
  return (current + EPOCHS - epoch) % EPOCHS;
end;

function held(b: block_t; epoch: epoch_t): boolean;
begin
  return (blocks[b].held_current & back(blocks[b].epoch, epoch) = 0)
       | (blocks[b].held_previous & back(blocks[b].epoch, epoch) = 1);
end;

-- A flag on its way to the controller that names an older epoch than the current one.
-- Marks are 256 cycles apart and a flag is raised within 9, so no second mark can pass it.
function stale_flag(): boolean;
begin
  return exists b: block_t do
           (exists l: link_t do
              !isundefined(blocks[b].receive[l].pending)
              & blocks[b].receive[l].pending != blocks[b].epoch
            endexists)
           | (exists i: 0..QUEUE_DEPTH-1 do
                i < to_controller[b].count
                & to_controller[b].entry[i].kind = VIOLATION
                & to_controller[b].entry[i].epoch != blocks[b].epoch
              endexists)
         endexists;
end;

-- Flags for the previous interval come within a few cycles of its end, long before the next mark.
function mark_in_flight(): boolean;
begin
  return exists i: 0..QUEUE_DEPTH-1 do
           i < broadcast.count & broadcast.entry[i].kind = MARK
         endexists;
end;

function quiescent(): boolean;
begin
  return !controller.recovering
       & broadcast.count = 0
       & (forall b: block_t do
            to_controller[b].count = 0
            & !blocks[b].busy
            & (forall l: link_t do isundefined(blocks[b].receive[l].pending) endforall)
          endforall);
end;

-- block side

procedure raise_flag(b: block_t; l: link_t; epoch: epoch_t);
begin
  blocks[b].receive[l].pending := epoch;
  for other: block_t do
    unrepaired[epoch][other] := true;
  end;
end;

procedure accept_mark(b: block_t);
begin
  blocks[b].epoch := (blocks[b].epoch + 1) % EPOCHS;
  blocks[b].held_previous := blocks[b].held_current;
  blocks[b].held_current := true;
  for l: link_t do
    alias receiver: blocks[b].receive[l] do
      if receiver.mode = RX_SUSPENDED then
        receiver.mode := RX_CHECKING;
        receiver.from_current := true;
      else
        receiver.from_current := false;
      end;
    end;
  end;
end;

procedure start_replay(b: block_t; epoch: epoch_t);
begin
  for l: link_t do
    assert held(b, epoch) "rewind names an epoch that a link does not hold";
    blocks[b].transmit[l] := TX_REPLAY;
    alias receiver: blocks[b].receive[l] do
      receiver.mode := RX_SUSPENDED;
      undefine receiver.from_current;
      if DROP_PENDING_AT_REWIND = 1 then
        undefine receiver.pending;
      end;
    end;
  end;
  blocks[b].busy := true;
  blocks[b].replay_from := epoch;
  send(to_controller[b], BUSY_RISE, 0, false);
end;

-- A checking receiver raises flags for the current interval, and for the previous one when it
-- checked it. A late arrival names the interval of the oldest missing entry, which is one of these.
ruleset b: block_t; l: link_t; age: 0..1 do
  rule "flag a violation"
    blocks[b].receive[l].mode = RX_CHECKING
    & isundefined(blocks[b].receive[l].pending)
    & (age = 0 | (!blocks[b].receive[l].from_current & !mark_in_flight()))
  ==>
  begin
    raise_flag(b, l, (blocks[b].epoch + EPOCHS - age) % EPOCHS);
  end;
end;

-- The rewind controller reports every link with a flag in one cycle, with the oldest epoch.
-- The controller reads its inputs in every cycle. Blocks here wait while messages are unread,
-- to keep the queues short.
ruleset b: block_t; mask: 1..3 do
  rule "report violations"
    to_controller[b].count = 0
    & forall l: link_t do
      ((mask >> l) & 1) = 0 | !isundefined(blocks[b].receive[l].pending)
    endforall
  ==>
  var oldest: epoch_t;
  var found: boolean;
  begin
    found := false;
    for l: link_t do
      if ((mask >> l) & 1) = 1 then
        alias epoch: blocks[b].receive[l].pending do
          assert back(blocks[b].epoch, epoch) <= 1 "reported epoch is older than the previous one";
          if !found | back(blocks[b].epoch, epoch) > back(blocks[b].epoch, oldest) then
            oldest := epoch;
          end;
          found := true;
        end;
        undefine blocks[b].receive[l].pending;
      end;
    end;
    send(to_controller[b], VIOLATION, oldest, false);
  end;
end;

-- Marks and rewinds reach both ends of every link in the same cycle.
rule "blocks take a message from the controller"
  broadcast.count > 0
  & forall b: block_t do to_controller[b].count < 2 endforall
==>
begin
  alias message: broadcast.entry[0] do
    for b: block_t do
      switch message.kind
      case MARK:
        if blocks[b].busy then
          marks_refused := true;
        else
          accept_mark(b);
        end;
      case REWIND:
        start_replay(b, message.epoch);
        if message.with_mark then
          marks_refused := true;
        end;
      else
        error "block got a message it does not expect";
      end;
    end;
  end;
  pop(broadcast);
end;

ruleset b: block_t; l: link_t do
  rule "link sends its last replayed flit"
    blocks[b].transmit[l] = TX_REPLAY
  ==>
  begin
    blocks[b].transmit[l] := TX_DONE;
  end;
end;

-- Busy falls once every link has sent its replay and skid flits.
ruleset b: block_t do
  rule "busy falls"
    blocks[b].busy
    & to_controller[b].count < 2
    & forall l: link_t do blocks[b].transmit[l] = TX_DONE endforall
  ==>
  begin
    for l: link_t do
      blocks[b].transmit[l] := TX_NORMAL;
    end;
    for epoch: epoch_t do
      if back(blocks[b].epoch, epoch) <= back(blocks[b].epoch, blocks[b].replay_from) then
        unrepaired[epoch][b] := false;
      end;
    end;
    blocks[b].busy := false;
    undefine blocks[b].replay_from;
    send(to_controller[b], BUSY_FALL, 0, false);
  end;
end;

-- checkpoint controller

procedure send_rewind(epoch: epoch_t; with_mark: boolean);
begin
  send(broadcast, REWIND, epoch, with_mark);
  for b: block_t do
    controller.awaiting_rise[b] := controller.awaiting_rise[b] + 1;
  end;
  controller.recovering := true;
  controller.rewind_epoch := epoch;
end;

function recovery_finished(): boolean;
begin
  if WATCH_OWN_BUSY_ONLY = 1 then
    return controller.awaiting_rise[0] = 0 & !controller.busy_seen[0];
  end;
  return forall b: block_t do
           controller.awaiting_rise[b] = 0 & !controller.busy_seen[b]
         endforall;
end;

-- A mark that falls due in the cycle of a rewind reaches every block together with it.
ruleset b: block_t; with_mark: boolean do
  rule "controller takes a message from a block"
    to_controller[b].count > 0
    & (to_controller[b].entry[0].kind = VIOLATION -> broadcast.count < QUEUE_DEPTH)
    & (with_mark -> to_controller[b].entry[0].kind = VIOLATION & !controller.recovering)
  ==>
  begin
    alias message: to_controller[b].entry[0] do
      switch message.kind
      case VIOLATION:
        if !controller.recovering then
          send_rewind(message.epoch, with_mark);
        elsif (NEWER_EPOCH_ON_RESTART = 0
               & back(controller.epoch, message.epoch) > back(controller.epoch, controller.rewind_epoch))
              | (NEWER_EPOCH_ON_RESTART = 1
               & back(controller.epoch, message.epoch) < back(controller.epoch, controller.rewind_epoch)) then
          send_rewind(message.epoch, false);
        end;
      case BUSY_RISE:
        assert controller.awaiting_rise[b] > 0 "busy rose without a rewind";
        controller.awaiting_rise[b] := controller.awaiting_rise[b] - 1;
        controller.busy_seen[b] := true;
      case BUSY_FALL:
        assert controller.busy_seen[b] "busy fell while it was low";
        controller.busy_seen[b] := false;
      else
        error "controller got a message it does not expect";
      end;
    end;
    pop(to_controller[b]);
    if controller.recovering & recovery_finished() then
      controller.recovering := false;
      undefine controller.rewind_epoch;
    end;
  end;
end;

rule "controller sends a mark"
  (!controller.recovering | MARK_DURING_REPLAY = 1)
  & broadcast.count = 0
  & !stale_flag()
==>
begin
  send(broadcast, MARK, 0, false);
  controller.epoch := (controller.epoch + 1) % EPOCHS;
end;

startstate "links armed, waiting for the first mark"
begin
  undefine blocks;
  for b: block_t do
    blocks[b].epoch := 0;
    blocks[b].held_current := false;
    blocks[b].held_previous := false;
    blocks[b].busy := false;
    for l: link_t do
      blocks[b].transmit[l] := TX_NORMAL;
      blocks[b].receive[l].mode := RX_SUSPENDED;
    end;
    to_controller[b].count := 0;
    undefine to_controller[b].entry;
  end;
  broadcast.count := 0;
  undefine broadcast.entry;
  undefine controller;
  controller.epoch := 0;
  controller.recovering := false;
  for b: block_t do
    controller.awaiting_rise[b] := 0;
    controller.busy_seen[b] := false;
  end;
  for epoch: epoch_t do
    for b: block_t do
      unrepaired[epoch][b] := false;
    end;
  end;
  marks_refused := false;
end;

-- properties

invariant "a link checks only while its far end sends no replay"
  forall b: block_t do
    forall l: link_t do
      blocks[b].receive[l].mode = RX_CHECKING -> blocks[1-b].transmit[l] = TX_NORMAL
    endforall
  endforall;

invariant "no fault is left unrepaired when all is quiet"
  quiescent() -> forall epoch: epoch_t do
                   forall b: block_t do !unrepaired[epoch][b] endforall
                 endforall;

invariant "the blocks and the controller agree on the epoch when all is quiet"
  quiescent() -> forall b: block_t do blocks[b].epoch = controller.epoch endforall;

cover "a mark is refused"
  marks_refused;

cover "a rewind waits while a replay runs"
  exists b: block_t do blocks[b].busy endexists
  & exists i: 0..QUEUE_DEPTH-1 do i < broadcast.count & broadcast.entry[i].kind = REWIND endexists;

cover "both links of a block hold a flag"
  exists b: block_t do
    forall l: link_t do !isundefined(blocks[b].receive[l].pending) endforall
  endexists;

cover "a flag reaches the controller during a recovery"
  controller.recovering
  & exists b: block_t do
      to_controller[b].count > 0 & to_controller[b].entry[0].kind = VIOLATION
    endexists;

liveness "every replay ends"
  forall b: block_t do !blocks[b].busy endforall;

liveness "every recovery ends"
  !controller.recovering;
