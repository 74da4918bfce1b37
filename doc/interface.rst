ORUST-RAU interface
===================

ORUST-RAU has one clock and three interfaces: the ring input on the west
edge, the ring output on the east edge and the host port on the south edge.
This note lists every port and states what is seen at them, including the
outcome wherever two requests can meet on one resource. The numerics and
the pass semantics are in *ORUST-RAU specification*; the flit types, credit
rules and link resynchronization are in *ORUST-RAU ring link*.

Ports
-----

Every output is driven straight from a register, and every input is
registered before it fans out, with three exceptions:

* ``ring_in_valid`` also enables the clock gate of the ring input register's
  type and data.
* ``host_in_valid`` also reaches the logic that drops ``host_in_ready`` in
  the cycle after the 256th beat.
* ``host_out_ready`` also reaches the load of ``host_out_valid`` and of the
  skid register, and the enables of the clock gates of ``host_out_data`` and
  the skid register.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south, centre
     - core clock, 943 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - asynchronous reset, active low
   * - ``ring_in_valid``, ``ring_in_type``, ``ring_in_data``
     - in
     - 1, 4, 256
     - west
     - flit from the previous instance
   * - ``ring_in_credit``
     - out
     - 1
     - west
     - one-cycle pulse: one credit returned to the previous instance
   * - ``ring_out_valid``, ``ring_out_type``, ``ring_out_data``
     - out
     - 1, 4, 256
     - east
     - flit to the next instance
   * - ``ring_out_credit``
     - in
     - 1
     - east
     - one-cycle pulse: one credit from the next instance
   * - ``host_in_valid``, ``host_in_data``
     - in
     - 1, 128
     - south, under Q
     - Q shard beat
   * - ``host_in_ready``
     - out
     - 1
     - south, under Q
     - the beat is taken when valid and ready are both high
   * - ``host_out_valid``, ``host_out_data``
     - out
     - 1, 128
     - south, under the O memories
     - result beat
   * - ``host_out_ready``
     - in
     - 1
     - south, under the O memories
     - the beat is taken when valid and ready are both high
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable; also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - south
     - test mode: internal reset from the ``rst_n`` pin
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - south
     - the 16 scan chains

In the system ``scan_en`` and ``scan_mode`` are low.

Host port
---------

The host port is valid/ready in both directions. A beat is taken in a cycle
where valid and ready are both high. ``host_in_valid`` and
``host_out_ready`` may change at any time; ``host_out_valid`` stays high
and ``host_out_data`` stable until the beat is taken. While
``host_out_valid`` is low, ``host_out_data`` carries no beat; after the first
beat it holds the last one.

* **Q load.** A shard is 256 beats; beat ``i`` is Q word ``i`` (query
  ``i / 4``, dimensions ``16 (i mod 4)`` to ``16 (i mod 4) + 15``). The
  host loads shard ``k`` for pass start ``k``, counted as the pass numbers
  of the configuration flits are (*ORUST-RAU specification*, section
  Positions and masking), closing passes included. The shards are used in
  order, one by each pass start, also by one in the short record, one that
  gets no result and one found lost upstream (rules A3, A4, F6 and G3 of
  the ring link note).
* **Q ready.** ``host_in_ready`` is low in the first cycle after reset ends
  and high from the second while the Q memory is free. It falls in the cycle
  after the 256th beat is taken and is high again:

  - from the cycle after the last Q read of the pass that uses the shard,
  - for an empty or invalid pass, one in the short record included, no
    later than 5 cycles after the latest of its end, its 256th beat and,
    where a framing error ended it while it computed a step, the end of
    that step's PV reads,
  - for a pass start that gets no result, no later than 5 cycles after the
    later of its 256th beat and the next pass start that takes a record,
    the short record included. A pass start that a configuration flit's
    number shows to be lost is released the same way, with the pass start
    of that configuration as the next one.

  A beat offered while it is low waits; it is never taken and never
  overwrites the loaded shard.
* **Results.** Each pass gives 529 beats in pass order: a status beat, 512
  output beats and 16 log-sum-exp beats, as *ORUST-RAU specification*,
  section Results, lays them out. A pass's beats follow each other with no
  other pass's beat between them. The drain forms one BF16 element a cycle.
  With ``host_out_ready`` high, beat 1 comes 20 to 27 cycles after the
  status beat (27 when the drain starts right behind the last computed
  step), the output beats follow every 8 cycles, beat 513 comes 2 cycles
  after beat 512, and the log-sum-exp beats after it are 5 and 8 cycles
  apart and then 4, 4 and 7 in turn. Beat 528 thus comes 4,187 to 4,194
  cycles after the status beat, and the 529 beats take 4,188 to 4,195
  cycles. An
  output beat starts only in a cycle in which the O update is idle, so the
  beats of an empty or invalid pass can wait about a step time while the
  next pass computes a step. The next pass's first computed step waits
  until the drain has read all of the previous pass's O words and
  statistics, which with ``host_out_ready`` high is 4,180 to 4,187 cycles
  after that drain starts. While ``host_out_ready`` is low the drain
  stops, the next pass waits, and the ring then stops by credit, as the
  ring link note describes. No result is lost or overwritten.

Status beat
-----------

Beat 0 of every pass is the status beat. It is captured when the pass's
drain starts, all bits on one clock edge, and it does not change while it
waits on ``host_out``. The drain starts only after the pass has ended.

.. list-table::
   :header-rows: 1

   * - bits
     - name
     - meaning
   * - ``[0]``
     - valid
     - bits 1 and 2 are clear, and the outputs and log-sum-exp beats carry
       the pass's results
   * - ``[1]``
     - framing error
     - a framing error was detected in this pass
   * - ``[2]``
     - configuration error
     - the pass started with no configuration or an invalid one
   * - ``[3]``
     - empty
     - the pass is valid and has no computed step
   * - ``[4]``
     - late framing error
     - a framing error between passes (rule F2 of the ring link note)
       detected since the last capture or since reset. Release 1.2
       function only; level ``rau`` reads 0 here
   * - ``[15:5]``
     - none
     - 0
   * - ``[31:16]``
     - steps
     - steps computed by this instance, 0 for an invalid pass
   * - ``[47:32]``
     - none
     - 0
   * - ``[63:48]``
     - pass number
     - for a valid pass the number of its configuration flit; for an
       invalid pass the instance's count of pass starts since reset, those
       found lost upstream included, which can be lower than the host's
       number where pass starts were lost just before it; numbers never
       repeat, and a pass start that got no result leaves a gap
   * - ``[127:64]``
     - none
     - 0

Bit 4 does not enter bit 0. A beat can have bits 0 and 4 set together, and
its results are then exact. Bits 0 to 3 are the same in every level.

Ring ports
----------

Flits on ``ring_in`` are taken in every cycle that ``ring_in_valid`` is high;
the previous instance sends only with a credit. Every flit that is not a
configuration flit for this instance leaves on ``ring_out`` exactly four
cycles after it arrived, when the next instance has a credit, in arrival
order, with its type and data unchanged, except that a forwarded
configuration flit carries its hop count less one. A configuration flit
with hop count 0 is consumed and does not leave. RESYNC flits take part in
the link resynchronization only and are never forwarded.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two configuration flits for this instance before one pass start
     - the later one replaces the earlier; the pass uses the later one
   * - a configuration flit for this instance during a pass
     - it is held for the next pass; the running pass keeps its own
       sampled configuration; where the running pass is not open at this
       instance, a later KEY_TILE of it clears the flit's configuration
       (rule G2 of the ring link note)
   * - a pass start with no configuration flit since the last pass start
       or since reset
     - the pass is forwarded unwritten and reported invalid (status bit 2)
       under the instance's count of pass starts, or gives no report where
       it comes while the short record is held (rows below)
   * - a configuration flit whose pass number is below the instance's
       count of pass starts, or more than 15 above it
     - the configuration is invalid: the pass is forwarded unwritten and
       reported invalid (bit 2) under the count's number; where the count
       has run ahead of the host's numbering (a host error, such as a pass
       with more tiles than its steps), every later pass at this instance
       is reported invalid the same way until a reset, and none is
       reported valid
   * - a configuration flit whose pass number is 1 to 15 above the
       instance's count, which shows pass starts lost upstream that no tile
       start showed (rule G3 of the ring link note)
     - the pass takes the configuration's number and is reported as usual;
       each lost pass start leaves its number as a gap and uses up one
       shard, released before this pass reads Q
   * - a pass start that opens no pass while the record of the pass before
       it is still held
     - it takes the short record (rule A3 of the ring link note) when that
       is free: it is reported invalid (bit 2, steps 0) under its own
       number in 529 beats (status beat, then zeros) after the pass before
       it and ahead of the next pass, its status beat collects a pending
       bit 4, and its shard is used up after the pass before it has
       released Q and before the next pass reads Q; the next pass start
       takes a pass record as if this one had not come, and credits flow
       at full rate; where the short record is held already, the pass start
       takes no record (row below)
   * - a Q beat offered while a pass still needs the loaded shard
     - not taken (``host_in_ready`` low) until the shard is released
   * - a tile for a full fill bank
     - cannot happen: credits are withheld at the last free bank, so the
       previous instance stops at the end of the tile
   * - a pass start that opens no pass while the short record is held
       (a closing pass, a pass with no or an invalid configuration at this
       instance, or one whose KEY_PASS is a framing error)
     - it takes no record (rule A4 of the ring link note): it is forwarded
       unwritten and gives no result and no status beat, takes a pass
       number, so that number is a gap in the results, and uses up its
       shard; from then on no credit is granted until the short record is
       free or a pass start takes a record, so flits not yet granted wait
       for the short record's drain unless a pass start already on its way
       takes a record
   * - a pass start that can open a pass while the next pass record is
       held
     - the pass start is forwarded unwritten and gives no result, but takes
       a pass number and uses up its shard (rule A4 of the ring link note);
       credits are withheld so that this happens only after flits were lost
       upstream
   * - two or more closing passes in a row
     - allowed; the first is reported like any closing pass, and one that
       comes while the short record is held, as the second does while the
       first still holds it, gives no report and leaves its number as a
       gap (row above); a pass behind them that opens keeps its result
       where no flit was lost
   * - a tile start that shows a pass start lost upstream (rule F6)
     - the lost pass start takes a pass number and uses up its shard; the
       KEY_TILE is also a framing error of the running pass (bit 1), or,
       after that pass has ended, one between passes (bit 4)
   * - a drain and the next pass's first computed step on the O memories
     - the step waits until the drain has read every O word and the
       statistics
   * - a framing error in a pass
     - the pass is forwarded unwritten from then on, its remaining steps
       are not computed, and it is reported invalid (status bit 1); the next
       pass start resumes normal operation
   * - a framing error in a masked tile after the pass's last computed
       step
     - the pass is reported invalid (bit 1), since the error ends it and
       its drain starts only after its end
   * - a whole tile of a pass lost upstream
     - the tile count runs one tile behind, so the pass ends, with bit 1,
       only when the next pass start arrives, and its results wait for
       that pass start; the host therefore sends the next pass, or the
       closing pass, without waiting for the results of the pass before
   * - a framing error between passes and the status beats that can report
       it (release 1.2 function)
     - an error detected before pass N's drain starts (an error in the
       cycle of the drain start is not before it) is reported in bit 4 of
       beat 0 of pass N; one detected after beat 0 of pass N is taken on
       ``host_out`` is reported in beat 0 of the next pass that drains;
       between the two either beat may carry it, and exactly one does;
       several errors before one capture give one bit 4
   * - a framing error while a status beat waits under back-pressure
     - the held beat never changes; the error goes to a later beat as the
       row above states
   * - the end of a job, with an error still waiting for its beat
     - the report waits for a further pass, and a reset clears it, so the
       host ends every job, before it idles or resets the ring, with a
       *closing pass*: a pass start (a KEY_PASS flit) with no configuration
       since the last pass start, with a shard loaded and a pass number
       counted; every instance forwards it unwritten and reports it invalid
       (bit 2), and its status beat collects the pending bit 4; a closing
       pass that comes while the short record is held gives no beat, but
       the pass in the short record, or one after it, drains later, and its
       beat collects every report pending when the closing pass arrived
   * - localizing a damaged link
     - a loss in or right after pass N is localized from bit 1 of every
       instance's beat for pass N together with bit 4 of that beat and of
       the instance's next beat; the instances with either bit set form a
       run along the ring, and the link into the first of them is the
       damaged one; for a job's last pass the next beat is that of the
       first closing pass that reports at that instance, and where none
       reports there, the beat for pass N carries every error up to the
       closing pass
   * - ``rst_n`` low while transfers are in progress
     - from the third edge no port takes a transfer and every valid, ready
       and credit output is low; flits and results inside are dropped
   * - a transfer in the first cycle after reset ends
     - the host port takes no Q beat, since ``host_in_ready`` is low in
       that cycle; ring flits are dropped until the link resynchronization
       completes
