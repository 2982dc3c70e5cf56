r24: tomato_clm_held_start, the fanout of shadow_event
======================================================

``make ECO=held_start signoff SIGNOFF_FLAGS="--record -j 8"`` in a clean
checkout of commit f492647, with an empty build folder, as the closing run of
tomato_clm's held_start ECO. Make rebuilt the released layout, the spares layout
and the fix in 10 minutes, and the whole target took 43 minutes. Every check but
one passed:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 853 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst u_moment.shadow_event$_DFF_PP0_/Q 10 (at most 8)
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        39 of 39 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed, 1821 s
   SIGNOFF FAIL tomato_clm_held_start (not signed off): 29 passed; failed: electrical; not applicable: lock, levels, faults, record

``u_moment.shadow_event`` drove 8 pins in the release, and the fix added two:
the NOR2 of ``entry_ready_q``'s next state and the select of the learn flag's
mux. The kit's fanout limit of 8 holds on every net, and the ECO script had not
counted the loads of the nets that it extends. In tomato_clm_c3 the same net had
fewer loads, and its run passed the check.

Fix (commit 4fe8c4c): after the fix's gates are connected, each extended net
with more than 8 loads takes a free buffer of the same spare group, which drives
the fix's pins and the existing loads nearest to it until both nets keep to the
limit, scan inputs last. In tomato_clm ``shadow_event`` now drives 7 loads and
``sg13g2_buf_2`` ``spare_26_07``, which drives 3. Setup and hold reported by the
ECO stage stayed at +0.754 and +0.099 ns (its own extraction). tomato_clm_c3
needs no buffer, and its held_start layout is byte for byte the same as before.
The closing run was repeated as r26.

The run's other figures: setup +0.752 ns, hold +0.087 ns, clock power
8.126 mW, power 36.642 mW, 32 nets rerouted and no cell added against the
spares layout. The runs/signoff.csv rows that it wrote in its checkout were not
kept.
