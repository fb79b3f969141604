Top-level bench: estimator records wrong, FFT missing its reset
===============================================================

The first top-level bench run with every unit in (05:55, commit e04d6b9) passed the
east stream, slot power and timing phase, but every record's offset, carrier phase, UW
position and score differed from the model, with 2 queue drops and 4 late records in
``workload``::

    BENCH FAIL cycle 21605: carrier 0 record 0 is 04c0046f4c973814, the model gives 0000046cb0934032
    FIGURE burst_cycles 4627
    FIGURE record_lead_cycles -3938

A probe bench showed that the words reaching ``est_fetch`` and ``est_derot`` and the fourth
powers entering the FFT equalled the model's, so the fault was inside the FFT. Its stage
position counters and frame tag count had non-zero reset values on ``clk_est``, which is
gated during reset. The bench held ``rst_n`` low from time 0, so no asynchronous reset edge
ever came and the registers kept their power-up zeros, which put every frame boundary in
the wrong place and left one result in the FFT until the next slot.

The FFT stages now take their position from the stage above, counted by one counter whose
reset value is zero, and every estimator reset value is zero. The bench lets both resets
fall after time 0. After the fix (commit b49c4c2) all ten runs pass:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - ``burst_cycles``
     - 4,627
     - 97
   * - ``record_lead_cycles``
     - -3,938
     - 806
   * - ``delay_cycles``
     - 3,840
     - 3,840
   * - records equal to the model's (workload)
     - 0 of 24
     - 24 of 24

Not covered: the gate-level runs, where the flop models may show the same hazard for any
register on a gated clock whose reset value is not its power-up value.
