ORUST-RAU microarchitecture
===========================

This note fixes the signals between the units of ORUST-RAU, so that each
unit can be written and tested on its own. The behaviour at the ports is in
*ORUST-RAU specification* and *ORUST-RAU ring link*; the sizes and records
named here are in ``rtl/rau_pkg.sv``.

Conventions
-----------

* One clock, ``clk``. ``reset`` is the internal synchronous reset, active
  high, from ``rau_reset_sync``. Every unit takes both.
* A cycle is numbered by the rising edge that ends it. "In cycle ``r``" means
  the signal is driven during cycle ``r`` and sampled at its closing edge.
* SRAM read: address and enable in cycle ``r``, data on the macro output in
  cycle ``r + 1``. The data is registered in the unit that uses it.
* Clock gates: ``rau_clock_gate (clk, enable, test_enable, gated_clk)``,
  ``test_enable`` tied to ``scan_en``. Every user ORs ``reset`` into
  ``enable``.

Wrappers
--------

.. list-table::
   :header-rows: 1

   * - module
     - ports
   * - ``rau_sram_256x128``
     - ``clk, enable, write, address[7:0], write_data[127:0], read_data[127:0]``
   * - ``rau_sram_256x256``
     - ``clk, enable, write, address[7:0], write_data[255:0], read_data[255:0]``
   * - ``rau_regfile_64x64``
     - ``clk, read_enable, read_address[5:0], read_data[63:0], write_enable,
       write_address[5:0], write_data[63:0]``
   * - ``rau_clock_gate``
     - ``clk, enable, test_enable, gated_clk``
   * - ``rau_reset_sync``
     - ``clk, rst_n, scan_mode, reset``

Each wrapper holds its macro or cell as instance ``u_macro``. Read data is
undefined after a cycle in which ``enable`` was low.

Dot engine
----------

.. code-block:: systemverilog

   module rau_dot_engine (
     input  logic         clk,
     input  logic         reset,
     input  logic         scan_en,
     input  logic         read_valid,    // operand words read in this cycle
     input  logic         read_first,    // first read of a sum
     input  logic         read_last,     // last read of a sum
     input  logic         read_upper,    // LANES = 8: elements 8 to 15 of the word
     input  logic [127:0] word_a,        // in the cycle after the read
     input  logic [127:0] word_b,
     output logic         result_valid,  // cycle r + 9 for a read_last in cycle r
     output logic [31:0]  result
   );

The SRAM samples the address of a read in cycle ``r`` at edge ``r``; the
engine's register stages ``stage1_`` to ``stage8_`` load at edges ``r + 1``
to ``r + 8``, so ``result_valid`` is high in cycle ``r + 9``
(``rau_pkg::ENGINE_LATENCY``). At 16 lanes a sum takes four reads (``read_first`` on the first,
``read_last`` on the fourth). At 8 lanes it takes eight, each word read
twice, first with ``read_upper`` low. ``result`` is held until the next
``result_valid``.

Ring port to scheduler
----------------------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``bank_full[1:0]``
     - ring port to scheduler
     - fill bank ``b`` holds a complete tile (level)
   * - ``bank_tag[1:0]``
     - ring port to scheduler
     - ``bank_tag_t`` of each bank, stable while ``bank_full``
   * - ``bank_release[1:0]``
     - scheduler to ring port
     - one-cycle pulse: bank ``b`` is free again
   * - ``pass_record[1:0]``
     - ring port to scheduler
     - ``pass_record_t`` of each entry (level)
   * - ``pass_release[1:0]``
     - scheduler to ring port
     - one-cycle pulse: entry ``e`` has drained and is free
   * - ``framing_error``
     - ring port to scheduler
     - a framing error at the input register, in a pass or between passes
       (release 1.2)
   * - ``framing_pass``
     - ring port to scheduler
     - the error is in the running pass and marks its record (release 1.2)
   * - ``framing_slot``
     - ring port to scheduler
     - the record of the running pass (release 1.2)

The ring port fills banks in strict alternation (A, B, A, ...), and the
scheduler computes them in the same order. A bank abandoned by a framing
error is never marked full and is filled again by the next tile. Pass
records are also used in alternation. The scheduler skips a full bank whose
pass record shows an error and releases it at once. It starts a pass's drain
only once the record shows ``ended``.

The ring port counts the pass starts that took no record and those that a
KEY_TILE showed to be lost (rules A4 and F6 of *ORUST-RAU ring link*), adds
the gap of the CONFIG that opens the pass (rule G3), and writes the sum
into the 5-bit ``skipped`` field of the next record that it fills, the
short record included. Each part is at most 15. Before that pass reads Q
or ends quietly, the scheduler pulses ``q_release`` once for each of them,
each time a shard is loaded.

The short record takes a pass start that opens no pass while the record
taken last is still held (rule A3). While it is busy, a pass start that
opens no pass takes no record and is counted for the next record's
``skipped`` field. While that count is not zero and the short record is
busy, the ring port grants no credit. A pass start that takes a record
clears the count (rule A4). The short record holds only a busy bit, the
pass number, the ``skipped`` count and which pass record it follows. The
scheduler drains it after that record's pass and before the next record's
pass, as an invalid pass with no computed step. Its ``q_release`` pulses
come after those of the pass it follows and before those that the next
record's ``skipped`` count owes.

In release 1.2 the scheduler sets its late framing flag on
``framing_error`` unless ``framing_pass`` marks record ``framing_slot``
whose status is still to be captured. A status counts as captured while its
record is draining or drained, and in the cycle of its drain start. A record
drains only after it has ended, so an error that ``framing_pass`` marks
always finds its status still to be captured.

``last_step`` and ``computed`` are found by a search over the pass's steps
(one step a cycle from the pass's first flit), so ``searched`` is set well
before the first computed step can finish.

Host port
---------

.. list-table::
   :header-rows: 1

   * - signal
     - direction
     - meaning
   * - ``q_write``, ``q_write_address[7:0]``, ``q_write_data[127:0]``
     - host port to top
     - Q shard beat into the Q memory
   * - ``q_loaded``
     - host port to scheduler
     - all 256 beats of the current shard are in (level)
   * - ``q_release``
     - scheduler to host port
     - one-cycle pulse: the current shard is no longer needed
   * - ``result_valid``, ``result_data[127:0]``
     - merge to host port
     - next result beat
   * - ``result_ready``
     - host port to merge
     - the beat is taken in this cycle

The top gives the Q memory's port to the host port while it writes and to
the scheduler otherwise; the interlock keeps the two apart.

Scheduler to memories and engines
---------------------------------

The scheduler drives the read addresses of Q, K and V, and the bank select
of the K and V read data (registered with the read, so that it applies in
the data cycle). The top holds the multiplexers between each bank's write
port (ring port) and read port (scheduler); a bank is never written and
read in the same cycle. The scheduler drives the engines' read strobes and
passes the softmax, PV and merge the query index, mask bits and step flags
that they need, delayed by the engines' fixed latency. Softmax owns the
row-statistics memory and merge owns the O memories.

Arithmetic modules
------------------

Register stage N of each pipeline loads only while ``load[N-1]`` is high,
through a clock gate of its own with ``reset`` forced into the enable, and
holds its value otherwise. The caller drives ``load`` from the valid bits
that it carries alongside, so a result stays on the output until the next
one. The latencies are in ``rau_pkg``: a result appears that many cycles
after its operands (0 means combinational).

.. list-table::
   :header-rows: 1

   * - module
     - ports
     - function (*ORUST-RAU specification*, Numerics)
   * - ``rau_fp32_add``
     - ``clk, reset, scan_en, load[1:0], a[31:0], b[31:0], sum[31:0]``
     - FP32 addition; subtraction by flipping ``b[31]``
   * - ``rau_fp32_mul``
     - ``clk, reset, scan_en, load[1:0], a[31:0], b[31:0], product[31:0]``
     - FP32 multiplication
   * - ``rau_fp32_max``
     - ``a[31:0], b[31:0], max[31:0]``
     - FP32 maximum, combinational
   * - ``rau_exp2``
     - ``clk, reset, scan_en, load[2:0], x[31:0], y[31:0]``
     - table exp2 of a non-positive FP32
   * - ``rau_e4m3_round``
     - ``clk, reset, scan_en, load, y[31:0], p[7:0]``
     - FP32 to saturating E4M3
   * - ``rau_log2``
     - ``clk, reset, scan_en, load[2:0], l[31:0], log2_l[31:0]``
     - table log2 of a positive normal FP32
   * - ``rau_bf16_divide``
     - ``clk, reset, scan_en, load[7:0], dividend[31:0], divisor[31:0],
       quotient[15:0]``
     - FP32 / FP32 rounded to BF16, one result a cycle
