tomato_clm interface specification
==================================

This document gives what is seen at the ports of tomato_clm and at its
configuration registers and memories, fully enough to verify the block from.
The arithmetic and the cycle timing of the units are in the specification
(doc/plan.rst). Edges are rising edges of the port's clock.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``clk_ramp``
     - in
     - 1
     - 
     - west
     - ramp clock, 137.5 MHz, from the synthesizer's reference
   * - ``rst_ramp_n``
     - in
     - 1
     - async
     - east
     - ramp domain reset, active low
   * - ``ts_time``
     - in
     - 192
     - clk_ramp
     - west
     - timestamps, lane ``i`` in ``[24 i +: 24]``
   * - ``ts_valid``
     - in
     - 8
     - clk_ramp
     - west
     - timestamp valid, one per lane
   * - ``pll_fcw``
     - out
     - 28
     - clk_ramp
     - west
     - frequency control word to the PLL
   * - ``seq_chirp_start``
     - in
     - 1
     - clk_ramp
     - east
     - chirp start pulse from the sequencer
   * - ``seq_profile``
     - in
     - 4
     - clk_ramp
     - east
     - profile of the next chirp
   * - ``seq_update_busy``
     - out
     - 1
     - clk_ramp
     - east
     - an update is in progress
   * - ``alarm_limit``
     - out
     - 1
     - clk_ramp
     - east
     - a segment exceeded its limits (sticky)
   * - ``alarm_update``
     - out
     - 1
     - clk_ramp
     - east
     - an update was late (sticky)
   * - ``clk_fabric``
     - in
     - 1
     - 
     - east
     - fabric clock, 50 MHz
   * - ``rst_fabric_n``
     - in
     - 1
     - async
     - east
     - fabric domain reset, active low
   * - ``cfg_in_data``
     - in
     - 32
     - clk_fabric
     - east
     - packet stream in, data
   * - ``cfg_in_valid``
     - in
     - 1
     - clk_fabric
     - east
     - packet stream in, valid
   * - ``cfg_in_ready``
     - out
     - 1
     - clk_fabric
     - east
     - packet stream in, ready
   * - ``cfg_out_data``
     - out
     - 32
     - clk_fabric
     - east
     - packet stream out, data
   * - ``cfg_out_valid``
     - out
     - 1
     - clk_fabric
     - east
     - packet stream out, valid
   * - ``cfg_out_ready``
     - in
     - 1
     - clk_fabric
     - east
     - packet stream out, ready
   * - ``scan_en``
     - in
     - 1
     - 
     - east
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - 
     - east
     - scan test mode
   * - ``scan_in``
     - in
     - 8
     - 
     - east
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - 
     - east
     - scan chain outputs (0 in the RTL, chains stitched in layout)

In functional use ``scan_en`` and ``scan_mode`` are 0. Every output is driven
from a register, and every input of a clocked group is registered at its edge
of the die before any logic.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Group
     - Budget (functional)
   * - ``ts_*``
     - input delay 3.3 ns after ``clk_ramp``
   * - ``pll_fcw``
     - output delay 2.9 ns before ``clk_ramp``
   * - ``seq_chirp_start``, ``seq_profile``
     - input delay 4.0 ns
   * - ``seq_update_busy``, ``alarm_*``
     - output delay 3.6 ns
   * - ``cfg_*``
     - 10 ns each way, on ``clk_fabric``
   * - every port in scan shift
     - 12 ns, both clocks at 25 MHz

Delays count from the mean clock arrival at the block's registers. Every port
is taken as driven by ``sg13g2_buf_2`` and loaded with 20 fF.

Sequencer and ramp
------------------

A chirp starts when ``seq_chirp_start`` is sampled high. ``seq_profile`` is
sampled at the same edge ``n``. The start pulse is one cycle wide; a pulse held
high for several cycles starts a chirp at each of them, and the last one wins.
Each start reads the correction table, and the ramp's reads come before those of
an update (specification, section Ramp generator). An update reads its own entry
at the first edge from ``X + 9`` at which the ramp does not read the table. If
the ramp reads the table at every edge from ``X + 9`` to ``X + 22`` (``X + 32``
at ``FIT_ORDER`` 3), the entry cannot be read before the first increment is due,
and the update is dropped: it writes neither the entry nor GAIN, and
``seq_update_busy`` falls at ``X + 51`` as with CONTROL.LEARN at 0. Otherwise
the update adds every increment to its own entry. A start during an update sets
``alarm_update`` in both cases.

A configuration access of the correction table that the block has already
taken when the update starts goes to the table first, so the update's read then
needs a second edge without a ramp read. Whether such an update is kept or
dropped is free, and it is whole either way.

The sequencer must sample ``seq_chirp_start`` high at most 8 times in any 19
consecutive edges. Under that rule the ramp never reads the table at 14 edges in
a row, so no update is dropped at either order, and the reads can delay the
table write, and the fall of ``seq_update_busy`` with it, by up to 13 cycles, so
the deadline stays within 64 cycles (specification, sections Ramp generator and
Schedule and deadline). Starts beyond the rule can delay the write past the
deadline, but from release 1.3 they never corrupt the table, so the rule is a
condition of the deadline only. Releases 1.0 to 1.2 need the rule for
correctness, because a read held off too long there loses increments or writes
another update's coefficients (design review DR-26 and DR-35). Their earlier
wording, at most 8 consecutive edges high, is not enough: two shorter pulses can
read the table as long as one pulse of 9 edges.

``pll_fcw`` shows chirp cycle 0 from edge ``n + 8``. The chirp lasts
``16 * 2^s`` cycles of the profile's segment shift ``s``. Between chirps
``pll_fcw`` is the start word of the profile on ``seq_profile`` eight cycles
earlier. The word's arithmetic is in the specification, section Ramp generator.

``seq_update_busy`` is high from the seventh edge after a segment's last
timestamps are sampled until its coefficients are written (51 cycles from the
last timestamp to the fall, at most 64). The sequencer can therefore see at its
port when the correction of a chirp's last segment is in place, and may start
the next chirp with that profile once the signal is low.

Timestamps
----------

The edges of chirp cycle ``c`` are sampled at edge ``n + 8 + c + 3``. Each lane
carries a 24-bit timestamp: 14 integer bits, the converter's own count of ramp
cycles (free running, modulo 2^14, with any origin), and 10 fraction bits. The
converter must keep counting through both resets of this block. The block
learns the count from valid edges between chirps, so at least one valid edge
must arrive after the ramp domain leaves reset and before the first chirp's
first sampling edge. Until one arrives, the block's copy of the count is 0 at
edge ``k + 3`` of a release between edges ``k - 1`` and ``k`` and goes up by one
at every later edge, and a chirp's edges align only where the converter's count
equals that copy. The block takes eight edges every cycle, with no
back-pressure. Alignment and the phase error, which is referred to the first
valid edge of each chirp, are defined in the specification, section Edge
measurement. That first valid edge is the first aligned one: an edge with
``ts_valid`` set that is not aligned is counted in MISALIGNED and never gives the
phase origin.

Packet stream
-------------

Both streams transfer a word at an edge where valid and ready are both high. A
source holds valid and data until the transfer. ``cfg_in_ready`` is low while
the fabric domain is in reset, and may go low at any time while the engine works
on an item. ``cfg_out_valid`` is low in reset.

A packet is a header word and its data words. Every packet is answered on
``cfg_out``: a read packet whose header is accepted by a read answer (its data
words, then the status word), and every other packet by the status word alone.
Packets are answered in the order they arrive. The engine takes the next header
only after the previous answer's last word has been transferred.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31:28
     - OP
     - 1 write, 2 read, 3 fill; other values are errors
   * - 27:24
     - TARGET
     - see the table of targets
   * - 23:16
     - COUNT
     - number of items minus one (1 to 256 items)
   * - 15:0
     - ADDR
     - first item address

A write carries ``items * size`` data words after the header. A fill carries one
item (``size`` words), written to every item address of the packet. A read
carries none. Items go to consecutive addresses from ADDR.

A packet's size follows from its operation and target, so a header with an
unknown operation (CODE 1) or an unknown target (CODE 2) carries no data words,
whatever its operation field says: the engine answers it with its status word
alone and takes the next word it accepts as the next header. A sender must not
send data words after such a header, since they would be read as headers. A
packet with a known operation and target carries its data words even when its
header is refused for a read-only target (CODE 4) or a bad range (CODE 3), and
is answered after they have been consumed.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - TARGET
     - Name
     - Items
     - Size (words)
     - Access
   * - 0
     - registers
     - addresses in the register map
     - 1
     - read, write, fill
   * - 1
     - profiles
     - 0 to 15
     - 3
     - read, write, fill
   * - 2
     - correction table
     - 0 to 255, ``{profile, segment}``
     - 3
     - read, write, fill
   * - 3
     - moment buffer
     - 0 to 255, ``{segment, sum}``
     - 2
     - read
   * - 4
     - limit history
     - 0 to 255, ``{profile, segment}``
     - 2
     - read, write, fill
   * - 5
     - capture buffer 0
     - 0 to 255
     - 1
     - read
   * - 6
     - capture buffer 1
     - 0 to 255
     - 1
     - read

Status word
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - OP of the packet
   * - 27:24
     - TARGET of the packet
   * - 23:16
     - COUNT of the packet
   * - 15:8
     - ADDR[7:0] of the packet
   * - 7:0
     - CODE

.. list-table::
   :header-rows: 1

   * - CODE
     - Meaning
     - Effect
   * - 0
     - done
     - every item was written or read
   * - 1
     - bad operation
     - nothing done, data words consumed
   * - 2
     - bad target
     - nothing done, data words consumed
   * - 3
     - bad range: an item address beyond the target's last item, or a register
       address that is not in the register map
     - nothing done, data words consumed
   * - 4
     - read-only target (write or fill of 3, 5 or 6)
     - nothing done, data words consumed
   * - 5
     - bad value: a profile item with a segment shift outside 6 to 10
     - items before it done; it and later items not written
   * - 6
     - ramp domain in reset
     - items before the reset done; the rest not done, and read data words of
       items not done are 0

Header errors are checked in the order 1, 2, 4, 3. A packet with a header error
is answered with its status word after its data words have been consumed (none
for CODE 1 and 2, see above). A header error also comes before CODE 6: while the
ramp domain is in reset, a packet with a header error is answered with its
header error's code, and only a packet without one gets CODE 6. CODE 5 and CODE
6 are later codes, and the first of them to arise stays.

Register map (target 0)
-----------------------

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - ID
     - 31:0
     - read
     - 0x434C4D02
     - block identity; bits 3:0 are FIT_ORDER (2, and 3 in tomato_clm_c3, whose reset value is 0x434C4D03)
   * - 0x01
     - CONTROL
     - 0
     - read, write
     - 0
     - LEARN: the update engine writes the correction table and gains. Each
       update takes LEARN as it stands after its shadow transfer (edge ``X + 6``
       of the specification, section Schedule and deadline), so a write
       committed at that edge or earlier applies to it and a later one from the
       next update on
   * - 
     - 
     - 1
     - read, write
     - 0
     - CAPTURE: the monitor writes capture words
   * - 
     - 
     - 4:2
     - read, write
     - 0
     - DECIMATION ``d``: one capture word every ``2^d`` chirp cycles
   * - 
     - 
     - 7:5
     - read, write
     - 0
     - CAPTURE_LANE: lane whose error is captured
   * - 0x02
     - STATUS
     - 0
     - read, write 1 to clear
     - 0
     - ALARM_LIMIT, drives ``alarm_limit``
   * - 
     - 
     - 1
     - read, write 1 to clear
     - 0
     - ALARM_UPDATE, drives ``alarm_update``
   * - 
     - 
     - 2
     - read, write 1 to clear
     - 0
     - CAPTURE0_FULL, capture buffer 0 held
   * - 
     - 
     - 3
     - read, write 1 to clear
     - 0
     - CAPTURE1_FULL, capture buffer 1 held
   * - 
     - 
     - 4
     - read, write 1 to clear
     - 0
     - MOMENT_FULL, moment buffer held
   * - 
     - 
     - 5
     - read
     - 0
     - UPDATE_BUSY, as ``seq_update_busy``
   * - 
     - 
     - 6
     - read
     - 0
     - CHIRP_ACTIVE, 1 from edge ``E(0)`` to ``E(16 N - 1)`` of a chirp
       (specification, section Chirp timeline), the edges at which
       ``pll_fcw`` shows its cycles
   * - 0x03
     - MIN_VALID
     - 15:0
     - read, write
     - 0
     - least number of valid samples in a segment. Each segment takes
       MIN_VALID as it stands after edge ``X + 6`` of its update
       (specification, section Schedule and deadline), so a write committed
       at that edge or earlier applies to it and a later one from the next
       segment on
   * - 0x04
     - CAPTURE_DROPS
     - 15:0
     - read; a write clears
     - 0
     - capture words dropped on held buffers, stops at 65,535
   * - 0x05
     - MISALIGNED
     - 15:0
     - read; a write clears
     - 0
     - valid edges dropped as misaligned, stops at 65,535, counted at edge
       ``S + 3`` for an edge sampled at ``S``
   * - 0x10 to 0x1F
     - GAIN[p]
     - 15:0
     - read, write
     - 0
     - gain estimate of profile ``p``, signed

Unlisted bits read as 0 and are ignored on write, and so are writes to
read-only registers and bits. A packet that touches an unlisted address gives
CODE 3.

Profiles (target 1)
-------------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Reset
   * - 0
     - 27:0
     - START word
     - 0
   * - 1
     - 23:0
     - SLOPE, signed
     - 0
   * - 2
     - 3:0
     - SHIFT ``s``, 6 to 10
     - 6
   * - 2
     - 7:4
     - STEP, 0 to 15
     - 0
   * - 2
     - 31:16
     - LIMIT on the segment's peak ``|e|``
     - 0xFFFF

Profiles are registers and return to their reset values with the ramp domain.
Other bits read as 0 and are ignored on write.

Memory maps
-----------

SRAM contents survive every reset and are undefined at power-up, so firmware
fills the tables it uses before the first chirp (a fill packet of 256 items
does it in one packet).

.. list-table:: Correction table entry ``{profile[3:0], segment[3:0]}``, three words
   :header-rows: 1

   * - Word
     - Bits 31:0
   * - 0
     - ``{a1[7:0], a0[23:0]}``
   * - 1
     - ``{a2[15:0], a1[23:8]}``
   * - 2
     - ``{a3[23:0], a2[23:16]}``

The two banks hold ``{a1, a0}`` and ``{a3, a2}`` and are always written
together. The update engine writes new ``a0`` and ``a1`` at ``FIT_ORDER`` 2 and
new ``a0``, ``a1`` and ``a2`` at ``FIT_ORDER`` 3, and writes back the other
coefficients as it read them.

.. list-table:: Moment buffer entry ``{segment[3:0], sum[3:0]}``, two words
   :header-rows: 1

   * - Word
     - Bits 31:0
   * - 0
     - sum bits 31:0
   * - 1
     - sum bits 55:32, sign-extended to 32 bits

Sum numbers follow the specification's order ``q``. Entries with ``q`` at 6 or
above at ``FIT_ORDER`` 2, and at 10 or above at ``FIT_ORDER`` 3, are never
written. The update engine writes the sums of every segment of a chirp while the
buffer is armed, one sum per edge in order of ``q``:

.. list-table::
   :header-rows: 1

   * - FIT_ORDER
     - Sums
     - Writes registered by the update engine
     - Writes reach the macro
     - MOMENT_FULL set
   * - 2
     - 6
     - ``X + 11`` to ``X + 16``
     - ``X + 13`` to ``X + 18``
     - ``X + 16``
   * - 3
     - 10
     - ``X + 17`` to ``X + 26``
     - ``X + 19`` to ``X + 28``
     - ``X + 26``

MOMENT_FULL is set in segment 15 (``X`` as in the specification, section
Schedule and deadline) at the edge where the write of its last sum is registered,
and the buffer is then held until MOMENT_FULL is cleared. That write reaches the
macro two edges later, before any read that follows the flag can reach the
buffer. Between the two, the SRAM wrapper holds each write at ``X + 12 + q``
(``FIT_ORDER`` 2) or ``X + 18 + q`` (``FIT_ORDER`` 3), and a write that the wrapper
holds when a ramp reset acts still lands (section Resets).
After the clear (and after a ramp reset) the buffer is armed again at the next
segment 0, so it always holds sums of one chirp. A write of 1 while the flag is
0 has no effect.

.. list-table:: Limit history entry ``{profile[3:0], segment[3:0]}``, two words
   :header-rows: 1

   * - Word
     - Bits 31:16
     - Bits 15:0
   * - 0
     - maximum ``e``, signed
     - minimum ``e``, signed
   * - 1
     - chirp count
     - exceedance count

Firmware initializes an entry to minimum 0x7FFF, maximum 0x8000 and zero counts.
The monitor widens the stored extremes and never replaces them: after a segment
with valid samples the minimum becomes the lower of the stored minimum and the
segment's minimum, and the maximum the higher of the stored maximum and the
segment's maximum, so an entry holds the extremes of every chirp since it was
last written. A segment without valid samples leaves both unchanged.

.. list-table:: Capture word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - segment ``k``
   * - 27:24
     - number of valid lanes in the cycle, 0 to 8
   * - 23:16
     - chirp cycle ``c``, bits 7:0
   * - 15:0
     - error of CAPTURE_LANE, or 0 if that lane is not valid

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - Ramp domain
     - Fabric domain
   * - ``rst_ramp_n`` alone
     - every ramp register returns to reset: a running chirp stops,
       ``pll_fcw`` is 0, an update in progress is abandoned (its table write
       happens only if it was registered before the reset reached the
       domain, see below), profiles, registers and gains take their reset values,
       capture and moment buffers are released and armed
     - the bridge's fabric half is reset; the engine answers with CODE 6
       every packet with an item that the reset keeps from being done, and
       ``cfg_in_ready`` stays usable (see below)
   * - ``rst_fabric_n`` alone
     - only the bridge's ramp half is reset: chirps, learning, monitoring and
       alarms go on; an item that has not committed by edge ``k + 1`` of the
       ramp clock after the fall is dropped, one that has stands
     - the packet engine is reset; the open packet gets no answer;
       ``cfg_in_ready`` and ``cfg_out_valid`` are low until the domain is out of
       reset

The engine sees the bridge down from two edges of ``clk_fabric`` after the
bridge's fabric half enters reset, and up again from edge ``k + 6`` of
``clk_fabric`` after the rise of ``rst_ramp_n`` (``k`` as below), so CODE 6 can
still answer a packet taken up to six fabric edges after the rise, when the ramp
domain itself may already be out of reset. A packet whose items all committed
before the bridge went down is answered normally, however long its answer waits
for ``cfg_out_ready``. An item in flight when the engine sees the bridge go down
is reported done exactly when it committed, at edge ``k + 1`` of the ramp clock
or earlier, and a read item that is done answers its data. A read commits at
the edge at which the bridge's ramp half takes its data, so a read whose data
the reset cuts off is not done. Once the engine sees the bridge go down, no
later item of the open packet is carried out, even one that arrives after the
bridge is up again. In a packet taken while the engine sees the bridge down, an
item is carried out only if the engine sees the bridge up when it issues the
item, and no item after the first one that is not. A packet taken at the first
fabric edge after the rise always gets CODE 6. After ``rst_fabric_n`` alone the
first packet is answered normally.

A stream partner neither offers nor takes a word from the fall of
``rst_fabric_n`` until the fabric domain accepts inputs again. The bridge's ramp
half stays in reset until its fabric half is out of reset, so no item commits
after edge ``k + 1`` of the ramp clock after the fall of either reset input.

A reset input reaches its domain through a synchronizer on the domain's clock.
With the input falling between edges ``k - 1`` and ``k`` of that clock, the
domain works normally up to edge ``k + 1`` and is in reset just after it; an SRAM
access registered by then is carried out at the next edge. With the input rising
between edges ``k - 1`` and ``k``, the domain accepts inputs sampled from edge
``k + 4``. The timing is given in the specification, section Clocks and resets.
After a reset of either domain the bridge restarts from its idle state, so the
first packet after the reset is answered normally (or with CODE 6 while the
ramp domain is still in reset). Every packet that the engine accepts while its
own domain is not reset gets exactly one answer.

The item and answer registers that cross between the halves have no reset, so a
request or acknowledge that is still in a synchronizer when one half is reset
always qualifies the whole item or answer that it was raised for.

``rst_fabric_n`` is the reset of the fabric that carries the packet streams, and
both stream partners must be reset with it. The engine drops an open packet
without an answer and takes the first word that it accepts after the reset as a
header, so a sender that went on with the data words of a packet begun before
the reset would have them read as headers. A ramp reset alone leaves the
streams running, and every open packet is answered.

Collisions
----------

Where two requests meet on one resource, the outcome is fixed as below, or the
order is stated to be free. A configuration item access commits at one ramp
edge that the ports do not show, some time between the transfer of the item's
last data word (or its header, for a read) and the item's own first answer word
(its first data word for a read, the status word otherwise).

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that meet
     - Outcome
   * - correction table
     - ramp read and update write at the same edge
     - the ramp reads first (old entry); the write lands one edge later and
       ``seq_update_busy`` falls one cycle later
   * - correction table
     - configuration access while an update is in progress (shadow transfer
       to table write)
     - the access waits and is never dropped; a configuration write to the
       entry being updated lands after the update's write
   * - correction table
     - configuration write and ramp read of the same entry
     - the ramp reads the whole old or the whole new entry; which one is free
   * - profiles
     - configuration write and chirp start
     - a write committed before the chirp's latch (edge ``n + 2``) is used by
       that chirp; one committed at that edge or later is used from the next
       chirp; the idle word follows the write from its commit
   * - moment buffer
     - update write and configuration read
     - the update writes first; a read of an entry not held gives the old or
       new sum, order free; a held buffer does not change
   * - limit history
     - monitor read-modify-write and configuration access
     - the access waits while a read-modify-write is in progress; a
       configuration write to the entry lands after the monitor's write
   * - capture buffers
     - monitor write and configuration read
     - the monitor writes first; a held buffer does not change
   * - CONTROL.LEARN
     - write while an update is in progress
     - the update keeps the LEARN value that it took at its shadow transfer
       (edge ``X + 6``), including whether it writes the table and the gain
   * - GAIN[p]
     - update and configuration write at the same edge
     - the configuration write wins
   * - STATUS
     - event that sets a flag and a write that clears it, at the same edge
     - the flag stays set
   * - CAPTURE_DROPS, MISALIGNED
     - count and a write that clears, at the same edge
     - the register becomes 0 and the event is lost
   * - chirp start
     - a start pulse during a chirp, or within 8 cycles of an earlier start
     - the later start wins; the running segment is dropped
   * - chirp start
     - a start while an update is in progress
     - the update keeps its own profile, segment, shift and step;
       ``alarm_update`` is set
   * - chirp start
     - starts held so that the ramp reads the table at every edge from
       ``X + 9`` to ``X + 22`` (``X + 32`` at ``FIT_ORDER`` 3)
     - the update is dropped whole and its entry and GAIN keep their values
       (from release 1.3)
   * - chirp start
     - the same with a correction-table access taken before the update starts
       and waiting for the table
     - order free: the update is kept or dropped, whole either way (from
       release 1.3)
