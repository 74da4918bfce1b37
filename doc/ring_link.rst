Ring link
=========

The ring link carries key, value and configuration flits from one instance to
the next, one flit a cycle, under credit flow control. Each link has a flit
channel running east and a one-bit credit wire running west. The receiver
holds an input FIFO of D = 10 entries and grants one credit per free entry.
After a reset the two ends of a link agree on the credit count again through
a RESYNC flit that carries the sender's count. Every rule below is numbered so
that the RTL, the testbench and the models can point to it. Cycles are
numbered as in the microarchitecture note: a signal "in cycle t" is driven
during t and sampled at the edge that ends it.

Signals
-------

=================  =====  =====  ====  ==================================================
Signal             Dir    Width  Edge  Use
=================  =====  =====  ====  ==================================================
ring_in_valid      in     1      west  flit present
ring_in_type       in     4      west  flit type
ring_in_data       in     256    west  payload
ring_in_credit     out    1      west  one-cycle pulse, one credit granted upstream
ring_out_valid     out    1      east  flit present
ring_out_type      out    4      east  flit type
ring_out_data      out    256    east  payload
ring_out_credit    in     1      east  one-cycle pulse, one credit granted by the next instance
=================  =====  =====  ====  ==================================================

``ring_in_credit`` and the three ``ring_out_`` outputs come straight from
registers. Type and data are don't-care while valid is low.

Flit types
----------

====  ==========  ============  ======================================================
Code  Name        Uses credit   Handling
====  ==========  ============  ======================================================
0     IDLE        yes           forwarded, never written
1     KEY         yes           key flit inside a tile
2     KEY_TILE    yes           first key flit of a tile that is not the first of a pass
3     KEY_PASS    yes           first key flit of the first tile of a pass
4     VALUE       yes           value flit
5     CONFIG      yes           configuration, consumed or forwarded by hop count
6     RESYNC      no            link resynchronization, consumed at the input register
7-15  reserved    yes           forwarded unchanged, never written
====  ==========  ============  ======================================================

A tile is 256 flits: 128 key and 128 value flits, alternating, key first. We
call KEY, KEY_TILE, KEY_PASS and VALUE the tile flits, and KEY_TILE and
KEY_PASS the tile starts. Other flits can sit between the flits of a tile.
The order of all flits other than RESYNC is kept from instance to instance.

A CONFIG flit carries its hop count in ``data[7:0]``, its pass number in
``data[143:128]`` and the fields given in *ORUST-RAU specification*,
section Positions and masking. A RESYNC flit carries the sender's
credit count in ``data[3:0]``, and ``data[255:4]`` is zero.

Pass-through pipeline
---------------------

From pins to pins a flit passes exactly four registers.

==========================  ================  =====================================
Register                    Place             Note
==========================  ================  =====================================
input register              west edge         write stage of the FIFO; type and data load only with a flit
launch register             FIFO output       FIFO head, or the input flit when the FIFO is empty
middle register             block centre
output register             east edge         drives ``ring_out_*``
``credit_east``             east edge         captures ``ring_out_credit``
``credit_middle``           block centre      second stage of the credit crossing
credit count                west end          0 to D, credits held toward the next instance
``ring_in_credit``          west edge         grant register, drives the pin
``upstream``                west end          receiver's count of credits held upstream
==========================  ================  =====================================

A flit on ``ring_in`` in cycle t is in the input register in t+1. If the FIFO
is empty and the count is non-zero it is in the launch register in t+2 and on
``ring_out`` in t+4. A launched flit never stalls.

A pulse on ``ring_out_credit`` in cycle y is in ``credit_east`` in y+1 and in
``credit_middle`` in y+2, and is added to the count at the end of y+2. A launch
decision in y+3 can use it.

FIFO depth
----------

We follow one credit around the loop at full rate. The receiver decides a
grant in cycle x from registered counts only, so the flit in its input
register is still counted in ``upstream`` in that cycle.

=====  =============================================
Cycle  Where the credit is
=====  =============================================
x      receiver grant decision
x+1    receiver ``ring_in_credit`` register
x+2    sender ``credit_east``
x+3    sender ``credit_middle``
x+4    sender count, used by the launch decision
x+5    sender launch register, as a flit
x+6    sender middle register
x+7    sender output register
x+8    receiver input register, still in ``upstream``
x+9    receiver grant decision again
=====  =============================================

The loop is nine cycles long and each cycle holds one credit, so a stream of
one flit a cycle needs nine credits. The receiver also grants nothing in a
cycle in which a KEY_PASS flit or a framing error is in its input register
(rule A5). When the KEY_PASS follows other flits without a gap, that cycle
delays one credit, and the tenth credit covers it.

* D = 10 entries (``FIFO_DEPTH`` in the package).
* The pipeline model checks that a full-rate stream with one pass start never
  waits for credit with D = 10, and finds it starved with D = 9.
* The receiver grants at most one credit a cycle, so after a held cycle the
  spare credit stays with the receiver until the stream has a gap. A second
  pass start before any gap costs the sender one cycle, wherever its CONFIG
  comes within rule G2. Tiles of one link
  are a step of compute apart in operation, so this does not occur there.
* Tile admission needs D to be less than the 256 flits of a tile (rule A1).

Credit rules
------------

The receiver keeps ``upstream``: the credits held by the sender, plus credit
pulses and flits in flight toward it, plus the flit in its own input register.
Its FIFO occupancy counts stored flits only.

C1. After any reset the credit count is 0. An instance cannot tell a lone reset
from a reset of the whole ring, so both start the same way and ramp up through
RESYNC (rule L3).

C2. A sender launches a flit other than RESYNC only in a cycle in which its
count is non-zero, and decrements the count in that cycle. It launches
whenever it has a flit (the FIFO head, or the input flit when the FIFO is
empty) and a credit.

C3. A pulse on ``ring_out_credit`` in cycle y increments the count at the end
of y+2.

C4. In cycle c a receiver grants a credit (``ring_in_credit`` high in c+1)
when its link is ready (rule L2), ``upstream`` plus occupancy is less than D,
and rules A1, A2, A4 and A5 allow it. The decision uses only register
values of cycle c, and at most one credit is granted a cycle.

C5. ``upstream`` goes up by one for each grant and down by one for each valid
flit other than RESYNC in the input register of a ready receiver. A flit that
is consumed at the input register (a CONFIG with hop count 0) or discarded
under rule L6 takes no FIFO entry. A stored flit frees its entry when it is
launched, and the freed entry can be granted in the next cycle.

C6. On a link where neither end is in reset, whose receiver is ready and has
taken a RESYNC sent after the sender's last reset, every cycle satisfies

   ``upstream`` = count + ``credit_east`` + ``credit_middle`` +
   ``ring_in_credit`` + valid non-RESYNC flits in the sender's launch, middle
   and output registers + a valid non-RESYNC flit in the input register

and ``upstream`` plus occupancy is at most D. The testbench asserts both on
every link every cycle, and asserts that no flit other than RESYNC arrives at
a ready receiver whose ``upstream`` is 0.

Configuration flits
-------------------

Each instance keeps a pass count, the number of its next pass start. Every
KEY_PASS flit (whatever record it takes, if any) and every KEY_TILE flit of
rule F6 add one to it, and a pass that opens with a gap adds the gap as
well (rule G3). Reset sets it to 0.

G1. An instance that receives a CONFIG flit with hop count 0 consumes it at the
input register and writes its fields into the next-pass copy, with its pass
number and the gap, the number less the pass count modulo 2^16. Every other
instance forwards it with the hop count decremented by one.

G2. The next-pass copy has a valid bit. It is set by a consumed CONFIG flit and
cleared by reset, by every KEY_PASS flit (whether or not a record takes it),
by a framing error (rule F3), and by a KEY_TILE flit that arrives while no
pass is open. The pass count changes only at a flit that also clears the
copy, so the gap of a valid copy stays right.

The last two conditions cover a lost pass start. If flits lost upstream include
the KEY_PASS of pass N after this instance took pass N's configuration, the
next KEY_PASS it sees is that of a later pass, and pass N's configuration must
not be used for it. Its number cannot tell, because the pass count has
missed pass N's start as well and the gap is 0. The configuration of pass
N+1 is therefore expected inside the last tile of pass N, after its tile
start, or between the two passes. A CONFIG sent earlier is still taken
where pass N is open, but after a loss it may be cleared, and pass N+1 is
then reported invalid. Where pass N has no
or an invalid configuration at this instance, no pass is open there (rule
A3), so the next KEY_TILE of pass N clears the copy and pass N+1 is reported
invalid (bit 2), with no flit lost. At such an instance the CONFIG for pass
N+1 must come after pass N's last KEY_TILE or between the passes. The
instance cannot keep an earlier one, because a CONFIG followed by KEY_TILE
flits with no pass open is also what a lost pass start looks like.

G3. A gap of 0 to 15 is in range. A gap of 1 to 15 means that many pass
starts were lost upstream with no trace. A pass that opens with such a gap
takes the CONFIG's number, the lost pass starts count as pass starts
without a result (their numbers are left as a gap, and each uses up one
shard, released before this pass reads Q), and the pass count goes on from
the CONFIG's number plus one. A gap above 15 (a number below the pass
count or more than 15 above it) makes the configuration invalid, so the
pass start opens no pass and is reported invalid under the pass count's
number (rule A3). Where the pass count has run ahead of the host's
numbering, it stays ahead, and every later pass start at this instance is
reported invalid the same way until a reset. This follows only a host error, such
as a pass sent with more tiles than its steps (rule F6) or a numbering that
breaks the rule of *ORUST-RAU specification*, section Positions and
masking, and a wrong pass is never reported valid.

Tile and pass admission
-----------------------

A tile that is not fully masked is written into the next fill bank as it
passes, and a fully masked tile takes no bank. The two banks are used in
strict alternation, and so are the two pass records by the pass starts that
take one. Besides them there is one short record for a pass start that
opens no pass. It holds only a busy bit, the pass number, the count of pass
starts without a result just before it, and which record's pass it
follows. A pass holds its record, or the short record, from its KEY_PASS
flit until it has ended and its drain has handed its last beat to the host
port. The drain starts only after the pass has ended, so a pass record is
free from the fourth cycle after that hand-over, which comes no earlier
than the cycle in which beat 527 shows on ``host_out`` and no later than the
cycle before beat 528 shows. Below,
the flits of a tile still to come are 256 minus the position of the tile flit
expected next, so they include a tile flit that sits in the input register.

A1. While no bank is free, a receiver that is writing a tile grants a credit
only while ``upstream`` is less than the flits of that tile still to come.
While no bank is free and it is not writing a tile, it grants none.

A2. During the last tile of a pass, masked or not, if the next record is still
held, the receiver grants only while ``upstream`` is less than the flits of
that tile still to come. While no pass is open (after reset, after a pass has
ended, after a framing error, after a pass start that opened no pass) and the
next record is held, it grants none.

A3. The next-pass copy can open a pass when it is valid, its configuration is
valid and its gap is in range (rule G3). A KEY_PASS flit whose copy can open
a pass takes the next record if that is free and samples the copy into it.
The pass is open and reports the CONFIG's number. A KEY_PASS flit that opens
no pass (the copy cannot open one, or the KEY_PASS is itself a framing
error) takes the short record if the short record is free and the record
taken last is still held. It then takes no pass record, and the next pass
start takes the next record as if this one had not come. While the short
record is held, it takes no record at all (rule A4), which leaves the next
record to the pass start that opens. With the short record free and the
record taken last no longer held, it takes the next record if that is free.
A pass start that opens no pass but takes a record is forwarded unwritten
and reported invalid with the configuration error bit, steps 0, under the
pass count's number. It is not open: its tile flits are forwarded
unchecked up to the next KEY_PASS, and it ends at its KEY_PASS flit. In the
short record it drains as a pass in a record does: 529 beats after those of
the pass before it and ahead of those of the next pass, with a pending late
framing error in its status beat (bit 4), and its shard used up after the
pass before it has released Q and before the next pass reads Q. The short
record is free again once its drain has handed its last beat to the host
port.

A4. A KEY_PASS flit takes no record when it opens no pass while the short
record is held, or when rule A3 gives it the next record and that is held. It
is forwarded unwritten, so the instance gives no result and no status beat
for that pass start. It still clears the copy (rule G2) and takes a pass
number, so the next result's pass number skips one and the host can see the
missed pass. It also uses up the shard loaded for it, which is released
once it is loaded and the next pass start that takes a record (the short
record included) has arrived, before that pass reads Q. The first case
applies whatever the reason that the pass start opens no pass (no or an
invalid configuration, a gap out of range, a framing error at its
KEY_PASS), so a pass start that the rules here report invalid gives no
report while the short record is held. A pass start that can open a pass
finds the next record held only after flits were lost upstream, since
rules A2 and A5 hold the credits for it until the next record is free.

While the short record is held and a pass start has taken no record since
the last pass start that took one (a KEY_PASS under this rule, or a
KEY_TILE of rule F6), the receiver grants no credit. The hold ends when the
short record is free or a pass start takes a record. With rule A2 it keeps
the pass starts without a record between two that take one within the D
credits already out, and it lifts without any further flit, because the
short record is freed by its own drain.

A5. In a cycle in which a KEY_PASS flit or a framing error is in the input
register, the receiver grants no credit. The admission limits of the next
cycle then see the record and bank that the flit took.

With these rules the previous instance runs out of credit at the end of the
tile (earlier if other flits are interleaved), so no flit of the next tile
arrives before a bank and a record are free, and no flit waits inside the
instance for compute. Masked tiles that follow a tile that took the last bank
wait for the bank as well, since the rule does not look ahead.

A pass start that opens no pass, such as a closing pass, takes the short
record while the pass before it still holds its record, so the next pass
start finds the next record as the alternation left it, and the next job's
first pass start does not wait for the drain of the job's last pass. The
short record itself holds back no credit. A pass start whose CONFIG comes
anywhere in the last tile of the previous pass, after its tile start, or
between the passes, costs one cycle (rule A5), also right behind a closing
pass, and a stream with one pass start never waits for credit.

A second pass start that opens no pass while the short record is held (a
second closing pass in a row, or a pass that is not open at this instance
while an earlier one still waits for its drain) takes no record and gives no
report. The flits that were granted before it still arrive, and where a
pass start among them takes a record, the hold of rule A4 lifts there.
Otherwise every flit not yet granted waits until the short record is free,
that is, until the pass before the short record has drained, the shard of
the short record has been loaded and used up, and its own 529 beats have
been taken.

Framing
-------

F1. Inside a tile, tile flit position 0 must be KEY_PASS for the first tile of
a pass and KEY_TILE for the others, odd positions must be VALUE and other even
positions KEY. Flits other than tile flits do not count.

F2. A pass has the configured number of steps. The tile flit after its last
tile must be a KEY_PASS.

F3. On a mismatch the instance marks the record of the open pass, if any,
ended with the framing error bit, stops writing (the bank being filled is given up) and forwards
every flit unwritten up to the next KEY_PASS. A flit forwarded unwritten changes no word of either
fill bank, also in the cycle right after the last written flit, in which that flit's upper word is
written. It clears the next-pass copy. A
step that is already computing may finish, and its result is discarded. If
the flit that caused the error is a KEY_PASS, it is then judged as a pass
start under rules A3 and A4. Since the copy was just cleared, that pass is
reported invalid with the configuration error bit. A pass drains, and its
status is captured, only after it has ended, so the framing error bit
reports every error in a pass. An error with no open pass (rule F2) marks
no record. It sets the late framing flag, and a later status beat reports
it in bit 4 (release 1.2 function). *ORUST-RAU interface*, section Where
requests meet, states which beat that is.

F4. After a reset, tile flits ahead of the first KEY_PASS are forwarded
unwritten (after rule L6 has discarded those ahead of the first tile start)
and are not a framing error.

F5. A pass has at least two steps. A configuration with fewer is invalid
(rule A3), as the specification states.

F6. A KEY_TILE flit that arrives in the last tile of an open pass at a
position other than 0, or after the last tile of a pass (rule F2), shows
that the pass start ahead of it was lost upstream, because a lost run holds
at most one tile start. Besides the framing error, it counts as a pass start
that takes no record (rule A4): it takes a pass number and uses up a shard.
Where no KEY_TILE shows a lost pass start (after a pass that is not open
at this instance, after this instance's reset, or for a pass start lost
whole with no tiles behind it), the gap to the number of the next CONFIG
shows it (rule G3). A pass sent with more tiles than its configured steps,
which is a host error, looks the same as a lost pass start, so the pass
count runs one ahead of the host's numbers and every later pass at this
instance is reported invalid until a reset (rule G3).

A lone reset removes one contiguous run of tile flits from the stream. Rule L6
makes that run end just before a tile start, and the run is shorter than a
tile plus 2D+3 flits, because the sender toward the reset instance holds at
most D credits. The run thus holds at most one tile start, and with two steps
or more it can never hold a whole pass with tiles. A pass start with no tiles
behind it, such as a closing pass, can be lost whole. Every downstream
instance then sees a tile start inside a tile (F1), a whole tile missing
from a pass (F1 or F2, since the pass start comes early), a missing pass
start (F6), or a gap to the number of the next CONFIG (G3). A damaged pass
drains only after it has ended, and the error comes before its end, so it
is reported with the framing error bit. A lost pass start still takes its
pass number and uses up its shard (rules F6 and G3), so the passes after it
keep their own. This holds also where the pass ahead of the lost pass start
is not open at this instance, after this instance's reset, and for a
closing pass lost whole, because there the next CONFIG's number shows the
loss. Where a closing pass is lost together with the CONFIG right behind
it, the next pass finds no valid copy and is reported invalid under the
pass count's number, and the CONFIG of the pass after it shows the gap. With one-step passes a whole
pass and the CONFIG flit of the next one could be lost together, and the
pass after that would run with a stale configuration and be reported valid.
Two resets upstream in the same pass can still remove a whole pass. The
next CONFIG's number shows that loss, but where that CONFIG is lost too,
the next pass runs with the lost pass's configuration and is reported
valid under its number.

Link resynchronization
----------------------

A burst of credit pulses from the reset receiver cannot do this job. A sender
that has flits launches one flit for each pulse and its count never rises
above D, so the burst looks like ordinary credit return. Nothing on a one-bit
credit wire tells a streaming sender apart from a receiver that is draining
normally. Instead the sender reports its own count in a RESYNC flit, and the
receiver computes ``upstream`` from it.

In the rules below r is the first cycle after the sender's reset and q the
first cycle after the receiver's reset.

L1. Reset sets the credit count, ``credit_east``, ``credit_middle``,
``ring_in_credit``, the grant history, ``upstream`` and the pass count to 0,
empties the FIFO and the launch, middle and output registers, clears the
next-pass copy, the banks, the records and the short record, marks the link not ready and turns
on the drop mode of rule L6.

L2. A receiver whose link is not ready grants no credit and discards every flit
at the input register except RESYNC, without counting it.

L3. The sender has a RESYNC timer. Reset and every RESYNC launch load it with
7, and it counts down by one each cycle to 0. While it is 0 the sender
launches a RESYNC in every cycle in which it launches no other flit. The first
RESYNC after a reset is thus decided in cycle r+7 or later, and an idle link
carries one every 8 cycles. A RESYNC needs no credit, is never written into
the FIFO and is never forwarded.

L4. The RESYNC snapshot is the count in the cycle of the launch decision. It
contains every grant that the receiver decided up to four cycles before that
decision.

L5. A receiver that has a RESYNC in its input register in cycle c takes it only
if c is q+7 or later, and ignores it otherwise. Taking it sets ``upstream``
in c+1 to the snapshot plus the grants the receiver decided in cycles c-7 to
c, and marks the link ready from c+1.

L6. After its reset, once the link is ready, an instance discards KEY and VALUE
flits up to the first KEY_TILE or KEY_PASS. That tile start ends the drop mode
and is handled normally. CONFIG and all other flits are handled normally
during the drop mode. Discarded flits count under rule C5.

L7. On a link that has had no reset, a RESYNC leaves ``upstream`` unchanged.
The testbench asserts this on every RESYNC.

The eight grants of rule L5 are the ones that the snapshot missed. A RESYNC
decided in cycle s reaches the receiver's input register in s+4, and a grant
decided in g reaches the count at the end of g+3, so the snapshot holds grants
up to s-4.

The two waits in rules L3 and L5 cover pulses that a reset destroys. A reset
of the sender loses the grants decided up to r-2 in its crossing registers,
so its first RESYNC must not be decided before r+2, or the receiver would add
grants that never arrived. The timer gives r+7. A reset of the receiver that
starts in cycle a clears its grant history, while the grant decided in a-1
still reaches the sender. A RESYNC decided before a+3 misses that grant and
would leave ``upstream`` one too low, so the receiver must not take a RESYNC
before a+7, which q+6 guarantees because q is at least a+1. Rule L5 waits to
q+7, one cycle of margin.

After a reset of the receiver alone, the sender has at most D credits left,
so it stops launching within D+4 cycles of the reset, and its RESYNC follows
within 8 more cycles. The link is ready at most 2D+12 = 32 cycles after the
release. After a reset of the sender alone, the receiver's ``upstream`` is too
high until the sender's first RESYNC is taken in r+11, so it under-grants for
a while and never overflows. When the whole ring is reset, every sender
starts at 0 and sends its RESYNC in r+7. Every link is ready in r+12 and
grants its first credit then, so no flit is lost and the first pass's
configuration flits survive. An instance neither grants nor sends anything
but RESYNC until both of its links are resynchronized.

Protocol models
---------------

Two Murphi models check these rules. ``make model`` builds and runs them under
``build/model/`` with four threads, the message model at four sizes. It
installs nothing, stops if rumur is not found, and fails on any error, on a
time-out after 300 s, or on a log without the verifier's clean status. ``make
model-broken`` runs the models with one rule broken on purpose and fails
unless the verifier reports the error that the broken rule should cause.

Message model
~~~~~~~~~~~~~

The message model (``model/murphi/ring_link.m``) has a source, two instances
and a sink. A message that a state does not expect is an error. It checks:

* the FIFO never overflows and no pulse takes a count above D;
* credit conservation on every link that has no reset in progress;
* a RESYNC on a settled link changes nothing;
* order, with no loss or repetition except flits dropped after a reset;
* a damaged pass is never completed as valid, and a pass never starts with a
  stale configuration;
* no pass is completed as valid under another pass's number or on another
  pass's shard;
* no CONFIG's number is below the count or more than the gap limit above it,
  since the host follows the numbering rule and only lone resets lose flits;
* no tile arrives without a free bank;
* no pass start whose copy can open a pass finds the next record held unless
  flits were lost, also behind closing passes in a row, so no pass with tiles
  loses its result where no flit was lost;
* the count of pass starts without a record since the last that took one
  never exceeds the credits of the link into the instance (the RTL's count
  has 4 bits for D = 10);
* from every state the ring can return to idle with every credit home, which
  also excludes deadlock, lost credits and a credit hold that never lifts.

Passes have two tiles. The source may end any pass with closing passes, a
closing pass being a KEY_PASS with no configuration and no tiles, and may
send up to three in a row (four at the deep size, five at the wide size),
more than the credits between the instances, so that the count of pass
starts without a record reaches its bound. It then sends the next pass's
CONFIG flits right behind the last of them. Otherwise the two CONFIG flits of the next pass sit inside
the last tile, after its first flit. CONFIG flits pass the drop mode of rule
L6.

The source numbers its pass starts, closing passes included, and each CONFIG
carries the number of the pass that it configures. After a reset of an
instance the numbering for it starts at the first pass start that was still
upstream of it when the reset began, so pass starts lost in or behind the
reset are numbered too. Each instance counts pass starts as the ring port
does (every KEY_PASS, and every KEY_TILE of rule F6), and a copy opens its
pass only with a gap of 0 to the limit. A gap counts that many lost pass
starts as starts without a result. The pass records and the short record hold
the skipped count, and the shard that a pass reads is the next one after those
used up by the records before it and by the starts skipped just before it.
We keep numbers modulo 8 with a gap limit of 3, so a number 1 to 4 below the
count is still seen as below it. All numbers are held relative to the
source's current pass, so that states that differ only by an offset are one
state.

A pass start that the copy cannot open takes the short record when the short
record is free and the record taken last is still held. While the short
record is held it takes no record (rule A4). Otherwise it takes the next
record, if free, and ends at once. The short record drains right behind the
pass before it, and the records taken after it drain behind it. The instances
hold every credit as the ring port does while the short record is held and a
pass start has taken no record since the last one that took a record.

========================  ==================  ==========  =====  ==========================  ==============
Size                      D, source and sink  D, between  Tile   Lone resets                 Closing passes
========================  ==================  ==========  =====  ==========================  ==============
ring_link                 1                   1           2      either instance, one        yes
ring_link, two resets     1                   1           2      either instance, two        no
ring_link, deep           1                   3           4      the second instance, one    yes
ring_link, wide           1                   4           6      none                        yes
========================  ==================  ==========  =====  ==========================  ==============

With one credit a link no flit is on its way behind a pass start that takes
no record, so there the hold of rule A4 always lasts until the short record
is free. The deep size gives the link between the instances the three
credits that a closing pass, the next CONFIG and the next KEY_PASS need to
be on their way together, with tiles longer than D as rule A1 requires. At
this size only the second instance resets, and the first instance only
forwards (it consumes its CONFIG but has no copy, records, banks or
framing). On its source link of one credit no admission limit holds back a
flit that the free timing of the rules would not, so the second instance
still sees every order of arrival. A lone reset of the first instance could
drop two tile starts at this size, which tiles of 256 flits exclude. The
wide size gives the link between the instances four credits, enough for two
closing passes, the next CONFIG and the next KEY_PASS to be on their way
together, which is what the previous pass start rule needed to lose a pass.
The first instance again only forwards. With a reset at four credits the
run took 7.8 million states and 302 s, past the time limit, so the wide
size has no reset.

Two resets upstream can remove a whole pass, which neither framing nor the
numbers can see (section Framing). The size with two resets therefore judges
credits, order, banks, records and liveness, but no framing, number or shard.
It keeps only the pass parity, no count and no shard, and a valid copy opens
its pass whatever its number. Since no CONFIG's number falls outside the gap
limit with one reset, it behaves as the design up to its second reset. Its
source sends no closing passes, which would take the run past the time
limit. Closing passes and the short record are checked at the other three
sizes.

The message model leaves out:

* pulses in flight on the source and sink links, which reach the sender at
  once (only the link between the two instances, where both ends reset, has
  them);
* RESYNCs toward a receiver that is already synchronized, which the pipeline
  model covers;
* free choice of masking: the first instance masks every tile of odd-numbered
  passes, the second masks none;
* compute, drain and reporting, which are release events at any time in drain
  order (the late framing flag of release 1.2 is part of the reporting);
* configuration contents: every CONFIG is valid, so a copy fails to open a
  pass only when it is missing or its number is out of range;
* host errors, such as a pass with more tiles than its steps (rule F6);
* CONFIG flits later in the last tile or between two passes with tiles;
* the one-cycle hold of rule A5 and the RESYNC timing, which the pipeline
  model covers.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model (``model/murphi/ring_port.m``) follows one receiving instance
and its upstream sender cycle by cycle with the RTL's registers and D = 10:
the sender's count, both crossing registers, the three sender registers, the
input register, the FIFO occupancy, ``upstream``, the grant register and its
seven-cycle history, the RESYNC wait of rule L5, the drop mode and bank
withholding with the hold of rule A5. It checks rule C6, the RESYNC arithmetic
of rules L4, L5 and L7, and that a full-rate stream with one pass start never
waits for credit. It uses tiles of 11 flits, all unmasked, one reset of either
side per run and one RESYNC in flight. The sender may send a RESYNC in any idle
cycle from r+2 on, which includes the timer of rule L3. It leaves out records,
framing and the downstream link (credit toward the next instance is a free
input). It has no liveness property. The pipeline model at D = 10 with tiles of
12 flits and CONFIG flits ran past the time limit, so CONFIG flits are left to
the message model (a consumed CONFIG frees its entry exactly as a discarded
flit does).

Runs
~~~~

Every figure below comes from ``make model`` and ``make model-broken`` at
commit 703f889, on four threads of a machine shared with layout runs, so the
times vary by some tens of percent and so do the lengths of the traces. The
D = 9 row is the pipeline model built and run by hand at commit cd80718 as
``make model`` builds it, from a copy with ``DEPTH: 9``. A trace's length is
the number of rules that it fires. Most of each message model run is the
liveness check, which runs on one thread.

=============================  ==============  =====  ================================================
Run                            States          Time   Result
=============================  ==============  =====  ================================================
ring_link                      4,916,516       134 s  no error, liveness proved
ring_link, two resets          4,412,959       115 s  no error, liveness proved
ring_link, deep                4,456,674       163 s  no error, liveness proved
ring_link, wide                868,292         31 s   no error, liveness proved
ring_port                      17,295,237      158 s  no error
ring_link, broken              3-step trace    < 1 s  credit pulse beyond depth
ring_link, number ignored      50-step trace   1 s    valid pass on another pass's shard
ring_link, previous rule       217-step trace  2 s    pass with tiles gave no result with no flit lost
ring_link, no hold             80-step trace   < 1 s  skip count above the credits of its link
ring_port, broken              18-step trace   < 1 s  RESYNC changed a consistent credit count
ring_port, D = 9, by hand      20-step trace   44 s   full-rate stream starved of credit
=============================  ==============  =====  ================================================

The broken variants:

* ring_link, broken: a reset receiver grants its whole FIFO without waiting
  for the RESYNC.
* ring_link, number ignored: the copy opens its pass whatever its number, and
  the pass takes the count's number. The second instance is reset while a
  closing pass is on its way, and the closing pass's KEY_PASS reaches it
  before its link is ready and is discarded. The host numbered that pass start
  0, the first after the reset. The next pass then takes number 0 and shard 0
  and completes as valid. With the gap rule its CONFIG shows a gap of 1, shard
  0 is used up, and the pass is valid as number 1 on shard 1. This is the case
  of the first pass start after a reset in *ORUST-RAU design review*, R21.
  With the gap rule the model finds neither this trace nor those of R21 and
  R22 (70 and 83 steps in the previous design's model with counted numbers).
* ring_link, previous rule (wide size, closing passes in pairs only): a pass
  start that opens no pass while the short record is held takes the next
  record, if free, and the one-flit limit of the previous rule A2 holds the
  credits. Pass 0 ends and holds record 0, the first closing pass takes the
  short record and the second takes record 1. The next pass's CONFIG and
  KEY_PASS are already on their way on the four credits, and the KEY_PASS
  finds record 0 and the short record held, with no flit lost. Under that
  rule a third closing pass in a row could find no record, as rule A4 then
  allowed, so this variant sends pairs only.
* ring_link, no hold (ring_link size): the instances do not hold the credits
  of rule A4, and the count of pass starts without a record reaches 2 on a
  link of one credit.
* ring_port, broken: the receiver adds one grant too few on RESYNC (six
  history bits instead of seven).

Counterexamples and bench cases
-------------------------------

Each finding below changed a rule, or for stray_value the ring port's bank
writes, and each is a case for the testbench. The
first was found while choosing the mechanism, the others by the models, by
comparing the rules with the RTL, in the reviews of the pass numbers and
the short record (*ORUST-RAU design review*, R27 to R34), or, for
stray_value, in a run with tile flits inserted on the link.

.. list-table::
   :header-rows: 1
   :widths: 18 14 36 32

   * - Case
     - Rule
     - Stimulus
     - Expected outcome
   * - resync_streaming_sender
     - L3, L4, L5
     - Three instances. The upstream sender streams with all D credits
       outstanding. Reset the middle instance for 3 cycles.
     - No FIFO overflow. The middle instance is ready within 32 cycles of the
       release. Rule C6 holds on both links from then on. The damaged pass is
       reported invalid downstream.
   * - resync_after_short_reset
     - L5
     - The receiver grants a credit, is reset for one cycle, and the sender's
       RESYNC reaches the input register 2 cycles after the release.
     - That RESYNC is ignored, the next one is taken, and rule C6 holds.
   * - resync_sender_reset
     - L3, L4
     - Reset the upstream sender alone for one cycle while it streams.
     - The first RESYNC leaves the sender in r+7, the receiver never
       over-grants, and rule C6 holds after it is taken.
   * - full_rate_pass_start
     - A5, FIFO depth
     - The last tile of a pass followed without a gap by the first tile of
       the next pass, sent at one flit a cycle.
     - Both tiles leave in 512 consecutive cycles, every flit 4 cycles after
       it entered.
   * - early_pass_start_no_record
     - A3, F3, G2
     - Downstream instance with the previous pass still draining
       (``host_out_ready`` low). Reset the middle instance during the last
       tile of pass N, so that pass N+1's KEY_PASS arrives early.
     - Pass N reported invalid (bit 1). Pass N+1 opens no pass and takes
       the short record: it is reported invalid (bit 2, steps 0) under
       number N+1, after pass N's beats, and uses up the shard loaded for
       it. No record is overwritten, the copy is cleared, and pass N+2 is
       reported valid as number N+2, bit-exact on its own shard.
   * - closing_pass_next_job
     - A2, A3
     - No reset; the next instance always grants. Pass 0 (causal, 2 steps,
       step 0 computed, step 1 masked) takes record 0. Right behind its
       last flit, at one flit a cycle, come a closing pass, the next job's
       CONFIG and first KEY_PASS (pass 2) with its tiles, pass 3 and a
       closing pass, one shard loaded for each pass.
     - The closing pass takes the short record while pass 0 drains, and
       pass 2 takes record 1 without waiting for pass 0's record. No pass
       start finds both records busy. The closing pass is reported invalid
       (bit 2) as number 1, after pass 0's beats and before pass 2's, and
       passes 2 and 3 are reported valid as numbers 2 and 3, bit-exact on
       their own shards.
   * - skipped_start_shard
     - A3, A4, F1
     - Pass 0 (one computed step) holds record 0 while it computes and
       drains, pass 1 (3 steps, all masked) takes record 1. The previous
       instance is reset alone for 3 cycles while flit 247 of pass 1's
       tile 1 heads its FIFO, so pass 2's CONFIG and KEY_PASS arrive at
       position 247 of that tile. Passes 2 and 3 as pass 0, then a closing
       pass, one shard loaded for each pass.
     - Pass 1 reported with the framing error bit. Pass 2's early
       KEY_PASS opens no pass and takes the short record while record 0
       and record 1 are held: it is reported invalid (bit 2) as number 2,
       and its shard is used up in order. Pass 3 takes record 0 once pass
       0 has drained and is reported valid as number 3, bit-exact on its
       own shard. The final closing pass comes while the short record is
       still held and gives no report.
   * - lost_computed_tile
     - F1, F3
     - Pass 0: causal, 112 steps, steps 0 and 1 computed, steps 2 to 111
       masked. The previous instance is reset alone for 3 cycles while the
       KEY_TILE of pass 0's tile 1 heads its FIFO, so exactly tile 1 is
       lost. Then pass 1 (one computed step) and a closing pass.
     - Tile 2 is computed as step 1, but pass 0 drains only after pass 1's
       KEY_PASS, arriving one tile early at position 0 of step 111, has
       ended it. Pass 0 reported with the framing error bit, pass 1 with
       the configuration error bit, since the error cleared its copy.
   * - lost_pass_start
     - F1, F6
     - Passes 0 to 2 (causal, step 0 computed, 3, 2 and 2 steps), each
       CONFIG just before its KEY_PASS, one shard loaded for each pass. The
       previous instance is reset alone for 3 cycles while flit 248 of pass
       0's last tile heads its FIFO: the rest of that tile, pass 1's CONFIG
       and KEY_PASS and the rest of pass 1's first tile are lost. Then a
       closing pass.
     - Pass 0 reported with the framing error bit. The KEY_TILE at position
       248 also counts as pass 1's start, so number 1 is a gap and pass 1's
       shard is used up. Pass 2 reported valid as number 2, bit-exact on
       its own shard.
   * - lost_pass_start_stale_config
     - G2
     - A freshly reset instance takes pass N's CONFIG while waiting for a pass
       start. The instance upstream of it loses pass N's KEY_PASS, then pass
       N+1's CONFIG for this instance.
     - Pass N+1 is reported invalid and never runs with pass N's
       configuration.
   * - closing_lost_start
     - G3
     - The instance downstream of a lone reset of the previous instance,
       one shard loaded for each pass start (closing passes included), every
       CONFIG numbered by the host's rule. Pass 0, a closing pass (pass 1),
       then passes 2 and 3. The reset loses pass 2's KEY_PASS with the
       start of its first tile.
     - Pass 3's CONFIG carries 3 against a pass count of 2, so number 2 is
       a gap and shard 2 is used up. Pass 3 is reported valid as number 3,
       bit-exact on shard 3.
   * - closing_lost
     - G3
     - As closing_lost_start, with pass 0, a closing pass (pass 1), then
       pass 2 with its CONFIG behind the closing pass. The reset loses the
       closing pass's KEY_PASS alone.
     - Pass 2's CONFIG carries 2 against a pass count of 1, so number 1 is
       a gap and shard 1 is used up. Pass 2 is reported valid as number 2,
       bit-exact on shard 2.
   * - unopened_lost_start
     - G2, G3
     - As closing_lost_start, with pass 0, pass 1 with tiles and no or an
       invalid configuration at this instance, then passes 2 and 3. The
       reset loses pass 2's KEY_PASS with the start of its first tile.
     - Pass 1 reported invalid (bit 2) as number 1. Pass 2's KEY_TILE only
       clears the copy. Pass 3's CONFIG carries 3 against a pass count of
       2, so number 2 is a gap and shard 2 is used up. Pass 3 is reported
       valid as number 3, bit-exact on shard 3.
   * - reset_lost_start
     - G3, L1
     - As closing_lost_start, but this instance is first reset alone
       between passes, and the reset upstream then loses its first pass
       start after that reset (pass 0) with the start of its first tile.
       Pass 1 follows.
     - Pass 1's CONFIG carries 1 against a pass count of 0, so shard 0 is
       used up. Pass 1 is reported valid as number 1, bit-exact on shard 1.
   * - number_behind
     - G3, A3, A4
     - No reset. From pass 2 on, the CONFIGs carry numbers one behind the
       host's rule (pass 2 carries 1, pass 3 carries 2), which leaves the
       pass count one ahead as a pass sent with one tile more than its
       steps does. Then this instance is reset and the numbering starts
       again from 0.
     - Pass 2 opens no pass and takes the short record behind pass 1, and
       is reported invalid (bit 2) under the pass count's number 2. Pass 3
       opens no pass either and comes while the short record is held, so
       it takes no record and leaves number 3 as a gap (rule A4), and every
       credit is held until pass 2 has drained. Pass 4 and the closing
       pass are then reported invalid as numbers 4 and 5. Each pass start
       uses up one shard in order, and none is reported valid. After the
       reset the next pass is reported valid as number 0.
   * - late_config_rate
     - A2, A5
     - No reset, the next instance always grants, every credit home.
       Pass 1 (40 masked steps) at one flit a cycle, followed without a gap
       by pass 2, with this instance's CONFIG for pass 2 right after pass
       1's last tile flit, at position 200 and at position 250 of that
       tile.
     - The sender waits for credit in no cycle of pass 1 and in exactly
       one cycle at pass 2's start (rule A5), in each of the three cases.
   * - short_record
     - A3, A4
     - Pass 0 (one computed step) drains with ``host_out_ready`` low for a
       while. Once its status beat has been taken, a stray tile flit (a
       framing error between passes, rule F2), a closing pass (pass 1) and
       pass 2 with its CONFIG follow at one flit a cycle.
     - Pass 1 takes the short record and is reported invalid (bit 2, steps
       0) as number 1, with bit 4 set in the levels with the late framing
       function, in 529 beats after pass 0's and
       before pass 2's. Its shard is used up after pass 0 has released Q
       and before pass 2 reads Q, with ``host_in_ready`` high again within
       the interface's figure for an invalid pass. Pass 2 takes the next
       pass record while pass 0 still drains and is reported valid as
       number 2. The case then sends two closing passes in a row behind a
       computing pass: the first takes the short record, and the second
       takes no record and gives no result (rule A4). The pass after them
       is reported valid under its own number.
   * - closing_pair
     - A3, A4
     - No reset, the next instance always grants, one shard loaded for
       each pass start. Pass 0's CONFIG (number 0, causal, 2 steps,
       query_base 100,000, key_base 99,980, key_step 1,000), its KEY_PASS
       in cycle 32 and its two tiles at one flit a cycle. A closing pass
       in cycle 545, three IDLE flits, and a second closing pass in cycle
       549. Pass 3's CONFIG (number 3, query_base 200,000) with two CONFIGs
       for other instances, then its KEY_PASS and its tiles. Pass 4's
       CONFIG (number 4, query_base 300,000) and KEY_PASS in cycle 25,472,
       with its tiles, then a closing pass. Cycles count from the ring's
       reset and give the flit in the ring input register.
     - Passes 0, 3 and 4 reported valid under their own numbers, bit-exact
       on their own shards. Pass 1 takes the short record and is reported
       invalid (bit 2, steps 0) as number 1, in 529 beats after pass 0's
       and before pass 3's. Pass 2 takes no record and gives no result:
       number 2 is a gap and shard 2 is used up. Pass 3 takes record 1.
       Its KEY_PASS arrives in cycle 554, one cycle later than it would
       with a spare credit at the sender, since rule A5 held a credit at
       pass 1's KEY_PASS. The last closing pass waits under rule A2 until
       pass 3's record is free and arrives in cycle 46,006. Pass 1 has
       drained by then and pass 4 holds its record, so the closing pass
       takes the short record and is reported invalid as number 5.
   * - stray_value
     - F2, F3
     - From a reset of the whole ring, the next instance always grants.
       Pass 0's CONFIG (number 0, causal, 2 steps, query_base 100,000,
       key_base 300,000, key_step 2^24 - 200,010), so step 0 is masked and
       step 1 computed from key position 99,990. Its KEY_PASS in cycle 32,
       its two tiles at one flit a cycle, the last VALUE in cycle 544 and
       a stray VALUE in cycle 545. A closing pass once pass 0 has drained.
       Then the same with 3 steps, where the stray takes the place of tile
       2's KEY_TILE.
     - With 2 steps, pass 0 reported valid and bit-exact, also in output
       dimension 63 of queries 38 to 63, whose V word is the upper word of
       the last value flit. In the late framing levels the stray is
       reported in bit 4 of pass 0's status beat. With 3 steps the pass is
       reported with bit 1, and no level sets bit 4.
   * - config_survives_ring_reset
     - C1, L6
     - Reset every instance at once, then send pass 0's CONFIG flits ahead
       of its KEY_PASS.
     - No flit is lost, and pass 0 is computed and bit-exact everywhere.
   * - drop_to_tile_start
     - L6
     - Reset an instance for one cycle in the middle of a tile with a CONFIG
       for a later instance following it.
     - The KEY and VALUE flits up to the next tile start are missing
       downstream, the CONFIG is not, and the downstream pass is reported
       invalid.
   * - one_step_pass
     - F5
     - A configuration with steps = 1.
     - The pass is forwarded unwritten and reported invalid.

Cases stray_value and closing_pair run last in bench run ``starts``, each
after a reset of the whole ring, and each alone. In cases lost_computed_tile, closing_lost_start and
both closing-pass parts of short_record, as in skipped_start_shard, the
final closing pass comes while the short record is held and gives no
report, and the bench checks on its arrival that the short record is held. In bench run ``passes``, case invalid_drains sends
each invalid pass once the one before it has drained, so that none comes
while the short record is held.

The testbench also needs the cases that the models exercise without a failure:
a lone reset of each neighbour while the downstream FIFO is full, while credits
are withheld for the last free bank and while a pass record is withheld; the
fully masked passes of the pass-record overrun case; even and odd losses found
by framing downstream; and resets of both neighbours at once.
