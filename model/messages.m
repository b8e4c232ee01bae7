-- ============================================================================
-- messages.m  --  Link flits, acknowledgements, retry and responses
-- ============================================================================

-- The emulator end and the port each send sequenced flits under their own
-- window and resend on a RETRY. Flits can be corrupted on either link, and
-- the host answers the port's requests in any order. Sequence numbers wrap
-- at SEQ with a window of SEQ-1, the same rule as 64 and 63 on the link.

const
  SEQ     : 4;
  WINDOW  : 3;
  IDS     : 4;
  REQS    : 3;
  ENTRIES : 2;
  CREDITS : 2;

type
  Seq   : 0..SEQ-1;
  Count : 0..SEQ;
  Id    : 0..IDS-1;
  Slot  : 0..CREDITS-1;
  Fill  : 0..CREDITS;
  Track : 0..ENTRIES-1;
  Level : 0..ENTRIES;
  Side  : enum { EMULATOR, PORT };
  Kind  : enum { DATA, ACK, RETRY };

  Flit : record
    kind : Kind;
    seq  : Seq;
    ack  : Seq;
    id   : Id;
    bad  : boolean;
  end;

  Link : record
    flit  : array [Slot] of Flit;
    count : Fill;
  end;

  Sender : record
    next      : Seq;
    acked     : Seq;
    unacked   : Count;
    held      : array [Seq] of Id;
    replaying : boolean;
    replay    : Seq;
  end;

  Receiver : record
    expect    : Seq;
    pending   : boolean;
    send      : boolean;
    ack_due   : boolean;
    next_id   : Id;
  end;

  Entry : record
    id   : Id;
    done : boolean;
  end;

var
  link        : array [Side] of Link;   -- indexed by the receiving side
  tx          : array [Side] of Sender;
  rx          : array [Side] of Receiver;
  buffered    : Fill;                   -- request flits in the port's buffer
  buffer      : array [Slot] of Id;
  tracker     : array [Track] of Entry;
  occupied    : Level;
  next_id     : Id;
  outstanding : Count;
  drain       : boolean;                -- no new requests and no CRC loss

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function other(d : Side) : Side;
begin
  if d = EMULATOR then
    return PORT;
  endif;
  return EMULATOR;
end;

function distance(a : Seq; b : Seq) : Count;
begin
  return (b + SEQ - a) % SEQ;
end;

-- credits that the sender towards d still holds
function held(d : Side) : Fill;
begin
  if d = PORT then
    return CREDITS - link[PORT].count - buffered;
  endif;
  return CREDITS - link[EMULATOR].count;
end;

-- the last credit is kept for ACK and RETRY flits
function room(d : Side) : boolean;
begin
  return held(d) >= 1;
end;

function room_sequenced(d : Side) : boolean;
begin
  return held(d) >= 2;
end;

procedure push(d : Side; k : Kind; s : Seq; i : Id);
begin
  alias f : link[d].flit[link[d].count] do
    undefine f;
    f.kind := k;
    f.ack := (rx[other(d)].expect + SEQ - 1) % SEQ;
    f.bad := false;
    if k = DATA then
      f.seq := s;
      f.id := i;
    endif;
  endalias;
  link[d].count := link[d].count + 1;
end;

procedure pop(d : Side);
begin
  for k : Slot do
    if k + 1 < link[d].count then
      link[d].flit[k] := link[d].flit[k + 1];
    endif;
  endfor;
  link[d].count := link[d].count - 1;
  undefine link[d].flit[link[d].count];
end;

-- an acknowledgement must name a flit inside the sender's window
procedure take_ack(d : Side; a : Seq);
var n : Count;
begin
  alias t : tx[d] do
    n := distance(t.acked, a);
    if n > t.unacked then
      error "acknowledgement outside the window";
    endif;
    for k : Seq do
      if distance(t.acked, k) >= 1 & distance(t.acked, k) <= n then
        undefine t.held[k];
      endif;
    endfor;
    t.acked := a;
    t.unacked := t.unacked - n;
    if t.replaying then
      if distance((a + 1) % SEQ, t.replay) > t.unacked then
        t.replay := (a + 1) % SEQ;
      endif;
      if t.replay = t.next then
        t.replaying := false;
        undefine t.replay;
      endif;
    endif;
  endalias;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine link;
  undefine tx;
  undefine rx;
  undefine buffer;
  undefine tracker;
  for d : Side do
    link[d].count := 0;
    tx[d].next := 0;
    tx[d].acked := SEQ - 1;
    tx[d].unacked := 0;
    tx[d].replaying := false;
    rx[d].expect := 0;
    rx[d].pending := false;
    rx[d].send := false;
    rx[d].ack_due := false;
    rx[d].next_id := 0;
  endfor;
  buffered := 0;
  occupied := 0;
  next_id := 0;
  outstanding := 0;
  drain := false;
end;

-- ----------------------------------------------------------------------------
-- Sending, per end (d is the end that sends)
-- ----------------------------------------------------------------------------

ruleset d : Side do

  rule "send retry"
    rx[d].send & room(other(d))
  ==>
  begin
    push(other(d), RETRY, 0, 0);
    rx[d].send := false;
  end;

  rule "replay"
    tx[d].replaying & room_sequenced(other(d))
  ==>
  begin
    alias t : tx[d] do
      push(other(d), DATA, t.replay, t.held[t.replay]);
      rx[d].ack_due := false;
      t.replay := (t.replay + 1) % SEQ;
      if t.replay = t.next then
        t.replaying := false;
        undefine t.replay;
      endif;
    endalias;
  end;

  rule "send acknowledgement"
    rx[d].ack_due & room(other(d))
  ==>
  begin
    push(other(d), ACK, 0, 0);
    rx[d].ack_due := false;
  end;

  rule "retry timeout"
    rx[d].pending & !rx[d].send
  ==>
  begin
    rx[d].send := true;
  end;

  -- CRC loss on the link into d
  ruleset k : Slot do
    rule "corrupt"
      !drain & k < link[d].count & !link[d].flit[k].bad
    ==>
    begin
      undefine link[d].flit[k];
      link[d].flit[k].bad := true;
    end;
  endruleset;

endruleset;

-- new request from the emulator
rule "send request"
  !drain & !tx[EMULATOR].replaying & tx[EMULATOR].unacked < WINDOW
  & outstanding < REQS & room_sequenced(PORT)
==>
begin
  alias t : tx[EMULATOR] do
    t.held[t.next] := next_id;
    push(PORT, DATA, t.next, next_id);
    t.next := (t.next + 1) % SEQ;
    t.unacked := t.unacked + 1;
  endalias;
  rx[EMULATOR].ack_due := false;
  next_id := (next_id + 1) % IDS;
  outstanding := outstanding + 1;
end;

-- release of the oldest completed request as a response
rule "send response"
  !tx[PORT].replaying & tx[PORT].unacked < WINDOW
  & occupied > 0 & tracker[0].done & room_sequenced(EMULATOR)
==>
begin
  alias t : tx[PORT] do
    t.held[t.next] := tracker[0].id;
    push(EMULATOR, DATA, t.next, tracker[0].id);
    t.next := (t.next + 1) % SEQ;
    t.unacked := t.unacked + 1;
  endalias;
  rx[PORT].ack_due := false;
  for k : Track do
    if k + 1 < occupied then
      tracker[k] := tracker[k + 1];
    endif;
  endfor;
  occupied := occupied - 1;
  undefine tracker[occupied];
end;

-- ----------------------------------------------------------------------------
-- Receiving
-- ----------------------------------------------------------------------------

ruleset d : Side do
  rule "receive"
    link[d].count > 0
  ==>
  var f : Flit;
  begin
    f := link[d].flit[0];
    pop(d);
    if f.bad then
      if !rx[d].pending then
        rx[d].pending := true;
        rx[d].send := true;
      endif;
    else
      take_ack(d, f.ack);
      switch f.kind
      case RETRY:
        if tx[d].unacked > 0 then
          tx[d].replaying := true;
          tx[d].replay := (f.ack + 1) % SEQ;
        else
          rx[d].ack_due := true;
        endif;
      case DATA:
        if f.seq = rx[d].expect then
          if f.id != rx[d].next_id then
            error "sequenced flit out of order";
          endif;
          rx[d].expect := (rx[d].expect + 1) % SEQ;
          rx[d].next_id := (rx[d].next_id + 1) % IDS;
          rx[d].pending := false;
          rx[d].send := false;
          rx[d].ack_due := true;
          if d = PORT then
            buffer[buffered] := f.id;
            buffered := buffered + 1;
          else
            outstanding := outstanding - 1;
          endif;
        endif;
      else
      endswitch;
    endif;
  end;
endruleset;

-- the port's receive buffer hands a request to the tracker
rule "allocate"
  buffered > 0 & occupied < ENTRIES
==>
begin
  tracker[occupied].id := buffer[0];
  tracker[occupied].done := false;
  occupied := occupied + 1;
  for k : Slot do
    if k + 1 < buffered then
      buffer[k] := buffer[k + 1];
    endif;
  endfor;
  buffered := buffered - 1;
  undefine buffer[buffered];
end;

-- host completions in any order
ruleset k : Track do
  rule "host completion"
    k < occupied & !tracker[k].done
  ==>
  begin
    tracker[k].done := true;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Drain
-- ----------------------------------------------------------------------------

-- While draining, a state from which no rule moves is reported as a
-- deadlock, so a request that can never be answered fails the run.

rule "stop requests"
  !drain
==>
begin
  drain := true;
end;

rule "drained"
  drain & outstanding = 0
==>
begin
  drain := false;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "responses match requests"
  outstanding = (next_id + IDS - rx[EMULATOR].next_id) % IDS;

invariant "window never exceeded"
  tx[EMULATOR].unacked <= WINDOW & tx[PORT].unacked <= WINDOW;
