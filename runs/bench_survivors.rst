Bench: mutant survivors of the function checks
==============================================

The sign-off command's mutants check passed in signoff_2 with 26 of 30 mutants caught over
all modules and 15 of 20 in control logic. Nine mutants survived every bench run. We worked
out for each one what it changes at the ports, using a scratch copy of the RTL outside the
repository in which every survivor could be switched on by a plusarg, and compared the
outputs of both versions cycle by cycle.

Two survivors broke behaviour that the specification states and the bench did not check,
and each got a new check:

* Survivor 99 (``est_queue``, the best-time update of the queue's sweep inverted) serves
  waiting bursts in a scrambled order. Every record still matched the model, because the
  bench matched records per carrier only. The vector runs now check that no record leaves
  before the record of an older burst of another carrier that was already waiting, with the
  wait and latency bounds given in the verification chapter. With the mutant, ``workload``,
  ``low_rate``, ``enable``, ``bursts`` and ``corners`` fail::

     BENCH FAIL cycle 21605: carrier 0 record (marked cycle 7349) left at 10125, before the record of carrier 2 (marked cycle 7347, window end 9442)

* Survivor 95 (``regs``, bit 2 of ``late_count`` inverted at the adder) counts 0, 5, 2, 7, 4,
  1, 6, 3, 8, 13, 10, and so lands on the right total after ten late records, which is
  exactly what ``corners`` has. The generator now adds a ``LATE_COUNT`` read wherever no late
  record can leave during the access, which gives reads of 1 and 9 in ``corners``::

     BENCH FAIL cycle 9010: host read 1 of 038 at vector cycle 8980 gave 00000005, expected 00000001 under mask 0000ffff

Two more needed a faulty macro, which the bench had no way to plant while the macros used the
kit's model. The macros now use the bench's own models around the kit's cores, and the
``mbist`` run's ``+stuck_bit`` option plants a stuck cell in ring 5 and then in record bank 1,
each for a BIST run of its own that must raise ``mbist_fail`` (verification chapter, Memory
BIST faults). Both are caught by ``test=mbist,stuck_bit``:

* Survivor 12 (``mbist``, ``op_write`` stuck at 1 in ``!op_write``, which holds ``bist_ren``
  low) stops every March read, so neither stuck cell is found::

     BENCH FAIL cycle 29681: mbist_fail 0 after a run over a stuck cell
     BENCH FAIL cycle 36417: mbist_fail 0 after a run over a stuck cell

* Survivor 29 (``u_rec_mem1``, ``A_BIST_WEN`` stuck at 1) turns every read of bank 1 into a
  write with write-through, which returns the written word and never the stuck cell. The ring
  run still passes, and the bank run fails::

     BENCH FAIL cycle 36417: mbist_fail 0 after a run over a stuck cell

Note that 29 is caught only because the stuck cell is in bank 1, the bank that the mutant
touches, and because the bench's model returns the written word on a write-through read, as
the kit's core does. A model that showed the stuck bit on a write-through read too would let
the mutant pass.

The other five change nothing at the ports in any use that the specification allows, or
need a state that no short run reaches. The scratch runs named below gave identical port
traces (every output, every cycle) with and without the mutant.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Survivor
     - Mutant
     - Why no test catches it
   * - 0
     - ``ring_wr``, ``stale[c]`` stuck at 0 in the anchor decision
     - A sample is an anchor anyway after a gap of 4,096 cycles or more, and after two
       period ticks since the last anchor, which covers a gap that wraps the 16-bit time.
       The flag alone decides only a gap of exactly 4,095 cycles whose scan slot falls in the
       cycle before the sample's encoding. That sample is then written with a full delta of
       4,095 instead of its arrival time, and the replay and the lag walker give it the same
       time either way. Scratch runs with 4,095-cycle gaps on all eight carriers hit this
       case 16 times with identical ports.
   * - 17
     - ``est_fft``, second result slot not written when a result and a take meet with two
       results waiting
     - No run queues a second result for stage 3, because stage 3 (about 81 cycles at four
       lanes) is faster than stage 1 (about 85). A backlog of two needs stage 3 starved on
       port B by the replay of a dense cluster of its carrier, and then an exact-cycle meeting
       of a peak and a take. The ``bursts`` run gave identical ports.
   * - 93
     - ``est_fetch``, ``pending`` never reset
     - A flag left high by ``rst_n`` makes stage 1 push one flush frame as soon as
       ``clk_est`` opens at the next enable. The flush only pushes out the frame that the FFT
       holds, whose tag is not a burst, and no request can come before the carrier's warm-up
       and first window, thousands of cycles later. A scratch run with ``rst_n`` falling
       while ``pending`` was high gave identical ports.
   * - 102
     - ``u_ring7.u_reader_a``, ``left[6]`` stuck at 0 in ``left - 1``
     - ``left`` starts at 64, the only value with bit 6 set. With the bit read as 0 the
       count goes 127, 62, 61 and on, and still reaches 0 after exactly 64 grants. The
       reader only uses ``left != 0``, so the reads are the same. The mutant is equivalent.
   * - 108
     - ``est_fft``, ``tag1`` written on every tag push
     - ``tag1`` is read only at a frame end with two tags held, and the push that raises the
       count to two writes it in both versions. The extra writes fall at pushes where
       ``tag1`` holds no live tag, since a push at two tags without a frame end would need a
       third frame in the FFT, and a frame always ends within the first steps of the frame
       after next. The ``bursts`` run gave identical ports. The mutant is equivalent.

Survivor 17 points at a hazard that we did not simulate. Stage 1 can start a burst in the
cycle of the previous frame's tag push, when ``held`` does not count that frame yet, so a
third result could find both result slots full. It needs the same starved stage 3, which
no run produces.

Figures of the function checks, before from signoff_2, then after the checks for 95 and 99
from ``signoff run signoff/sukkur_bde.toml --only bench,coverage,mutants -j 4``, and last
with the stuck cells from ``signoff run signoff/sukkur_bde.toml --only
design,bench,coverage,mutants -j 3``. Each run passed all its checks. Survivors 95 and 99 are
caught by ``corners`` and ``low_rate``, 12 and 29 by ``mbist``, and the other five survive as
listed above:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - 95 and 99
     - stuck cells
   * - mutants caught, all modules
     - 26 of 30
     - 26 of 30 (2 proved equivalent, 1 set aside)
     - 28 of 30 (2 proved equivalent)
   * - mutants caught, control logic
     - 15 of 20
     - 17 of 20 (1 proved equivalent, 1 set aside)
     - 17 of 20 (1 proved equivalent, 1 set aside)
   * - bench runs
     - 16 of 16
     - 16 of 16
     - 16 of 16
   * - coverage
     - 98.78% lines, 97.23% branches
     - 98.78% lines, 97.23% branches
     - 98.79% lines, 97.25% branches
   * - simulated length of the twelve runs
     - unchanged
     - unchanged
     - ``mbist`` 13,475 cycles longer (36,588)
   * - CPU time of the twelve runs
     - 9.6 s
     - 8.4 s
     - 8.0 s

The CPU times were taken on a shared, loaded machine, and their differences are noise. The
new reads fall inside the existing ``corners`` run, and the order check costs one pass over
pairs of records at the end of each vector run. The two BIST runs over stuck cells add about
6,700 cycles each to ``mbist``.

The checks for 95 and 99 were not run through gatesim. With the stuck cells, ``signoff run
signoff/sukkur_bde.toml --only gatesim -j 3`` passed 24 of 24 items on the synthesized netlist
and the final database of eco_5 (every run on both netlists, from three random starts and from
all ones), and ``--only faults`` and ``--only macros`` passed too. The rest of sign-off was not
run.
