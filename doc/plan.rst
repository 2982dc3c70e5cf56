tomato_clm specification
========================

tomato_clm is the chirp linearization and monitor block of a 77 GHz radar
transceiver. It drives the synthesizer's digital PLL with a frequency ramp,
measures the divided oscillator's edges against the ideal ramp, and learns chirp
by chirp a per-segment correction that makes the ramp linear. It also watches
the phase error against limits, keeps histories and a decimated capture, and
raises alarms to the safety manager. It is hardened flat as one hard macro in
IHP SG13G2, with six SRAM macros, at 137.5 MHz. The block is built at
``FIT_ORDER`` 2, a quadratic fit of the phase error, which trial synthesis put
nearest the planned size (section Size).

This document is the specification. It holds the arithmetic, the timing seen at
the ports, the clocking, the floorplan and the derived sizes. Ports, packets,
registers, memory maps, resets and the outcome of colliding requests are in the
interface specification (doc/interface.rst). The figures come from the block
requirements unless a derivation is given here.

Overview
--------

Six units share the ramp clock ``clk_ramp``. Only the packet side of the
configuration unit runs on the fabric clock ``clk_fabric``.

.. code-block:: text

   seq_* --> ramp generator --> pll_fcw
                  |  ideal word and phase, chirp cycle, segment flags
                  v
   ts_* --> edge measurement (8 lanes) --> phase errors e[0..7]
                  |                              |
                  v                              v
            moment network               limit monitor --> history, capture, alarm_limit
                  | shadow sums
                  v
            update engine --> correction table --> ramp generator (prefetch)
                  |
                  +--> moment buffer, gain estimates, seq_update_busy, alarm_update

   cfg_* <--> configuration (fabric packet engine, bridge, ramp register map)

Number formats
--------------

We use two's complement for every signed quantity. ``sat_n(v)`` clamps ``v`` to
``[-2^(n-1), 2^(n-1)-1]``. ``floor`` and ``>>>`` round toward minus infinity.
``rhe_r(v)`` is ``v / 2^r`` rounded to the nearest integer, ties to the even
integer.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit
   * - Frequency control word ``W``, ``pll_fcw``
     - 28 bits unsigned, 4 integer and 24 fraction bits
     - divided-oscillator cycles per ramp cycle
   * - Ideal phase ``PHI``
     - 24 bits, fraction only
     - divided-oscillator cycles
   * - Timestamp ``T``
     - 24 bits, 14 integer and 10 fraction bits
     - ramp cycles of the converter's free-running count, modulo 2^14
   * - Phase error ``e``
     - 16 bits signed
     - 2^-16 divided-oscillator cycle
   * - Slope
     - 24 bits signed
     - word LSB per ramp cycle
   * - Correction coefficients ``a0`` to ``a3``
     - 24 bits signed each
     - word LSB
   * - Moment sums
     - 56 bits signed
     - exact

Chirp timeline
--------------

A chirp runs one profile. Profile ``p`` holds a start word, a slope, a segment
shift ``s``, a learning step, and a peak-error limit. A chirp has 16 segments of
``N = 2^s`` cycles, so ``16 N`` chirp cycles. ``s`` is 6 to 10 at
``FIT_ORDER`` 2 and 3 (64 to 1,024 cycles a segment).

We number rising edges of ``clk_ramp``. When the sequencer's start pulse is
sampled high at edge ``n`` (``seq_chirp_start = 1``, with ``seq_profile = p``
sampled at the same edge), chirp cycle ``c`` begins at edge

.. code-block:: text

   E(c) = n + 8 + c,        c = 0 .. 16 N - 1

meaning that ``pll_fcw`` changes to the word of chirp cycle ``c`` at ``E(c)``
and holds it for one cycle. The eight-cycle start latency (``L_START``) covers
the east input register, two pipeline stages across the die, the correction
table read of segment 0 and the first difference set. Chirp cycle ``c`` is in
segment ``k = c >> s`` at segment cycle ``t = c mod N``.

A start pulse that arrives while a chirp runs, or while an earlier start is in
its latency, restarts the ramp: the new chirp's cycle 0 begins at ``n + 8`` and
the old chirp ends at ``n + 7``. The segment that the old chirp was in is then
dropped: it is not monitored and not learned, but the capture keeps its words.
Updates of its completed segments go on as usual.

Outside chirps (the ramp reset between chirps, at least 1 us or 138 cycles) the
word is the idle word: the start word of the profile on ``seq_profile``, with
the same eight-cycle latency. The profile registers are read for it at edge
``n + 2``. During ``rst_ramp_n`` and for eight cycles after the ramp domain
leaves reset ``pll_fcw`` is 0.

Ramp generator
--------------

At the chirp's start (edge ``n + 2``) the generator latches the profile's start
word, slope, shift, step and limit. A configuration write to that profile that
commits at the same edge or later is used from the next chirp on.

The ideal word and phase, for ``c = 0 .. 16 N - 1``:

.. code-block:: text

   W(0) = start                       W(c+1) = (W(c) + sext28(slope)) mod 2^28
   PHI(0) = 0                         PHI(c+1) = (PHI(c) + W(c)) mod 2^24

The correction of segment ``k`` is the polynomial
``P(t) = a0 + a1 (t/N) + a2 (t/N)^2 + a3 (t/N)^3`` with the coefficients of the
table entry ``{p, k}``. It is evaluated by forward differences in fixed point
with 30 fraction bits, in 56-bit registers that wrap:

.. code-block:: text

   Q(0)  = a0 * 2^30
   D1(0) = a1 * 2^(30-s) + a2 * 2^(30-2s) + a3 * 2^(30-3s)
   D2(0) = a2 * 2^(31-2s) + 6 a3 * 2^(30-3s)
   D3    = 6 a3 * 2^(30-3s)

   Q(t+1) = Q(t) + D1(t)      D1(t+1) = D1(t) + D2(t)      D2(t+1) = D2(t) + D3

   pll_fcw(c) = (W(c) + sext28(Q(t) >>> 30)) mod 2^28

The differences are exact because ``N^3 <= 2^30``. The ramp evaluates the cubic
at every ``FIT_ORDER``. Each difference register is a single-cycle loop of one 56-bit
adder. ``|Q| < 2^55`` for any coefficients, so the integer part fits 26 bits.

The table entry of segment ``k >= 1`` is read at edge ``E((k-1) N) + 1``, during
segment ``k - 1``; segment 0's is read at edge ``n + 4``. The read takes the
whole entry (both banks) in one cycle, so a segment always runs on one entry,
whole old or whole new. The ramp's read has the first claim on the correction
table. A chirp that a later start restarts still makes the two reads of its
own start, segment 0's at ``n + 4`` and segment 1's at ``n + 9``. A start pulse held
high for ``h`` edges from edge ``n0`` therefore reads the table at every edge
from ``n0 + 4`` to ``n0 + h + 8``.

Edge measurement
----------------

The converter delivers the edges of chirp cycle ``c`` at the ports for sampling
at edge ``E(c) + 3`` (the converter latency ``D_TS = 3``). Lane ``i`` (0 to 7)
carries ``T_i = ts_time[24 i +: 24]`` and ``ts_valid[i]``. Lane 0 is the
earliest edge of the cycle and lane 7 the latest. The converter fills lanes
from 0 upward, but the block does not rely on that.

The converter counts ramp cycles on its own, modulo 2^14, and never stops or
restarts the count: ``I = T[23:10]`` is the converter's count of the ramp cycle
in which the edge lies, and ``f = T[9:0]`` its position in that cycle. The
block does not know the converter's origin and keeps a copy of the count, ``K``,
one value for each sampling edge. ``K`` goes up by one (modulo 2^14) from each
sampling edge to the next, except that at a sampling edge outside a chirp with at
least one ``ts_valid`` bit set, ``K`` is the ``I`` of the highest-numbered lane
with ``ts_valid`` set. So the copy follows the converter through every ramp
reset between chirps, and runs on alone through a chirp. ``K_c`` is the value at
edge ``E(c) + 3``, the count of chirp cycle ``c``. Neither reset restarts the
converter. After a ramp reset ``K`` counts up from 0, one per edge, until a valid
edge outside a chirp sets it: with the reset input rising between edges ``k - 1``
and ``k``, ``K`` is 0 at edge ``k + 3`` and 1 at edge ``k + 4``, the first edge
whose inputs the domain accepts, and goes up by one at every later edge. At least
one valid edge must therefore be sampled between the release and the first
chirp's first sampling edge; without one, a chirp's edges align only where the
converter's count happens to equal that value. The converter delivers
edges whenever the oscillator runs, ``pll_fcw = 0`` included.

The lanes keep the ideal word, ideal phase and ``K_c[13:2]`` of the last four
chirp cycles in a history indexed by ``K_c mod 4``. For a timestamp the lane
takes the history entry ``h = I mod 4``, which holds chirp cycle
``c' = c - ((K_c - I) mod 4)``. The edge is aligned when
``I[13:2] = K_c'[13:2]`` and ``c'`` is a cycle of the chirp in progress
(``0 <= c' <= c``). The raw phase error is then

.. code-block:: text

   R     = (PHI(c') * 2^10 + W(c') * f) mod 2^34
   e_raw = R[33:18]

so ``e_raw`` is the ideal phase at the edge minus the edge's own integer phase,
in units of 2^-16 cycle, truncated, not rounded. The oscillator runs on between
chirps while ``PHI`` restarts at 0, so ``e_raw`` also holds the oscillator's
phase at the chirp's start, which can be anything. The lanes remove it. The
chirp's phase origin ``O`` is the ``e_raw`` of its first valid sample (the
lowest-numbered lane whose sample is valid, as defined below, at the first
sampling edge of the chirp that has one). A valid sample is aligned, so an edge
with ``ts_valid`` set that is not aligned never gives the origin, even where it
comes earlier in the chirp or at a lower lane of the same edge. Every sample of
the chirp, that first one included, reports

.. code-block:: text

   e = (e_raw - O) mod 2^16, taken as signed

So ``e`` is the ramp's phase deviation since the first edge of the chirp, and a
starting phase near half a cycle cannot make the error wrap between +32,767 and
-32,768. The error is measured against the ideal word, never against
``pll_fcw``: against the corrected word the correction would cancel out of its
own error.

A lane sample is valid when ``ts_valid[i]`` is 1, the sampling edge lies inside
a chirp (edges ``E(0) + 3`` to ``E(16 N - 1) + 3``) and the edge is aligned. A
valid-flagged edge inside a chirp that is not aligned is dropped and counted in
the MISALIGNED register. Edges sampled outside chirps are ignored and not
counted. An invalid or dropped lane contributes zero to the moment sums and
nothing to the monitor.

All the samples taken at edge ``E(c) + 3`` belong to chirp cycle ``c`` for the
moment network and the monitor, whichever history entry their phase came from.

Moment network
--------------

Each cycle the lane-moment trees form, over the valid lanes,

.. code-block:: text

   L_j(c) = sum_i e_i * i^j,     j = 0 .. FIT_ORDER

with ``|L_0| < 2^18``, ``|L_1| < 2^20``, ``|L_2| < 2^23``, ``|L_3| < 2^25``. The
constant weights are shifted partial products, summed in carry-save form over two
stages.

The accumulators ``A(m, j)``, ``m + j <= FIT_ORDER``, form a cascade (six at
``FIT_ORDER`` 2, ten at 3). At segment cycle ``t``:

.. code-block:: text

   t = 0:   A(0, j) <- L_j          A(m, j) <- 0                      (m >= 1)
   t > 0:   A(0, j) <- A(0, j) + L_j   A(m, j) <- A(m, j) + A(m-1, j)_previous

where ``A(m-1, j)_previous`` is the value before this cycle's update. After the
segment's last cycle the sums are

.. code-block:: text

   S(m, j) = sum_t sum_i e_i(t) * binom(N - 1 - t, m) * i^j

No sum of one segment leaks into the next, because every ``A(m, j)`` with
``m >= 1`` loads zero in a segment's first cycle. The largest,
``|S(3, 0)| < 2^18 N^4 / 24 < 2^54`` at ``N = 1,024``, so 56 bits are exact. At
the edge after the last cycle the sums move to the shadow register, and the
accumulators go on with the next segment without losing a cycle. Each
accumulator is one 56-bit add and its clear multiplexer per cycle.

The sums are numbered ``q`` in the order ``(0,0) (0,1) (0,2) (1,0) (1,1)
(2,0)`` at ``FIT_ORDER`` 2 and ``(0,0) (0,1) (0,2) (0,3) (1,0) (1,1) (1,2)
(2,0) (2,1) (3,0)`` at 3. This is also their order in the moment buffer.

Update engine
-------------

Learning law
~~~~~~~~~~~~

The oscillator integrates frequency into phase, so the phase error of segment
``k`` is ``e(y) = E0 - (N/256) * integral of g``, where ``g`` is the frequency
error in word LSB, ``y = t/N`` is normalized segment time and ``E0`` is the
phase error that earlier segments left at the segment's start. ``E0`` is
unknown to the segment, so the engine learns from the slope of the phase error,
not from its value. It fits a polynomial of degree ``FIT_ORDER`` to the phase
error by least squares, differentiates it, and adds the scaled derivative to the
frequency correction:

.. code-block:: text

   fit:       e(y) ~ b0 + b1 y + ... + bF y^F          (F = FIT_ORDER)
   increment: delta(y) = 2^-step * (256 / N) * de/dy
            = 2^(8 - s - step) * (b1 + 2 b2 y + ... + F bF y^(F-1))

With ``step = 0`` this removes, in one chirp, the part of the frequency error
that a polynomial of degree ``F - 1`` describes; each further step halves the
gain. A fit of degree ``F`` has ``F + 1`` parameters, one of which is lost to
``E0``, so the engine learns ``a0`` to ``a(F-1)``: ``a0`` and ``a1`` at
``FIT_ORDER`` 2, with ``a2`` and ``a3`` kept as configured (``a0`` to ``a2`` at
``FIT_ORDER`` 3). A law
that uses the fitted value itself (``delta = 2^-step * b``) diverges once more
than one segment runs, because ``E0`` drives ``a0`` of every later segment: with
a 40 LSB frequency offset and four 64-cycle segments the phase error grew from
23 to 737 units in five chirps in a model without timestamp quantization,
against 0.0 after three chirps with the derivative law.

The timestamps' 1/1024-cycle resolution sets how short a segment can be and
still learn. At a word near 8 it gives the phase error a sawtooth of about 1/128
cycle (512 units), and one segment's slope estimate inherits it. The closed
loop at ``FIT_ORDER`` 2 was run in scripts/learning_loop.py (an oscillator at
``pll_fcw`` plus 150 LSB and a quadratic in the word, 16 segments, 12 chirps,
``learning_loop.py SHIFT STEP 12``). The rms frequency error against the ideal
ramp went:

.. list-table::
   :header-rows: 1

   * - Segment
     - Step
     - Chirp 0
     - Chirp 2
     - Chirp 11
   * - 256 cycles
     - 1
     - 150 LSB
     - 39 LSB
     - 16 LSB
   * - 256 cycles
     - 2
     - 150 LSB
     - 84 LSB
     - 13 LSB
   * - 64 cycles
     - 0
     - 150 LSB
     - 251 LSB
     - 238 LSB
   * - 64 cycles
     - 3
     - 150 LSB
     - 120 LSB
     - 154 LSB

So learning needs segments of 256 cycles or more (``s >= 8``). At 64-cycle
segments the correction does not settle below the quantization noise, and
firmware should run such profiles with LEARN at 0 or a table learned at a longer
segment. The arithmetic, the deadline and the monitor do not depend on it.

At 1,024-cycle segments the quantization is not independent noise everywhere.
Where the edge period is a whole number of timestamp steps (``1024 / F`` an
integer, with ``F`` edges in a ramp cycle), every edge is truncated by nearly
the same fraction of a step. On a ramp that fraction drifts slowly: at 307 word
LSB a cycle (8.3 to 8.6 edges a cycle over 16 segments of 1,024 cycles) it holds
together for some 20 to 30 cycles either side of such a point. The phase error
then leaves its mean truncation by up to half a step (``32 F`` units), by an
amount that the oscillator's phase at the chirp's start decides, and the fit
reads that as slope. scripts/learning_quantization.py sweeps the start phase
for one chirp at step 0 on that ramp against a constant 60 LSB offset, which
ideally learns ``a0 = -60``. Every segment's exact least-squares ``a0`` lies
within 41.4 LSB of -60 (segment 4, which meets 122 steps near its end, from
-86.8 to -18.6; segments away from such points spread about 3 LSB rms), and the
mean over the 16 segments lies between -65.3 and -55.0. With the engine's one
LSB (section Fit) and half an LSB for phases between those swept, a single
segment's ``a0`` is within 43 LSB of -60 and the chirp's mean within 7 LSB.

Fit
~~~

The fit variable is ``x = 1 - y``, taken at the middle of each lane's slot:
``x = (2 p + 1) / (16 N)`` with ``p = 8 (N - 1 - t) + 7 - i``, which runs over
``0 .. 8N - 1``. The samples then lie on a midpoint grid, whose Gram matrix
equals ``8 N`` times the Hilbert matrix within ``O(1/N^2)``. The moments of the
error in this variable follow exactly from the shadow sums, with integer weights
that do not depend on ``N``:

.. code-block:: text

   V_n = sum over samples of e * (2p + 1)^n = sum_q W(n, q) * S_q,    n = 0 .. FIT_ORDER

``(2p+1) = 16 rho + 15 - 2 i`` with ``rho = N - 1 - t``; the powers of ``rho``
are rewritten in the binomial basis of the cascade by Stirling numbers of the
second kind (``rho^2 = 2 binom(rho,2) + binom(rho,1)``,
``rho^3 = 6 binom(rho,3) + 6 binom(rho,2) + binom(rho,1)``). At ``FIT_ORDER`` 2:

.. list-table:: W(n, q) at FIT_ORDER 2
   :header-rows: 1

   * - n
     - (0,0)
     - (0,1)
     - (0,2)
     - (1,0)
     - (1,1)
     - (2,0)
   * - 0
     - 1
     - 0
     - 0
     - 0
     - 0
     - 0
   * - 1
     - 15
     - -2
     - 0
     - 16
     - 0
     - 0
   * - 2
     - 225
     - -60
     - 4
     - 736
     - -64
     - 512

At ``FIT_ORDER`` 3 the rows are the same for ``n <= 2`` (with zeros in the new
columns) and row 3 is ``3375, -1350, 180, -8, 26416, -4416, 192, 47616, -3072,
24576`` over the ten sums in their order.

Each moment is normalized by a shift, with 24 fraction bits kept:

.. code-block:: text

   U_n = floor(V_n * 2^24 / 2^(4n + 3 + s(n+1)))

so ``U_n / 2^24`` is the mean of ``e x^n`` over ``8 N`` samples and
``|U_n| < 2^39``. The fit in ``x`` is ``H^-1 U / 2^24`` with ``H`` the Hilbert
matrix. Reflected to forward time (``x = 1 - y``) and differentiated, the
increments are

.. code-block:: text

   acc_k   = sum_n F(k, n) * U_n,      k = 0 .. FIT_ORDER - 1
   delta_k = sat24(rhe_r(acc_k)),      r = 16 + s + step
   a_k     = sat24(a_k + delta_k)

with, at ``FIT_ORDER`` 2,

.. list-table:: F(k, n) at FIT_ORDER 2
   :header-rows: 1

   * - k
     - n = 0
     - 1
     - 2
   * - 0
     - -24
     - 168
     - -180
   * - 1
     - 60
     - -360
     - 360

and at ``FIT_ORDER`` 3 rows ``60, -840, 2340, -1680``, ``-360, 4680, -12240,
8400`` and ``420, -5040, 12600, -8400``.

Row ``k`` of ``F`` is ``(k + 1)`` times row ``k + 1`` of the reflected inverse
Hilbert matrix. The tables of both orders come from the committed generator
scripts/gen_update_constants.py, which writes the package
``clm_update_const_pkg``. Every product and sum above is exact in the stated
widths: ``|V_n| < 2^74``, ``|acc_k| < 2^55``, and ``r`` runs from 22 to 41.

The weights ``W`` are exact at every segment length, because they turn the
cascade's binomial sums into plain power moments of ``(2p + 1)``, and only the
normalizing shift depends on ``N``. What does depend on ``N`` is the difference
between the midpoint grid's Gram matrix and the Hilbert matrix, and it is small.
scripts/fit_accuracy.py compares the increments above, at step 0, with an exact
least-squares fit over the same sample points:

.. list-table::
   :header-rows: 1

   * - Error over the segment
     - N = 64, engine
     - N = 64, exact
     - N = 1,024, engine
     - N = 1,024, exact
   * - constant 1
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - constant 30,000
     - 7, -14
     - 0, 0
     - 0, 0
     - 0, 0
   * - linear, -2,000 y
     - -8,000, 0
     - -7,999.98, 0
     - -500, 0
     - -500.00, 0
   * - quadratic, 3,000 y^2
     - 0, 23,998
     - -0.05, 23,999.22
     - 0, 1,500
     - 0.00, 1,500.00

The table is at ``FIT_ORDER`` 2. So a constant error of the largest size leaves
7 and 14 LSB at 64-cycle segments and 1 and 2 LSB at 128, and from 256 cycles on
the increments agree with the exact fit within one LSB. At ``FIT_ORDER`` 3
(``fit_accuracy.py 3``) the residue at short segments is larger: at 64 cycles a
linear error of -2,000 y gives ``a1`` and ``a2`` of -9 and 9 against -1.49 and
1.49 exact, and a quadratic of 3,000 y^2 gives 24,007 and -9 against 23,996.81
and 2.41. From 256 cycles on the engine again agrees with the exact cubic fit
within one LSB. A matrix for each segment length would remove the
64-cycle residue, but those segments do not learn usefully anyway (section
Learning law), and the phase origin keeps a chirp's errors near zero at its
start.

The step is the profile's 4-bit field (0 to 15), latched with the segment.

Gain estimate
~~~~~~~~~~~~~

For each update that writes the table, the profile's gain estimate ``G_p``
(16 bits signed, saturating) moves by one against the sign of the linear
increment times the sign of the slope:

.. code-block:: text

   G_p <- sat16(G_p - sign(delta_1) * sign(slope))

A linear frequency error that grows along a rising ramp means the oscillator's
tuning gain is above the one the ramp assumes, so ``G_p`` rises. The block does
not use the estimate itself. Firmware reads it from the GAIN registers and trims
the PLL's oscillator gain.

Schedule and deadline
~~~~~~~~~~~~~~~~~~~~~

The engine has one 56 x 18 signed multiplier with two pipeline stages at
``FIT_ORDER`` 2 and 3. The ten-way sum select sits beside the shadow register,
so one 56-bit sum at a time travels to the multiplier. A segment's update takes
one product for each nonzero entry of ``W``, one normalizing shift for each
moment, and ``F (F + 1)`` products for the increments: 10 + 6 = 16 products at
``FIT_ORDER`` 2 and 20 + 12 = 32 at 3.
An elaboration check in the update engine holds schedule plus pipeline within 64
cycles and within the shortest segment. ``FIT_ORDER`` 4 is rejected at
elaboration: it needs a second multiplier, two 256x64 correction macros and a
new floorplan.

Let ``X`` be the edge that samples the last timestamps of segment ``k``
(``X = E(kN + N - 1) + 3``). The engine works on the shadow sums with the
profile, segment, shift, step, slope sign and CONTROL.LEARN latched at the
shadow transfer, so a chirp that starts or a write that lands meanwhile cannot
change them. Timing at the ports:

.. list-table::
   :header-rows: 1

   * - Step
     - Edge
   * - last timestamps sampled
     - X
   * - phase error (two stages)
     - X + 2
   * - lane-moment trees (two stages), accumulate
     - X + 5
   * - shadow transfer
     - X + 6
   * - moment buffer writes, one sum per edge (six at ``FIT_ORDER`` 2)
     - X + 13 to X + 18
   * - the same at ``FIT_ORDER`` 3 (ten sums)
     - X + 19 to X + 28
   * - moment products, shifts, increment products, pipeline
     - X + 6 to X + 47
   * - round, saturate, add, saturate
     - X + 49
   * - table write (both banks, one cycle)
     - X + 50
   * - ``seq_update_busy`` high (output register)
     - X + 7 to X + 50
   * - ``seq_update_busy`` low
     - from X + 51

The deadline at the ports, from the last timestamp to the fall of
``seq_update_busy``, is therefore 51 cycles against the limit of 64. The table
write is fixed at ``X + 50`` at both orders. At ``FIT_ORDER`` 3 the 32 products
take slots 0 to 31 (slot ``s`` is the cycle after edge ``X + 6 + s``), and the
last increment, that of ``a2``, is rounded and added in slots 35 and 36, ahead
of slot 41 where the write enters the table's wrapper. So the deadline is 51
cycles in tomato_clm_c3 too, and only the moment buffer writes move. A ramp read
at the edge where the table write is due delays the write by one cycle, and
``seq_update_busy`` with it. Each further read that meets the delayed write
delays it by one more cycle, which only a start pulse held high for several
cycles can cause. Under the interface's rule of at most 8 starts in any 19
consecutive edges the ramp reads the table for at most 13 edges in a row (a
pulse of 8 edges reads it for 13, and 14 reads in a row take 9 starts within 19
edges), so the write lands at ``X + 63`` at the latest (a pulse held from
``X + 46``), and ``seq_update_busy`` falls by ``X + 64``, within the deadline.
More starts delay the write further, and the update is late. The update
of a segment still ends before the next segment's shadow transfer, because a
start drops the running segment and the next transfer comes at least 64 cycles
after the last start, while the reads end 9 edges after it. The last segment's
table write lands 53 cycles after the edge that begins the chirp's last cycle,
well inside the 138-cycle ramp reset.

The update reads its entry into the entry registers and adds each increment
there, the first at edge ``X + 26`` (``X + 36`` at ``FIT_ORDER`` 3), so the
entry must be captured before that edge. The read is posted as the update
starts and reaches the table at the first edge from ``X + 9`` without a ramp
read, and its word is captured three edges later.
From release 1.3 a register records that capture. If the first increment comes
before it, the update clears its learn flag: it adds no increment, writes
neither the table nor GAIN, and ends at ``X + 51`` as with CONTROL.LEARN at 0.
The ramp must read at every edge from ``X + 9`` to ``X + 22`` for that (``X +
32`` at ``FIT_ORDER`` 3), which takes starts held for 9 edges or more from ``X +
5`` (19 or more at ``FIT_ORDER`` 3), or 9 starts within 19 edges in any pattern.
A configuration access of the table that the engine posted before the update
started holds the request register until an edge without a ramp read, and the
update's read then takes the next such edge, which can move the drop by an edge.
The interface leaves the outcome free in that case, since the posting edge is
not seen at the ports. The entry registers take an increment only once the
entry is in them. A configuration write that the engine queued before the update
waits in those registers for the table, and a dropped update would otherwise add
its increments to that write's data. A read that is still waiting when a
dropped update ends goes to the table afterwards, and its word is not captured,
because the capture also needs the update to be busy, so a configuration write
that follows cannot be overwritten by it. Releases 1.0 to 1.2 lack this
register. There the late word overwrote the
increments already added, or the write overtook the read and stored the
previous entry's coefficients with this update's increments (design review
DR-26), which is why they limit a held start to 8 edges.

With CONTROL.LEARN at 0 the engine runs the same schedule and writes the moment
buffer, but neither the table nor the gain estimate. Since there is no table
write, a ramp read at edge ``X + 50`` delays nothing, and ``seq_update_busy``
falls at ``X + 51``.

Limit monitor
-------------

Per segment the monitor keeps, over the valid lane samples of the segment's
cycles: the minimum and maximum ``e``, the peak magnitude ``|e|`` (16 bits
unsigned, so ``|-32768| = 32768``), and the count of valid samples. A segment is
an exceedance when its peak exceeds the profile's limit (``peak > limit``), or
when its count is below MIN_VALID. A stopped converter therefore raises the
alarm rather than reading as a perfect ramp.

At the segment's end the monitor read-modify-writes the history entry
``{p, k}``, reading it at edge ``X + 9`` and writing it at ``X + 12`` (the
macro's edges, ``X`` as in section Schedule and deadline): the chirp count and, for an exceedance, the exceedance count go up
by one and stop at 65,535. If the segment had valid samples, the stored minimum
becomes the lower of itself and the segment's minimum, and the stored maximum the
higher of itself and the segment's maximum: the extremes widen over the chirps and
are never replaced, until the entry is written again. An exceedance sets ``alarm_limit``, which
stays set until STATUS.ALARM_LIMIT is cleared.

Capture
~~~~~~~

With CONTROL.CAPTURE set, the monitor writes one word every ``2^d`` chirp cycles
(``c mod 2^d = 0``, ``d`` = CONTROL.DECIMATION, 0 to 7) into the capture
buffers. The word holds the selected lane's error, the number of valid lanes,
the cycle's low bits and the segment (layout in the interface specification).
Words fill buffer 0 from address 0 to 255, then buffer 1, then buffer 0 again.
A buffer that has been filled is full and held: it is not written again until
configuration clears its full flag. A sample whose turn falls on a held buffer
is dropped and counted in CAPTURE_DROPS. So a read-back is never overwritten
part-way.

Clearing CAPTURE stops the words without moving the write position, and setting
it again continues from there. A write of CAPTURE, DECIMATION or CAPTURE_LANE
applies from the first sample taken after its commit, and each word is taken
under one setting. For an edge sampled at ``S``, the monitor registers the word
at ``S + 3`` and it reaches its buffer at ``S + 5``. A full flag is set at
``S + 4``, and a dropped word counts in CAPTURE_DROPS at ``S + 5``.

Alarms
~~~~~~

``alarm_update`` is set when a chirp starts while an update is still in
progress, so that the new chirp may run on coefficients that are not yet in
place, or when an update's table write lands more than 64 cycles after its last
timestamp. It stays set until STATUS.ALARM_UPDATE is cleared. ``alarm_limit``
stays set until STATUS.ALARM_LIMIT is cleared.

Both alarm outputs are registered at the east edge. Their timing at the port:

.. list-table::
   :header-rows: 1

   * - Event
     - ``alarm_*`` high from edge
   * - exceedance in the segment whose last timestamps are sampled at ``X``
     - ``alarm_limit`` at ``X + 9``
   * - chirp start sampled at ``n`` with ``X + 6 <= n + 2 <= W - 1`` for an
       update whose table write is at edge ``W`` (``W = X + 50`` for an update
       that writes no table)
     - ``alarm_update`` at ``n + 5``
   * - table write at edge ``W > X + 64``
     - ``alarm_update`` at ``W + 2``

Configuration
-------------

The fabric-side packet engine parses packets from ``cfg_in`` and answers each on
``cfg_out``. Items travel to the ramp side through a request/acknowledge bridge
one whole item at a time (up to 96 bits each way), so a multi-word item is
committed, or captured for a read, in a single ramp cycle. A chirp start or a
ramp read therefore sees a profile or a table entry either whole old or whole
new. The packet format, the register map and the outcome of every collision are
in the interface specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk_ramp``
     - 137.5 MHz
     - 7.272 ns
     - 0.22 ns
     - 0.05 ns
   * - ``clk_fabric``
     - 50 MHz
     - 20 ns
     - 0.6 ns
     - 0.05 ns
   * - both, scan shift
     - 25 MHz
     - 40 ns
     - 1.2 ns
     - 0.05 ns

The clocks are asynchronous. The only crossings are the bridge's request,
acknowledge and item record, each through a two-flop synchronizer
(``clm_sync``), the payloads that they qualify, and the resets. Timing constrains every crossing with a
bounded maximum delay of one period of the faster clock and no hold check.

Each domain has its own reset synchronizer of four stages. The reset input
clears the first two, the catch stages (``clm_reset_catch``), asynchronously, so
no pulse is too short to be seen, and the last two stages (``clm_reset_sync``),
which have no reset of their own, pass it to the domain's registers on clock
edges. A synchronizer fed by several inputs, such as each bridge half's, has a
pair of catch stages for each input, cleared by that input directly and never
through logic, and applies their AND. Every register of the block
therefore enters and leaves reset just after an edge of its own clock, never in
the middle of a cycle. An asynchronous assertion that reached the registers
directly would change their outputs at any time, and a register downstream that
is not reset (an SRAM wrapper's address and enables, or a ramp register that the
bridge writes during a fabric reset) could take some bits old and some new at
its next edge. With the reset input falling between edges ``k - 1`` and ``k``:

* edges up to ``k + 1`` work normally, and the registers take their reset
  values just after ``k + 1`` (after ``k + 2`` when the fall meets the setup
  window of edge ``k``, which only a simulation with delays can show),
* an SRAM access whose inputs the wrapper registered at ``k + 1`` or earlier is
  carried out by the macro at the next edge, and none after it,
* with the input rising between edges ``k - 1`` and ``k``, the registers leave
  reset just after ``k + 3``, and the domain accepts inputs sampled from edge
  ``k + 4`` (the fifth edge after the rise).

At power-up every register, the synchronizer's apply stages included, holds an
arbitrary value, so the outputs of a domain are undefined until its first reset
has reached the registers, just after edge ``k + 1`` of that first fall. The
reset inputs must therefore be low for at least two edges of each clock at
power-up.

The bridge's two halves are reset while either reset input is low: each half has
a synchronizer of its own, on its own clock, fed by both inputs. The ramp half
also stays in reset until the fabric half is out of it. After a pulse shorter
than a few cycles the ramp half would otherwise leave reset before the fabric
half has entered it, and could then take a request that the fabric half raised
before the reset and commit an item that the engine answers as not done. SRAM contents
survive every reset. No register that drives an SRAM pin has a reset, and the
wrappers clear their enables synchronously, so an access is either carried out
whole or not at all.

A ramp reset can clear an item's acknowledge after the item has committed, so
the engine does not judge the item in flight by the acknowledge alone. The
bridge's ramp half records the parity of every item that it completes, one
committed at edge ``k + 1`` included, in a register that only ``rst_fabric_n``
clears. The engine gives each item that it raises the complement of the record
as its synchronizer shows it then. When the engine sees the bridge go down, the
item in flight was done exactly when the synchronized record equals the item's
parity. An item that the reset took away before it committed leaves the record
as it was, so the next item again starts with the complement. The record is
settled when an item is raised, because it changes at the same ramp edge as the
acknowledge of the item before, which reaches the engine through two more
registers. After a fall of ``rst_ramp_n`` the record is final at ramp edge
``k + 2``, at most 21.8 ns after the fall, and the value that the engine reads
when it sees the bridge down entered its synchronizer at least 40 ns after the
fall.

In scan mode (``scan_mode = 1``) the reset synchronizers are bypassed by the
reset inputs, so the tester controls every reset, and the clock gates are held
open by ``scan_en``.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk_ramp`` enters on the west edge at y = 421 um, between timestamp lanes 3
and 4, and reaches 6,502 sinks over the whole die: 2,763 registers directly, 60
clock gates with 3,733 registers behind them, and the six SRAM clock pins. The
registers sit where the data flow puts them (edge lanes in the west, the moment
network and ramp generator in the middle band, update engine, limit monitor and
configuration in the east), so the distribution follows the floorplan rather
than a regular grid. It is built by ``flow/cts.tcl``, which finds every sink
and region by query, with six levels of buffers above the registers:

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Count
     - Placed at
     - Drives
   * - Root
     - ``sg13g2_buf_16``
     - 1
     - the ``clk_ramp`` pin
     - the trunk buffers
   * - Trunk
     - ``sg13g2_buf_16``
     - 3
     - centroid of its loads
     - up to 6 column drivers and large gates
   * - Column driver
     - ``sg13g2_buf_16``
     - 10
     - centroid of its loads
     - up to 8 taps, clock gates and SRAM clock buffers
   * - Tap, gate root
     - ``sg13g2_buf_16``
     - 12, 60
     - centroid of its registers, beside its gate
     - branches, or leaves where eight leaves suffice
   * - Branch
     - ``sg13g2_buf_8`` below a tap, ``sg13g2_buf_16`` below a gate
     - 47, 62
     - centroid of its leaves
     - up to 8 leaves
   * - Leaf
     - ``sg13g2_buf_4`` below a tap, ``sg13g2_buf_8`` below a gate
     - 351, 478
     - centroid of its registers
     - up to 8 registers
   * - SRAM clock buffer
     - ``sg13g2_buf_2`` to ``sg13g2_buf_16``
     - 6
     - 45 um off its SRAM's clock pin, 5 um beyond the halo
     - the SRAM's ``A_CLK``

The counts are those of run r14, whose distribution ``make clock-picture`` draws
in doc/images/clock_tree.png (root red, trunk orange, column drivers blue, taps
green, gates purple, SRAM clock buffers brown, branches cyan, leaves grey, pads
pink). The Liberty fanout limit of 8 holds on every
clock net, so groups are formed by halving a set of loads across its longer
side until no group has more than eight, which keeps the groups compact and
nearly equal in count.

- Regions. The box of the registers and gates is cut into four columns and
  three rows. The registers of a region hang on a tap at their centroid, with
  at most 448 registers (eight branches of seven leaves) on one tap, so a large
  region gets two. Every column has its own column drivers.
- Clock gates. A gate's clock pin hangs directly on its column driver, one
  level above the taps, because the gate and the buffer after it add two stages
  to its registers' path. The six gates with more than 96 registers (moment
  shadow and sums, ramp stage, update product, bridge item and ramp cycle) have
  the widest spread of registers and hang on a trunk buffer, one level higher
  still. The buffer after each gate (the gate root) stands beside the gate, and
  its branches and leaves follow the gate's own registers.
- Buffer sizes. Registers below a tap see every clock edge and arrive early, so
  their branches and leaves are small and later padded. Registers behind a gate
  see few edges and set the insertion delay, so theirs are large.
- SRAMs. Each SRAM clock pin has a buffer of its own, fed by the column driver
  of its region. On placement wires its clock is set to arrive 0.08 ns at the
  slow corner ahead of the mean of its own address and read-data registers,
  and at least 0.05 ns ahead, so that the SRAMs stay close to the registers'
  spread. Extraction moves the leads by up to 0.044 ns (run r14: 0.021 to
  0.093 ns at the slow corner, 0.008 to 0.045 ns at the fast corner). The lead
  is a midpoint figure: the SRAM and its registers share only the root, so the
  5% derates on the rest of their clock paths outweigh it at the timed checks,
  where the macro's clock is timed up to 0.08 ns behind its read register's.
- Routing. Every clock net that reaches no register or macro pin is routed on
  Metal4 and Metal5, and the root, trunk and column nets carry a rule of twice
  the width and spacing. The leaf nets route on the signal layers.
- ``clk_fabric`` (375 sinks, seven gates) keeps the tree builder's tree from its
  port.

The expected insertion delay follows from the stages. Delays at the slow corner,
with the 5% late derate, as extracted on the first routed layout of this
structure (the midpoint of early and late arrival, which ``make clocks``
reports and which the 1.5 ns target is measured on, is about 5% lower):

.. list-table::
   :header-rows: 1

   * - Stage
     - Delay
   * - Port and root, with the root's net
     - 0.21 ns
   * - Trunk buffer, with the long trunk nets
     - 0.32 ns
   * - Column driver
     - 0.17 to 0.22 ns
   * - Tap or gate root
     - 0.14 to 0.18 ns
   * - Clock gate
     - 0.21 to 0.22 ns
   * - Branch
     - 0.15 to 0.20 ns
   * - Leaf
     - 0.14 to 0.18 ns

A register behind a gate on a column driver sees root, trunk, column driver,
gate, gate root, branch and leaf: 0.21 + 0.32 + 0.19 + 0.22 + 0.18 + 0.17 +
0.17 = 1.46 ns. A register on a tap sees root, trunk, column driver, tap,
branch and leaf, about 1.25 ns with its smaller buffers, and a register behind
a gate on a trunk buffer about 1.28 ns. The paths are balanced to the latest of
them. Each tap, gate and SRAM clock buffer (an end) is delayed by
``sg13g2_buf_1`` pads ahead of its input. The balance counts 0.12 ns a pad;
extracted, a pad in a chain takes about 0.09 ns and the first pad ahead of a
tap up to 0.19 ns. The flow times the ends on placement wires with propagated
clocks, pads each end by whole pads short of the latest end, then twice more
to the nearest pad, and reports each round. The rounding to the nearest pad
can take an end up to half a pad past the latest, so the balanced ends sit
about 0.05 ns above it. The size of each SRAM clock buffer then sets its lead
on placement wires to within about 0.02 ns. Every register should then see
about 1.5 ns at the late derate, or about 1.43 ns at the midpoint, against a
target of at most 1.5 ns at the midpoint, and the ends should agree to within
one pad. The tree builder's own tree over the same sinks
(release 1.0) reached 1.79 ns through 9 to 12 levels of small buffers, because
it reached the gates only deep in its tree and padded the rest to match.

``make clocks`` reports the registers' first, mean and last arrival for each
clock and corner, and each SRAM's clock against the mean of its own address
and read-data registers. It fails if the registers of one clock spread over
more than 0.30 ns or an SRAM's clock arrives after its registers' mean.

Power
-----

Three quarters of the block's power is in its registers and their clock. The
sign-off power run on release 1.0's layout, run r12 (testbench run
``workload``, seed 20, mode func, typical corner, averaged over the whole run of
568 us) gave 37.16 mW before any SRAM access power was added:

.. list-table::
   :header-rows: 1

   * - Part
     - Power
   * - Sequential cells
     - 18.89 mW
   * - Clock network
     - 9.32 mW
   * - Combinational cells
     - 8.92 mW
   * - SRAM macros, from their Liberty views
     - 0.017 mW

Leakage is 0.012 mW of the total. The SRAM Liberty views hold the ``A_CLK``
energy only under conditions of the enables, and the power run credits each
macro with 2 to 5 uW. We add the access energy of each macro from its datasheet
in the kit (section Power Characteristics), at the slow corner
(wc_1d08V_125C). The datasheet gives "Total Typical Power" in uW/MHz and
defines the unit as 1e-12 J per toggle event. We read one toggle event as one
clock cycle in which the macro is enabled, so the figure is the energy of one
access in pJ, and take it for reads and writes alike. It equals the Liberty's
``A_CLK`` energy of a write with the read enable also high (44.34 pJ for the
256x48), which the wrappers never issue: their reads take 32.05 pJ and their
writes 40.65 pJ at the slow corner, so the figure is an upper bound. With the
read and write energies the six macros would take 0.473 mW in the window
below. A cycle with ``A_MEN`` low is taken to cost nothing,
because the macro is then deactivated. The mean power of a macro is

.. code-block:: text

   P = E x (reads + writes per cycle) x 137.5 MHz

The counts come from a trace of the same testbench run (``+test=workload
+seed=20``) on the RTL, made and counted by ``make sram-accesses``. A rising
``A_CLK`` edge with ``A_MEN`` high is a write when ``A_WEN`` is high and a read
otherwise. The window runs from the first ``clk_ramp`` edge that samples
``seq_chirp_start`` high to the fall of ``seq_update_busy`` after the last
update (edges 15,677 to 50,272, 34,596 cycles). It holds the run's ten chirps
and 160 updates, with configuration traffic during the chirps. Over the whole
run (78,103 cycles) the trace gives the same totals as the sign-off's activity
of the routed netlist.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Reads
     - Writes
     - Accesses per cycle
     - Energy per access (slow)
     - Power
   * - ``u_update.u_corr_bank0``
     - 256x48
     - 351
     - 187
     - 0.0156
     - 44.34 pJ
     - 0.0948 mW
   * - ``u_update.u_corr_bank1``
     - 256x48
     - 351
     - 187
     - 0.0156
     - 44.34 pJ
     - 0.0948 mW
   * - ``u_update.u_moment_buf``
     - 256x64
     - 24
     - 288
     - 0.0090
     - 58.31 pJ
     - 0.0723 mW
   * - ``u_limit.u_history``
     - 256x64
     - 222
     - 209
     - 0.0125
     - 58.31 pJ
     - 0.0999 mW
   * - ``u_limit.u_capture0``
     - 256x32
     - 23
     - 768
     - 0.0229
     - 30.36 pJ
     - 0.0954 mW
   * - ``u_limit.u_capture1``
     - 256x32
     - 42
     - 768
     - 0.0234
     - 30.36 pJ
     - 0.0977 mW

The sign-off configuration gives every instance of a macro the power of its
busier instance: 0.0948 mW for the 256x48, 0.0999 mW for the 256x64 and
0.0977 mW for the 256x32, 0.585 mW for the six. The datasheet's leakage (0.65 to
1.31 uW per macro at the slow corner) is not added, because the Liberty views
already carry it and the power run counts it.

The SRAM share is an estimate from the datasheets, not from a model. If the
power run ever applied the Liberty's conditional ``A_CLK`` energy, these entries
would count it twice. Note that
the power run is at the typical corner, where the datasheets give about 24% more
energy per access (55.14 pJ for the 256x48). At those figures the six macros
would take 0.73 mW at the window's rate, and 0.50 mW at the lower mean rate of
the whole run over which the power run averages.

With the figures entered, the same power and IR run on release 1.0's layout gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Liberty only
     - With access power
   * - Total power
     - 37.16 mW
     - 37.74 mW
   * - SRAM macros
     - 0.017 mW
     - 0.602 mW
   * - Static drop, ``VDD``
     - 0.133% (1.60 mV)
     - 0.133% (1.60 mV)
   * - Static drop, ``VSS``
     - 0.067% (0.80 mV)
     - 0.067% (0.80 mV)

The worst drop stays at the same node, on the west edge south of the keep-out,
against the block's share of 1.5% (section Power grid). At the macros' own supply pins the worst drop rises
from 0.012 mV to 0.021 mV (``VDD`` of the east correction bank).

Size
----

The plan estimated 31,000 cells before scan at ``FIT_ORDER`` 3. Trial synthesis
of the full RTL at the slow corner, with every register kept, gave:

.. list-table::
   :header-rows: 1

   * - FIT_ORDER
     - Cells (macros included)
     - Cell area
   * - 3
     - 46,292
     - 1,154,766 um2
   * - 2
     - 41,131
     - 1,078,949 um2

Both are well above the estimate. SG13G2 has no full-adder cell, so the adder
trees, the 56-bit accumulators, the eight 28 x 10 lane products and the 56 x 18
multiplier come out larger than planned, and the configuration unit with its
profile registers adds more. ``FIT_ORDER`` 2 is nearest the estimate, so the
block is built at order 2. Nothing was added or removed to reach a size. The run
records give the figures of each run.

Floorplan
---------

Outline
~~~~~~~

Utilization is (standard-cell area + macro area) / (core area - keep-out area),
with scan-flop areas, measured on the placed scan netlist before the clock tree
and timing repair. The target is 46%. The six macros take 0.427 mm2
(2 x 596.48 x 118.78 + 2 x 784.48 x 118.78 + 2 x 416.64 x 118.78 um2). The
keep-out is 30% of the width by 35% of the height, 10.5% of the outline, so

.. code-block:: text

   core area = (cell area + 0.427 mm2) / 0.46 / 0.895,   width = 1.4 x height

The north strip east of the keep-out (70% of the width) must hold both
correction banks, 2 x 596.48 um with 40 um between them, and the west bank's
40 um halo from the keep-out: 1,273 um, so the width is at least
1,273 / 0.7 = 1,819 um. We take a floor of 1,820 um whatever the area gives.
The flow prints its derivation from the synthesized area, and the run records
give the figures.

Macros
~~~~~~

.. code-block:: text

    +-------------+------------------------------------------+
    |  KEEP-OUT   | [ corr bank 0 ]   [ corr bank 1 ]        |
    | 30% x 35%   |        update engine                     |
    |             |                            [ capture 1 ] |
    +-------------+                                          | east pins
    | ramp gen    |  moment trees      limit monitor,        |
    | edge lanes  |  accumulators,     configuration         |
    |             |  shadow                   [ capture 0 ]  |
    +---[ moment buffer 256x64 ]------[ limit history 256x64 ]+

- The correction banks sit on the north edge east of the keep-out, pins south.
  The moment buffer and the limit history sit on the south edge, pins north. The
  captures are stacked against the east edge, and the east pins lie between
  them.
- Every macro is flush with a core edge, with a 40 um halo and at least 40 um to
  the next macro. Macros stay unrotated or mirrored. Only Metal5 crosses a
  macro.
- An SRAM's read-data pin may load at most 64 fF. Each macro's read path, from
  ``A_DOUT`` to its read register, is therefore held in the six rows beyond the
  halo over its pins during global placement. The limit history and the east
  correction bank face a capture across their pin edge, so each capture stands
  those six rows (22.68 um) further off and the read registers of both fit
  between the halos.
- The west edge below the keep-out (65% of the height) carries the 200
  timestamp bits (lanes 0 to 7 from south to north), ``pll_fcw`` nearest the
  PLL and ``clk_ramp``, on Metal3. The lane input registers and the ``pll_fcw``
  register sit within 50 um of their pins. ``seq_*`` inputs are registered
  within 50 um of their east pins and pipelined west.
- The edge lanes, ramp generator, moment trees and accumulators form a compact
  band south of the keep-out, in the channel between the north and south macro
  rows, so the 128 error bits travel a few hundred microns. The region is held
  to a placement density that keeps global-route use under 85% on every layer.
- The keep-out carries a hard placement blockage and routing blockages on
  Metal1 to TopMetal1.

Pins
~~~~

The west edge below the keep-out is 65% of about 1,330 um, about 860 um, for
230 signal pins on Metal3: a 3.7 um mean pitch against the 0.42 um track pitch.
The east edge between the captures carries 98 pins.

Power grid
~~~~~~~~~~

The core grid is Metal1 follow-pin rails and TopMetal1 vertical straps, which
are the block's ``VDD`` and ``VSS`` pins, joined by via stacks at every
crossing. Metal5 straps are drawn only over the SRAMs, to reach their Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and connect up to TopMetal1. Nothing
is drawn in the keep-out. The static IR-drop budget of 3% per rail is shared
with the transceiver, whose drop adds to the block's: the block's share is 1.5%
per rail, fed at the crossings of the transceiver's TopMetal2 straps (pitch in
the integration notes).

Scan
~~~~

Full scan with ``sg13g2_sdfrbp`` flops, swapped after the floorplan and stitched
by location after the first global placement: eight chains, seven in the ramp
domain and one in the fabric domain, so no chain crosses a clock. No chain ends
on a synchronizer's first stage. ``scan_mode`` bypasses the reset synchronizers
and forces no clock. From release 1.3 the held-start register is linked into one
ramp chain by the ECO (section Spare cells), which then holds one flop more than
the others. From release 1.4 the ramp-reset fix links its four fabric registers
into the fabric chain and its ramp register into one more ramp chain (chain 2 of
tomato_clm, chain 3 of tomato_clm_c3).

Sign-off timing
---------------

The block is flat. Its sign-off timing is its flat timing: the whole netlist
with extracted parasitics, macros by their Liberty, at the slow corner
(1.08 V, 125 C, maximum RC) for setup and at both corners for hold, with 5% OCV.

Spare cells
-----------

From release 1.3 both designs carry spare cells, so that a later logic change can be
made in the metal and via layers alone. They are placed into the released layout
by an ECO (``make ECO=spares``) that moves no cell of the release and leaves its
clock trees as they were. The held-start fix of release 1.3 is the first change
built from them (``make ECO=held_start``, section Schedule and deadline), and
the fix of the configuration answers across a ramp reset in release 1.4 the
second (``make ECO=ramp_reset``, interface specification, section Resets).

Group
~~~~~

A group holds the cells that the netlist uses most, two sizes of buffer for
timing, and a flip-flop of the design's kind:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - ``sg13g2_inv_1``
     - 2
     - 5.44
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2 each
     - 7.26
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1 each
     - 9.07
   * - ``sg13g2_a22oi_1``
     - 1
     - 10.89
   * - ``sg13g2_xnor2_1``
     - 1
     - 14.52
   * - ``sg13g2_mux2_1``
     - 1
     - 18.14
   * - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - 1 each
     - 9.07, 23.59
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 63.50
   * - ``sg13g2_tielo``
     - 4
     - 7.26

Fourteen spares and four tie cells take 227 um2. Every spare input is tied low,
eight to a tie cell, which is the kit's fanout limit. Outputs stay open. Because
unused inputs of a spare stay tied, the complex gates also serve as simpler ones:
an ``a21oi`` or ``o21ai`` with one input left low is a NAND2, and a ``nor2`` or
``xnor2`` with one input low is an inverter.

The flip-flop's clock and reset are tied low as well. It is held in reset, sees
no clock edge and costs leakage only, the clock trees gain no sink, and it is in
no scan chain. A change that uses it connects its clock to the nearest leaf net
of the right clock with a sink to spare under the fanout limit, its reset to the
reset tree of the registers it joins, and links it into the scan chain of a
register on the same leaf, right after that register, so that it is tested as
every other register is.

Spread
~~~~~~

Every point of the core outside the keep-out and the macros' halos should lie
within 150 um of each cell of some whole group. The groups start on a staggered
grid of 216 by 187 um, whose farthest point is 125 um from a grid point, which
leaves 25 um for a group's own extent (a median half-diagonal of 21 um was
seen). A grid point inside a halo or the keep-out moves to the nearest point
outside within half a row of the grid. Groups are then added at the farthest
point of a 10 um raster until every point is covered, or until the group placed
for a point cannot reach it. The stage fails if any point lies more than 200 um
from a whole group.

Each group takes the place of plain fill: the flip-flop goes to the free run of
fill nearest the group's point and the other cells to the runs nearest the
flip-flop, with the fill under them removed and new fill placed in what is left.
The tie nets are then routed with the rest of the routing in place.

.. list-table::
   :header-rows: 1

   * - Design
     - Groups
     - Spares
     - Share of cells
     - Tie cells
     - Area (um2)
     - Farthest point
   * - tomato_clm
     - 63 on the grid, 14 added
     - 1,078
     - 2.0%
     - 308
     - 17,464
     - 149.8 um, 20 points out of reach (up to 188.7 um)
   * - tomato_clm_c3
     - 64 on the grid, 16 added
     - 1,120
     - 1.9%
     - 320
     - 18,144
     - 149.6 um

In tomato_clm the read band between capture buffer 1 and correction bank 1 is
filled by the read registers, and no free run near its middle is long enough for
a flip-flop. Twenty raster points there, a patch of about 70 by 30 um, are 150 to
189 um from the nearest whole group.

Metal-only change
~~~~~~~~~~~~~~~~~

A change is written as a script on the routed database. It finds the registers
that it touches by name, which synthesis keeps, and takes its gates from the
nearest group that can serve all of them, a complex gate standing in for a
simpler one where the group has no more of that kind. That spends one group and
leaves the others whole. The spares' inputs move from their tie cells to the
change's nets, and the nets whose pins changed lose their wires and are routed
again. No cell is added, moved or resized, so the base layers stay as they are,
and the sign-off configuration holds that with a ``[frozen]`` table whose start
is the spares layout. The RTL of the change is a patch in eco/, and its
synthesis is the reference that the routed netlist must equal.

The held-start fix of release 1.3 takes eleven cells of one group (twelve in
tomato_clm, see below): the
flip-flop for ``entry_ready_q``, two NOR2 for its next state, an inverter, an
``o21ai``, a second inverter and the mux for the learn flag, and two NAND2 with
two inverters that gate the capture and the increments. Group 26 of tomato_clm serves
it, 54 to 91 um from the update's registers, and group 37 of tomato_clm_c3, 87 to
115 um away. The inverters beyond the group's two are its ``xnor2`` and
``a21oi``. In tomato_clm ``shadow_event`` already drove eight pins, so the
group's ``buf_2`` drives the fix's two and the nearest existing one, which keeps
both nets within the fanout limit of 8. Each fix links its register into a ramp chain (chain 3 of tomato_clm,
chain 4 of tomato_clm_c3), which grows by one flop. With that group spent, the
points around the update engine are farther from a whole group: 198 raster
points of tomato_clm are beyond 150 um, up to 206 um, and 273 of tomato_clm_c3,
up to 229 um.

The ramp-reset fix of release 1.4 is larger, with five registers: the engine's
item parity, the two stages of the record's synchronizer and the fall flag in
the fabric domain, and the record in the ramp half. A group has one flip-flop,
so the fix takes its registers first, each from the free group nearest to its
unit, and then keeps its gates to those groups. Only the update engine's item
acknowledge, 300 um west of the bridge, opens the group nearest to it for its
clear. The two registers whose reset becomes synchronous take a constant high on
their reset pins from a spare inverter whose input stays on its group's tie
cell. In tomato_clm the fix takes 53 cells of six groups (27, 28, 29, 38, 39
and 67) and a spare buffer for each of ``state_q[0]`` and ``state_q[2]``, which
it loads past the fanout limit; in tomato_clm_c3 54 cells of six groups (28,
30, 39, 40, 49 and 66), with three buffers. In each, 16 of the gates are other
kinds standing in for a NOR2, a NAND2 or an inverter. Around the configuration unit
the nearest whole group is then farther away: 1,830 raster points of tomato_clm
lie beyond 150 um, up to 307 um, and 1,570 of tomato_clm_c3, up to 281 um.

The item-record mend of release 1.5 gives a raised item the complement of the
synchronized record instead of toggling the parity, which is the parity toggled
only while the record equals it. It adds a NOR2, which gives the raise only
while the record matches, and an inverter in front of the parity's XNOR2, two
cells of a group that the ramp-reset fix had already opened: group 28 of
tomato_clm (a NOR2, and an ``a21oi`` as the inverter) and group 49 of
tomato_clm_c3 (an ``a21oi`` as the NOR2 and the ``xnor2`` as the inverter). A
later change counts a group that an earlier one took cells from as opened, so
the whole groups and the coverage stay as release 1.4 left them.

Derivative tomato_clm_c3
------------------------

tomato_clm_c3 is the same RTL built at ``FIT_ORDER`` 3, for a transceiver whose
ramp needs the quadratic term of the correction learned. It is hardened as its
own macro with the ports, pin edges, clocks, modes, keep-out, layers, budgets and
targets of tomato_clm. The define ``TOMATO_CLM_C3`` selects the order and names
the top module, so no RTL or testbench file is copied. Its design file is
designs/tomato_clm_c3.json, ``make DESIGN=tomato_clm_c3`` builds it in
build/tomato_clm_c3/, and signoff/tomato_clm_c3.toml configures its sign-off.
Without the define every file reads exactly as in tomato_clm.

What changes at order 3
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - tomato_clm
     - tomato_clm_c3
   * - Coefficients learned
     - ``a0``, ``a1``
     - ``a0``, ``a1``, ``a2``
   * - ID register
     - 0x434C4D02
     - 0x434C4D03
   * - Lane moments ``L_j``
     - ``j`` = 0 to 2
     - ``j`` = 0 to 3
   * - Accumulators and shadow sums
     - 6
     - 10
   * - Moment buffer entries a segment
     - 6
     - 10
   * - Moment buffer writes at the macro, MOMENT_FULL
     - ``X + 13`` to ``X + 18``, ``X + 16``
     - ``X + 19`` to ``X + 28``, ``X + 26``
   * - Products an update (moments, increments)
     - 10 + 6
     - 20 + 12
   * - Last increment added
     - slot 21
     - slot 36
   * - Table write, ``seq_update_busy`` low
     - ``X + 50``, ``X + 51``
     - the same

The arithmetic is that of sections Moment network and Fit with ``F`` = 3. The
table write stays at ``X + 50`` (section Schedule and deadline), so the update
deadline at the ports is 51 cycles at both orders, and a ramp reset still finds
the last segment's coefficients written 53 cycles after the chirp's last cycle.

Accumulators
~~~~~~~~~~~~

The ten accumulators ``A(m, j)`` each hold a 56-bit sum as a 28-bit low half, a
28-bit high half and the low half's carry. The high half takes the carry one
cycle later, so each cycle's 56-bit add is two 28-bit adds and the sum
``low + 2^28 (high + carry)`` stays exact modulo 2^56. In a segment's first
cycle the clear multiplexer loads ``L_j`` into ``A(0, j)`` and zero into the
others. The four ``A(0, j)`` add the tree outputs, and the six cascade sums add
the sum of the level below. All 570 accumulator registers sit behind one clock
gate, which is open in the cycles of a chirp, and the 588 shadow registers behind
another, open at the transfer.

The accumulators take the four tree outputs and feed the shadow register, whose
ten-way select feeds the engine's multiplier. The placer puts them there without
a region of their own. On the first placement of tomato_clm_c3 (run r16) the
median register positions are:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - x (um)
     - y (um)
   * - Tree outputs (``level_q``)
     - 90
     - 704
     - 593
   * - Accumulators
     - 570
     - 849
     - 404
   * - Shadow sums and transfer flag
     - 589
     - 872
     - 401
   * - Engine operand and select
     - 60
     - 1,159
     - 344

So the accumulators and the shadow stand together between the trees' last stage
and the engine's operand registers, about 240 um from the first and 310 um from
the second.

Size
~~~~

The first synthesis of tomato_clm_c3 (run r16) has 47,106 cells with the six
macros, 7,445 registers and 1,168,122 um2 of cell area, against 43,349 cells,
6,871 registers and 1,109,095 um2 for tomato_clm. ``make unit-cells`` counts
each gate with the unit of the registers that it feeds first:

.. list-table::
   :header-rows: 1

   * - Unit
     - tomato_clm
     - tomato_clm_c3
     - Difference
   * - Edge measurement
     - 13,829
     - 13,868
     - +39
   * - Ramp generator
     - 5,784
     - 5,746
     - -38
   * - Moment network
     - 5,833
     - 9,402
     - +3,569
   * - Update engine
     - 9,960
     - 10,153
     - +193
   * - Limit monitor
     - 3,375
     - 3,366
     - -9
   * - Configuration
     - 4,520
     - 4,524
     - +4
   * - Top level, reset and macros
     - 48
     - 47
     - -1
   * - Total
     - 43,349
     - 47,106
     - +3,757

The moment network takes the whole rise: a fourth lane-moment tree, four more
accumulators and four more shadow sums of 57 registers each, and the wider
ten-way select. The update engine keeps its one multiplier and accumulator and
grows by 193 cells for its longer schedule and third coefficient. The few tens of cells that move in the other units
come from the mapping, not from the RTL, which is the same there. The cells
stay under the specification's ceiling of 62,000.

Outline
~~~~~~~

The flow derives the outline from the synthesized area as for tomato_clm
(section Outline), and prints it (run r16):

.. code-block:: text

   standard cells         741324 um2
   scan allowance         108066 um2 (7445 flops to their scan twins)
   macros                 427038 um2
   usable core           2774842 um2 at 46%
   width by area         2100.96 um, least width 1800 um
   outline               2100.96 x 1500.66 um, core 2085.60 x 1485.54 um

The die is 2100.96 x 1500.66 um (3,152,827 um2, 1.40:1), 55.68 um wider and
41.58 um taller than tomato_clm's. The keep-out covers x from 0 to 630.72 um
and y from 975.24 um to the top. Placed, the utilization measured by the
floorplan check is 46.97% (cells 876,785 um2, macros 427,038 um2, core
3,098,242 um2, keep-out 322,306 um2). The macros, pins and grid follow the same
rules and scripts, so every position scales with the outline.

Learning at order 3
~~~~~~~~~~~~~~~~~~~

Learning ``a2`` removes a frequency error that bends within a segment, at the
price of noise: the derivative of a least-squares cubic carries 240/72 times the
mean-square noise of a quadratic's, so the quantization floor rises by about 1.8
in rms. We ran the closed loop of section Learning law with ``--order 3`` (row 3
of ``W`` and the three rows of ``F`` of section Fit, with the same shift,
rounding and saturation). The order-2 study's oscillator bends by less than
2 LSB over a chirp, so ``--bow Q`` gives it a tuning error with ``Q`` LSB of
``y^2`` in every segment and the same 150 LSB mean:

.. code-block:: text

   g(w) = 150 + Q * ((w - w_m)^2 - D^2 / 3) / 40960^2     word LSB

with ``w_m`` the chirp's middle word and ``D = 327,680`` half its span. At
``Q = 75`` the error runs from -1,450 to 3,350 LSB (1,439 LSB rms at chirp 0),
and order 2 is left with 6.1 LSB rms of bend. Every chirp starts at oscillator
phase 0, as in the order-2 study. Rms frequency error, "settled" as the mean over
the last quarter of the run and "chirps" as the first chirp within 10% of it:

.. list-table::
   :header-rows: 1

   * - Segment
     - Step
     - Order 3, settled
     - Order 3, chirps
     - Order 2, settled
     - Order 2, chirps
   * - 1,024 cycles
     - 0
     - 4.0 LSB
     - 3
     - 6.6 LSB
     - 2
   * - 1,024 cycles
     - 1
     - 3.4 LSB
     - 10
     - 6.5 LSB
     - 9
   * - 1,024 cycles
     - 2
     - 3.3 LSB
     - 23
     - 6.3 LSB
     - 21
   * - 1,024 cycles
     - 3
     - 3.5 LSB
     - 48
     - 6.4 LSB
     - 45
   * - 256 cycles
     - 0
     - 70 LSB, 56 to 78
     - none
     - 16 LSB
     - 3
   * - 256 cycles
     - 1
     - 62 LSB, least 33
     - none
     - 16 LSB
     - 7
   * - 256 cycles
     - 2
     - 60 LSB, least 35
     - none
     - 15 LSB
     - 18

No run diverged at shift 8 or 10 and steps 0 to 4 (step 4 at 1,024 cycles
reached 3.7 LSB by chirp 111). The step sets the number of chirps as at order 2,
about ``ln(1000) / -ln(1 - 2^-step)``. At 1,024-cycle segments learning ``a2``
removes the bend and halves the error. At 256-cycle segments order 3 is three to
four times worse than order 2 and finds no floor. The error sits in segments 0
and 13, where the edge period passes 127 and 126.5 timestamp steps (the coherent
truncation of section Learning law), which repeats exactly from chirp to chirp
when every chirp starts at the same phase. The cubic fit's slope weighs the
segment's ends most and turns that bias into a bent correction. With the start
phase advanced by 0.618 of an edge each chirp (``--phase-step``), order 3 at
256 cycles alternates between 12 and 35 LSB at step 1 (order 2: 8 to 15), and
only a strong bend (``Q = 300``) makes it better than order 2 there (8 to 19
LSB against 26 to 27). On the order-2 study's own oscillator order 3 is worse at
every setting (at 1,024 cycles and step 1, 3.7 LSB at chirp 11 against 1.9).

So tomato_clm_c3 should learn on 1,024-cycle profiles, and on 256-cycle profiles
only where the bend is known to be large. At 64 cycles neither order learns.

The quantization band of section Learning law (one segment's ``a0`` within 43
LSB of -60, the chirp's mean within 7 LSB) was derived for the quadratic fit.
The cubic fit's slope is noisier: in the testbench's ``sequencer`` run at order 3
single segments learned ``a0`` down to -137 and the chirp's mean was -66.3, each
within half an LSB of the exact cubic fit, so the band does not hold at order 3.

The phase error's 16 bits hold half a cycle of the divided oscillator either
way, and an error that wraps within a segment gives the fit a step of a whole
cycle. At ``Q = 150`` and 1,024-cycle segments chirp 0 reaches 0.63 cycle,
segment 5 learns ``a1 = -196,562`` where the law needs about +900, and order 3
stays at 10,195 LSB rms at chirp 11. A profile must therefore start from a table
that keeps the unlearned chirp within half a cycle of the ramp, at either order.

The model keeps the order-2 study's limits: one ramp at 8.06 to 8.10 edges a
cycle, of which only eight edges are used, one bend law and one start-phase
sequence. The runs take about six minutes on one core:

.. code-block:: text

   learning_loop.py SHIFT STEP CHIRPS --order 3 --bow 75      SHIFT 8 and 10, STEP 0 to 4
   learning_loop.py SHIFT STEP CHIRPS --order 2 --bow 75      the same, step 4 at shift 8 only
   learning_loop.py 8 1 16 --order 3 --bow 75 --segments
   learning_loop.py 10 1 12 --order 3 --bow 150
   learning_loop.py 8 STEP 32 --order 3 --bow 75 --phase-step 0.6180339887     STEP 1, 2
   learning_loop.py 8 2 32 --order 3 --bow 300 --phase-step 0.6180339887
   learning_loop.py SHIFT STEP 12 --order 3                   the order-2 study's settings

CHIRPS was 8, 16, 32, 64 and 112 (96 at shift 8) for steps 0 to 4, and each
order-3 line was also run with ``--order 2``. Without ``--order``, ``--bow`` and
``--phase-step`` the script prints exactly what it printed for the order-2 study.

Clock distribution at order 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk_ramp`` is built by the same scripts (section Clock distribution). At order
3 it reaches 2,841 registers directly, 61 clock gates and the six SRAMs. The
moment sums (570 registers) and the shadow sums (588) need nine and ten
branches, more than one root may drive, so each of these two gates drives a
second root buffer beside the first. Their registers then see the same stages as
every other gated register, and only the gate's own stage is slower, because it
drives two ``sg13g2_buf_16`` inputs (0.31 to 0.35 ns against 0.20 to 0.22 ns
for a gate with one root).

Run r16 built the tree as tomato_clm's and met release 1.1's targets only just
(mean 1.493 ns and register spread 0.251 ns at the slow corner, the history
SRAM's clock 0.000 ns ahead of its registers at the fast corner). Reading its
routed arrivals end by end against those on placement wires gave the causes:

- The moment gates set the balance target on placement wires (shadow gate
  1.527 ns, late derate), with profile gates 0, 4 and 5 (1.52 ns, on a column
  driver 280 um away), and every other end was padded up to them. Extracted,
  the moment gates' registers were among the earliest (midpoint means 1.444 and
  1.465 ns): they hang one level higher, on a trunk buffer, and that more than
  pays for their slow gate stage. They do not set the latest ends.
- Placement wires read the pads too fast. Ends with two or three pads (history,
  entry, gain and normalizer gates) came out 0.06 to 0.09 ns later than
  estimated, ends without a pad 0.01 to 0.04 ns. The first pad ahead of an end
  costs most, because its weak edge also slows the end's own stage. Extracted,
  the ends' means spread from 1.43 to 1.56 ns (midpoint), so most registers sat
  above the target, which set the mean and half the spread.
- Tap leaves are ``sg13g2_buf_4``, and halving scattered registers into groups
  of eight left some leaves with registers up to 630 um apart. The slowest
  (tap 1,0, 476 um, 0.12 pF) took 0.34 ns against 0.14 ns, and its registers
  were the latest of all (1.647 ns).
- The SRAM clocks were trimmed on placement wires to lead by 0.08 ns, and by
  at least 0.05 ns. Extraction took the history SRAM's lead to 0.027 ns (slow) and
  0.000 ns (fast).

Two changes at the clock-tree stage were tried first and dropped. Hanging the
gates that sit over 250 um from their column driver on the trunk instead
(profile gates 0, 4 and 5, the ramp run gate and entry gate 3) rebuilt the
trunk with four buffers, and the shadow gate's end rose to 1.570 ns. Giving
each two-root gate a trunk buffer of its own on top gained its registers only
0.014 ns, because the root's net across the die sets that stage, not the trunk
buffer's load, and profile gate 1 became the latest end at 1.541 ns. The fix
that was kept leaves the clock-tree stage as it was (the same tree as run
r16's, so that setup repair on global-route wires starts from the same netlist)
and corrects the tree on global-route wires once setup is repaired, before the
hold repair (``flow/route_global.tcl``, settings in
``designs/tomato_clm_c3.flow.tcl``; tomato_clm has no such file and keeps
release 1.1's tree):

- Tap leaves whose registers span more than 400 um (three of them, up to
  633 um) take ``sg13g2_buf_8``. In the power run's instance table such a leaf
  takes 0.029 mW against 0.012 mW for an ``sg13g2_buf_4`` leaf. At 200 um (33
  leaves) the register spread was 0.201 ns but the clock power 8.81 mW, above
  run r16's 8.65 mW, and at 350 um (8 leaves) 8.69 mW.
- Each end is balanced again on global-route wires to a mean late arrival of
  1.52 ns, or to the latest end without a pad if that is earlier: pads are
  added, or taken out from the driver's side, and the global route is run
  again in whole before each round. The pad next to the end stays, because
  without it the end came out about twice a pad earlier and the rounds swung.
  An end still half a pad above the target then has that pad enlarged to
  ``sg13g2_buf_2`` if that brings it nearer (``sg13g2_buf_4`` as well cost
  0.04 mW of clock power for 0.01 ns of mean). On run r16's layout the
  registers' mean late arrival read 1.601 ns on global-route wires and
  1.568 ns extracted, and the midpoint lies about 0.07 ns below the late
  figure, so 1.52 ns aims at a midpoint mean near 1.42 ns. The ends that
  cannot come down (those without a pad, and those with one pad that are
  late) hold the mean of the ends at about 1.545 ns, and the result is
  1.460 ns. A target of 1.50 ns took ends with several pads below them, and
  the spread grew to 0.284 ns.
- The SRAM clocks are set again on global-route wires. Pads leave each SRAM a
  lead of at least 0.10 ns, and its clock buffer then takes the size whose
  lead comes nearest 0.10 ns, each size routed before it is timed. Behind its
  ``sg13g2_buf_1`` pad a larger buffer is the slower, so ``sg13g2_buf_16`` gives
  the smallest lead, and four SRAMs keep leads of 0.11 to 0.19 ns on
  global-route wires. With a lead of 0.08 ns, or pads rounded to the nearest,
  the correction banks' read paths lost up to 0.02 ns of setup against run
  r16.
- The func constraints are read again before the hold repair, since the port
  budgets refer to a register clock pin chosen when they are read.

On the layout of run r19 the rounds took 44 pads out and enlarged 18 to
``sg13g2_buf_2``, leaving the ends at 1.451 to 1.614 ns on global-route wires
(mean 1.544 ns). The distribution has 1,243 cells (1 root, 3 trunk, 11 column
drivers, 12 taps, 63 gate roots, 118 branches, 902 leaves of which 3 enlarged,
6 SRAM clock buffers and 127 pads), 44 fewer than in run r16. ``make clocks``
holds the derivative's limits (spread 0.234 ns, mean 1.47 ns, SRAM lead
0.008 ns at each corner), set in ``designs/tomato_clm_c3.flow.tcl``.

.. list-table::
   :header-rows: 1

   * - ``clk_ramp``, routed and extracted
     - Run r16
     - Run r19
     - Target
   * - Mean insertion, slow, midpoint (``make clocks``)
     - 1.493 ns
     - 1.460 ns
     - at most 1.47 ns
   * - Mean at the late derate
     - 1.568 ns
     - 1.533 ns
     -
   * - Sign-off's clock arrival figure, slow (midpoint, its own extraction)
     - 1.518 ns
     - 1.490 ns
     - (release 1.1: 1.456 ns)
   * - Register spread, slow
     - 0.251 ns
     - 0.211 ns
     - at most 0.234 ns
   * - Spread with the SRAM clock pins, slow
     - 0.251 ns
     - 0.270 ns
     -
   * - Mean and spread, fast
     - 0.672, 0.110 ns
     - 0.658, 0.114 ns
     -
   * - Least SRAM lead, slow
     - 0.027 ns (history)
     - 0.074 ns (capture 0)
     - at least 0.008 ns
   * - Least SRAM lead, fast
     - 0.000 ns (history)
     - 0.031 ns (capture 0)
     - at least 0.008 ns
   * - Clock power on the workload
     - 8.649 mW
     - 8.646 mW
     - at most 8.65 mW
   * - Setup, slow corner; hold, fast corner
     - +0.758, +0.082 ns
     - +0.811, +0.086 ns
     - not worse than run r16

The margins are thin: 0.010 ns on the mean, 0.023 ns on the spread, 0.023 ns
on the fast SRAM lead and 0.004 mW on the clock power. On the sign-off
command's own clock arrival figure the mean is 1.490 ns, over 1.47 ns; that
figure reads 0.016 to 0.030 ns above ``make clocks`` on each layout.
The ECOs of releases 1.3 and 1.4 move the clock power bar by their cost, to
8.656 mW and then 8.691 mW, since the ramp-reset fix adds 0.035 mW (run r31).

Power at order 3
~~~~~~~~~~~~~~~~

The SRAM access power follows section Power, with the counts of the order-3
workload run (``make DESIGN=tomato_clm_c3 sram-accesses``, ``+test=workload
+seed=20``, window from the first chirp start to the last update's end, edges
15,677 to 49,790, 34,114 cycles). The moment buffer now takes ten writes a
segment, so it becomes the busier 256x64:

.. list-table::
   :header-rows: 1

   * - Instance
     - Reads
     - Writes
     - Accesses per cycle
     - Power
     - Order 2
   * - ``u_update.u_corr_bank0``, ``u_corr_bank1``
     - 388
     - 201
     - 0.0173
     - 0.1053 mW
     - 0.0948 mW
   * - ``u_update.u_moment_buf``
     - 20
     - 480
     - 0.0147
     - 0.1175 mW
     - 0.0723 mW
   * - ``u_limit.u_history``
     - 217
     - 190
     - 0.0119
     - 0.0957 mW
     - 0.0999 mW
   * - ``u_limit.u_capture0``
     - 3
     - 768
     - 0.0226
     - 0.0943 mW
     - 0.0954 mW
   * - ``u_limit.u_capture1``
     - 22
     - 768
     - 0.0232
     - 0.0967 mW
     - 0.0977 mW

The order-3 run list's workload answers 163 packets against 173 at order 2, and
its window is 482 cycles shorter. We have not traced where its 37 further
correction-bank reads come from. signoff/tomato_clm_c3.design.toml enters the busier instance of each
macro: 0.1053 mW for the 256x48, 0.1175 mW for the 256x64 and 0.0967 mW for the
256x32, 0.639 mW for the six, against 0.585 mW in tomato_clm. The same caveats
hold: the figures are slow-corner datasheet energies and an upper bound.
