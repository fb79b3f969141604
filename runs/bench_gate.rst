Bench: requests at the estimator's gate
=======================================

With 00e2e3e, ``clk_est`` opens only while a request is on its way into the queue or a burst
is in the estimator. The bench passed on that RTL, but no run was built to meet the gate's
edges. The consecutive pairs and offsets that the new report finds in the old vectors show
it: ``bursts`` had three pairs of window ends in consecutive cycles at an idle estimator, the
other runs none, and no run had a window end within 18 cycles of a lone record's exit. The
``resets`` run asserted ``rst_n`` while the estimator was empty, so its check of ``STATUS``
after the reset could not see a busy bit left over.

We extended two runs rather than adding one, since the bench already has the twelve runs
that the sign-off command allows. ``irregular`` gained a segment after its last record
(settings at an idle estimator, a pair of window ends in consecutive cycles, two chains
of bursts around the exits), and ``resets`` now asserts ``rst_n`` with seven bursts in the
estimator and compares the first records after it with those of the same bursts before it.
The report of the new irregular run::

   estimator gate: 1 pairs of window ends in consecutive cycles at an idle estimator, window ends at 3 6 9 -15 -12 -11 -7 -3 -2 cycles from a lone record's exit
   rst_n asserted with 7 bursts in the estimator

Every record matched the model and ``QUEUE_DROP`` stayed 0, so no RTL fault was found.
The chains were placed with latencies measured on this RTL. A first placement with one
latency of 313 cycles for every carrier reached only two offsets at or above 0, because a
ring nearer the sink of its return chains is served up to 15 cycles sooner. The generator
now takes the latency per carrier.

Each new check was seen to fail on a wrong expectation in a scratch copy outside the
repository:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Wrong expectation
     - Result
   * - ``irregular`` asking for two pairs and ten offsets
     - ``BENCH FAIL ... 1 pairs of window ends in consecutive cycles at an idle estimator, the run needs 2`` and ``... 9 offsets from -18 to 10 ..., the run needs 10``
   * - chains placed with latencies 30 cycles too long
     - one offset reached, ``the run needs 8``
   * - records computed with the old ``EST_CFG``, or the old ``UW_LO``
     - 8 and 16 records of the segment differ from the model's
   * - ``STATUS`` before the reset expected without the busy bit
     - ``read of 00c gave 000100ff, expected 000000ff under mask 0001ffff``
   * - one bit of a record before the reset inverted
     - ``carrier 3 record ... after the reset, ... for the same burst before it``
   * - first ``STATUS`` after the reset expected with the busy bit
     - ``first STATUS read served after rst_n release gave 00000000``

Figures of the function checks, before on ae8b048 and after on this branch:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - bench runs
     - 16 of 16
     - 16 of 16
   * - coverage, lines
     - 98.79%
     - 98.70%
   * - coverage, branches
     - 97.25%
     - 97.17%
   * - mutants caught, all modules
     - 26 of 30
     - 26 of 30
   * - mutants caught, control logic
     - 17 of 20
     - 17 of 20
   * - ``irregular`` length
     - 26,624 cycles
     - 35,000 cycles
   * - CPU time of the twelve runs
     - 6.9 s
     - 6.6 s

The coverage loss is one branch, the ``DECODE`` state of ``regs`` seeing its request
withdrawn. The old ``resets`` run reached it only because ``hresetn`` happened to fall in
that state, and the longer run moves the clock phases. The survivors are those of the record
on the bench's mutant survivors, and the ``pending`` survivor of ``est_fetch`` still leaves every port
unchanged, now also for a reset with bursts in the estimator.

Not run: gatesim and the rest of sign-off.
