-- Host command replay over a network that loses, repeats and reorders

const
  COMMANDS: 3;
  CAPACITY: 2;          -- packets in flight each way

  -- Design rules, each false in one broken copy
  REPLAY_SURVIVES_SYS_RESET: true;
  DROP_OLDER: true;
  REPEAT_FROM_STORE: true;

  -- Saves the host a retry, and the model also holds without it
  RESET_AFTER_REPLY: true;

type
  Sequence: 1..COMMANDS;
  Kind: enum { CAPTURE_START, SYS_RESET, DOMAIN_RESET };
  Load: 0..CAPACITY;

  Reply: record
    sequence: Sequence;
    kind: Kind;
  end;

var
  -- host
  next: 1..COMMANDS+1;

  -- network, as counts of packets per sequence number
  to_port: array [Sequence] of Load;
  to_host: array [Sequence] of Load;
  reply_kind: array [Sequence] of Kind;     -- kind carried by the replies in flight

  -- port, sys domain
  last: 0..COMMANDS;
  stored: Reply;
  mac: Reply;                                -- reply waiting in the MAC
  reset_pending: boolean;

  -- effects
  runs: array [Sequence] of 0..2;

function kind_of(s: Sequence): Kind;
begin
  switch s
  case 1: return CAPTURE_START;
  case 2: return SYS_RESET;
  else return DOMAIN_RESET;
  endswitch;
end;

function in_flight_to_port(): 0..COMMANDS*CAPACITY;
var n: 0..COMMANDS*CAPACITY;
begin
  n := 0;
  for s: Sequence do n := n + to_port[s]; end;
  return n;
end;

function in_flight_to_host(): 0..COMMANDS*CAPACITY;
var n: 0..COMMANDS*CAPACITY;
begin
  n := 0;
  for s: Sequence do n := n + to_host[s]; end;
  return n;
end;

procedure sys_reset();
begin
  undefine mac;
  reset_pending := false;
  if !REPLAY_SURVIVES_SYS_RESET then
    last := 0;
    undefine stored;
  endif;
end;

procedure power_on();
begin
  next := 1;
  for s: Sequence do
    to_port[s] := 0;
    to_host[s] := 0;
    runs[s] := 0;
  end;
  undefine reply_kind;
  last := 0;
  undefine stored;
  undefine mac;
  reset_pending := false;
end;

startstate "power on"
begin
  power_on();
end;

-- Host

rule "host sends or retries"
  next <= COMMANDS & in_flight_to_port() < CAPACITY
==>
begin
  to_port[next] := to_port[next] + 1;
end;

ruleset s: Sequence do
  rule "host takes a reply"
    to_host[s] > 0
  ==>
  begin
    to_host[s] := to_host[s] - 1;
    assert reply_kind[s] = kind_of(s) "reply does not match its command";
    assert s <= next "reply to a command not sent yet";
    if s = next then next := next + 1; endif;
    if to_host[s] = 0 then undefine reply_kind[s]; endif;
  end;
end;

-- Network

ruleset s: Sequence do
  rule "network loses a command"
    to_port[s] > 0
  ==>
  begin
    to_port[s] := to_port[s] - 1;
  end;

  rule "network repeats a command"
    to_port[s] > 0 & in_flight_to_port() < CAPACITY
  ==>
  begin
    to_port[s] := to_port[s] + 1;
  end;

  rule "network loses a reply"
    to_host[s] > 0
  ==>
  begin
    to_host[s] := to_host[s] - 1;
    if to_host[s] = 0 then undefine reply_kind[s]; endif;
  end;

  rule "network repeats a reply"
    to_host[s] > 0 & in_flight_to_host() < CAPACITY
  ==>
  begin
    to_host[s] := to_host[s] + 1;
  end;
end;

-- Port. Packets are taken in any order, which is the reordering.

ruleset s: Sequence do
  rule "port takes a command"
    to_port[s] > 0 & isundefined(mac.sequence) & !reset_pending
  ==>
  begin
    to_port[s] := to_port[s] - 1;
    if s > last | (!DROP_OLDER & s != last) then
      runs[s] := runs[s] + 1;
      assert runs[s] <= 1 "command run twice";
      last := s;
      stored.sequence := s;
      stored.kind := kind_of(s);
      mac := stored;
      if kind_of(s) = SYS_RESET then
        if RESET_AFTER_REPLY then reset_pending := true; else sys_reset(); endif;
      endif;
    elsif s = last then
      if REPEAT_FROM_STORE then
        assert !isundefined(stored.sequence) & stored.sequence = s "stored reply lost";
        mac := stored;
      else
        runs[s] := runs[s] + 1;
        assert runs[s] <= 1 "command run twice";
        mac.sequence := s;
        mac.kind := kind_of(s);
      endif;
    endif;
  end;
end;

rule "MAC sends the reply"
  !isundefined(mac.sequence)
==>
begin
  if in_flight_to_host() < CAPACITY then
    if to_host[mac.sequence] > 0 then
      assert reply_kind[mac.sequence] = mac.kind "two replies for one command";
    endif;
    to_host[mac.sequence] := to_host[mac.sequence] + 1;
    reply_kind[mac.sequence] := mac.kind;
  endif;
  undefine mac;
end;

rule "sys reset takes effect"
  reset_pending & isundefined(mac.sequence)
==>
begin
  sys_reset();
end;

-- Once every command is answered and the network is quiet, the host goes
-- on with new numbers, which is the start state again.

rule "next session"
  next = COMMANDS + 1 & in_flight_to_port() = 0 & in_flight_to_host() = 0
  & isundefined(mac.sequence) & !reset_pending
==>
begin
  for s: Sequence do assert runs[s] = 1 "command answered but not run"; end;
  power_on();
end;

liveness "every command is answered"
  next = COMMANDS + 1;
