Register bits as constants in the RTL, and the rtl check on its floorplan
==========================================================================

The rtl check stopped undecided on the RTL freeze 26bc9c3, on the final database of eco_4
(precheck_4) and on the detailed route before the ECO (rtl_route)::

   ERROR rtl          0 of 1 items passed, 995 s
         error run: nothing behind [[retimed]] changed in the random cycles (east_carrier[2], u_est.u_derot.angle[10], u_est.u_derot.angle[11] and 79 more); check the design's clocks and each reset's level

The 34 register bits under ``[[retimed]]`` had no partner in the netlist, so everything that
they fed rested on random cycles. Yosys removed them in synthesis. Most only ever load a 1
(opt_dff sets them as constants), and the rest fed only low bits that every user rounds away,
or the unused top of the UW bias. Each has a plain reason:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - register bits
     - why they never change
   * - ``ring4..7_ce_carrier[2]``
     - the south chain carries only carriers 4 to 7
   * - ``dirs1[0]``, ``dirs2[0]``, ``dirs3[0]`` of both angle pipelines
     - the folded y is never negative, so CORDIC step 1 always turns the same way
   * - ``octant4[0]`` of both
     - five of the seven step angles are odd, so the octant angle is odd
   * - ``octant4[1]``, ``angle[1]``, ``angle[2]`` (stage 3), ``octant4[1..2]`` (stage 1)
     - only feed the three low bits of t, which the +8 and the shift by 4 round away
   * - ``bias_re[7]``, ``bias_im[7]``
     - the complement count less 128 lies in -128..-96
   * - ``position1``, ``position2``, ``lane_position`` low bits of lanes 1 to 3
     - at 4 lanes, lane l sees positions 4c + l
   * - ``keep_position[5]``, ``[15]``, ``[16]``
     - lanes 1 and 3 never meet a tournament partner and keep only their own positions

Commit 562c8f4 writes these as constants or narrower registers, together with the
constant-0 bits of the same registers (rings 0 to 3, lane 0, bits 6 and 8 of the bias,
``x0[11]`` and ``y0[11]``). The estimator's stage 1 copy of the angle pipeline has no symbol
angle output any more, since nothing read it. ``[[retimed]]`` is gone from
``signoff/sukkur_bde.toml``.

Synthesis
---------

``make synth`` and ``make floorplan`` on 562c8f4, against the same flow on 26bc9c3:

.. list-table::
   :header-rows: 1

   * - figure
     - 26bc9c3
     - 562c8f4
   * - opt_dff bits set to 1
     - 28
     - 0
   * - opt_dff bits set to 0
     - 165
     - 137
   * - wreduce narrowing of a flip-flop
     - 6
     - 3
   * - flip-flops
     - 14,067
     - 14,067
   * - logic cells
     - 64,876
     - 65,310
   * - logic area
     - 1,383,429 um2
     - 1,391,180 um2

The flip-flop count is the same, since synthesis had removed those bits before. The
constant-0 bits left are outside the change: bits 25 to 30 of the extension words on the
write bus and in each ring, bit 2 of each ring's port A access kind (port A never does a
replay access), the four top score bits of the record and their copies at the record banks,
and ``m_ii[1]`` and ``m_qq[1]`` of the detector. The rtl check pairs them, because a register
that only ever loads 0 is constant in both designs from its zero start. The three narrowed
flip-flop cells lose top bits that nothing reads (one bit of each of two 10-bit cells, six
bits of one 8-bit cell).

The logic grew by 434 cells. A trial synthesis with the lane's bias written as
``{2'b10, bias_re}`` in place of ``{2'd0, bias_re} - 8'd128`` (the same value modulo 256)
gave 65,085, so about half of the growth is the extra constant in the lane adders. That
form is not committed.

Sign-off checks
---------------

``signoff run build/rtl_fp.toml --only rtl -j 4`` with ``files.odb`` on
``2_floorplan.odb`` and no ``[[retimed]]`` (run rtl_fp, 449 s)::

   PASS  rtl          7 of 7 items passed, 449 s
         note: not a full proof: 1 of 46379 compare points rest on 20000 random cycles (u_est.u_fft.u_peak.even_bin[0])

Its items: ports equal, 130 of 130 outputs, 14,506 of 14,507 registers' next states,
14,341 of 14,341 clocks and resets, 3,060 of 3,060 macro inputs, and 0 differences in 64
random runs of 20,000 cycles. Precheck_3 on 5912d63 rested 283 points on random cycles.

``signoff run signoff/sukkur_bde.toml --only design,bench,coverage,mutants -j 4`` (run
function) passed all four: bench 16 of 16, coverage 98.705% of lines and 97.339% of branches,
mutants 26 of 30 (all) and 17 of 20 (control). The survivors are 0, 12, 17 and 29 (all) and
94, 102 and 108 (control), the same numbers and mutants as in signoff_4 and
``signoff/pending``, so ``runs/bench_survivors`` still holds. ``signoff run build/rtl_fp.toml --only gatesim -j 4`` on
the floorplan netlist passed 24 of 24 items (403 s). ``make cases`` wrote the bench vectors
again without a change.

Not run: the flow past the floorplan, and so every layout, timing and power check of this
RTL, and the rtl check on a routed database.
