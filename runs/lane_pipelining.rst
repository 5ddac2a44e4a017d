Lane: pipelining the hash and the round stages
==============================================

The first placement of the real lane RTL (run L7) stitched 6,224 scan flops into 16 chains and met every
slew and fanout limit, but setup missed by 872 ps at SS with RVT cells and no repair. The worst groups:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start to end
     - Cause
   * - -872
     - ``hash_line[0]`` to ``u_hash.accumulator[*]`` (59 endpoints)
     - line select and 8:1 word mux, accumulator XOR and the whole GF(2^64) multiply in one cycle
   * - -706
     - ``u_hash.word_index[1]`` to the same endpoints
     - the word select fans out through five buffer levels
   * - -252
     - ``u_round1...u_sbox.in_byte[4]`` to ``u_round1.shifted[58]``
     - stage 1 of the round: the whole S-box
   * - -217
     - ``u_round0.phase`` to round unit state
     - slot selection muxed on ``phase``, about 400 ps of mux and fanout
   * - -195
     - ``rst_n`` to ``line_*_credit``, ``ct_valid``, ``mac_valid``
     - reset gating from port to port

The head of the worst path before the change::

   0 ^ hash_line[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
  94 ^ hash_line[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
 ...  five BUFx6f for the line select fanout, AO221 word mux, six wire buffers
 987 v _37929_/Y (XOR2x2_ASAP7_75t_R)
 ...  ten XNOR levels of the multiply and reduction
1796 ^ u_hash.accumulator[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

Fixes, all in the lane RTL:

- The S-box is the depth-16 Boyar-Peralta circuit, split after its AND layer: stage 1 holds only the
  nonlinear products, the linear bottom layer moves into stage 2 ahead of MixColumns.
- The two slots keep their state in two register sets that swap every cycle, so nothing is muxed on
  ``phase``; the load block is registered one cycle early.
- The GF(2^64) multiply is two stages (Karatsuba, registered after its nine 16x16 products), and the hash
  runs two Horner chains in H^2 on it. The selected ciphertext word is registered before the multiplier.
- Link outputs come straight from flops. Only the engine's own ports are gated by reset.

Run L10 after the change: WNS -91 ps, TNS -439 ps, with only the multiplier's first stage negative (round
stage 1 at +134 ps and +144 ps). The lane simulation still gives 30.00 cycles per line, ciphertext beat 1
at +46 cycles and the MAC update at +77 (limit 78, up from +75 because of the two added hash cycles).

Not yet done in these runs: timing repair, LVT and SLVT cells, the clock tree.

.. image:: images/crypto_lane_place_first_rtl.png
   :width: 500
