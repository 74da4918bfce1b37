ORUST-RAU design review
=======================

The plan was reviewed against the requirements before design work started,
by working concrete cases through it. A second set of cases came from a
later reading of the plan. Each accepted finding is below with the fix that
the specification now carries and the test or run that covers it. Bench
runs are named by their ``+test=`` argument; the protocol models are run by
``make model``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lone reset restarts the instance with D credits toward a
       neighbour whose FIFO is full, and upstream keeps old credits plus a
       fresh ramp, so a FIFO overflows.
     - high
     - After reset the instance neither sends nor grants until the link
       resynchronization of *ORUST-RAU ring link* completes on both sides.
     - Murphi models (lone resets at either end, FIFO full, credits
       withheld); bench ``reset`` with credit-conservation checks on both
       links every cycle.
   * - R2
     - Flits dropped by a lone reset leave a short or misaligned tile that
       later instances compute on and report as valid.
     - high
     - Framing checks (256 flits a tile, key and value alternating, pass
       start after the configured steps); on an error the pass is forwarded
       unwritten and reported invalid, and the next pass start resumes.
     - Bench ``framing`` (even loss, odd loss, lost configuration flit);
       Murphi message model.
   * - R3
     - One sampled configuration cannot serve two pass boundaries, and Q
       can be overwritten while a step still reads it.
     - high
     - Next-pass configuration copy sampled into a two-entry pass record;
       banks carry tags; Q interlock.
     - Bench ``config`` and ``passes`` (back-to-back passes with different
       query base and causal enable, configuration during step 2, Q at the
       first allowed cycle).
   * - R4
     - ASAP7 scan flops have no reset pin, so asynchronously reset
       registers would leave the chains.
     - high
     - Synchronous reset everywhere except the two synchronizer flops;
       clock-gate enables forced on in reset; ``scan_mode`` takes reset from
       the pin.
     - Netlist check that asynchronous-reset flops exist only in the
       synchronizer; scan shift through 16 chains; four-state reset run.
   * - R5
     - The first or last step of a pass falls on a skipped step, so no
       drain happens or stale O is read.
     - high
     - First and last computed steps derived from the pass record; the
       first writes without reading; empty passes drain a stated result.
     - Bench ``masked`` (instances 0, 31, 63; reverse order after a large
       maximum; memories filled with NaN at start) and ``passes``.
   * - R6
     - Key base and step cannot describe a ring that wraps across devices.
     - high
     - ``span`` in the configuration; ``key_pos(s)`` taken modulo ``span``.
     - Bench ``wrap`` (scaled to a small span).
   * - R7
     - Pre-scaling Q by log2(e)/8 in E4M3 adds a rounding of up to 4%.
     - medium
     - Q taken as delivered; the constant is applied to ``s - m`` in FP32.
     - Bench ``numerics`` (the 1.0 case, subnormal Q).
   * - R8
     - The pass-through needed five registers.
     - high
     - Exactly four registers pin to pin, FIFO bypassed when empty.
     - Bench check on every flit in every run; timing of both long hops.
   * - R9
     - Stages split by function spread their slack by 180 ps or more.
     - high
     - Stage boundaries set by delay; the SRAM stage carries the wire and
       the decode.
     - Per-stage worst slack report after placement and at sign-off;
       bench check of the 8-cycle latency.
   * - R10
     - SRAM clock pins hung late on the register tree need thousands of
       hold buffers.
     - medium
     - Macros placed with clock and control pins at the south end; SRAM
       clock pins planned as early sinks.
     - Macro orientation in the floorplan check; SRAM clock arrival and
       hold-buffer count in the first clock-tree run record.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - With Q loaded but no step started, a host that runs ahead
       overwrites word 0 with the next shard; after a framing error the
       last Q read never happens and the ring blocks.
     - high
     - ``host_in_ready`` falls with the 256th beat and rises after the
       pass's last Q read, or once an empty or invalid pass has ended.
     - Bench ``passes`` (early load attempt) and ``framing``.
   * - S2
     - The next pass overwrites O, max and sum before a slow host has
       drained them.
     - high
     - The first computed step of a pass waits until the previous drain
       has read O and the row statistics.
     - Bench ``backpressure`` (host_out_ready low for 2,000 cycles).
   * - S3
     - Two fully masked passes in a row overrun the two-entry pass record.
     - high
     - Credits are withheld at a pass's last tile when no pass record will
       be free.
     - Murphi message model; bench ``passes``.
   * - S4
     - The asynchronous assertion of reset reaches port registers on
       different edges, so a false result or flit can leave.
     - medium
     - Two plain flops after the synchronizer, so assertion is also
       synchronous and timed; port outputs low from the third edge.
     - Bench ``reset``; timing of the reset distribution.
   * - S5
     - A lone reset loses a configuration flit and the next pass uses old
       settings.
     - high
     - The next-pass copy has a valid bit; a pass that starts without it
       is forwarded and reported invalid.
     - Bench ``config`` and ``framing``.
