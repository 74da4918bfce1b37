Ring link
=========

The ring link carries key, value and configuration flits from one instance to
the next, one flit a cycle, under credit flow control. Each link has a flit
channel running east and a one-bit credit wire running west. This chapter gives
the flit format, the input FIFO depth, the credit, admission and framing rules,
and the link resynchronization after a lone reset. Every rule is numbered so
that the RTL and the testbench can point to it.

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
0     IDLE        yes           reserved, forwarded if seen, never written
1     KEY         yes           key flit inside a tile
2     KEY_TILE    yes           first key flit of a tile that is not the first of a pass
3     KEY_PASS    yes           first key flit of the first tile of a pass
4     VALUE       yes           value flit
5     CONFIG      yes           configuration, consumed or forwarded by hop count
6     RESYNC      no            link resynchronization, consumed at the input register
7-15  reserved    yes           forwarded unchanged, never written
====  ==========  ============  ======================================================

A tile is 256 flits: 128 key and 128 value flits, alternating, key first.
CONFIG and RESYNC flits can sit between the flits of a tile. The order of all
flits other than RESYNC is kept from instance to instance.

A CONFIG flit carries its hop count in ``data[7:0]``. The remaining fields are
given in the specification's configuration section. A RESYNC flit carries the
sender's credit snapshot in ``data[3:0]``; ``data[255:4]`` is zero.

Pass-through pipeline
---------------------

From pins to pins a flit passes exactly four registers.

==========================  ================  =====================================
Register                    Place             Note
==========================  ================  =====================================
input register              west edge         write stage of the FIFO
launch register             FIFO output       loaded from the input register when the FIFO is empty
middle register             block centre
output register             east edge         drives ``ring_out_*``
``credit_east``             east edge         captures ``ring_out_credit``
``credit_middle``           block centre      second stage of the credit crossing
credit count                west end          0 to D, credits held toward the next instance
``ring_in_credit``          west edge         credit pulse register
==========================  ================  =====================================

A flit on ``ring_in`` in cycle t is in the input register in t+1, in the launch
register in t+2 when the FIFO is empty and the count is non-zero, and on
``ring_out`` in t+4. A launched flit never stalls.

The credit crossing has a fixed latency. A pulse on ``ring_out_credit`` in
cycle y is in ``credit_east`` in y+1 and in ``credit_middle`` in y+2, and is
added to the count at the end of y+2. A launch decision in y+3 can use it.

FIFO depth
----------

We follow one credit around the loop at full rate. The receiver launches a flit
in cycle x and loads its ``ring_in_credit`` register at the same edge.

=====  =============================================
Cycle  Where the credit is
=====  =============================================
x+1    receiver ``ring_in_credit`` register
x+2    sender ``credit_east``
x+3    sender ``credit_middle``
x+4    sender count, used by the launch decision
x+5    sender launch register, as a flit
x+6    sender middle register
x+7    sender output register
x+8    receiver input register, launched again
=====  =============================================

The loop is eight cycles long and each stage holds one credit, so a stream of
one flit a cycle needs eight credits. The input register always passes its flit
on, to the launch register or into the FIFO, so it is not an entry.

* D = 8 entries. The plan's estimate of about 10 included margin that the fixed
  latencies do not need.
* The pipeline model checks that a full-rate stream never waits for credit with
  D = 8, and finds the stream starved in the eighth cycle with D = 7.
* Tile admission needs D to be less than the 256 flits of a tile (rule A1).

Credit rules
------------

The receiver keeps ``upstream``, the credits held by the sender plus credit
pulses and flits in flight toward it. Its FIFO occupancy counts stored flits
only. The credits it still owes are D minus occupancy minus ``upstream``.

C1. After any reset the credit count is 0. An instance cannot tell a lone reset
from a reset of the whole ring, so both start the same way (rule L3).

C2. A sender launches any flit other than RESYNC only with a non-zero count and
decrements the count in the same cycle. It launches whenever it has a flit and
a credit.

C3. A pulse on ``ring_out_credit`` increments the count three cycles later, as
given under pass-through pipeline.

C4. A receiver that is ready (rule L2) and not withholding (rules A1, A2)
pulses ``ring_in_credit`` in every cycle in which it owes a credit, and
increments ``upstream`` for each pulse.

C5. Every valid flit other than RESYNC that reaches a ready receiver's input
register decrements ``upstream``. Its FIFO entry is freed when the flit is
launched. A flit that is consumed or dropped at the input register (a CONFIG
with hop count 0, or a flit discarded under rule L6) frees its entry at once.

C6. A flit that arrives while ``upstream`` is 0, or a pulse that would take the
count above D, is a protocol error. Neither can happen under these rules, and
the testbench asserts both.

Configuration flits
-------------------

G1. An instance that receives a CONFIG flit with hop count 0 consumes it at the
input register and writes its fields into the next-pass copy. Every other
instance forwards it with the count decremented by one.

G2. The next-pass copy has a valid bit. It is set by a consumed CONFIG flit and
cleared by reset, by sampling at a KEY_PASS flit, by a framing error (rule F3),
and by a KEY_TILE flit that arrives while no pass is open.

The last clearing condition covers a lost pass start. If a reset upstream drops
the KEY_PASS of pass N after this instance took pass N's configuration, the
next KEY_PASS it sees is that of pass N+1, and pass N's configuration must not
be used for it.

Tile and pass admission
-----------------------

A tile that is not fully masked is written into a free fill bank as it passes.
There are two banks. A fully masked tile takes no bank. Each pass holds one of
two pass records from its KEY_PASS flit until its results, or its invalid
report, have drained.

A1. While no bank is free, a receiver that is filling a tile grants a credit
only while ``upstream`` is less than the flits of that tile still to come. When
it is not filling a tile and no bank is free, it grants none. Granting resumes
when a bank is released.

A2. During the last tile of a pass, masked or not, if the other pass record is
still held, the receiver grants a credit only while ``upstream`` is less than
the flits of that tile still to come. While no pass is open and no record is
free, it grants none. Granting resumes when a record is released.

A3. A KEY_PASS flit samples the next-pass copy into a free record. If the copy
is not valid, the pass is forwarded unwritten and reported invalid.

A4. A KEY_PASS flit that finds both records held is forwarded unwritten, and the
instance raises its missed-pass status. The copy is cleared. This happens only
when flits were lost upstream and the pass start came early (rule F3).

With these rules the previous instance runs out of credit at the end of the
tile (earlier if CONFIG flits are interleaved), so no flit of the next tile
arrives before a bank and a record are free, and no flit waits inside the
instance for compute. Masked tiles that follow a tile that took the last bank
wait for the bank as well, since the rule does not look ahead.

Framing
-------

F1. Inside a tile, flit position 0 must be KEY_PASS for the first tile of a
pass and KEY_TILE for the others, odd positions must be VALUE and other even
positions KEY. CONFIG, RESYNC, IDLE and reserved flits do not count.

F2. A pass has the configured number of steps. The tile flit after its last
tile must be a KEY_PASS.

F3. On a mismatch the instance stops writing and computing the pass, forwards
every flit unwritten, reports the pass invalid and clears the next-pass copy.
A step that is already computing may finish, and its result is discarded. The
flit that caused the error is then judged as a pass start: if it is a KEY_PASS,
rules A3 and A4 apply to it.

F4. After a reset, flits ahead of the first KEY_PASS are forwarded unwritten and
are not a framing error.

A lone reset removes one contiguous run of flits from the stream, and rule L6
makes that run end just before a tile start. Every downstream instance then sees
either a tile start inside a tile (F1), a whole tile missing from a pass (F2,
since the pass start comes early), or a pass start missing (F1 at the next tile
start). The argument needs passes of at least two steps, so a pass of one step
is not a legal configuration. It covers one loss per pass. Two resets upstream
in the same pass can remove a whole pass, which framing cannot see.

Link resynchronization
----------------------

We first considered letting the reset receiver signal the sender with a burst
of D+2 pulses. A sender that has flits launches one flit for each pulse,
and its count never rises above D, so the burst looks like ordinary credit
return and the sender never learns of the reset. Nothing on a one-bit credit
wire can tell a streaming sender apart from a receiver that is draining
normally. Instead the sender reports its own count in a RESYNC flit, and the
receiver computes ``upstream`` from it.

L1. Reset sets the credit count, ``credit_east``, ``credit_middle`` and the
``ring_in_credit`` history to 0, empties the FIFO, clears the next-pass copy,
the banks and the records, marks the link not ready and turns on the drop mode
of rule L6.

L2. A receiver whose link is not ready grants no credit and drops every flit at
the input register except RESYNC, without counting it.

L3. A sender launches a RESYNC in the first cycle after its reset is released,
and after that in any cycle in which it has launched nothing, RESYNC included,
for the previous 15 cycles. A RESYNC uses only cycles in which no other flit
launches, needs no credit, is never written into the FIFO and is never
forwarded. At most one is in flight on a link.

L4. The RESYNC snapshot is the count plus ``credit_east`` plus
``credit_middle`` in the cycle of the launch decision. It counts every pulse
that was on ``ring_out_credit`` before that cycle.

L5. A receiver takes a RESYNC only if it has been out of reset for at least 4
cycles, and ignores it otherwise. Taking it sets ``upstream`` to the snapshot
plus the number of pulses its ``ring_in_credit`` register held in the current
cycle and the four cycles before, and marks the link ready.

L6. After its reset, once the link is ready, an instance discards every flit up
to the first KEY_TILE or KEY_PASS and then forwards normally. Discarded flits
are counted and free their entries at once (rule C5).

L7. On a link that has had no reset, a RESYNC leaves ``upstream`` unchanged.
The testbench asserts this on every RESYNC.

The five register values in rule L5 are the pulses that the snapshot missed. A
RESYNC decided in cycle x reaches the receiver's input register in x+4, and the
snapshot counts pulses up to x-1. Rule L5's wait covers a receiver that granted
a pulse just before a short reset, because the reset clears its record of that
pulse.

After a reset of the receiver alone, the sender has at most D credits left, so
it stops within D+2 cycles, and its RESYNCs then come every 16 cycles. The
link is ready at most D+24 = 32 cycles after the release. After a reset of the
sender alone, the receiver's ``upstream`` is too high until the sender's first
RESYNC, so it under-grants for a few cycles and never overflows. When the whole
ring is reset, every sender starts at 0 and sends its RESYNC at release, and
the ring carries flits within about 30 cycles. An instance thus neither grants
nor sends anything but RESYNC until both of its links are resynchronized.

Protocol models
---------------

Two Murphi models check these rules. ``make model`` builds and runs both under
``build/model/`` with four threads. It installs nothing, stops if rumur is not
found, and fails on any error, on a time-out after 300 s, or on a log without
the verifier's clean status. ``make model-broken`` runs each model with one rule
broken on purpose and fails unless the verifier reports an error.

The message model (``model/murphi/ring_link.m``) has a source, two instances
and a sink. A message that a state does not expect is an error. It checks:

* the FIFO never overflows and no pulse takes a count above D;
* credit conservation on every link that has no reset in progress;
* a RESYNC on a settled link changes nothing;
* order, with no loss or repetition except flits dropped after a reset;
* a damaged pass is never completed as valid, and a pass never starts with a
  stale configuration;
* no tile arrives without a free bank, and no pass start arrives without a free
  record unless flits were lost;
* from every state the ring can return to idle with every credit home, which
  also excludes deadlock and lost credits.

It uses D = 1, tiles of two flits and passes of two tiles, with two CONFIG
flits per pass inside the last tile. Either instance can reset, at most twice in
one run, and the framing checks are judged up to the first reset. It leaves
out:

* pulses in flight on the source and sink links, which reach the sender at
  once (only the link between the two instances, where both ends reset, has
  them);
* RESYNCs toward a receiver that is already synchronized, which the pipeline
  model covers;
* free choice of masking: the first instance masks every tile of odd passes,
  the second masks none;
* compute, drain and reporting, which are release events at any time.

The pipeline model (``model/murphi/ring_port.m``) follows one receiving instance
and its upstream sender cycle by cycle with D = 8: the sender's count, both
crossing registers, the three sender registers, the input register, the FIFO
occupancy, ``upstream``, the pulse history and bank withholding. It checks
conservation, overflow, the RESYNC arithmetic of rules L4, L5 and L7, and that
a full-rate stream never waits for credit. It uses tiles of 10 flits, all
unmasked, one reset of either side per run and one RESYNC in flight. It leaves
out passes, records, framing, the sender's idle timer (a RESYNC may go in any
idle cycle) and the downstream link (credit toward the next instance is a free
input). It has no liveness property, because the verifier could not prove one
on its state graph within the time limit.

===========================  =============  =====  =========================================
Run                          States         Time   Result
===========================  =============  =====  =========================================
ring_link                    2,936,387      86 s   no error, liveness proved
ring_port                    5,290,734      70 s   no error
ring_link, broken            3-step trace   < 1 s  credit pulse beyond depth
ring_port, broken            12-step trace  < 1 s  credit conservation failed
ring_port, D = 7, by hand    8-step trace   < 1 s  full-rate stream starved of credit
ring_link, D = 2, by hand    11,326,997     125 s  no error, resets of the first instance
ring_link, D = 2, by hand    9,574,327      97 s   no error, resets of the second instance
===========================  =============  =====  =========================================

The two runs at D = 2 use tiles of four flits, one reset per run and no liveness
property. Together they run past the time limit, so ``make model`` leaves them
out.

In the broken message model a reset receiver grants its whole FIFO without
waiting for the RESYNC. In the broken pipeline model the receiver adds one
pulse too few (four register values instead of five).

Counterexamples and bench cases
-------------------------------

Each finding below changed a rule, and each is a case for the testbench. The
first was found while choosing the mechanism, the others by the models.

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
       release. The credit sum on both links equals D every cycle after that.
       The damaged pass is reported invalid downstream.
   * - resync_after_short_reset
     - L5
     - The receiver pulses ``ring_in_credit``, is reset for one cycle, and a
       RESYNC reaches it 2 cycles after the release.
     - That RESYNC is ignored, the next one is taken, and the credit sum equals
       D.
   * - early_pass_start_no_record
     - A4, F3
     - Downstream instance with the previous pass still draining
       (``host_out_ready`` low). Reset the middle instance during the last
       tile of pass N, so that pass N+1's KEY_PASS arrives early.
     - Pass N reported invalid, pass N+1 forwarded unwritten with the
       missed-pass status raised, no record overwritten, pass N+2 bit-exact.
   * - lost_pass_start_stale_config
     - G2
     - A freshly reset instance takes pass N's CONFIG while waiting for a pass
       start. The instance upstream of it loses pass N's KEY_PASS, then pass
       N+1's CONFIG for this instance.
     - Pass N+1 is reported invalid and never runs with pass N's
       configuration.

The testbench also needs the cases that the models exercise without a failure:
a lone reset of each neighbour while the downstream FIFO is full, while credits
are withheld for the last free bank and while a pass record is withheld; the
fully masked passes of the pass-record overrun case; even and odd losses found
by framing downstream; and resets of both neighbours at once.
