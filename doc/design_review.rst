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
       synchronizers; the engine answers every open packet, with CODE 6 where
       the reset kept an item from being done; the bridge's ramp half records
       each item that it does, so an item committed at the reset's last edge
       is answered as done, and each item starts with the complement of the
       record, so one after an item left undone is not taken as done.
     - ``reset_ramp``, ``reset_fabric`` (reset edge swept across an access,
       pulses from 1 ns, access in the first accepted cycle, one answer per
       packet, tables matched with the model); from release 1.4
       ``reset_ramp`` also sweeps the fall over 31 ramp edges after a one-item
       write of the history and the table and holds 16 reads on
       ``cfg_out_ready`` across a pulse, each answer checked against the
       entry (tb/README.rst, section Commits across a ramp reset); from
       release 1.5 it ends with two one-item packets in a row, each cut by a
       ramp reset, the second swept over 31 ramp edges, for writes and reads
       of both targets (section Two cut packets in a row)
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

Second review
-------------

A second reading of the plan against the block requirements worked six more
cases through it. Each held for the plan as written; the table gives what the
specification now says and what shows it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-14
     - The lanes measure phase, but the fitted polynomial is added to the
       frequency word: a constant frequency offset ``d`` gives a phase error
       ``-d t``, so the fit moves ``a1`` while the cure is ``a0 = -d``, and
       ``a1`` runs to saturation.
     - high
     - Already settled by DR-13: the engine adds the derivative of the phase
       fit, so a linear phase error moves ``a0``. A fit of degree F yields F
       frequency terms, so ``a0`` to ``a(F-1)`` are learned.
     - ``offset`` (an offset in every segment and in segment 0 alone: ``a0`` moves to -19, -30, -38, -40, -42 and the residual error falls from 40 to 3 LSB)
   * - DR-15
     - The oscillator runs on between chirps while the ideal phase restarts at
       0, so a chirp delayed by one cycle at a word of 7.3 reads a constant
       error of 0.3 cycle, and near half a cycle the error wraps between
       +32,767 and -32,768.
     - high
     - Each chirp's errors are referred to its first valid sample (phase
       origin, section Edge measurement). The error then shows only the
       ramp's deviation since that edge.
     - ``limits`` (start phases of 0.3, 0.5, 0.495 and 0.505 cycle and a start one cycle late: every error within 600 units, no exceedance)
   * - DR-16
     - A reset asserted just before a ``clk_ramp`` edge clears the bridge's
       ramp half (or, for ``rst_ramp_n``, the logic ahead of the SRAM
       wrappers) in the middle of a cycle, so an SRAM input register or a
       bridge-written ramp register can capture some bits old and some new,
       and write a wrong entry.
     - high
     - Every reset reaches its domain through two catch stages and two apply
       stages, so registers enter reset only just after a clock edge (section
       Clocks and resets). ``checks/reset_on_edges`` in CI fails when any
       register other than a catch stage is reset from a port: 5,647
       registers on the previous netlist, none now (run r08). The item and
       answer registers that cross between the bridge halves have no reset,
       so a capture that a short fabric reset leaves late takes the whole
       item, and the bridge's ramp half stays in reset until its fabric half
       is out of it. A write still in the register map, or waiting for a unit
       that has not taken it, is dropped at the edge where the bridge's ramp
       half enters reset, so no item commits after edge ``k + 1`` (run r11;
       before that fix a profile write landed at ``k + 3``).
     - ``checks/reset_on_edges`` (``make flow-ci``), ``reset_ramp`` (fall swept over X+43 to X+52 around the table write and over the history write: the write lands exactly as the rule says, the entry is whole old or whole new), ``reset_fabric`` (a profile write swept across a fabric reset, no commit allowed after ``k + 1``)
   * - DR-17
     - With binomial cascade weights, a matrix built for long segments
       misreads a constant error at ``N = 64`` (sums 1, 0.4922, 0.1589,
       0.0379 instead of 1, 1/2, 1/6, 1/24) and fits a false slope.
     - medium
     - Already settled: the weights ``W`` turn the binomial sums into exact
       power moments at every ``N``, so only a shift depends on ``N``. The
       remaining Gram-matrix difference leaves 7 and 14 LSB for a constant
       error of 30,000 at ``N = 64`` and under one LSB from ``N = 256``
       (section Fit).
     - scripts/fit_accuracy.py, ``fit`` (segments of 64 to 1,024 cycles against an exact floating-point fit in the bench)
   * - DR-18
     - The timestamp's 14-bit cycle count has no stated origin: a free-running
       converter at 9,000 when the block's own ramp reset is released makes
       every edge misaligned, so learning stops and every segment alarms.
     - high
     - The converter's count is free running; the block keeps a copy that
       follows the highest valid lane at every edge outside a chirp and runs
       on through the chirp (section Edge measurement).
     - ``sequencer`` (converter counts of 9,000, 16,184 and 4,000 at the release, a ramp reset in mid-chirp with the converter running on, a chirp with no valid edge since the reset)
   * - DR-19
     - A fabric reset in mid-packet clears the engine's word count; the sender
       goes on with data word four, which is parsed as a header and can write
       an arbitrary entry.
     - medium
     - ``rst_fabric_n`` resets both stream partners, an open packet is dropped
       without an answer, and the first word after the reset is a header
       (interface specification, section Resets). The one-answer rule holds
       for packets accepted while the fabric domain is out of reset.
     - ``reset_fabric`` (a write packet cut inside its first item with the sender reset: no answer, the next packet answered, nothing written)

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
       with the pulse; a domain accepts inputs from the fifth edge after its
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

Clock distribution and power, release 1.1
-----------------------------------------

The plan's sections on the ramp clock's distribution and on power were reviewed
in the same way after run r14, against that run's reports and the kit's SRAM
datasheets and Liberty views. No finding breaks a limit of the requirements;
each made the plan say what the layout does.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - The insertion derivation quoted 1.46 ns at the late derate and 1.40 ns
       at the midpoint; r14 measured 1.440 ns at the midpoint and 1.512 ns at
       the late derate, because the rounding to the nearest pad lands ends up
       to half a pad past the latest and a pad takes 0.09 to 0.19 ns, not the
       0.12 ns the balance counts.
     - medium
     - The plan states that the 1.5 ns target is on the midpoint, as
       ``make clocks`` measured release 1.0's 1.791 ns, and gives the pads'
       real delays and the overshoot.
     - ``make clocks`` (r14: 1.440 ns); r14 record
   * - DR-21
     - The plan said an SRAM clock is never less than 0.05 ns ahead of its
       registers and stays inside their spread; extracted, four of six leads
       are under 0.05 ns (capture buffer 1: 0.021 ns) and three SRAM clocks
       arrive up to 0.023 ns before the earliest register.
     - medium
     - The plan says that the lead is set on placement wires and that
       extraction moves it by up to 0.044 ns; the README lists the thin lead
       as open. ``make clocks`` fails a lead below zero.
     - ``make clocks`` (r14: every lead ahead at both corners)
   * - DR-22
     - The lead is a midpoint figure, while an SRAM and its registers share
       only the root: at the worst setup check the macro's clock is timed
       0.08 ns behind its read register's, and at the history buffer's input
       hold check 0.043 ns behind its data register's.
     - low
     - Stated in the plan and the record; both checks pass (+0.752 and
       +0.092 ns). Hanging each SRAM clock buffer on the driver of its own
       registers is not done.
     - sign-off slack (r14); ``make worst-paths``
   * - DR-23
     - The datasheet's "Total Typical Power" equals the Liberty's ``A_CLK``
       energy of a write with the read enable high, which the wrappers never
       issue; with their read and write energies the six macros take
       0.473 mW in the window against 0.585 mW entered. The plan also said the
       Liberty gives ``A_CLK`` no energy.
     - low
     - The plan marks the figure as an upper bound, gives the split figure,
       says the Liberty holds the energy under enable conditions that the
       power run credits with 2 to 5 uW a macro, and warns of a double count
       should it ever apply them.
     - power run (r14: 0.602 mW for the macros)
   * - DR-24
     - The plan placed each SRAM clock buffer 45 um beyond its halo; the flow
       places it 45 um from the pin, 5 um beyond the 40 um halo.
     - low
     - Plan corrected.
     - ``flow/cts.tcl``

Derivative tomato_clm_c3
------------------------

The order-3 sections of the plan and the interface specification (section
Derivative tomato_clm_c3 and the order-3 rows elsewhere) were reviewed against
the block requirements after the first full pass of tomato_clm_c3 (run r16), by
working ordinary chirps at 64, 256 and 1,024-cycle segments, then limits, errors
and mode changes, then the budgets. The sums' widths, the schedule, the
outline and the clock figures were recomputed, the testbench was run with the
define, and the update engine was run alone at order 3 in a directed testbench. No
fault was found in the order-3 arithmetic, the schedule, the moment buffer's
writes, rounding and saturation of ``a2``, a profile change, restart or ramp
reset during an update, the size or the outline. The clock meets release 1.1's
targets by 7 ps (mean) and 3 ps (spread).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - The testbench checked tomato_clm_c3 against an order-2 model: with the
       define, ``config`` read ID 0x434C4D03 against 0x434C4D02 and ``fit``
       gave 55,937 mismatches, while segment 1's ``a0`` 787 and ``a1`` 1,103
       equal an exact cubic fit (787.50, 1,102.50). The derivative had no
       reference model and its CI bench failed.
     - high
     - Model and bench packages take ``FIT_ORDER`` from the define (order-3
       sums, ``W``, ``F``, identity, moment buffer edges, a cubic exact fit).
       The order-3 run list replaces ``offset``, whose bounds were measured at
       order 2, with ``cubic``.
     - the twelve runs of tomato_clm_c3's run list, ``cubic`` (a cubic phase
       error learned bit for bit, ``a2`` near -2000), ``fit`` (``a2`` ties and
       saturation); ``make ci`` at both orders
   * - DR-26
     - ``seq_chirp_start`` held high at every edge from ``X + 5`` to ``X + 28``
       during an update: the 24 starts' table reads keep the update from
       reading its entry until slot 25, the entry lands on top of ``a0``'s
       increment, and ``a0``'s increment is lost (64-cycle segments: 1, 2, 3
       became 1, 20, -15 where 15,997, 20, -15 was due). Held to ``X + 49``,
       the entry takes another update's coefficients. At order 2 increments
       are lost from 9 held edges (a start held from ``X + 5``).
     - medium
     - Releases up to 1.2 limit a held start to 8 consecutive edges, with the
       RTL unchanged. Release 1.3 fixes it in both designs as the held_start
       ECO, built from spare cells with new connections only: a register
       records that the update's entry has been read, and an update whose
       first increment comes before that is dropped whole, as with LEARN 0.
       Increments wait for the entry, and a word that returns after the
       update has ended is not captured, so a configuration write behind or
       ahead of a dropped update lands intact. Under the sequencer's rule
       (DR-35) no update is dropped, and the write still lands by
       ``X + 63``.
     - ``sequencer`` of the held_start configuration (starts held 1, 8, 9,
       14, 24, 40, 49 and 1,100 edges from ``X - 9`` to ``X + 46``, entry
       writes behind a dropped update, recovery chirps, at both orders and
       against the model bit for bit; it fails on the released RTL), the
       gate-level runs of the sign-off on the patched netlists, and the
       routed netlists proved equal to the patched RTL
   * - DR-27
     - A CONTROL write clearing LEARN commits at ``X + 20`` during an update:
       the RTL writes the entry and steps the gain, because it takes LEARN at
       the shadow transfer, while the model read LEARN at the write edge and
       wrote nothing. The specification did not say when LEARN is sampled.
     - medium
     - The interface states that each update takes LEARN as it stands after
       its shadow transfer (edge ``X + 6``), with a collision row; the plan
       lists LEARN among the values latched there; the model latches it there.
     - ``config`` (LEARN write swept from ``X + 4`` to ``X + 52`` both ways,
       with a ramp read at the write slot)
   * - DR-28
     - The integration notes gave only tomato_clm's outline, keep-out and
       straps; tomato_clm_c3's LEF is 2100.96 x 1500.66 um with the keep-out's
       south edge at 975.24 um, where a PLL placed from the notes at
       y = 950 um would face the block's rows.
     - medium
     - The integration notes have a tomato_clm_c3 section with its outline,
       keep-out, straps, chain lengths and clock insertion from its views.
     - handoff/tomato_clm_c3.lef and .pins against the notes; the floorplan
       check on tomato_clm_c3's layout
   * - DR-29
     - tomato_clm_c3's configuration entered tomato_clm's SRAM power: at order
       3 the moment buffer takes 480 writes in the window against 288, 0.118 mW
       against 0.0999 mW entered for the 256x64.
     - low
     - Figures from ``make DESIGN=tomato_clm_c3 sram-accesses``: 0.1053,
       0.1175 and 0.0967 mW (plan, section Power at order 3).
     - tomato_clm_c3's power run

Release 1.2 review
------------------

The clock change of tomato_clm_c3 (plan, section Clock distribution at order 3)
and the draft release notes were reviewed by a reader new to the project, given
the block requirements, the plan, the change and the reports of a working build
of it. The five findings were fixed before the closing run r19, whose layout
carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-30
     - The notes gave the mean insertion from ``make clocks`` alone (1.458 ns
       against at most 1.47 ns), while the sign-off command's own clock
       arrival figure, also a midpoint, read 1.484 ns on the same layout. The
       derivation of the 1.52 ns balance target mixed a mean over ends with a
       mean over registers.
     - high
     - The target is read on ``make clocks``' measure, as release 1.1's
       1.440 ns and run r16's 1.493 ns were. The notes now give both figures
       with their margins (the sign-off figure was 1.456 ns for release 1.1
       and 1.518 ns for run r16), and state that on the sign-off figure the
       derivative is over 1.47 ns. The derivation uses register means only.
     - Run r19: ``clock_latency_ns`` in the sign-off report against the
       ``clk_ramp slow`` mean of ``make DESIGN=tomato_clm_c3 clocks``
   * - DR-31
     - No check held the derivative's clock targets: ``make clocks`` failed
       only above 0.30 ns of spread or on an SRAM clock behind its registers,
       and clock power and slacks are not figures that a release compares.
       A layout at 1.49 ns, 0.25 ns and 8.70 mW would have passed. The plan
       gave a per-leaf power figure that its own totals did not support.
     - medium
     - ``make clocks`` fails on a design's own limits (tomato_clm_c3: spread
       0.234 ns, mean 1.47 ns, SRAM lead 0.008 ns at each corner; seen to
       fail three ways with 0.20, 1.44 and 0.035). The sign-off configuration
       of tomato_clm_c3 holds goals for clock power (8.65 mW), setup
       (+0.758 ns) and hold (+0.082 ns), so its release run fails below
       run r16. The margins are stated, and the per-leaf figure comes from the
       power run's instance table.
     - ``make DESIGN=tomato_clm_c3 clocks``; the goals check of runs r19 and
       r20
   * - DR-32
     - The hold repair after the balance ran on the port budgets of the tree
       before it: the budgets refer to a register clock pin chosen when the
       constraints are read, and the balance moves whole ends by a pad. The
       timestamp inputs into the lane registers are the worst hold paths.
     - medium
     - The func constraints are read again after the balance, before the hold
       repair.
     - Run r19's worst hold paths against the working build before the fix
   * - DR-33
     - The SRAM clock buffers were sized on routes that no longer fitted the
       changed cells (the router's warning that pins had left their routes),
       and two SRAMs kept leads of 0.18 ns where the plan said 0.10 ns.
     - medium
     - Each size is routed before it is timed, and the report lists every
       size's lead. These show that a larger buffer behind its weak pad gives
       the smaller lead, so the pads leave at least 0.10 ns and the largest
       buffer is the closest an SRAM can come: leads of 0.10 to 0.19 ns, which
       the plan now states with the spread counted with the SRAM pins.
     - 8_global_route_clock_balance.rpt of run r19; ``make clocks``
   * - DR-34
     - The balance after the pad step took pads out from the end's side, so a
       pad that the step had just enlarged would go first; with every end
       padded the target had no value, and the step read a target set only in
       a later round.
     - low
     - Pads go from the driver's side and the one next to the end stays; with
       no end free of pads the target is the set one; the target is fixed in
       the first round.
     - Run r19: each of the 18 enlarged pads named in the balance report is
       in the final DEF with its size

Release 1.3 review
------------------

The two ECOs of release 1.3, spares and held_start (plan, sections Spare cells
and Schedule and deadline), were reviewed by a reader new to the project, given
the block requirements, the plan, the interface specification, the ECO scripts
and patches, and the reports of a working build. The reader ran the cases below
on the patched RTL, a unit testbench of the update engine and the routed
netlists.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-35
     - The 8-edge rule is per pulse, while table reads of several pulses add
       up. Starts high at ``X + 5`` to ``X + 9`` and ``X + 15`` to ``X + 18``
       read the table at every edge from ``X + 9`` to ``X + 22``. On the
       released RTL ``a0``'s increment is lost while ``a1``'s lands (entry
       ``0x...0000c2000039`` against ``0x...ffffd9000039``). Two 8-edge pulses
       from ``X + 5`` and ``X + 18`` do the same at order 3, and pulses from
       ``X + 46`` and at ``X + 59`` give a deadline of 65 cycles on the fixed
       RTL.
     - high for releases 1.0 to 1.2, medium for 1.3
     - The rule becomes at most 8 starts in any 19 consecutive edges. Reads at
       every edge of 14 in a row need 9 starts within 19 edges (all 2^19
       patterns were counted), so the rule keeps the write by ``X + 63``,
       never drops an update and keeps releases 1.0 to 1.2 whole.
     - held-start cases of ``sequencer``: the three cases above (dropped
       at order 2, the second also at order 3, the third kept with a deadline
       of 65 cycles; the released RTL loses increments in the dropped ones),
       and two patterns within the rule with 13 reads in a row, which keep
       the update and the write by ``X + 63``
   * - DR-36
     - A configuration access of the correction table that the engine took
       before the update started holds the table's request register while
       the ramp reads, so the update's read takes the second free edge. A
       start held 13 edges from ``X`` with an entry write that the engine
       queues after the ramp's reads have begun drops the update, where the
       interface said it is kept.
     - medium
     - The drop stays whole, and the interface states that with such an
       access waiting, keeping or dropping the update is free. The model and
       testbench accept either outcome there, but only a whole one.
     - held-start cases of ``sequencer``: a start held 13 edges from ``X``
       with an entry write queued ahead (dropped at order 2, kept at order 3),
       and a read queued ahead of starts that leave ``X + 22`` as the first
       free edge (dropped at both orders); each outcome whole
   * - DR-37
     - The ECO took each gate of the fix from the nearest spare of its exact
       kind, so the third and fourth inverters came from groups 27 and 36,
       238 and 228 um away, and spent three groups around the update engine,
       while the nearest group still had an ``xnor2`` and an ``a21oi`` free.
       The plan's claim that nearby groups cover the read band patch held for
       2 of its 20 points.
     - low
     - The fix is taken from one group, complex gates standing in as
       inverters and NAND2, and the ECO reports the coverage of the whole
       groups left. The plan and integration notes give the coverage before
       and after the fix as the reports do.
     - held_start.rpt of ``make ECO=held_start`` (11 spares of group 26 in
       tomato_clm, group 37 in tomato_clm_c3; 198 and 273 raster points then
       beyond 150 um)
   * - DR-38
     - The fix's register was in no scan chain (SCE and SCD tied), so a
       stuck-at fault on ``entry_ready_q``, which would drop every update,
       could not be tested.
     - low
     - The ECO links the register into the chain of a register on its own
       clock leaf, after it, with new connections only, and writes the chain
       list again (chain 3 of tomato_clm, chain 4 of tomato_clm_c3).
     - ``make ECO=held_start scan-shift`` on both designs (SCAN SHIFT PASS)
       and the sign-off's slack in shift mode
