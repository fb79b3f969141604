# Sukkur-BDE

Sukkur-BDE is the blind burst detector and parameter estimator of an MF-TDMA hub
demodulator. It takes the channelizer's eight time-multiplexed QPSK carriers on its west
edge, finds each burst from its energy envelope without a preamble, and passes every
sample east to the demodulators exactly 3,840 cycles later. While a burst waits in its
carrier's capture ring, a shared estimator measures its sample phase, carrier offset,
carrier phase and unique-word position, and sends a 64-bit record east at least 64 cycles
ahead of the burst. A host reads each frame's records over AHB-Lite. The block is one flat
level, `sukkur_bde`, in IHP SG13G2 at 115 MHz, with eight two-port 512x32 capture rings and
two single-port 256x64 record banks.

![Routed layout of route_15 (RTL 9992ff8)](runs/route_15.png)

**Status.** Release 1.0 is commit f76af29, signed off from a clean `make signoff` of commit
9f5012a ([release_1](runs/release_1.rst)). The landed repository has no `v1.0` tag, so the
releases are named by their commits below. Release 1.0 stays buildable from f76af29. Main is
not signed off.

Main's RTL is d226da5 ([rtl_fix_7](runs/rtl_fix_7.rst)): a stage whose window read a run shuts
out before the window's 32nd word gives the burst back and drops the words read (stage 1
rewinds the FFT, stage 3 restarts its counts), and from the 32nd word on it waits up to 64
cycles for the run to end. The bench's give-back segments of `low_rate`, which fail on 9992ff8
with five records late, pass on it with every record at least 89 cycles inside its deadline.
Its function checks (lock, design, bench 16 of 16, coverage 98.98% of lines and 97.99% of
branches, mutants 27 of 30 and 17 of 20, on the bench of 20d837c) pass. **No layout of d226da5 is finished.**
[route_16](runs/route_16.rst), `make` from synthesis of d226da5 in an empty build folder, was
started after that commit. Its global route stage failed once in the incremental router
(GRT-0229 on a wrapped edge count), and 9894c84 routes the design afresh there instead; with it
the stage passed (setup -0.088 ns, hold -0.100 ns on global-route estimates), and the detailed
route was running when this README was written. Its record gives the stages that had ended, and no timing, power, layout or
sign-off figure below describes main's RTL. The figures below come from route_15 and
signoff_15 on RTL 9992ff8.

On RTL 9992ff8 a clean `make signoff` of commit 12ac17c, which laid it out with the flow of
route_14, ended **SIGNOFF FAIL**. Its report lines were read here; the run is not one of this
repository's runs. It failed:

- `slack`: setup -0.224 ns at the slow corner in func and mbist, `res_carrier[1]_reg/Q` to
  `east_rec_data[58]_reg/D`, 14 of 35,515 endpoints, 1.396 ns in all.
- `clocks`: `hclk` port skew 0.688 ns against at most 0.6 ns at the slow corner in func and
  mbist (`ahb_hrdata[13]_reg/CLK` at 2.392 ns, mean 1.704 ns, 4 of 83 port registers over).
- `electrical`: the clock gate output `_329782_/GCLK` drives 305.8 fF against at most 300 fF
  at the slow corner in func, shift and capture, and one more item fails that the report lines
  read here do not name.
- `record`: `runs/signoff.csv` held signoff_13's figures of RTL 665c6a6.

[route_15](runs/route_15.rst) is `make` from synthesis of 9992ff8 in an empty build folder,
stage by stage, with the flow of 0d8005b (later commits change comments only, up to 9894c84,
which changes the global route stage). Its first final database, from one setup round, failed `slack` in
signoff_14 (`electrical`, `clocks` and `slack` alone: setup -0.10601 ns,
`res_carrier[1]_reg/Q` to `east_rec_data[57]_reg/D`; `electrical` 37 of 37 and `clocks` 32 of 32
passed). The flow then gained a second setup round on the first round's result from its own
extraction (`make sizing2`), and the final database of that round is the one judged now.
signoff_15, the sign-off command's full run with `--record` on that database (with `make check-views`, `make own-checks` and `make views-power` beside it, all passed), ended **SIGNOFF OPEN**: 30 checks passed, `size` open (on the pending list), `frozen`, `levels` and `record` not applicable (the record was written). Setup slack +0.027909 ns and hold +0.040692 ns, `slack` 78 of 78, `clocks` 32 of 32, `electrical` 37 of 37, `drc` 3 of 3 (10,677 s), `lvs` 11 of 11, `gatesim` 24 of 24, `goals` 6 of 6 with full-load power 47.936 mW against the goal of 50.4 mW. `runs/signoff.csv` holds its figures.

| release | built commit | record commit | run | verdict |
|---|---|---|---|---|
| 1.0 | 9f5012a | f76af29 | [release_1](runs/release_1.rst), then `--release` three times | SIGNOFF PASS, 31 checks; release bars 32 checks |
| main, not a release | fba5df2 | fba5df2 | [route_11](runs/route_11.rst) and signoff_10 | SIGNOFF OPEN, 30 checks passed, `size` open (signoff_10) |
| main, not a release | 5497edc | 257a84b | [route_12](runs/route_12.rst) and signoff_11 | no verdict: `drc` unfinished, `slack` failed on one hold path, `size` open |
| main, not a release | 5497edc, flow b8d598c | 351fcfd | [route_13](runs/route_13.rst) and signoff_12 | SIGNOFF FAIL, 29 checks passed, `goals` failed on power, `size` open |
| main, not a release | 665c6a6, flow 4274b45 | 00047cd | [route_14](runs/route_14.rst) and signoff_13 | SIGNOFF FAIL, 28 checks passed, `slack` and `clocks` failed, `size` open; 48.317 mW |
| main, not a release | 9992ff8, flow 0d8005b | 479b908 | [route_15](runs/route_15.rst) and signoff_15 | SIGNOFF OPEN, 30 checks passed, `size` open; 47.936 mW |
| main, not a release | d226da5, flow 9894c84 | none yet | [route_16](runs/route_16.rst), not finished | no verdict: no layout yet |

## Targets and results

The release 1.0 column comes from [release_1](runs/release_1.rst) (`make signoff
SIGNOFF_FLAGS=--record` from a clean checkout of commit 9f5012a) and the own checks inside it.
The route_13 column comes from signoff_12, the sign-off command's full run on route_13's final
database (RTL 5497edc) with the own checks and the view check beside it
([route_13](runs/route_13.rst)), unless a cell names another run. No column describes main's
RTL d226da5, which has no layout yet. route_15 and its sign-off runs (RTL 9992ff8) are in
[route_15](runs/route_15.rst), and signoff_13's figures for route_14 (RTL 665c6a6) are in
[route_14](runs/route_14.rst).

| target | specification | release 1.0 | route_13 (signoff_12) | from |
|---|---|---|---|---|
| full-load power (`power_mw`) | goal at most 50.4 mW, 20% under release 1.0 | 63.07 mW | **50.61 mW, goal missed** (47.21 mW on route_11, signoff_10) | `power`, `goals` |
| clk at the slow corner | 8.695 ns, setup uncertainty 0.26 ns | +0.0616 ns (func, mbist); +0.224 ns shift | +0.0414 ns (func, mbist); +0.161 ns shift and capture | `slack` |
| hold at every corner | 50 ps uncertainty | +0.0372 slow, +0.0464 typical, +0.0389 fast | +0.0442 slow, +0.0557 typical, +0.0278 fast | `slack` |
| hclk | 20 ns, setup uncertainty 0.6 ns | met | met | `slack` |
| modes | func, shift and mbist closed; capture since release 1.0 | setup and hold met in three modes at three corners | met in all four modes at three corners | `slack` |
| electrical rules | Liberty's and the SDC's limits | met, 28 of 28 | met, 37 of 37 | `electrical` |
| clock tree | sharp edges, port registers within 0.5 ns of the mean | met, 24 of 24 | met, 32 of 32: port skew 0.421 ns in func and mbist at the slow corner, 0 of 134 port registers over | `clocks` |
| clk register arrival, slow corner | none | 4.181 to 5.859 ns, mean 4.689 ns | 4.912 to 7.623 ns, mean 5.996 ns | views' clock report |
| estimator occupancy (`burst_cycles`) | at most 180 cycles | 97 | 85 | bench run `test=workload` |
| record lead (`record_lead_cycles`) | at least 64 cycles, for eight simultaneous bursts from 2.8 to 3.5 Msym/s and a lone burst down to 2.16 Msym/s; none below 1.94 Msym/s | 803 | 881 | same |
| pass-through (`delay_cycles`) | exactly 3,840 cycles | 3,840 for every sample, counted from the capture edge (3,841 from the west pins) | 3,840 for every sample, from the cycle on the west pins | same |
| size | about 32,000 instances; at most 48,000 synthesized cells in the size check | missed: 153,617 synthesized cells, 74,760 logic cells (route_7 synthesis) | missed: 85,179 cells without buffers and ties, 175,324 synthesized | `size`, synthesis |
| utilization | outline fixed at the freeze from 53% at the start, die twice as wide as tall | 55.87% at the floorplan, 62.75% routed | 59.00% at the floorplan, 64.05% routed | floorplan and final reports |
| static IR drop | 1.6% per rail at full load | 0.403% VDD, 0.398% VSS | 0.291% VDD and 0.297% VSS | `ir` |
| idle power | at most 15% of full load | 5.1% | 7.1% | own check |
| two carriers | at most 40% of full load | 36.3% | 36.4% | own check |
| standard cells at full / two carriers / idle | none | 65.55 / 23.82 / 3.35 mW | 50.13 / 18.24 / 3.57 mW | own check |
| clock gating | at least 90% of flops | 98.4% | 98.5% | own check |
| memory enables | disabled rings and idle banks never enabled | monitor passes in every run on both netlists; faults 2 of 2 caught | monitor passes in every run on both netlists; faults 2 of 2 caught | bench, `gatesim`, `faults` |
| gate-level simulation | every bench run on both netlists | 24 of 24 | 24 of 24 | `gatesim` |
| equivalence | final netlist equal to the RTL | equiv 6 of 6, rtl 7 of 7 | equiv 6 of 6, rtl 7 of 7 | `equiv`, `rtl` |
| DRC and LVS | clean | drc 3 of 3 with the kit's density rules, lvs 11 of 11 | drc 3 of 3 with the kit's density rules, lvs 11 of 11 | `drc`, `lvs` |
| bench coverage | 90% of lines and branches | 97.96% / 96.91% (99.00% / 97.99% with the bench of ddc6a4f) | 99.03% / 98.05% | `coverage` |
| mutants | 85% of all, 70% of control | 28 of 30 (93.3%), 19 of 20 (95%); survivors 0, 17 and 103 | 27 of 30 (90%), 18 of 20 (90%); survivors 3, 15, 17, 90 and 103 (signoff_12's draw) | `mutants` |

## Closed and open

Closed: the specification and its review table, the bit-exact reference model with its
vectors, the RTL at full size, the self-checking testbench with the memory-enable monitor and
stuck-cell BIST runs, the constraints of the four modes, the flow from synthesis through
placement, clock tree, global and detailed route, two ECO rounds from the sign-off command's
own extraction, the hold stage, the closing stage, the fast-corner hold stage and two rounds
of the setup stage, GDS with metal and Activ fill, the hand-off views with their check and the stand-alone
SDC, the power and IR reports for the three loads, the integration notes and CI. Release 1.0
passed every check of the sign-off command in release_1.

Open:

- Main's RTL d226da5 has no layout and no sign-off yet: route_16 (`make` from synthesis, with the
  global route stage of 9894c84) was started after it and has not finished, and the full sign-off with
  `--record`, the views, the power goal and this README's figures for d226da5 all wait for it.
  The last sign-off, signoff_15 on route_15 (RTL 9992ff8), is SIGNOFF OPEN with `size` open
  (Status). The clean `make signoff` of 12ac17c failed `slack`, `clocks`, `electrical` and
  `record`; route_15 met the first three in signoff_15, with these parts of the flow, which
  route_16 runs unchanged (only its global route stage changed, in 9894c84):
  - `clocks`: the ECO rounds take balancing buffers off late port registers of `clk` and
    `hclk`, each against its own clock's mean, and the closing stage moves the clock pins of
    port registers of either clock toward that clock's mean (`flow/scripts/close.tcl`).
  - `electrical`: the closing stage, and the setup stage again on the extraction, give each
    clock net whose clock gate, `sg13g2_buf_1` or delay cell (limit 0.3 pF) drives over 0.28 pF a
    copy of its driver for the eastern half of the loads, or, with one load, a buffer halfway
    (`flow/scripts/clock_load.tcl`). The buffer halfway on `_329782_`'s net takes the wire off the
    gate and so makes its branch arrive earlier (1.73 ns at the slow corner on route_15), and the
    hold misses that follow are mended by the setup stage.
  - `slack`: the setup stage (`flow/scripts/setup_size.tcl`) sizes, puts a delay cell in front of
    the clock pin of each capture register still under 0.05 ns where the register's hold room,
    its own launch paths and its clock's port window allow, and puts chains of delay cells in
    front of data pins under 0.04 ns of hold at the fast or the slow corner; it runs twice, the
    second time on the first round's result with its own extraction (`make sizing2`), because the
    first round times the nets that it resizes on their old wires (on route_15 its view read
    +0.039 ns where the sign-off command read -0.106 ns).
  - `record`: `runs/signoff.csv` holds signoff_15's figures, written by its `--record` run.
- On route_14 the closing stage read +0.049 ns of setup on its own view where the slow corner,
  timed alone on the extraction of its result, read -0.153 ns; the cause of the gap is not
  known. On route_15's routed database a session of three corners and one of the slow corner
  alone read the same slow-corner setup ([route_15](runs/route_15.rst)), so loading several
  corners is not the cause; the closing stage's readings of the nets that it changes (a moved
  clock pin has no wire in the extraction it reads) were not measured. The setup stage times the
  slow corner alone on the extraction of the closing stage's result.
- Full-load power has not been measured on d226da5. It was 47.936 mW on route_15 (signoff_15, RTL 9992ff8) and 48.317 mW on route_14
  (signoff_13) against the goal of 50.4 mW; 50.611 mW on route_13 (signoff_12,
  [route_13](runs/route_13.rst), which splits the clock network's share and gives the sizing
  trials). The targets table's column is still route_13's.
- No release was made after 1.0: no clean `make signoff` from a fresh checkout has passed since
  release_1.
- Size: the requirements plan about 32,000 instances, and the size check allows at most
  48,000 synthesized cells. Release 1.0's synthesis has 153,617 (release_1), that of RTL
  9992ff8 182,467 (87,753 without buffers and ties) and that of d226da5 185,407 (88,994,
  route_16's synthesis), so the `size` check fails and
  `sukkur_bde:size` stands in `signoff/pending`. The eight ring wrappers hold
  about 25,000 logic cells and the estimator about 19,500, every flip-flop is a scan flop, and
  synthesis adds about as many buffers again ([synth_sizing](runs/synth_sizing.rst)). The
  outline stays as it was fixed at the freeze.
- The record lead falls short of the requirement below 2.8 Msym/s: there it is met only when
  fewer bursts end together, for a lone burst down to 2.16 Msym/s, and below 1.94 Msym/s the
  window alone outlasts the 3,776-cycle deadline (specification, Record deadline).
- Since d226da5 a stage waits up to 64 cycles for a run that shuts out the second half of its
  read, so a stage visit can last up to about 165 cycles, within the requirements' 180 but over
  the 105 that the Record deadline bound counted for each of 26 visits. The bound therefore
  shows that three entries per carrier hold every request only for streams in which no run
  shuts a ring while a stage reads from it, and for bursts that no stage gives back or parks
  (stay at most 3,440 cycles). On 9992ff8 it also covered streams with such runs. A burst that a
  stage gives back or parks waits behind later bursts as well, so no stay within 3,826 cycles is
  shown for it, and survivors 90 and 110 stay open. No stream that drops a request has been
  found ([rtl_fix_7](runs/rtl_fix_7.rst)).
- The lead for eight simultaneous bursts with runs that meet their replay rests on measured
  streams at the low end of the rate range. With the budgets, each burst that stage 3 parks
  after an attempt costs the last record up to 173 cycles, so the lead is shown from 2.90 Msym/s
  with one parked burst, 3.11 with two and 3.36 with three. The give-back segments of `low_rate`
  (three parked bursts and two waits each, 2.807 to 2.83 Msym/s) keep 89 cycles or more.
- The retake segment of `low_rate` reaches stage 3's wait running out (its void window after 64
  cycles without a word) and the FFT's rewind offset held at 32 after two rewinds in a row, and
  the give-back segments reach the rewinds and the waits that end in time. Each rests on the
  stage timing of d226da5 (the retake segment's two rewinds have about 8 words of margin), so a
  change of a few cycles in stage 1 or stage 3 can make a segment pass while it shows less. Of
  the faults that these paths could hide, only a void flag stuck at 0 was tried (caught); an
  offset not held at 32 and flush words not set to zero were not tried.
- The integration notes give route_13's figures, while the committed views come from route_15
  (RTL 9992ff8) and main's RTL is d226da5.
- The buf_4 tree spreads the `clk` registers over 2.711 ns at the slow corner on route_13 (4.912
  to 7.623 ns, views' clock report), against 1.678 ns in release 1.0. The ECO rounds, the
  hold stage and the closing stage absorb it, and the closing stage aims to keep port
  registers within 0.47 ns of their clock's mean. The tree's trial saw the wires of weak
  drivers only after routing (route_9).
- The tree-stage trials compared three settings of one builder topology. The wire of the tree
  (112 to 114 pF at the tree stage) did not change, and no trial moved the root gates or
  rebuilt the trunk (clock_tree_1).
- The RTL of d226da5 starts at 59.70% utilization in the freeze's outline (59.46% for 9992ff8), 6.7 points over the 53%
  from which the outline was sized at the freeze. The CI floorplan check holds the outline to
  the freeze's numbers and reports the starting utilization without holding it.
- Since v1.0 three segments at the end of the bench run `corners` reach every branch of the
  lag walker that the earlier runs left: backward reads of extension words, marks ahead of
  the walk, a mark taken in its decode cycle, two held marks, an unknown time and a backward
  read whose next word is overwritten ([bench_walker](runs/bench_walker.rst),
  [bench_walker2](runs/bench_walker2.rst), [bench_walker3](runs/bench_walker3.rst)). They pass
  on the RTL and on both netlists of release_1. What the bench cannot see there: the second
  held mark's record must be late under the generator's rules, so its marked time shows only
  if the mark is lost. The unknown time and the overwritten read come only for bursts that
  are late anyway (by stage 1's live check or by their age), so a walker that drops the
  unknown flag passes every run, as do one without the live check and three wrong in the
  overwrite branch. A walk that loses its count is not reached, and the port rule rules it
  out. The segments' alignment rests on the walker's and the replay's cadence measured on the
  RTL.
- The walker's new branches are not all reached: no run reaches its pause at a mark ahead
  while a backward read runs, a mark taken in its decode cycle while both finished-time slots
  are full, or the discard of the oldest time (mutant survivor 90, which needs a dropped
  request). The review of the repairs argues that the first two cannot occur under the port
  rule ([rtl_fix_2](runs/rtl_fix_2.rst)).
- The test of a record read racing a swap requires both answers (the record before the swap
  and 0) to occur, and the memory-enable monitor accepts either bank for these reads. The tests
  of the lost marked time, the false late flag and the wrapped age rest on the walker's, the
  replay's and the stages' timing as measured on this RTL.
- The bench's time base after the pass-through repair (vector cycle 0 at `now` 15, the lone and
  pair exit latencies, the exit budget of 1,075 cycles) was derived from the one-cycle change,
  not measured again, and the backlog segment of `irregular` was not checked again to reach
  its state with the replay launching one cycle earlier. The verification chapter's cycles of
  internal events in that segment (such as the fifth result at 38,915 and 55,295) are in the
  numbering from before the repair.
- The bench's bound on the first record after an empty estimator now covers windows that end
  during traffic in consecutive cycles, derived from the ring's ports
  ([bench_first_exit](runs/bench_first_exit.rst)). The last segment of `bursts` ends five
  windows in or beside such traffic, and `corners` two more (carrier 5's first window in the
  marks segment and the overwrite segment's window). The records leave 71 or more cycles
  inside that bound, so a smaller delay would pass. For 17 window ends of `irregular` and
  `corners` whose carriers send faster than an even pace the bound is now 402 to 591 cycles
  instead of 392. Its port model uses offsets of the RTL's pipeline (write bus, chain
  stages), which a new stage there would need checked again.
- The refresh anchor's 5-cycle gap threshold has no margin measured
  ([rtl_fix_1](runs/rtl_fix_1.rst)).
- Mutant survivors of the draws on 665c6a6 (function checks of this work) and on 9992ff8: 2, 15
  and 17 (all), 90, 103 and 110 (control). [bench_give_back](runs/bench_give_back.rst) argues 2
  (the walker's age limit raised to 4,032 cycles) equivalent at the ports, without a tool proof,
  and shows by a k-induction proof that 110 behaves exactly as 90; 90 and 110 need a dropped
  request, which no stream has given.
- Mutant survivors of signoff_11's and signoff_12's draws on 5497edc: 3, 15 and 17 (all), 90 and 103 (control);
  survivor 0 of the earlier draws is not among them (which test kills it was not looked
  into). In the draw of a `design,bench,mutants` run on
  10dc194 (before those segments) they were 0 and 17 (all), which [bench_survivors](runs/bench_survivors.rst) argues
  equivalent at the ports under the port rule, 103 (control, `ring_reader` `left[6]` stuck at 0
  in `left - 1`, equivalent at every port, proved for the reader outside the repository), 90
  (control, the walker's discard of its oldest finished time), which has no test
  ([bench_survivors2](runs/bench_survivors2.rst)), and 3 and 15 (all), which
  [rtl_fix_4](runs/rtl_fix_4.rst) argues equivalent: the walker's age limit on its output raised
  to 4,032 cycles, and stage 1's live check stuck off, which the walker's age check makes
  redundant under the port rule. A lone burst after reset in `resets` kills the earlier
  survivor 95 (stage 1's flush flag without a reset). In that step a burst only 100 noise
  samples after reset gave no record. It starts inside the detector's 128-sample warm-up, in
  which the specification detects no burst, which accounts for it; that step was not run again.
- The clusters segment of `corners` takes its cluster starts from the stream that dropped
  requests on 744e944, so it rests on that RTL's timing (shifted by 0, 1 or 4 to 7 cycles it
  drops none there), and the model cannot tell which of its records are late, so the bench takes
  their late flags from the measured leads. The pairs segment's records leave 51 to 58 cycles
  inside their 375-cycle bound.
- The committed views in `views/` come from route_15 (RTL 9992ff8), not from main's RTL. Their timing models do not hold the 8 ns
  bound of the asynchronous inputs (integration notes). Scan capture is constrained but not
  simulated, and no test pattern set exists.

## Building and testing

The project needs the tools of the chip machine on `PATH`: the sign-off command `signoff`
(the project's sign-off: only its SIGNOFF PASS counts), Yosys with `read_slang`,
OpenROAD, Verilator, KLayout and Python 3, with the IHP SG13G2 kit under `$PDK_ROOT` and
OpenROAD-flow-scripts' platform files under `$FLOW_HOME`.

The test command is `make ci`. It runs `signoff run signoff/sukkur_bde.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run
--early` on the placed database and the floorplan and scan check (`scripts/check_floorplan.tcl`).
`.ci/run` installs what is missing, calls these steps one by one and also shows the
floorplan check rejecting a database with a flipped ring. A clean run took 660 s on the chip machine (commit b4d0fec).

| command | what it does |
|---|---|
| `make cases` | regenerates the bench vectors with `python3 model/gen_cases.py` |
| `make synth`, `make floorplan`, `make place` | the flow stages, each rebuilt when its inputs' content changes |
| `make cts`, `make grt`, `make route` | clock tree, global route and detailed route |
| `make eco` | two rounds of the sign-off command's own extraction (its `parasitics` check alone, `flow/scripts/parasitics.sh`) and the closure ECO on those wires, corner by corner |
| `make hold` | the extraction of ECO round 2's result and the hold stage, which removes chains of repair buffers and puts delay cells in front of every pin still short of hold |
| `make close` | the extraction of the hold stage's result and the closing stage: port registers of `clk` and `hclk` far from their clock's mean, slew misses at SRAM inputs, clock nets whose clock gate or small driver carries over 0.28 pF of its 0.3 pF limit split by a copy of the driver or buffered halfway, setup by sizing |
| `make fast` | the extraction of the closing stage's result and the fast-corner hold stage: the fast corner's hold misses, listed in a session of that corner alone with the SDC read after the extraction, get delay cells where the slow corner's setup allows |
| `make sizing` | the setup stage: the fast corner's hold room and short pins listed alone; then, timed at the slow corner alone on the extraction of the closing stage's result, sizing, delay cells in front of capture registers' clock pins for setup misses, and chains of delay cells in front of data pins under 0.04 ns of hold at either corner; then the fast corner's hold checked alone |
| `make sizing2` | the sign-off command's extraction of the setup stage's result and a second setup round with the same script on that result and its extraction |
| `make final`, `make gds` | final database, netlist and parasitics, and the GDS with a picture of the routing and with metal fill |
| `make own-checks` | the project's own checks (reset, gating, scan shift, utilization, power ratios) on the final database |
| `make power-domains` | the power check's figures split by root clock gate, after `make check-power` |
| `make clock-tree` | the `clk` tree by level, kind, size and fanout with each level's wire, pin load and (with `TREE_SAIF`) power, and a picture of it |
| `make views` | LEF, per-corner Liberty and SPEF, netlists, the SDC of each mode at each corner and GDS for hand-off (`views-models`), the power and IR reports for full, two-carrier and idle load from the own power check's activity (`views-power`), and the view check (`check-views`); `make views-commit VIEWS_RUN=<run>` copies the small views into `views/` |
| `make signoff` | everything from a clean checkout to GDS, the views and their check, then the whole sign-off run with the own checks and the power and IR reports beside it; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. From a clean checkout it took 12,603 s of wall time on the chip machine, 7,932 s of it in the flow's stages and 4,383 s in the sign-off command, whose `drc` check took 4,312 s (release_1) |
| `make ci` | the landing checks above |

Documents: [specification](doc/specification.rst), [interface](doc/interface.rst),
[estimator](doc/estimator.rst), [verification](doc/verification.rst), the
[integration notes](doc/integration.rst) and the [review table](doc/design_review.rst).


## RTL freeze

The RTL is frozen at commit 9992ff8 with `UW_LANES` at 4. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test, named in its commit. The first
freeze, at ce737c3, went through the whole flow and the sign-off run [signoff_1](runs/signoff_1.rst).
The change to 5912d63 answers that run's failing gate-level tests (a record read beyond the
readable bank's count reached the SRAM), and with it synthesis ties every scan flop's enable to
`scan_en` and keeps the RTL's state encodings; 5912d63 went through the whole flow and the
sign-off runs signoff_2 and signoff_3. The change to 26bc9c3 answers the power check on the
routed netlist of 5912d63 (two carriers at 52.1% of full load against 40%): the estimator's
root gate opens only for a request on its way into the queue or a burst in the estimator, and
the west port registers load I and Q only for carriers that are on
([power_cts_3](runs/power_cts_3.rst)). The change to 562c8f4 answers the rtl check's stop on
26bc9c3 (precheck_4 and rtl_route): register bits that synthesis removed are now constants or
narrower registers in the RTL ([rtl_fp](runs/rtl_fp.rst)). The change to 54a8011 answers the
bench run `enable` and three segments of `corners`, which 562c8f4 failed with legal west
traffic: the FFT's `room` counts a burst in the cycle of its tag push, so a result never finds
both result slots full, and a refresh anchor waits for a sample at least 5 cycles after the
one before, so the replay has its extension word in time and the one-word extension write
queue never overflows ([rtl_fix_1](runs/rtl_fix_1.rst)). The change to 81db7d1 answers the
walker lap of `corners`. The changes to 44b6e2b and c80552c answer six cases that failed at the
ports of 81db7d1 with legal input, each with a bench test that fails on 81db7d1: a lost marked
time, a false late flag after a silence, a clustered burst dropped by the one-entry queue, a
pass-through of 3,841 cycles, a record read racing a swap and a BIST run started by a level
held over `rst_n`, and then the clock-tree stage's path through the new three-entry queue
([rtl_fix_2](runs/rtl_fix_2.rst)). The changes to 9c2ce6b and 744e944 answer design review
finding V1 on clustered arrival: stage 1's window reads take port A ahead of the lag walker,
and stage 1 passes over a carrier whose ring writes in consecutive cycles
([rtl_fix_3](runs/rtl_fix_3.rst)). The changes to 247104a, 10dc194 and 5497edc answer a late
flag missed by a window that spans a silence of about 65,536 cycles, a lone burst held back by
the pass-over behind pairs of samples, and design review findings W1, W2 and X1 on clustered
arrival: the lag walker ages every time it holds, stage 1's window reads take port B while
writes hold port A, and stage 1 passes over a carrier only while it would be shut out of both
ports ([rtl_fix_4](runs/rtl_fix_4.rst)). The change to 665c6a6 answers a carrier's run that meets
the replay of its own earlier run just after a stage has taken the carrier's burst, which held
the estimator for the run and made other carriers' records late at 2.8 Msym/s (design review
X2): a stage that gets no word for 16 cycles while the ring runs gives the burst back, and
stage 3 reads on port A while the replay holds port B ([rtl_fix_5](runs/rtl_fix_5.rst)). The
changes to bcc4566 and 9992ff8 answer the probe stream that held stage 3 five times with both
of its parking places taken and made four of eight simultaneous records late at 3.5 Msym/s
within the port rules: stage 3 parks its bursts in their queue entries, so a run costs it one
attempt whatever else is parked, and it restarts parked carriers in turn
([rtl_fix_6](runs/rtl_fix_6.rst)). The change to d226da5 answers seven runs that meet their
replay one after another behind eight windows at 2.807 to 2.83 Msym/s, where each give-back
cost a whole window read and records left late: a give-back before the window's 32nd word
drops the words read, and from the 32nd word on the stage waits for the run
([rtl_fix_7](runs/rtl_fix_7.rst)).

The outline was fixed at 26bc9c3 from 53% starting utilization, twice as wide as it is tall,
and it is now a pair of numbers in the block's setup, so an RTL change leaves the die, the
macros and the taps in place. The plan is about 32,000 instances, and the design misses it
(open list below; [synth_sizing](runs/synth_sizing.rst) has the first synthesis, 65,157
logic cells at commit b49c4c2). Synthesis of 562c8f4 (`make synth`, in the flow run of commit
2bab539) gives the figures below. Synthesis of 54a8011 with the same flow gives 65,092 logic
cells (1,389,194 um2, the same 14,067 flip-flops) and 53.00% at the floorplan. Synthesis of
744e944 gives 165,493 synthesized cells, 80,441 of them logic cells with 16,166 scan
flip-flops, and 57.95% at the floorplan (route_11). Synthesis of 5497edc gives 175,334
synthesized cells, 85,179 of them logic cells with 16,343 scan flip-flops, and 59.00% at the
floorplan (route_12). Synthesis of 665c6a6 gives 177,843 synthesized cells (route_14). Synthesis of
9992ff8 gives 182,467 synthesized cells, 87,753 of them logic cells ([rtl_fix_6](runs/rtl_fix_6.rst)),
and synthesis of d226da5 185,407, 88,994 of them logic cells with 16,666 scan flip-flops, and
59.70% at the floorplan (route_16's synthesis, [rtl_fix_7](runs/rtl_fix_7.rst)).

| quantity | value |
|---|---|
| logic cells, without synthesis buffers and tie cells | 65,310 |
| synthesized logic cell area | 1,391,180 um2, of which flip-flops 893,311 um2 |
| macro area, ten SRAMs | 1,391,562 um2 |
| die | 3,311.28 x 1,655.64 um (core 3,290.88 x 1,640.52 um) |
| starting utilization at the floorplan | 53.04% |

`scripts/taps.tcl` reads the supply taps from the power-grid database and writes them as
sign-off's power sources. They sit on the TopMetal2 edge straps, VDD at one sixth, one half and
five sixths of the die width and VSS 40 um west of each, and each is a pin from its strap to the
die edge, where the chip's strap meets it (um from the die's lower-left corner; eco_5 and all
earlier runs had VSS at the VDD x and square pins on the straps, [taps_1](runs/taps_1.rst)):

| rail | edge | x (um) | y (um) |
|---|---|---|---|
| VDD | north | 551.88, 1,655.64, 2,759.40 | 1,631.08 |
| VDD | south | 551.88, 1,655.64, 2,759.40 | 29.56 |
| VSS | north | 511.88, 1,615.64, 2,719.40 | 1,611.08 |
| VSS | south | 511.88, 1,615.64, 2,719.40 | 9.56 |
