Protocol models
===============

Three protocols in the image have ordering or replay rules as their main job:
the line window between each receiver and the core, the gather's reads
against the line buffer writer, and the host command replay. Each has a
Murphi model in ``murphi/``, checked with rumur at the smallest size at which
requests collide. ``make model`` builds and runs the three, and fails on any
error, counterexample, time-out over five minutes or missing tool.
``make model-mutants`` runs a broken copy for each design rule and fails
unless every copy ends in a counterexample. Rumur's deadlock check is on in
every run. A message that a state does not expect is an error, and fields
that have lost their meaning are undefined so that equal situations are one
state.

Line window
-----------

The model follows the receiver form of *Assembler specification* (section
Line window). Group A is modelled in full: its receiver, its event FIFO
(2 entries, in order), the core's tags, the relock handshake and both
resets. Group B is abstract: it is up or down, has a line position and
relocks against group A by the same rule. A window of 4 slots stands for the
32, so the guard rule reads ``S - L <= 2``. Line indices are kept relative
and shifted down by whole windows, and each front end may restart its count
by 8 lines, which is outside every window. Rows read lines ``r`` and
``r + 1`` of group A and start when a group has ended ``r + 1``, with group A
left out if it has not ended it by then (the start limit).

The core keeps four states per group. Every event or request that a state
does not list below stops the model.

=============  ========================================================  ================================
State          Expects                                                   Left by
=============  ========================================================  ================================
up             the ``END`` of ``S - 1`` and the ``START`` of ``S + 1``   ``DOWN``, the clock monitor, a
               in turn, or ``DOWN``                                      detector or core reset
accepted       the ``START`` of the relocked index plus one, or          that ``START`` (to up), ``DOWN``
               ``DOWN``
down           a relock request, and no event at all                     an accepted request
clock lost     anything, which is discarded, and requests wait           the detector reset of the edge
                                                                         clock restart
=============  ========================================================  ================================

The checks are that a readable slot within the guard holds its line
completely (every state, not only when read), that a read that passes the
tag check gets the line its tag names, that both groups are up only within
the skew allowance plus one line, and two reachability properties: from
every state group A can come back up, and a row can use group A again.

What we had to decide:

* The core end of the relock handshake (acknowledge register and request
  synchronizer) is part of the crossing and is reset with the ``det``
  domain, like the event FIFO. A detector reset during a relock otherwise
  leaves the old acknowledge high, and the receiver takes it as the answer
  to its new request.
* The receiver raises a request only while it sees the acknowledge low.
  After a refusal, or after a sync or sequence loss, the ``det`` domain is not
  reset, and the previous answer can still be high. The receiver would take
  it as the answer to the new request.
* An accepted group that has not yet written its first line is already the
  reference for the other group. Otherwise both groups can be accepted
  against nothing, far apart, when both were down.
* ``DOWN`` is expected between acceptance and the first ``START``. The
  receiver can lose sync again before it writes.
* A core reset sends both receivers back to their sync search, since the
  crossings of both groups are reset on both sides. A receiver that went on
  writing would deliver events to a core that holds no tags.
* The clock monitor leaves the group in the clock lost state, where stale
  events are discarded until the edge clock restart resets the ``det``
  domain.

The rules rest on three timing facts, which the model takes as given. A
``START`` or ``DOWN`` event, and a stopped clock, reach the core before the
writer starts the next line (the events cross in less than 0.1 us, the
monitor takes 64 core cycles). A relock request is answered within the
line in which it was raised. A relock request comes more than one line after
the ``DOWN`` that preceded it (it needs two good headers). The guard of one
line covers exactly the first of these: with a start event still queued
when the next line starts, the writer overwrites a readable line.

Gather pipeline
---------------

This model runs the gather cycle by cycle against the writer of one beamlet,
with the two clocks interleaved freely except that neither gives more than
two edges between two edges of the other. A fetch passes the tag check in
one cycle, with the window state as registered at the start of that cycle.
The address stage follows, the EBR reads at the next edge, and its output
register loads at the edge after. The model checks the fetched words at both
edges, so a write that lands together with the read is caught too. The
writer pushes each word through three register stages to the EBR. It sends
``START`` of a line with its first word, and ``END`` of the previous line
when the header is checked, ``HEADER_CYCLE`` cycles into the line. A line
is modelled by its first and last word, which are the first to be
overwritten and the last to be written, and it lasts ``LINE_CYCLES``
``det`` cycles. Events become visible after two or three core edges. Each
cycle a fetch of any of the four window lines at columns -1, 0, 3, 4 or 7
may enter, so every column case of two words per line is tried, including
both wraps.

=====  ================  ==============================================
Guard  Line length       Result
=====  ================  ==============================================
0      any               fails, a fetch reads a word already overwritten
1      8 cycles or less  fails the same way
1      10 to 24 cycles   holds
2      6 cycles          holds
=====  ================  ==============================================

The minimal guard is therefore one line. It holds as long as a line lasts
longer than the start event's crossing plus the read pipeline, which in the
model is 10 ``det`` cycles and in the design is far below the 512 of a
line.

The end event of a line must not reach the core before the line's last word
is in the EBR. In the design it goes out when the next header is checked,
which is long after. When it goes out one cycle after the last word enters a
write path of four stages, a fetch reads that word before it lands. With
three stages the crossing and the read pipeline happen to cover the race,
which is no margin to rely on.

The column check must flag a pixel whose support leaves columns 0 to 255 on
either side before the bank address is formed. Without the check for
``u < 0``, column -1 reads word 63 of the same line through the wrapped
address, and without the check for ``u > 254`` column 256 reads word 0.

Host replay
-----------

The host sends three commands in turn (a capture start, a reset of ``sys``
and a ``det`` reset) and repeats each until it has the reply. It may restart
at any moment, twice at most, and then forgets its numbering and its
session. Its first run works in session 0 without opening one, like a host
written before sessions. A restarted host opens a session as *Assembler
specification* (Sessions) describes: it names session 0 first and, after a
``SESSION`` reply, the session that the reply carries. All opens of one run
share a sequence number that no other run uses, which the model represents
by the run's number. The host takes a reply only if it answers its
outstanding command, by sequence number and session, or its open, by
sequence number.

The network holds up to two packets each way, and may lose or repeat any of
them and deliver them in any order. Packets of an earlier run stay in the
network after a restart. The port takes one packet at a time and none while
a reply waits in the MAC. It checks the session of every command before the
replay rule, and it runs an open only when the open names the current
session, except that a repeat of the open that made the current session is
answered again. A reset of ``sys`` takes effect when the reply has left the
MAC, and the port takes no command in between. Once in each round, the board
may also be switched off and on while the host works. The port then starts
afresh, the effects of earlier commands are gone, and the packets in the
network are taken as lost. A host that gets ``SESSION`` for its own command
opens a session again and goes on with its numbering. The first open after
power-on takes a session that the board has not had before, which stands for
the session taken from a random open number. When the last run of the host
has all its replies and the network is quiet, the board is switched off and
on, which is the start state again.

The checks are:

* no command of a run is run twice while the board stays on,
* a command runs only in the session that its own run of the host opened, so
  no command of an old session runs,
* an ``OK`` reply that the host takes answers a command of its own run,
* a ``SESSION`` reply that the host takes answers a command that has not run,
* while the host works in a session, that session is the port's current one
  (an invariant),
* from every state the last run of the host can still get all its replies,
  so a restarted host is never locked out (a liveness property).

=======================================  =========  ===========  =====  ======
Size                                     States     Rules fired  Time   Result
=======================================  =========  ===========  =====  ======
3 commands, 3 runs, 2 packets each way   3,046,335  22,506,475   37 s   pass
=======================================  =========  ===========  =====  ======

The figures are from ``make model`` with rumur v2025.02.02 and verifiers on
three threads. Three runs are the smallest size at which an open of one run
can meet the session of another that is already working: with two runs, a
broken copy without the session name in the open still passes (49,921
states, before the power cycle was added). Three packets in flight each way
ran for more than three minutes without finishing and were not pursued.

The replay state (the last number run, its stored reply, the session and the
sequence number of the last open) must survive a ``sys`` reset and be
cleared only at power-on. Without that, a repeat of the reset command that is
still on its way, or an older capture start, runs again after the reset,
whenever the reply left first. With the state kept, sending the reply before
the reset is no longer needed for correctness, but it saves the host a retry.

What we had to decide about sessions:

* An open must name the session it leaves. When an open is run whatever its
  session field, the host's own open arrives twice, the first copy opens
  session 1 and the host starts working in it, and the second copy moves the
  port on to session 2. With a lost reply, the host's retry of a capture
  start that already ran is then refused with ``SESSION``. A late open of an
  earlier run does the same. In the copy that keeps the repeat check but
  drops the session name, run 2 sends its open and restarts, run 3 opens
  session 1, and the late open of run 2 moves the port to session 2.
* The port answers a repeat of the open that made the current session. A
  copy without this refuses the host's own second copy with the current
  session. The host opens again from there, takes a late ``OK`` of its
  earlier open for the answer and works in session 2, and its new open then
  moves the port to session 3.
* The session check comes before the replay rule. A copy without it runs a
  capture start of the first run, still in the network, after run 3 has
  opened session 1.
* An open forgets the last command. A copy without this keeps 1 as the last
  number of the first run, so command 1 of the new session gets the stored
  reply of the old one, which names session 0. The host never takes it and
  is locked out, which the liveness property reports.
* The first open after power-on does not make session 1. A copy that does
  runs a command of an earlier run: run 2 works in session 1, the board is
  switched off and on, run 2 sends command 1 in session 1 and restarts, run
  3 opens session 1 on the fresh board, and the command of run 2 runs in
  it.

What the models leave out
-------------------------

=================  ==============================================================
Model              Left out
=================  ==============================================================
Line window        Group B's own slots and reads, the 32-line window (4 slots
                   stand for it), displacement and row spans over 2 lines, the
                   deadline and start limits as times (a row may start as soon
                   as one group has ended its line), per-beamlet CRC results
                   (one bit), the stage position, row skipping counts, and the
                   arithmetic of the register bus. A frozen receiver's pending
                   request is withdrawn when the clock monitor fires.
Gather pipeline    Slot tags other than through ``S`` and the end flag (no
                   relock, no CRC failure), the middle words of a line, split
                   fetches, both beamlets of a seam, and the arbiter on
                   beamlets 7 and 8.
Host replay        Pipelined commands (the host waits for each reply),
                   sequence number and session wrap, format errors and the
                   ``LENGTH`` check of an open, a first run that opens a
                   session, more than three runs of the host, a second
                   board or host, and the effect of a ``sys`` reset on a
                   running capture. Sessions are counted without wrap, up to
                   5, and a broken copy that goes past stops with an error.
                   Packets that outlive a power cycle, and a session after
                   power-on that meets an old one by chance. A host keeps
                   one open number per run, since the model's fresh session
                   does not depend on it.
=================  ==============================================================

Counterexamples and the tests they become
-----------------------------------------

=====================================  ==============================================================
Broken rule                            Testbench case
=====================================  ==============================================================
Guard of 0 lines (both models)         ``displacement`` with a queued row at the full +-12 lines,
                                       no flags, bit-exact
Start event still queued at the next   assertion in the line window that a ``START`` is taken
line start                             before the next one arrives, checked in every case
Handshake not reset with ``det``       ``reset_det_a`` during a relock handshake, then relock and
                                       bit-exact rows
Request while the acknowledge is high  ``relock_restart_count``, the refused group asking again
                                       at once, and ``header_errors`` with two bad headers just
                                       after a relock
Core reset leaves receivers writing    ``reset_core`` in mid-traffic, both groups relock
Accepted group not a reference         ``both_groups_down``, the two relocking in the same line
End event before the last word lands   ``displacement`` with a queued row, last line read at once
Column check on one side only          ``offsets`` (8.5 and 20 pixels either way)
Replay state cleared by ``sys`` reset  ``sys_reset`` with the command repeated after the reset
Older command not dropped              ``repeat_reset`` with an older number delivered late
Repeat run again, not answered         ``repeat_reset``, ``repeat_capture_start``
Open run whatever its session field    ``session_repeated_open``, an open delivered twice and a
                                       capture start retried after its reply is lost
Repeat of an open refused              ``session_repeated_open``, the open's reply lost
Session not checked before the replay  ``session_stale_command``, a capture start of the old
rule                                   session delivered after the open
Open keeps the last command            ``session_restart``, the host restarts at 5,000 and numbers
                                       from 1
First open after power-on makes        ``session_power_cycle``, a command of the old session
session 1                              delivered after a new run opened its session
=====================================  ==============================================================

The ``session_`` cases and ``host_restart`` of the top-level testbench play
these situations through the RGMII pins, and ``make tb-host-mutants`` builds
six broken copies of the engine that they must catch. The host port unit
testbench (``tb/unit/host_tb.sv``) also plays each of the session
counterexamples against the engine, and ``make host-mutants`` breaks each
session rule in a copy of the engine, which that testbench must catch.
