r01: moment accumulators, one 56-bit add a cycle
================================================

The first placement of the full RTL at ``FIT_ORDER`` 3 (46,421 cells, outline
2088.00 x 1493.10 um, 46.75% utilization) missed the ramp clock by 0.873 ns,
with a TNS of -7.40 ns. Synthesis had estimated +0.13 ns.

Every failing endpoint was a top bit of a cascade accumulator, for example::

    u_moment.sum_q[*][55]/D   required 6.69   arrival 7.56   slack -0.87 (VIOLATED)

Each accumulator added 56 bits and chose its clear value in one cycle, 33 gate
levels at the slow corner once the placed wires were counted. This is the loop
that the block requirements name as a risk: it cannot be pipelined, because
``A(m, j)`` feeds back into itself every cycle. Three other syntheses of the same
RTL placed at -0.26 to -0.95 ns; a harder synthesis effort and a 10% synthesis
derate both made it worse.

Fix: each sum is now kept as a low half of 28 bits, a high half of 28 bits, and
the low half's carry, which the high half takes in one cycle later. The value
``low + 2^28 (high + carry)`` is exact modulo 2^56, and a cascade input adds its
own pending carry into the high half. The shadow register keeps the three parts,
and the carry joins the high half at the sum select, which has a cycle of its
own. The unit test of the update engine passed with the change and failed with
the cascade's carry dropped.

.. list-table::
   :header-rows: 1

   * - Run
     - Accumulator
     - WNS (ns)
     - TNS (ns)
     - Worst endpoint
   * - r01
     - one 56-bit add
     - -0.873
     - -7.40
     - ``u_moment.sum_q[*][53..55]``
   * - r02
     - two 28-bit adds and a pending carry
     - -0.038
     - -0.043
     - ``u_edge.g_lane[1].u_lane.phase_error_q[15]``

After the fix the worst paths are the lanes' phase errors (timestamp register,
history select, 28 x 10 product, 34-bit add), which fill one stage while the
lane's second stage holds only a register. That balance is left for the RTL
freeze, when routed timing is known.
