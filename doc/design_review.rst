Design review
=============

The plan was reviewed against the block requirements before design work, by
working concrete cases through it. Each finding below has its failing case, the
fix now in the specification, and the test or run that covers it. One finding
(DR-13) came up when the learning loop was first simulated against the
specification's arithmetic, and changed the update engine. Bench runs are named
by their plusargs (``+test=NAME``).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Oscillator ``f = word + d``, ``d = 16`` LSB, error taken against the
       corrected word: every chirp adds the same increment and the correction
       runs to saturation.
     - high
     - Lanes measure against the ideal word and phase, reloaded at every chirp
       start.
     - ``workload`` (frequency error against the ideal ramp shrinks chirp by
       chirp), ``offset`` (constant 16 LSB offset settles)
   * - DR-2
     - 64-cycle segments, ``e = +1`` in segment k and 0 in k+1: segment k+1's
       shadow held A(1,0) = 512, A(2,0) = 48,384, A(3,0) = 2,349,312.
     - high
     - In a segment's first cycle A(0,j) loads L_j and every A(m>=1,j) loads
       zero; the weights binom(N-1-t, m) are folded into the fit.
     - ``cascade`` (the next segment's ten sums read back as zero)
   * - DR-3
     - Quartic fit: 75 products on one multiplier miss the 64-cycle deadline;
       A(4,0) overflows 56 bits above 256-cycle segments; two 784 um
       correction macros do not fit the north row.
     - high
     - FIT_ORDER 4 is rejected at elaboration (it needs a second multiplier
       and a new floorplan); segment shift limited to 6 to 10 at orders 2
       and 3.
     - elaboration check in the update engine; ``workload`` prints
       ``update_deadline_cycles`` at 64-cycle segments
   * - DR-4
     - A fabric read waits behind an update, ``rst_fabric_n`` pulses, and the
       first request after release takes the old acknowledge. A 1 ns
       ``rst_ramp_n`` pulse is missed by a two-flop status synchronizer.
     - high
     - Either reset resets both bridge halves through asynchronous-assert
       synchronizers; the engine answers every open packet (CODE 6).
     - ``reset_ramp``, ``reset_fabric`` (reset edge swept across an access,
       pulses from 1 ns, access in the first accepted cycle, one answer per
       packet, tables matched with the model)
   * - DR-5
     - An update writes entry 0x37; ``rst_ramp_n`` falls 0.5 ns after the edge;
       the address register clears inside the hold window and overwrites
       another profile's row.
     - medium
     - No register on a path to an SRAM pin has an asynchronous reset; the
       wrappers clear their enables synchronously.
     - structural check ``checks/sram_async_reset`` in CI (seen to fail on a
       netlist with such a flop); ``reset_ramp`` resets during writes and
       reads every table back
   * - DR-6
     - ``ts_valid`` held at 0 for a chirp reads as a perfect ramp; with lane 7
       invalid in alternate cycles the minimum reads 0.
     - high
     - Minimum, maximum and peak over valid lanes only; a segment with fewer
       valid samples than MIN_VALID is an exceedance.
     - ``lanes`` (lane 7 in alternate cycles, minimum equals the constant
       error), ``limits`` (all-invalid segment raises ``alarm_limit``)
   * - DR-7
     - A profile's start and slope land cycles apart and a chirp starts
       between them; a ramp read between the two bank writes of an entry.
     - medium
     - One configuration item crosses the bridge whole and commits in one
       ramp cycle; both banks are written in one cycle.
     - ``tearing`` (chirp starts swept across a profile write, ramp reads
       across an entry write, each chirp whole old or whole new)
   * - DR-8
     - The deadline ended at an internal write and an internal counter
       under-reported it by 7 cycles.
     - medium
     - ``seq_update_busy`` at the port, from the shadow transfer to the table
       write; the bench times it from the last timestamp at the ports.
     - ``workload`` prints ``update_deadline_cycles`` from the ports;
       ``sequencer`` meets a write with a ramp read and a configuration access
   * - DR-9
     - A 256-word read-back takes about 3,600 cycles while a buffer is
       rewritten every 1,024-cycle chirp.
     - medium
     - A filled buffer is held until released; with both held, samples are
       dropped and counted. The moment buffer holds one chirp likewise.
     - ``capture`` (decimation 0 to 2, whole buffer read back, drops counted),
       ``cascade`` (moment buffer hold)
   * - DR-10
     - ``seq_profile`` selected the west ``pll_fcw`` register in one cycle:
       2.70 ns available against about 2.59 ns needed.
     - medium
     - ``seq_*`` registered at the east pins and pipelined west; the start
       latency of 8 cycles counts the stages.
     - slow-corner timing of the ``seq_*`` paths in the placement run;
       ``sequencer``
   * - DR-11
     - Six macros need 3,595 um of edge against 3,162 um; capture 0 floated in
       the core and blocked Metal1 to Metal4 between the units.
     - medium
     - Captures stacked on the east edge with the east pins between them; the
       ten-way sum select beside the shadow register.
     - ``checks/floorplan_check`` (every macro flush with an edge, halo, gap,
       orientation); global-route use per layer after placement
   * - DR-12
     - The outline had no floor for the north row; a first synthesis 6% under
       the estimate left 20 um to spare.
     - medium
     - Width at least 1,820 um whatever the area gives (the west bank's halo
       included); utilization measured with scan-flop areas.
     - ``checks/floorplan_check``; the floorplan stage's derivation
   * - DR-13
     - Learning from the fitted phase value (``delta = 2^-step * b``): a 40 LSB
       offset over four 64-cycle segments grew the phase error from 23 to 737
       units in five chirps, because the phase ``E0`` left by earlier segments
       drives ``a0`` of every later one.
     - high
     - The engine learns from the derivative of the phase fit, which ``E0``
       does not reach. A fit of degree F has one parameter fewer once ``E0``
       is removed, so ``a0`` to ``a(F-1)`` are learned (``a0`` and ``a1`` at
       the built order 2) and the rest stay as configured.
     - ``workload`` and ``offset`` (convergence with the closed loop)

Points the specification settles
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - Point
     - Outcome in the specification
     - Covered by
   * - Chirp start in the first cycle after a reset, or a profile change with
       the start pulse
     - Segment 0's entry is read at edge ``n + 4`` from the profile sampled
       with the pulse; a domain accepts inputs from the third edge after its
       reset rises.
     - ``sequencer``
   * - Early chirp start (inside the ramp reset or during an update)
     - The update keeps its own profile, segment, shift and step;
       ``alarm_update`` is set when the start meets an update in progress.
     - ``sequencer``
   * - Segment shift outside its range written by configuration
     - The item is not written and the packet answers CODE 5.
     - ``config``
   * - Wrap or saturation of the 16-bit counts
     - Exceedance and chirp counts, CAPTURE_DROPS and MISALIGNED stop at
       65,535.
     - ``limits``
   * - Converter latency, start value and wrap of the accumulators
     - Timestamps of chirp cycle ``c`` are sampled at ``E(c) + 3``; ``W``
       starts at the profile's start word and wraps at 2^28, ``PHI`` starts at
       0 and wraps at 2^24.
     - ``lanes`` (word and phase wrap), every run (pll_fcw compared each cycle)
   * - What the gain estimate is for and where it is read
     - Firmware reads GAIN[p] and trims the oscillator's gain; the block does
       not use it.
     - ``workload`` (GAIN read back and compared)
