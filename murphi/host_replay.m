-- Host command replay with sessions, over a network that loses, repeats and reorders

const
  COMMANDS: 3;          -- per host life
  LIVES: 3;             -- the host restarts twice
  CAPACITY: 2;          -- packets in flight each way

  -- Design rules, each false in one broken copy
  REPLAY_SURVIVES_SYS_RESET: true;
  DROP_OLDER: true;
  REPEAT_FROM_STORE: true;
  SESSION_CHECK: true;
  OPEN_FORGETS_LAST: true;
  OPEN_NAMES_CURRENT: true;
  OPEN_REPEAT_ANSWERED: true;
  OPEN_FRESH_SESSION: true;

  -- Saves the host a retry, and the model also holds without it
  RESET_AFTER_REPLY: true;

  -- The board is switched off and on this often while the host works
  BOARD_CYCLES: 1;

  -- A correct port opens at most one session per life, and one more after
  -- each board cycle. Broken copies may open more, and stop at this bound
  -- with an error.
  SESSIONS: LIVES + 2;

type
  Life: 1..LIVES;
  Slot: 1..CAPACITY;
  Sequence: 1..COMMANDS;
  Session: 0..SESSIONS;
  Kind: enum { CAPTURE_START, SYS_RESET, DOMAIN_RESET };
  Status: enum { OK, SESSION };

  -- The life of an open stands for its sequence number, which the host
  -- keeps for every open of one life and never reuses in another. The
  -- life of a command is known to the model only.
  Command: record
    open: boolean;
    life: Life;
    sequence: Sequence;   -- undefined for an open
    session: Session;     -- for an open, the session to leave
  end;

  -- For an open the session is the port's session after it. An OK reply
  -- to a command carries the life of the command that ran.
  Reply: record
    open: boolean;
    life: Life;
    sequence: Sequence;
    session: Session;
    status: Status;
  end;

var
  -- host
  life: Life;
  opening: boolean;
  leave: Session;                            -- named in the next open
  session: Session;                          -- undefined while opening
  next: 1..COMMANDS+1;

  -- network, in order of arrival, empty slots last and undefined
  to_port: array [Slot] of Command;
  to_host: array [Slot] of Reply;

  -- port, sys domain
  current: Session;
  open_tag: Life;                            -- undefined until the first open
  owner: Life;                               -- model only, life that opened the session
  highest: Session;                          -- model only, highest session made so far
  last: 0..COMMANDS;
  stored: Reply;
  mac: Reply;                                -- reply waiting in the MAC
  reset_pending: boolean;

  -- effects, since the board was last switched on
  runs: array [Life] of array [Sequence] of 0..2;
  cycles: 0..BOARD_CYCLES;
  first_unrun: 1..COMMANDS+1;                -- of the working life, at the last cycle
  behind: boolean;                           -- host works in a session from before the cycle

function kind_of(s: Sequence): Kind;
begin
  switch s
  case 1: return CAPTURE_START;
  case 2: return SYS_RESET;
  else return DOMAIN_RESET;
  endswitch;
end;

function to_port_load(): 0..CAPACITY;
var n: 0..CAPACITY;
begin
  n := 0;
  for i: Slot do if !isundefined(to_port[i].life) then n := n + 1; endif; end;
  return n;
end;

function to_host_load(): 0..CAPACITY;
var n: 0..CAPACITY;
begin
  n := 0;
  for i: Slot do if !isundefined(to_host[i].life) then n := n + 1; endif; end;
  return n;
end;

procedure add_to_port(command: Command);
begin
  to_port[to_port_load() + 1] := command;
end;

procedure add_to_host(reply: Reply);
begin
  to_host[to_host_load() + 1] := reply;
end;

procedure network_clear();
begin
  undefine to_port;
  undefine to_host;
end;

procedure remove_from_port(slot: Slot);
begin
  for i: Slot do
    if i >= slot & i < CAPACITY then to_port[i] := to_port[i + 1]; endif;
  end;
  undefine to_port[CAPACITY];
end;

procedure remove_from_host(slot: Slot);
begin
  for i: Slot do
    if i >= slot & i < CAPACITY then to_host[i] := to_host[i + 1]; endif;
  end;
  undefine to_host[CAPACITY];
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

procedure port_power_on();
begin
  network_clear();
  current := 0;
  undefine open_tag;
  owner := 1;
  last := 0;
  undefine stored;
  undefine mac;
  reset_pending := false;
  for l: Life do
    for s: Sequence do runs[l][s] := 0; end;
  end;
end;

procedure power_on();
begin
  life := 1;
  opening := false;
  undefine leave;
  session := 0;
  next := 1;
  port_power_on();
  cycles := 0;
  first_unrun := 1;
  behind := false;
  highest := 0;
end;

procedure open_reply(tag: Life; status: Status);
begin
  mac.open := true;
  mac.life := tag;
  undefine mac.sequence;
  mac.session := current;
  mac.status := status;
end;

-- The first life works in session 0 without opening one, like a host
-- written before sessions existed.
startstate "power on"
begin
  power_on();
end;

-- Host

rule "host sends or retries"
  (opening | next <= COMMANDS) & to_port_load() < CAPACITY
==>
var command: Command;
begin
  command.life := life;
  if opening then
    command.open := true;
    undefine command.sequence;
    command.session := leave;
  else
    command.open := false;
    command.sequence := next;
    command.session := session;
  endif;
  add_to_port(command);
end;

-- The host forgets its numbering and its session, and knows no better
-- session to leave than 0.
rule "host restarts"
  life < LIVES
==>
begin
  life := life + 1;
  first_unrun := 1;
  opening := true;
  leave := 0;
  undefine session;
  next := 1;
end;

ruleset i: Slot do
  rule "host takes a reply"
    !isundefined(to_host[i].life)
  ==>
  var reply: Reply;
  begin
    reply := to_host[i];
    remove_from_host(i);

    -- an open is matched by its sequence number
    if opening then
      if reply.open & reply.life = life then
        if reply.status = OK then
          opening := false;
          behind := false;
          session := reply.session;
          undefine leave;
        else
          leave := reply.session;
        endif;
      endif;

    -- a command by sequence number and session
    elsif !reply.open & reply.session = session then
      assert reply.sequence <= next "reply to a command not sent yet";
      if reply.sequence = next then
        if reply.status = OK then
          assert reply.life = life "reply of another life taken";
          next := next + 1;
        else
          assert runs[life][next] = 0 "SESSION answer to a command that ran";
          opening := true;
          leave := session;
          undefine session;
        endif;
      endif;
    endif;
  end;
end;

-- Network. The port takes packets in any order, which is the reordering.

ruleset i: Slot do
  rule "network loses a command"
    !isundefined(to_port[i].life)
  ==>
  begin
    remove_from_port(i);
  end;

  rule "network repeats a command"
    !isundefined(to_port[i].life) & to_port_load() < CAPACITY
  ==>
  begin
    add_to_port(to_port[i]);
  end;

  rule "network loses a reply"
    !isundefined(to_host[i].life)
  ==>
  begin
    remove_from_host(i);
  end;

  rule "network repeats a reply"
    !isundefined(to_host[i].life) & to_host_load() < CAPACITY
  ==>
  begin
    add_to_host(to_host[i]);
  end;
end;

-- Port. One packet at a time, and none while a reply waits in the MAC.

ruleset i: Slot do
  rule "port takes a packet"
    !isundefined(to_port[i].life) & isundefined(mac.status) & !reset_pending
  ==>
  var command: Command;
  begin
    command := to_port[i];
    remove_from_port(i);

    -- open session
    if command.open then
      if OPEN_REPEAT_ANSWERED & !isundefined(open_tag) & command.life = open_tag then
        open_reply(command.life, OK);
      elsif !OPEN_NAMES_CURRENT | command.session = current then
        assert current < SESSIONS & highest < SESSIONS "session bound of the model";
        -- The first open after power-on starts from the low half of its own
        -- random sequence number, which the model takes as a session the
        -- board has not had before.
        if OPEN_FRESH_SESSION then current := highest + 1; else current := current + 1; endif;
        if current > highest then highest := current; endif;
        open_tag := command.life;
        owner := command.life;
        if OPEN_FORGETS_LAST then
          last := 0;
          undefine stored;
        endif;
        open_reply(command.life, OK);
      else
        open_reply(command.life, SESSION);
      endif;

    -- another session
    elsif SESSION_CHECK & command.session != current then
      mac.open := false;
      mac.life := command.life;
      mac.sequence := command.sequence;
      mac.session := command.session;
      mac.status := SESSION;

    -- replay rule
    elsif command.sequence > last | (!DROP_OLDER & command.sequence != last) then
      assert command.life = owner "command of an old session run";
      runs[command.life][command.sequence] := runs[command.life][command.sequence] + 1;
      assert runs[command.life][command.sequence] <= 1 "command run twice";
      last := command.sequence;
      stored.open := false;
      stored.life := command.life;
      stored.sequence := command.sequence;
      stored.session := command.session;
      stored.status := OK;
      mac := stored;
      if kind_of(command.sequence) = SYS_RESET then
        if RESET_AFTER_REPLY then reset_pending := true; else sys_reset(); endif;
      endif;
    elsif command.sequence = last then
      if REPEAT_FROM_STORE then
        assert !isundefined(stored.status) & stored.sequence = last "stored reply lost";
        mac := stored;
      else
        runs[command.life][command.sequence] := runs[command.life][command.sequence] + 1;
        assert runs[command.life][command.sequence] <= 1 "command run twice";
        mac.open := false;
        mac.life := command.life;
        mac.sequence := command.sequence;
        mac.session := command.session;
        mac.status := OK;
      endif;
    endif;
  end;
end;

rule "MAC sends the reply"
  !isundefined(mac.status)
==>
begin
  if to_host_load() < CAPACITY then
    add_to_host(mac);
  endif;
  undefine mac;
end;

rule "sys reset takes effect"
  reset_pending & isundefined(mac.status)
==>
begin
  sys_reset();
end;

-- The port starts afresh while the host works on. Packets sent before the
-- board went off are taken as gone, and so are the effects of every command.

rule "board switched off and on"
  cycles < BOARD_CYCLES
==>
begin
  cycles := cycles + 1;
  first_unrun := next;
  behind := !opening & life > 1;
  port_power_on();
end;

-- Once the last life has every reply and the network is quiet, the board
-- is switched off and on, which is the start state again.

rule "power cycle"
  life = LIVES & !opening & next = COMMANDS + 1 & to_port_load() = 0
  & to_host_load() = 0 & isundefined(mac.status) & !reset_pending
==>
begin
  for s: Sequence do
    if s >= first_unrun then assert runs[life][s] = 1 "command answered but not run"; endif;
  end;
  power_on();
end;

invariant "a working host's session is the current one"
  !opening & !behind -> current = session;

liveness "every command of the last life is answered"
  life = LIVES & !opening & next = COMMANDS + 1;
