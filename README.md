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

![Routed layout of the RTL freeze, commit 26bc9c3, after two ECO rounds (record eco_4)](runs/route.png)

The design is not signed off. The last full sign-off run, [signoff_4](runs/signoff_4.rst) on
the RTL freeze 26bc9c3 (final database of [eco_4](runs/eco_4.rst)), ended SIGNOFF OPEN with 26
checks passed, `drc` and `lvs` among them, and `rtl`, `slack` and `electrical` failing on
exactly the rows that `signoff/pending` held then. Each of those misses has since been
answered by a change that a run of its own measured:

- Setup and the SRAM output loads: the ECO of commit 6359cb7 meets setup (+0.003 ns) and every
  electrical limit at the sign-off command's extraction ([eco_5](runs/eco_5.rst), precheck_5).
- Hold: the two scan-input misses were chain steps from an ordinary clock branch into one
  behind a macro gate, clocked about 1 ns later, and `repair_timing -hold` called them met on
  its own placement estimates. The hold stage after ECO round 2 puts delay cells in front of
  every pin short of hold at the sign-off command's extraction; on eco_5 the command's `slack`
  then passes with hold +0.040 ns ([hold_1](runs/hold_1.rst)). The chains now start with the
  late branch's registers, so they cross once and from late to early (commit dbbc0f9).
- The rtl check: commit 562c8f4 writes the 34 register bits that synthesis removed as
  constants or narrower registers, and the check passes 7 of 7 items on its floorplan netlist
  ([rtl_fp](runs/rtl_fp.rst)).

A flow run with all of these from synthesis (commit 2bab539, with the supply taps of
[taps_1](runs/taps_1.rst)) has finished its first ECO round ([route_5](runs/route_5.rst):
setup -0.069 ns and hold -0.047 ns at the fast corner on one endpoint at the sign-off command's
extraction after round 1, before the second round and the hold stage, which have not run). A run of the
flow of commit 897c52f, with the freeze's taps and otherwise the same, reached the first ECO
round before it was stopped to give that run the machine ([route_4](runs/route_4.rst):
setup +0.009 ns and hold met at global route, no overflow, no routing violation, and the
first round's repair starting from setup -0.614 ns and hold -0.177 ns at sign-off's
extraction). No full sign-off run has judged the current RTL and flow. Since signoff_4 the project
also gained the memory-enable monitor on the macro pins, stuck-cell BIST runs, the hand-off
view check and the [integration notes](doc/integration.rst) ([views_1](runs/views_1.rst)).

## RTL freeze

The RTL is frozen at commit 54a8011 with `UW_LANES` at 4. A later change to `rtl/` needs a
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
queue never overflows ([rtl_fix_1](runs/rtl_fix_1.rst)).

The outline was fixed at 26bc9c3 from 53% starting utilization, twice as wide as it is tall,
and it is now a pair of numbers in the block's setup, so an RTL change leaves the die, the
macros and the taps in place. The planned size is the one that the first synthesis measured,
about 65,000 logic cells at four unique-word lanes
([synth_sizing](runs/synth_sizing.rst): 65,157 at commit b49c4c2), with a ceiling of twice
that in the locked limits. Synthesis of 562c8f4 (`make synth`, in the flow run of commit
2bab539) gives the figures below. Synthesis of 54a8011 with the same flow gives 65,092 logic
cells (1,389,194 um2, the same 14,067 flip-flops) and 53.00% at the floorplan.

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

## Targets and results

Unless a row says otherwise, the figures come from the sign-off run signoff_4 on the RTL of
commit 26bc9c3 with the flow of commit 5b327de (ECO of ed219c3), and the own checks from
`make own-checks` on the same final database. Rows marked eco_5 and hold_1 are from `signoff
run --only` on those databases (RTL 26bc9c3). The bench, coverage and mutants rows are from
`signoff run --only lock,design,bench,coverage` and `--only mutants` on the RTL of 54a8011,
before and after the merge with the walker lap and the refresh-anchor segments of `corners`
([rtl_fix_1](runs/rtl_fix_1.rst)). The memory-enable and gate-level rows are from commit
28b1bbb, whose RTL is 562c8f4 (faults 2 of 2), and have not run on 54a8011.

| target | specification | measured | from |
|---|---|---|---|
| clk at the slow corner | 8.695 ns, setup uncertainty 0.26 ns | signoff_4: -0.115 ns on one endpoint; eco_5 and hold_1: +0.003 ns | `slack` |
| hold at every corner | 50 ps uncertainty | signoff_4 and eco_5: -0.107 ns slow, -0.060 ns typical, -0.018 ns fast on a scan-input path; hold_1: +0.040 ns, every mode and corner | `slack` |
| reset bypass in shift | 8 ns | met (recovery in shift passes) | `slack` |
| hclk | 20 ns, setup uncertainty 0.6 ns | no miss; +6.857 ns at the flow's extraction | `slack`, eco_4 |
| electrical rules | Liberty's and the SDC's limits, a buffer at every port | signoff_4: one SRAM output at 64.91 fF against 64 fF; eco_5 and hold_1: met | `electrical` |
| clock tree | sharp edges, port registers near the mean | met (signoff_4, eco_5) | `clocks` |
| macro clock lead | about 1.0 ns at the slow corner | 1.122 ns on average | own check |
| modes | func, shift, mbist closed | all three timed at three corners; closed on hold_1's database for slack and electrical, not yet in a full run | `slack` |
| estimator occupancy (`burst_cycles`) | at most 180 cycles | 97 | bench run `test=workload` |
| record lead (`record_lead_cycles`) | at least 64 cycles | 803 | same |
| pass-through (`delay_cycles`) | exactly 3,840 cycles | 3,840 for every sample | same |
| size | about 65,000 logic cells, ceiling 130,000 | 65,310 logic cells (synthesis of 562c8f4), 65,092 (synthesis of 54a8011) | `size`, synthesis |
| utilization | 53% at the start, die twice as wide as tall | 53.04% at the floorplan of 562c8f4, 53.00% at that of 54a8011; 59.43% routed on eco_4 | floorplan report, own check |
| static IR drop | 1.6% per rail at full load | 0.38% on VDD, 0.37% on VSS; 0.604% and 0.612% in the hand-off reports of eco_5, 38% of the 2% budget at 1.25 times full load ([views_1](runs/views_1.rst)) | `ir`, `make views` |
| idle power | at most 15% of full load | 5.3% (3.192 of 60.028 mW) on the final netlist with the flow's extraction, each run averaged over its window; 5.4% on the detailed route with sign-off's slow extraction ([power_route_1](runs/power_route_1.rst)) | own check |
| two carriers | at most 40% of full load | 36.8% (22.103 of 60.028 mW) on the final netlist; 36.9% on the detailed route | same |
| clock gating | at least 90% of flops | 98.3% | same |
| memory enables | disabled carriers' rings and idle record banks never enabled in functional mode | the testbench's monitor on the ten macros' MEN pins passes in every run on RTL (commit 28b1bbb) and on both netlists of eco_5; its two faults are caught | bench, `gatesim`, `faults` |
| gate-level simulation | every bench run on both netlists | 24 of 24 items: every run on the synthesized and the final netlist | `gatesim` |
| equivalence | final netlist equal to the synthesized one and the RTL | equal to the synthesized netlist; against the RTL undecided on 26bc9c3, 7 of 7 items on the floorplan netlist of 562c8f4 ([rtl_fp](runs/rtl_fp.rst)) and of 54a8011 ([rtl_fix_1](runs/rtl_fix_1.rst)) | `equiv`, `rtl` |
| DRC and LVS | clean | LVS clean (11 of 11 items); DRC clean (862 KLayout rules, 2 h 56 min on a shared machine; SRAMs as the kit's black boxes), both on eco_4's GDS without fill; the kit's density rules pass on eco_5's filled GDS | `drc`, `lvs`, own density check |
| bench coverage | 90% of lines and branches | 98.88% of lines, 97.66% of branches on the RTL of 54a8011 before the merge with the walker lap and refresh-anchor segments (fix_fn); cannot run on the merged bench while `corners` fails on the lost walker (integ3_fn) | `coverage` |
| mutants | 85% of all, 70% of control | 28 of 30 (93%) of all, 18 of 20 (90%) of control caught on the RTL of 54a8011 before the merge (fix_mut); on the merged bench the check stops at its clean run of `corners` (integ3_mut), and in its build mutant 0 still fails `corners` on lines of its own; [bench_survivors](runs/bench_survivors.rst) explains the survivors | `mutants` |

## Closed and open

Closed: the specification and its review table, the bit-exact reference model with its
vectors, the whole RTL at full size, the self-checking testbench (one of its runs fails on a
miss of the RTL, below), the memory-enable monitor and stuck-cell BIST runs, the constraints for the three modes, the flow from synthesis
through placement (with port buffers), clock tree, global and detailed route, the closure
ECO from the sign-off command's own extraction with its hold stage, GDS with metal fill,
hand-off views with their check and the power and IR reports for the three loads, the
integration notes, and CI. In signoff_4 the checks lock, design, bench, coverage, mutants,
gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, antenna,
power, ir, lvs, corners, parasitics, sdc, constrained, exceptions, clocks, drc and goals
passed.

Open:

- No full sign-off run on the current RTL (54a8011) and flow. The flow run of commit 2bab539
  builds 562c8f4, without the change of 54a8011, so the flow has to run again from synthesis
  on the current RTL. A pre-run of the timing, clock, electrical and netlist checks then renews
  `signoff/pending`, and `make signoff SIGNOFF_FLAGS=--record` judges it. The change has had
  no timing, gate-level or power run yet ([rtl_fix_1](runs/rtl_fix_1.rst)). Until then the
  pending file holds no row of the sign-off command beyond the corners, coverage and mutants
  rows of the lost walker below.
- Setup reached +0.003 ns at the sign-off command's extraction on eco_5, short of the 50 ps
  that the ECO now aims for (round 2 repairs to 0.10 ns, commit 544553a). Not measured yet.
- The supply taps of taps_1 have run through the power-grid stage and placement only. DRC, LVS
  and the static drop have not seen them.
- LVS and the kit's full DRC deck have not run on a filled layout.
- The committed hand-off views and their `[[rebuilt]]` entries wait for the final database
  of the current flow (`make views-commit VIEWS_RUN=<run>` writes them).
- `make signoff` from a clean checkout takes longer than a working session: about 4.5 hours of
  flow with the hold stage and 2.9 hours of sign-off (signoff_4), with the own checks and power
  reports now beside the sign-off command. The third ECO round crashed in the global router
  twice (eco_4, eco_5) and stays out of the make stages.
- A miss of the RTL that legal west traffic reaches, in the bench run `corners`, with a row in
  `signoff/pending` ([bench_hazards](runs/bench_hazards.rst)). After a walker lap whose
  4,090-cycle silence makes no anchor, the walker is still lost at the next mark, and a record
  with a lead of 1,432 cycles is flagged late. While it fails, the coverage and mutants checks
  cannot run, because both need every run to pass. It needs a change of `ring_walker` with this
  run as its reason. The estimator backlog and the two refresh-anchor segments of `corners`,
  and the anchor cluster of `enable`, failed on 562c8f4 and pass on 54a8011
  ([rtl_fix_1](runs/rtl_fix_1.rst)).
- Mutants: survivors 17 (all) and 102 and 108 (control) pass every bench run, and
  [bench_survivors](runs/bench_survivors.rst) argues all three equivalent in full. 17 was
  caught by the estimator backlog of `irregular` until 54a8011 made its state unreachable.
  Survivor 0 is caught by the walker lap in `corners`, whose margin is only 7 samples over the
  ring, and 94 by the bench's bound on the first record after a window ends at an empty
  estimator.
- The timing models of the views do not hold the 8 ns bound of the asynchronous inputs, and
  the SDC files read the sign-off command's `sdc.tcl` (integration notes).
- Design-review rows that rest on `slack` are covered only by hold_1's partial run, not by a
  full one.

## Building and testing

The project needs the tools of the chip machine on `PATH`: the sign-off command `signoff`
(the project's sign-off: only its SIGNOFF PASS counts), Yosys with `read_slang`,
OpenROAD, Verilator, KLayout and Python 3, with the IHP SG13G2 kit under `$PDK_ROOT` and
OpenROAD-flow-scripts' platform files under `$FLOW_HOME`.

The test command is `make ci`. It runs `signoff run signoff/sukkur_bde.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run
--early` on the placed database and the floorplan and scan check (`scripts/check_floorplan.tcl`).
`.ci/run` installs what is missing, calls these steps one by one and also shows the
floorplan check rejecting a database with a flipped ring. A clean run takes about 16 minutes.

| command | what it does |
|---|---|
| `make cases` | regenerates the bench vectors with `python3 model/gen_cases.py` |
| `make synth`, `make floorplan`, `make place` | the flow stages, each rebuilt when its inputs' content changes |
| `make cts`, `make grt`, `make route` | clock tree, global route and detailed route |
| `make eco` | two rounds of the sign-off command's own extraction (its `parasitics` check alone, `flow/scripts/parasitics.sh`) and the closure ECO on those wires, corner by corner |
| `make hold` | the extraction of ECO round 2's result and the hold stage, which puts delay cells in front of every pin still short of hold |
| `make final`, `make gds` | final database, netlist and parasitics, and the GDS with a picture of the routing and with metal fill |
| `make own-checks` | the project's own checks (reset, gating, scan shift, utilization, power ratios, density) on the final database and GDS |
| `make power-domains` | the power check's figures split by root clock gate, after `make check-power` |
| `make views` | LEF, per-corner Liberty and SPEF, netlists, SDC and GDS for hand-off (`views-models`), the power and IR reports for full, two-carrier and idle load from the own power check's activity (`views-power`), and the view check (`check-views`); `make views-commit VIEWS_RUN=<run>` copies the small views into `views/` |
| `make signoff` | everything from a clean checkout to GDS, the views and their check, then the whole sign-off run with the own checks and the power and IR reports beside it; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. On this machine the flow took about 4.3 hours with two ECO rounds (eco_3, eco_4), before the hold stage (46 minutes on eco_5, hold_1), and the sign-off run 2.7 to 3.2 hours, its `drc` check most of that |
| `make ci` | the landing checks above |

Documents: [specification](doc/specification.rst), [interface](doc/interface.rst),
[estimator](doc/estimator.rst), [verification](doc/verification.rst), the
[integration notes](doc/integration.rst) and the [review table](doc/design_review.rst).
