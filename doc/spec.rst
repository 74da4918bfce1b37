ORUST-RAU specification
=======================

ORUST-RAU is the ring attention unit of an LLM training and prefill
accelerator. One instance holds a shard of 64 queries of 64 dimensions and
computes causal attention for them while key and value tiles stream past it
on a ring. It forwards every flit within four cycles, stores the tiles that
it needs in one of two fill banks, and returns for each pass the normalized
output in BF16 and a log-sum-exp in FP32 per query. The die carries 512
instances in eight rings of 64.

The block is one flat ASAP7 macro with a single clock ``clk`` at 943 ps
(1.06 GHz), eight SRAM macros and about 50,000 standard cells. The ring link
and its credit protocol are specified in the note *ORUST-RAU ring link*; the
ports are listed in *ORUST-RAU interface*.

Parameters
----------

.. list-table::
   :header-rows: 1

   * - name
     - value
     - meaning
   * - ``LANES``
     - 16
     - products per cycle in each dot engine (8 or 16, one value for both)
   * - queries
     - 64
     - queries in the shard, query index ``q`` = 0 to 63
   * - dimensions
     - 64
     - head dimension, index ``d`` = 0 to 63
   * - keys per tile
     - 64
     - key index within a tile ``k`` = 0 to 63
   * - positions
     - 24 bits
     - token positions, unsigned
   * - steps per pass
     - 2 to 16,384
     - tiles in one pass

``LANES`` was set from the first synthesis (see the run records). A step
takes 262,144 / ``LANES`` cycles: 16,384 at 16 lanes.

Operation
---------

A *pass* computes attention of the shard against a sequence of tiles. The
host loads the shard's query vectors (Q) over the host port, then the ring
delivers a configuration flit addressed to this instance and the pass's
tiles, one tile per *step*. Step ``s`` carries 64 keys and their values at
key positions ``key_pos(s)`` to ``key_pos(s) + 63``.

For each tile that is not fully masked, the instance computes for every
query the 64 scores, updates the running row maximum and row sum, forms
probabilities and adds their product with V into the output accumulator O,
rescaled for the change in maximum. This is the usual online softmax of
flash attention. After the last computed step of the pass, O is divided by
the row sum, rounded to BF16 and drained to the host with the log-sum-exp.
Tiles that are fully masked for this shard are forwarded and cost only
their 256 ring cycles.

Positions and masking
~~~~~~~~~~~~~~~~~~~~~

The configuration gives ``query_base``, ``key_base``, ``key_step``,
``span``, ``steps``, ``causal`` and the pass number. A ``span`` of 0 stands
for 2^24.

* Query ``q`` has position ``query_base + q`` (25-bit sum, no wrap).
* ``key_pos(0) = key_base``. ``key_pos(s+1) = key_pos(s) + key_step``,
  less ``span`` when that sum is ``span`` or more. This equals
  ``(key_base + s * key_step) mod span`` and describes a ring that wraps
  across devices exactly.
* Key ``k`` of step ``s`` has position ``key_pos(s) + k`` (25-bit sum).
* With ``causal`` set, key ``k`` is masked for query ``q`` when its
  position is greater than the query's. With ``causal`` clear nothing is
  masked.

The mask class of a step follows from ``key_pos(s)``:

.. list-table::
   :header-rows: 1

   * - class
     - condition (``causal`` set)
     - handling
   * - none
     - ``key_pos(s) + 63 <= query_base``, or ``causal`` clear
     - computed, no key masked
   * - partial
     - otherwise
     - computed, keys masked one by one
   * - all
     - ``key_pos(s) > query_base + 63``
     - skipped: forwarded, no bank, no compute

A configuration flit carries these fields in its data:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[7:0]``
     - hop count
   * - ``[31:8]``
     - ``query_base``
   * - ``[55:32]``
     - ``key_base``
   * - ``[79:56]``
     - ``key_step``
   * - ``[103:80]``
     - ``span``
   * - ``[119:104]``
     - ``steps``
   * - ``[120]``
     - ``causal``
   * - ``[143:128]``
     - pass number (``CFG_NUMBER_LSB`` = 128)

Bits ``[127:121]`` and ``[255:144]`` are written as 0 and not read; a
forwarded flit keeps them.

The pass number is the number that the status beat of a valid pass gives
at this instance. The host writes it into every configuration flit. For each
instance it counts every pass start that it sends toward that instance,
closing passes and pass starts lost on the way included, from 0 at the
first pass start that reaches the instance after the instance's reset, and
it loads the Q shards in the same order (shard ``k`` for pass start ``k``).
A job ends with a closing pass, and closing passes may follow each other.
The instance checks the number against its own count of pass starts, which
finds pass starts lost upstream (rules G1 to G3 of *ORUST-RAU ring link*).
A pass start that opens no pass while the short record still holds an
earlier one gives no report, so its number is left as a gap, as a lost
pass start's is (rule A4 of the ring link note).

A configuration is invalid when ``steps`` is less than 2 or more than
16,384, when ``key_base`` is not below ``span``, when ``key_step`` is more
than ``span``, or when its pass number less the instance's count of pass
starts, modulo 2^16, is more than 15 (the number is below the count or more
than 15 above it). A pass with an invalid configuration is forwarded and
reported as invalid, or gives no report where it comes while the short
record is held.

The first computed step of a pass is the first step whose class is not
*all*; the last computed step is the last such step. Both are derived from
the pass's configuration, so masked steps may fall at either end of a pass.
A pass with no computed step is *empty*.

Numerics
--------

Every result is bit-exact against the reference model. The formats are:

.. list-table::
   :header-rows: 1

   * - format
     - layout
     - use
   * - E4M3
     - sign, 4-bit exponent (bias 7), 3-bit mantissa; no infinity; NaN is
       ``S.1111.111``; largest finite 448
     - Q, K, V, probabilities
   * - FP32
     - IEEE 754 binary32
     - scores, max, sum, O, log-sum-exp
   * - BF16
     - sign, 8-bit exponent, 7-bit mantissa
     - outputs

E4M3 decode
~~~~~~~~~~~

For a byte with exponent field ``e`` and mantissa field ``m``, the
significand is ``sig = 8 + m`` when ``e`` is not 0 and ``sig = m`` when it
is 0; the effective exponent is ``x = max(e, 1)``. The value is
``(-1)^S * sig * 2^(x - 10)``. This covers subnormals (``e = 0``) and
normals alike. ``e = 15, m = 7`` is NaN.

Dot product
~~~~~~~~~~~

Both engines compute ``sum over 64 terms of a_i * b_i`` for E4M3 ``a`` and
``b``, exactly, and round once.

* The product of two E4M3 values is ``sig_a * sig_b * 2^(x_a + x_b - 20)``.
  In a fixed-point field whose LSB is 2^-18 it is the 8-bit integer
  ``sig_a * sig_b`` shifted left by ``x_a + x_b - 2`` (0 to 28), with sign
  ``S_a xor S_b``. Its magnitude is below 2^36.
* The 64 products are summed exactly as a 43-bit two's-complement integer
  ``A`` (the sum is below 2^42 in magnitude). The order of addition does not
  matter.
* The result is ``A * 2^-18`` rounded to FP32, round to nearest, ties to
  even. A zero sum gives +0. Every nonzero result is a normal number
  (2^-18 at least, below 2^24).
* If any of the 128 operands is NaN the result is the canonical NaN
  ``0x7FC00000``.

The QK engine takes ``a`` from Q and ``b`` from K over the 64 dimensions and
gives the score ``s(q, k)``. The PV engine takes ``a`` from V and ``b`` from
the probabilities over the 64 keys of the tile and gives ``pv(q, d)``. A NaN
in V therefore reaches the output of its dimension even where the key's
probability is 0.

FP32 arithmetic
~~~~~~~~~~~~~~~

Softmax and merge use FP32 addition, subtraction, multiplication and
maximum. Addition, subtraction and multiplication follow IEEE 754 with round
to nearest, ties to even, with these rules:

* A subnormal operand is taken as zero of its sign.
* The exact result is rounded to a 24-bit significand with unbounded
  exponent. If the rounded magnitude is below 2^-126 the result is zero of
  the result's sign. If it is 2^128 or more the result is infinity.
* A NaN operand, infinity minus infinity and zero times infinity give the
  canonical NaN ``0x7FC00000``.
* An exact zero sum of operands of opposite sign is +0; (-0) + (-0) is -0.

``max(a, b)`` is NaN if either operand is NaN, otherwise the larger value,
with -0 below +0 and -infinity below every number.

Softmax
~~~~~~~

The constant ``C`` is log2(e)/8 rounded to FP32, ``0x3E38AA3B``. For query
``q`` in a computed step, with ``m_old`` and ``l_old`` its row maximum and
row sum before the step:

1. ``t = max`` of ``s(q, k)`` over the unmasked keys; -infinity if every key
   is masked.
2. ``m_new = max(m_old, t)``.
3. For each unmasked key, ``x_k = (s(q, k) - m_new) * C`` (subtraction, then
   multiplication, each rounded) and ``p_k = e4m3(exp2(x_k))``. A masked key
   has ``p_k = 0`` (``0x00``).
4. The step's row sum ``r`` is the exact sum of the 64 values ``p_k``,
   converted to FP32 (exact: each ``p_k`` is a multiple of 2^-9 and at most
   1, so the sum fits 16 bits). It is NaN if any ``p_k`` is NaN.
5. The rescale factor ``alpha`` is +0 when ``m_old`` is -infinity, and
   ``exp2((m_old - m_new) * C)`` otherwise.
6. ``l_new = l_old * alpha + r`` (multiplication, then addition, each
   rounded).

On the first computed step of a pass ``m_old`` is taken as -infinity and
``l_old`` as +0, without reading the stored values, so ``alpha`` is +0,
``m_new = t`` and ``l_new = r``.

exp2
~~~~

``exp2`` takes an FP32 input ``x`` that is never positive; its sign is
ignored. It uses a table of 65 entries and linear interpolation.

* Table: ``T[j] = round(2^(-j/64) * 2^23)`` for ``j`` = 0 to 64, 24-bit
  unsigned (``T[0]`` = 8,388,608, ``T[64]`` = 4,194,304).
* If ``x`` is NaN the result is ``0x7FC00000``. If ``|x|`` is 126 or more
  (infinity included) the result is +0.
* Otherwise ``u = floor(|x| * 2^16)``, a 23-bit integer. ``n = u >> 16``
  (0 to 125), ``j = u[15:10]``, ``f = u[9:0]``.
* ``y = T[j] - floor(((T[j] - T[j+1]) * f + 512) / 1024)``.
* If ``y`` is 2^23 the result has exponent field ``127 - n`` and mantissa 0.
  Otherwise (2^22 < ``y`` < 2^23) it has exponent field ``126 - n`` and
  mantissa ``(y - 2^22) * 2``. The result is exact in FP32 and never
  subnormal.

E4M3 rounding of probabilities
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``e4m3(y)`` rounds an FP32 value to E4M3, round to nearest, ties to even,
with subnormals (step 2^-9 below 2^-6) and saturation: a magnitude that
rounds above 448 gives 448 of its sign. NaN gives ``0x7F``. A zero or a
value that rounds to zero gives a zero of its sign. Probabilities are never
negative.

Merge
~~~~~

For each query and dimension of a computed step:

* ``O_new = O_old * alpha + pv(q, d)`` (multiplication, then addition, each
  rounded).
* On the first computed step of a pass, ``O_new = pv(q, d)`` and O is not
  read.

The stored maximum and sum become ``m_new`` and ``l_new``.

Final results
~~~~~~~~~~~~~

After the last computed step of a pass, with ``m`` and ``l`` the final row
maximum and sum of query ``q``:

* Output ``o(q, d) = O(q, d) / l`` rounded to BF16, round to nearest, ties
  to even (one rounding of the exact quotient). A result below 2^-126 in
  magnitude after rounding is zero of its sign, an overflow is infinity, and
  a NaN operand gives ``0x7FC0``.
* If ``l`` is +0 (every key of the pass masked for this query) the outputs
  are +0 (``0x0000``) whatever O holds (a NaN from V included) and the log-sum-exp is -infinity (``0xFF800000``).
* Log-sum-exp ``lse(q) = m * 0.125 + log2(l) * LN2`` with ``LN2`` =
  ``0x3F317218`` (ln 2 rounded to FP32): multiplication by 0.125, the log2
  below, multiplication by ``LN2`` and the addition, each rounded as above.
  It is the natural log of the sum of ``exp(s/8)`` over the keys seen,
  within the accuracy of the tables. It is NaN if ``m`` or ``l`` is NaN.

log2 uses a table of 65 entries and linear interpolation:

* Table: ``L[j] = round(log2(1 + j/64) * 2^24)`` for ``j`` = 0 to 64
  (``L[64]`` = 2^24).
* ``l`` is a positive normal FP32 number with unbiased exponent ``E`` and
  mantissa field ``M`` (23 bits). ``j = M[22:17]``, ``f = M[16:7]``.
* ``z = L[j] + floor(((L[j+1] - L[j]) * f + 512) / 1024)``.
* ``log2(l)`` is ``E + z * 2^-24``, a signed fixed-point number, rounded to
  FP32, ties to even.

An empty pass (no computed step) gives +0 for every output and -infinity
for every log-sum-exp. An invalid pass gives zeros in every output and
log-sum-exp beat and says so in its status beat.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - address
     - word
   * - Q shard (``u_q_sram``)
     - fakeram_256x128
     - ``4q + c``
     - dimensions ``16c`` to ``16c+15`` of query ``q``; element ``i`` in bits ``[8i+7:8i]``
   * - K banks A, B (``u_k_sram_a``, ``u_k_sram_b``)
     - fakeram_256x128
     - ``64c + k``
     - dimensions ``16c`` to ``16c+15`` of key ``k``; element ``i`` (dimension
       ``16c + i``) in bits ``[8i+7:8i]``
   * - V banks A, B (``u_v_sram_a``, ``u_v_sram_b``)
     - fakeram_256x128
     - ``4d + g``
     - keys ``16g`` to ``16g+15`` of dimension ``d`` (dim-major); element
       ``i`` (key ``16g + i``) in bits ``[8i+7:8i]``
   * - O accumulators (``u_o_sram_lo``, ``u_o_sram_hi``)
     - fakeram7_256x256
     - ``4q + w`` in each
     - eight FP32 of query ``q``: dimensions ``8w`` to ``8w+7`` (lo) and
       ``32 + 8w`` to ``39 + 8w`` (hi); element ``i`` in bits ``[32i+31:32i]``
   * - row max and sum (``u_stat_rf``)
     - fakeregfile_64x64 (1R1W)
     - ``q``
     - max in bits ``[31:0]``, sum in ``[63:32]``

A K bank and the V bank of the same letter form one *fill bank*. Key flit
``i`` of a tile (``i`` = 0 to 127) carries K words ``2i`` (data bits
``[127:0]``) and ``2i+1`` (bits ``[255:128]``); value flit ``i`` carries V
words ``2i`` and ``2i+1`` the same way. So a key flit holds two keys'
16-dimension slices and a value flit holds 32 keys of one dimension.

The read data of every macro is registered inside the unit that uses it,
after its E4M3 decode where there is one, so that the SRAM stage carries the
wire to the logic. The SRAM Liberty views are typical-only; every timing
figure that rests on them is an estimate and sign-off derates them by 10%.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module (instance)
     - job
   * - ring port
     - ``rau_ring_port`` (``u_ring``)
     - input FIFO, four-cycle pass-through, configuration decode, framing,
       fill-bank writes and tags, pass records, credits, link
       resynchronization
   * - host port
     - ``rau_host_port`` (``u_host``)
     - Q shard load (256 beats), result beats out
   * - step scheduler
     - ``rau_scheduler`` (``u_sched``)
     - pass and step sequencing, bank ownership, SRAM read addresses,
       masks, interlocks, status capture and the late framing flag
   * - QK engine
     - ``rau_dot_engine`` (``u_qk``)
     - one score per 64 / ``LANES`` cycles
   * - softmax
     - ``rau_softmax`` (``u_softmax``)
     - mask, row max, score buffer, exp2, E4M3 probabilities, row sum,
       double-buffered probability vector
   * - PV engine
     - ``rau_dot_engine`` (``u_pv``)
     - one ``pv(q, d)`` per 64 / ``LANES`` cycles
   * - merge and drain
     - ``rau_merge`` (``u_merge``)
     - O rescale and add, final divide, log-sum-exp, result beats
   * - wrappers
     - ``rau_sram_256x128``, ``rau_sram_256x256``, ``rau_regfile_64x64``,
       ``rau_clock_gate``, ``rau_reset_sync``
     - every macro, clock gate and synchronizer

Step pipeline
~~~~~~~~~~~~~

A computed step runs the 64 queries in order through both engines.

* QK, query ``q``: for each key ``k`` and chunk ``c`` the scheduler reads
  Q word ``4q + c`` and K word ``64c + k`` (one pair a cycle at 16 lanes,
  each word for two cycles at 8). 64 scores take 256 cycles at 16 lanes.
* Softmax collects the 64 scores of query ``q``, then runs the 64
  probabilities and ``alpha`` through one exp2 path at one result a cycle,
  into one half of the probability vector.
* PV, query ``q``: when the probabilities of ``q`` are complete, for each
  dimension ``d`` and key group ``g`` the scheduler reads V word ``4d + g``
  and the probability group ``g`` of ``q``. PV runs about one query behind
  QK, using the other half of the probability vector.
* Merge takes ``pv(q, d)`` and ``alpha``, and updates O word by word.

Both engines take exactly 8 cycles from the SRAM read to the FP32 result:
the SRAM samples the read address on one clock edge, and the engine's eight
register stages load on the eight edges that follow. Stage 1 carries the
SRAM's output wire into the lanes and the E4M3 decode. Stage boundaries are
set by delay, not by function, so that the worst setup slack of the eight
stages lies within 50 ps. The engines are throughput-bound, so a computed step takes 16,384
cycles plus the fill of the pipeline, and consecutive steps overlap: QK
starts the next step as soon as it has finished the last query of the
current one, when the next bank is full.

A fill bank is released when both engines have finished reading it.

Pass sequencing and interlocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Each pass start uses exactly one Q shard, in order, also one that takes
  the short record or no record, and one that a KEY_TILE or a
  configuration's pass number shows to be lost upstream (rules A3, A4, F6
  and G3 of *ORUST-RAU ring link*). ``host_in_ready`` is low while a shard is
  held, from the cycle after its 256th beat until the pass that uses it
  releases it, at the cycles that *ORUST-RAU interface*, section Host port,
  gives.
* The first computed step of a pass waits for its 256th Q beat.
* The first computed step of a pass also waits until the drain of the
  previous pass has read all O words and the row maximum and sum, because
  it writes them without reading.
* Results drain in pass order. A pass drains once its last computed step is
  done and the pass has ended, that is, its last tile flit or the flit with
  its framing error has been in the ring input register. An empty or
  invalid pass drains once it has ended and its shard is loaded.

Results
~~~~~~~

Each pass drains 529 beats on ``host_out``:

.. list-table::
   :header-rows: 1

   * - beat
     - contents
   * - 0
     - status, bit by bit as *ORUST-RAU interface*, section Status beat,
       gives it
   * - 1 to 512
     - beat ``1 + 8q + w``: outputs ``o(q, 8w)`` to ``o(q, 8w+7)``, element
       ``i`` in bits ``[16i+15:16i]``
   * - 513 to 528
     - beat ``513 + i``: ``lse(4i)`` to ``lse(4i+3)``, element ``j`` in bits
       ``[32j+31:32j]``

The status is captured when the drain starts, on the edge of its own clock
gate. The drain starts only after the pass has ended, so the status carries
every framing error in the pass, one in masked tiles after the last computed
step included.

From release 1.2 every framing error that the instance detects reaches a
status beat. An error between passes (rule F2 of *ORUST-RAU ring link*)
marks no pass record, so the scheduler keeps a late framing flag, which sets
on such an error. The status register captures the flag into bit 4 at the
next drain start, on the edge that captures the rest of the status. On that
edge the flag clears, unless an error is detected in that cycle. Such an
error misses the capture, which takes the flag as it stood before that
edge, so the flag keeps it for the following status. What the host sees of
this, and the closing pass that ends a job, are stated in *ORUST-RAU
interface*, section Where requests meet.

The host loads a shard as 256 beats on ``host_in``: beat ``i`` is Q word
``i``.

Reset
-----

``rst_n`` is asynchronous and active low. It clears a two-flop synchronizer
(the only flops with an asynchronous reset). The synchronizer's output
passes two more plain flops before it is distributed, so the internal reset
asserts and releases on clock edges and both are timed paths. Every other
register is reset synchronously.

* ``ring_in_credit``, ``ring_out_valid``, ``host_in_ready`` and
  ``host_out_valid`` are low from the third rising edge of ``clk`` after
  ``rst_n`` falls until reset ends, and no port accepts a transfer in that
  time. The clock runs during reset.
* The internal reset ends on the fourth rising edge after ``rst_n`` rises.
* Every clock-gate enable is forced on while reset is held, so gated
  registers see the reset.
* With ``scan_mode`` high the internal reset comes straight from the
  ``rst_n`` pin, so that capture can control it.
* A reset clears the pass records, the short record, the count of pass
  starts, fill banks, Q shard state and results in progress. Flits inside the instance are dropped; the ring link then
  resynchronizes with each neighbour as *ORUST-RAU ring link* states before
  the instance sends or grants again.
* A reset clears the late framing flag, and a report still waiting in it is
  lost. No framing error is detected during reset or in the first cycle
  after it (rules L2 and F4 of the ring link note).

Clocking and test
-----------------

There is one clock, ``clk``, entering at the centre of the south edge. Every
register bank with an enable is clock-gated by ``rau_clock_gate`` (an
integrated clock gate whose test enable is ``scan_en``). Pipeline stages are
gated by the valid bit of the stage before them wherever they would
otherwise load in idle cycles: the BF16 divider, the log-sum-exp path, the
merge update path, the softmax exp2 and row-sum arithmetic, and the type and
data of the ring input register, whose gate ``ring_in_valid`` enables. Such
a register holds a stale value while its stage is idle, and every reader
qualifies it with that valid bit. Every register is a
scan flop in one of 16 chains, shifted at 100 MHz with ``scan_en`` high. The
two synchronizer flops stay out of the chains.

The chains are stitched twice. After the first global placement they are
stitched by location, so that placement sees their wires and the placed
netlist, which the equivalence check reads, carries whole chains. Once the
clock tree is built they are stitched again in the order of a walk down the
tree from ``clk``:

* the flops that one tree net clocks (a leaf buffer, or a clock gate that
  drives flops itself) follow each other, ordered by location,
* a subtree is finished before its neighbour starts, and the nearest item
  comes next,
* the list is cut into 16 chains of 895 or 896 flops, none ending on the
  reset synchronizer.

The walk follows whatever buffers and clock gates the tree holds, so it
does not depend on the gates of the RTL. A shift hop between flops of one
leaf sees no skew. At FF the SDFH scan input asks at most 10.0 ps of hold
after the clock edge, and its CLK to QN delay is at least 24.6 ps, so with
the 5% early derate and 8 ps of uncertainty the tightest flop (SDFHx1 in
SLVT) keeps +10.4 ps at zero skew and needs no hold buffer. Only the hops
between leaves see skew, about 600 of the 14,307. Chains stitched by
location alone crossed leaves on 8,074 hops, and that skew took 3,361 hold
buffers.

Release 1.2 adds one flop, the late framing flag, to release 1.1's routed
database, whose 14,323 chained flops form 13 chains of 895 and 3 of 896.
The flag takes the clock that the patched netlist gives it, by name. That
is the free clock, so the flag joins the nearest leaf of the free tree. The
nearest
leaf of another net would be wrong, because a flag on the status gate would
load only at drain starts and lose every error. Status bit 4 already has a
register in release 1.1, held at 0 on the status gate, and only its D input
changes. The flag enters a chain of 895, between two consecutive flops of
its own leaf, so that the chains still differ by at most one flop and its
two new shift hops see no skew. Hold in shift mode at FF is checked on
those hops, and the ECO script repairs any that fail.

Floorplan
---------

The outline was fixed at RTL freeze from the synthesized netlist. Its
standard cells, counted as their scan twins, cover 9,096 um2 and the eight
macros 12,842 um2, so 54% utilization asks for a core of 40,626 um2. At
2:1 that is 142.52 um by 285.0 um, rounded up to whole rows (0.27 um) and
sites (0.054 um):

.. list-table::
   :header-rows: 1

   * - outline
     - width (west to east)
     - height
   * - core
     - 285.012 um (5,278 sites)
     - 142.560 um (528 rows)
   * - die (core margin 1.08 um)
     - 287.172 um
     - 144.720 um

The seven SRAMs stand upright in one row along the north core edge, from
west to east K A, K B, Q, V A, V B, O lo, O hi, with their pins facing
channels of 19.98 um (370 sites) and backs 1.08 um apart where no channel
is needed. The row leaves 31.70 um for the ring input strip in the west
and 21.13 um for the ring output strip in the east. The register file sits
on the south edge under the join of the V and O pairs. The engines,
softmax, merge and the host port fill the band under the row in the same
west-to-east order. Ring pins are on the west and east edges, host input
pins on the south edge under Q and host output pins under the O pair, and
``clk``, ``rst_n`` and the scan pins within 20 um of the centre of the
south edge.

The ring pins are placed in pairs. Each ring input pin on the west edge
stands on the M4 track of the ring output pin on the east edge that joins it
in the neighbouring instance, with the same size, so that instances abut
with straight wires, also where a folded ring mirrors an instance about its
vertical axis. The pins run from south to north as credit, valid, type and
data, each in bit order, four M4 tracks (0.192 um) apart. That leaves room
for a pin's wire to step around the supply via stacks just inside the row
ends, which cover about a third of the M4 tracks there. The group starts
just above the register file. Centred on the band under the SRAM row, it
sent half the ring output wires over the register file, and global route
overflowed on M6 beside the register file's pins.

Power grid
----------

Signals use M1 to M7, and the block's supply pins are its M9 straps. The
grid has five levels:

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a VDD and VSS pair
   * - M1 rails
     - horizontal
     - 0.018 um
     - 0.54 um (row pairs)
   * - M5 straps
     - vertical
     - 0.12 um
     - 5.4 um, 2.4 um over the macros
   * - M8 straps
     - horizontal
     - 1.6 um
     - 8.1 um
   * - M9 straps
     - vertical
     - 1.6 um
     - 16.74 um

Rails reach M5 through single-cut stacks, M5 meets M8 through stacks of
four cuts a layer, and the macros' M4 supply pins meet the M5 straps above
them. Rows stop 1.08 um from every macro and at the core edges, and a rail
end that lies up to a pitch from the nearest M5 strap would be fed from one
side only. Every row end without a strap within a micron therefore gets a
VDD and VSS pair of M5 straps of its own, just inside it, so that no rail
runs more than 2.7 um to a strap.

The static drop budget is 2% (14 mV) on each rail. The floorplan stage
estimates the drop where the logic is densest, at 3.2 W/mm2, which is
five times the logic's average at the workload (17.6 mW of standard cells
in an early layout; 15.4 mW in release 1.1), with the kit's resistances
(M1 1.268, M5 0.463 and M8 0.401 ohm per square, V1 to V3 17.2 ohm,
V4 and V5 11.8 ohm, V6 and V7 8.2 ohm a cut):

.. list-table::
   :header-rows: 1

   * - part
     - drop
   * - rail between M5 straps
     - 0.63 mV
   * - stack from M1 to M5
     - 0.85 mV
   * - M5 strap between M8 straps
     - 0.78 mV
   * - stack from M5 to M8
     - 1.41 mV
   * - M8 strap between M9 straps
     - 0.33 mV
   * - total
     - 3.99 mV (0.57%)

The stage stops if the estimate exceeds half of the budget. The figure
holds with every M9 strap fed along its length, as sign-off takes it. The
measured drop is in the run records.

Timing budgets
--------------

The block is one flat level with no hardened partition inside it, so its
sign-off timing is the flat timing of the whole block, and no budget is
shared out between levels. Setup is repaired with a margin of 20 ps at
global route, for what extraction adds.

The block keeps 10 ps of hold on the router's extraction at both corners,
since the top's flat timing may read hold inside the block a few ps worse
than the block alone. The ECO stage measures the block on extracted
parasitics, mends the ends under 10 ps alone and routes only the nets that
it touches. The hold repairs before routing take their margins from the
hold study, which times the same ends of the routed netlist on each
estimate and on the extraction. In run scan-order-flat the extraction read
hold against each estimate as follows:

.. list-table::
   :header-rows: 1

   * - estimate
     - 5% of ends (ps)
     - median (ps)
     - 95% of ends (ps)
   * - placement
     - -2.8
     - -0.1
     - +1.3
   * - global route
     - -2.5
     - 0.0
     - +1.5

* Global route aims at 12.5 ps: the ECO's 10 ps and the 2.5 ps by which
  the extraction reads worse than the estimate at one end in twenty. An end
  left at that margin falls to the ECO about once in twenty.
* The tree stage aims at 10 ps on the placement estimate. That estimate is
  not biased, and global route times every end again, so the tree stage
  needs no allowance of its own.
* Neither repair pads the ends that meet its margin, because the margin
  already holds the spread.

The port budgets count from the register nearest the mean clock arrival,
which is chosen as the constraints are read. Global route, the ECO and the
final reports therefore read them again once the wires are estimated or
extracted. Read on the routed database before extraction, they put the
hold of the ring inputs 2.4 ps better in the ECO than on the final
extraction.

Because the budgets count from the mean arrival, the register tree is built
with a skew bound of 25 ps among the registers, at SS and at FF, which
keeps the port registers well within 30 ps of the mean. Its leaves drive at most 32 registers within a span
of 50 um. Left to the slew aim alone they stopped near 20, and most clock gates
got a buffer of their own ahead of them, all at the full clock rate. The SRAM clock pins are not part of that bound. Each
hangs on the register tree through a buffer of its own, on the tap that
brings it 40 ps (within 8 ps) ahead of the mean register arrival at SS, so
that hold into the SRAM inputs needs few buffers while the read side keeps
its slack. At FF each must still arrive ahead of the mean, by no more than
48 ps. The buffer stands beside its tap and drives the long wire to the
SRAM, so that the tap's net, and the registers behind it, see one more
input pin and no long wire, and no two SRAM branches share a tap. Each
branch that misses its window tries up to 100 taps, ranked by arrival and
distance, and keeps the one that measures nearest the aimed lead. The branches are measured again on the global route,
which comes within about 5 ps of extraction where the placement estimate can
be 24 ps off, and a branch that left its window is hung again there. With the
paired ring pins no tap brought the O low memory more than 36 ps ahead,
which set the aimed lead at 40 ps rather than 45.

The Liberty models must agree with flat timing of the final netlist and its
SPEF within 10 ps, in the setup and hold of every input and the
clock-to-output delay of every output, at SS and at FF. Two effects move a
figure of a correct model. Its tables are linear between slews of 0, 5, 10,
20, 40, 80 and 160 ps and between loads up to four times apart. Between
those points the setup and hold tables bend by at most 1.5 ps, and the
clock-to-output delays stayed within 1.6 ps of flat timing in route-12,
interpolation included. At the boundary the model lumps each input net into
one pin capacitance, so a driving cell sees another load and gives another
slew than on the net's resistance and capacitance. In route-12 this moved a
figure by up to 6 ps with the constraints' BUFx2 on the longest input nets
(13 fF behind 2 kohm, 13 ps of RC delay), and by 0.1 ps with an ideal ramp
at the input. The 10 ps hold both with room for longer nets, and stay well
below what a clock driver counted into every arc (about 25 ps) or a fast
view with the slow clock-to-output (over 100 ps) would add. The 10 ps apply
on both sides. A model that asks more of the top than the block needs costs
the top margin, and the one such case seen so far came from the model
writer, not from the boundary.

The model writer must read each arc of a gate alone, as sign-off does. Read
as switching together, the two inputs of one AO32 gate that carry
``host_out_ready`` gave its early arc 14.4 ps less delay than its table, and
the SS model asked 11.8 ps more hold at that input than flat timing (runs
route-13 and model-hold).
