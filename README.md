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

![Routed layout of the RTL freeze, commit 5912d63, after two ECO rounds (record eco_3)](runs/route.png)

The design is not signed off. The RTL freeze moved from 5912d63 to 26bc9c3 to answer the
two-carrier power miss, and the layout figures below are still those of 5912d63, which went
through the whole flow to GDS and the full sign-off run ([route_2](runs/route_2.rst),
[eco_2](runs/eco_2.rst), [signoff_3](runs/signoff_3.rst)). That run's verdict was SIGNOFF
OPEN: 26 checks passed, `drc` and `lvs` among them, and `slack`, `clocks`, `electrical` and
`rtl` failed on exactly the items that `signoff/pending` listed when it started. The flow's
second ECO round ([eco_3](runs/eco_3.rst)) was judged on 5912d63 only by a run of the timing,
clock, electrical and netlist checks (precheck_3): setup -0.665 ns on 16 endpoints, hold
-0.034 ns on two endpoints at the fast corner, a recovery miss of -0.408 ns in scan shift and
one SRAM output at 64.65 fF. The ECO now keeps nets that are over the fanout limit only
through antenna diodes away from `repair_design`, which caused that recovery miss; this has
not run on a routed database yet.

The frozen RTL 26bc9c3, with the ungated clock tree rebuilt in delay cells and small buffers
([clock_power_1](runs/clock_power_1.rst)), has been routed with no violation
([route_3](runs/route_3.rst)). The sign-off command's extraction of that route reads setup
-2.129 ns on 60 endpoints and hold -0.404 ns on 71 at the slow corner before the ECO, whose
first round was running when this commit was written. The power check on the routed netlist
([power_route_1](runs/power_route_1.rst)) reads two carriers at 36.9% and idle at 5.4% of full
load, within both budgets. The check now averages each run only over the cycles in which it
is in the state that the requirements name (full load with all eight carriers bursting, for
instance), which design review row T3 asked for.

## RTL freeze

The RTL is frozen at commit 26bc9c3 with `UW_LANES` at 4. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test, named in its commit. The first
freeze, at ce737c3, went through the whole flow and the sign-off run [signoff_1](runs/signoff_1.rst).
The change to 5912d63 answers that run's failing gate-level tests (a record read beyond the
readable bank's count reached the SRAM), and with it synthesis ties every scan flop's enable to
`scan_en` and keeps the RTL's state encodings; 5912d63 went through the whole flow and the
sign-off runs signoff_2 and signoff_3. The change to 26bc9c3 answers the power check on the
routed netlist of 5912d63 (two carriers at 52.1% of full load against 40%): the estimator's
root gate opens only for a request on its way into the queue or a burst in the estimator, and
the west port registers load I and Q only for carriers that are on
([power_cts_3](runs/power_cts_3.rst)). The die, core and taps are unchanged.

| quantity | value |
|---|---|
| logic cells, without synthesis buffers and tie cells | 64,876 |
| synthesized logic cell area | 1,383,429 um2, of which flip-flops 893,311 um2 |
| macro area, ten SRAMs | 1,391,562 um2 |
| die | 3,311.28 x 1,655.64 um (core 3,290.88 x 1,640.52 um) |
| utilization at the floorplan | 52.90% |

`scripts/taps.tcl` reads the supply taps from the power-grid database and writes them as
sign-off's power sources. They sit on the TopMetal2 edge straps at one sixth, one half and
five sixths of the die width (um from the die's lower-left corner):

| rail | edge | x (um) | y (um) |
|---|---|---|---|
| VDD | north | 551.88, 1,655.64, 2,759.40 | 1,631.08 |
| VDD | south | 551.88, 1,655.64, 2,759.40 | 29.56 |
| VSS | north | 551.88, 1,655.64, 2,759.40 | 1,611.08 |
| VSS | south | 551.88, 1,655.64, 2,759.40 | 9.56 |

## Targets and results

Unless a row says otherwise, the figures come from the sign-off run signoff_3 on the RTL of
commit 5912d63, the freeze before 26bc9c3, with the flow of commit f466434, and the own checks
from `make own-checks` on the same final database after that run. The function rows (bench,
coverage, mutants) are from the CI run on this commit's RTL, 26bc9c3.

| target | specification | measured | from |
|---|---|---|---|
| clk at the slow corner | 8.695 ns, setup uncertainty 0.26 ns | setup -1.071 ns on 37 endpoints (func and mbist); -0.701 ns at the flow's nominal extraction | `slack`, [eco_2](runs/eco_2.rst) |
| hold at every corner | 50 ps uncertainty | -0.047 ns slow, -0.037 ns typical, -0.030 ns fast, on one or two endpoints (one scan-input path) | `slack` |
| reset bypass in shift | 8 ns | met (recovery in shift passes) | `slack` |
| hclk | 20 ns, setup uncertainty 0.6 ns | no miss; +6.767 ns at the flow's extraction | `slack`, eco_2 |
| electrical rules | Liberty's and the SDC's limits, a buffer at every port | two SRAM inputs at 0.605 ns against 0.595 ns of slew, one SRAM output at 65.9 fF against 64 fF (slow); every port buffered | `electrical` |
| clock tree | sharp edges, port registers near the mean | 7 clock pins at up to 186 ps against 150 ps (typical); 2 of 134 port registers 0.525 ns from the mean against 0.5 ns (slow) | `clocks` |
| macro clock lead | about 1.0 ns at the slow corner | 1.121 ns on average | own check |
| modes | func, shift, mbist closed | all three timed at three corners; none closed | `slack` |
| estimator occupancy (`burst_cycles`) | at most 180 cycles | 97 | bench run `test=workload` |
| record lead (`record_lead_cycles`) | at least 64 cycles | 803 | same |
| pass-through (`delay_cycles`) | exactly 3,840 cycles | 3,840 for every sample | same |
| size | about 32,000 instances, ceiling 64,000 | 64,876 logic cells at 26bc9c3, 64,874 at 5912d63 (missed; `size` passes at the locked limit) | `size`, synthesis |
| utilization | 53% at the start, die twice as wide as tall | 52.91% at the floorplan, 59.54% routed, die 3,311.28 x 1,655.64 um | floorplan report, own check |
| static IR drop | 1.6% per rail at full load | 0.47% on VDD, 0.45% on VSS | `ir` |
| idle power | at most 15% of full load | 5.4% (3.274 of 61.031 mW) on the detailed route of 26bc9c3 with sign-off's extraction, each run averaged over its window; 11.2% on 5912d63's final netlist over 40 us to the end | own check, [power_route_1](runs/power_route_1.rst) |
| two carriers | at most 40% of full load | 36.9% (22.500 of 61.031 mW) on the detailed route of 26bc9c3, before the ECO; 52.1% on 5912d63's final netlist by the old averaging | same |
| clock gating | at least 90% of flops | 98.3% | same |
| gate-level simulation | every bench run on both netlists | 24 of 24 items: every run on the synthesized and the final netlist | `gatesim` |
| equivalence | final netlist equal to the synthesized one and the RTL | equal to the synthesized netlist; against the RTL, failed on eco_2's netlist (354 registers unpaired), passes on eco_3's (precheck_3) | `equiv`, `rtl` |
| DRC and LVS | clean | LVS clean (11 of 11 items); DRC clean (862 KLayout rules, 9 decks, 3 h 12 min on a shared machine; density not checked; SRAMs as the kit's black boxes) | `drc`, `lvs` |
| bench coverage | 90% of lines and branches | 98.70% of lines, 97.17% of branches (CI run on commit e2a770e) | `coverage` |
| mutants | 85% of all, 70% of control | 26 of 30 (87%) of all, 17 of 20 (85%) of control caught (CI run on commit e2a770e); [bench_survivors](runs/bench_survivors.rst) explains the survivors | `mutants` |

## Closed and open

Closed: the specification and its review table, the bit-exact reference model with its
vectors, the whole RTL at full size, the self-checking testbench with coverage and mutants
above their bars, the constraints for the three modes, the flow from synthesis through
placement (with port buffers), clock tree, global and detailed route, the closure ECO from the
sign-off command's own extraction, GDS and hand-off views, and CI. In signoff_3 the checks
lock, design, bench, coverage, mutants, gatesim, size, equiv, structure, crossings,
placement, macros, grid, routing, antenna, power, ir, lvs, corners, parasitics, sdc,
constrained, exceptions, drc, goals and record pass, and the verdict is OPEN.

Open, each with its figure in `signoff/pending`:

- `drc` does not check density (its note), and checks the SRAMs only as the kit's black boxes.
- The RTL freeze 26bc9c3 has not been through detailed routing, the ECO or sign-off yet.
  Layout, timing and electrical figures are from 5912d63. `make signoff` from this commit
  reruns the flow from synthesis.
- Timing on 5912d63 (eco_3, precheck_3) at the sign-off command's extraction: setup
  -0.665 ns on 16 endpoints in the estimator's CORDIC, hold -0.034 ns on two scan-input
  endpoints at the fast corner, and one SRAM output at 64.65 fF against 64 fF. Each ECO round
  repairs from placement estimates for the nets that it changes, and those came out slower
  once routed in both rounds, so a third pass or a repair that re-times after global routing
  is the next step ([eco_3](runs/eco_3.rst), [eco2_trial](runs/eco2_trial.rst)).
- Recovery in scan shift, -0.408 ns on 48 reset endpoints of ring 5 (eco_3): round 2's
  `repair_design` split a reset net that was over the fanout limit only through the antenna
  diodes of round 1, and the two buffers broke the 8 ns reset bypass. The ECO now keeps such
  nets out of `repair_design` (commit ed219c3); no routed database has been through it yet.
- `rtl` failed on the netlist of eco_2 only (354 RTL registers without a partner), though it
  passed on the routed netlist before that ECO and `equiv` proved the netlist equal to the
  synthesized one. On the two-round result of eco_3 it passes (precheck_3), so its rows are
  gone from `signoff/pending`. A step-by-step replay of the ECO showed that the 39 input-pin
  swaps of eco_2's first setup repair, together, defeat the check's pairing of registers,
  while the netlist stays equal ([eco_3](runs/eco_3.rst)). If it fails again, its row will be
  a `tool:` row and the ECO can run without pin swaps.
- The power ratios meet their budgets on the detailed route of 26bc9c3 (two carriers 36.9%,
  idle 5.4%, [power_route_1](runs/power_route_1.rst)), after the estimator gate
  ([power_cts_3](runs/power_cts_3.rst)), the ungated tree of
  [clock_power_1](runs/clock_power_1.rst) and the check's averaging windows
  ([power_window_1](runs/power_window_1.rst)). Of the 15.4 points from 52.1% on 5912d63
  to 36.7% at the tree stage, 5.9 come from the windows, which leave out cycles that are not
  in the named state. The
  check has not run on the final database after the ECO yet. A trial that rebuilt the gated
  trees too ([clock_power_2](runs/clock_power_2.rst)) cut full load by 30% but not the ratio,
  and widened the skew, so it is not in the flow.
- Hand-off power and IR reports for the two-carrier and idle loads are not produced; the
  sign-off command's `power` and `ir` checks cover the full-load workload only.
- 64,876 logic cells against about 32,000 planned (the locked limit lets the size check pass;
  the project's own row `cells` says that the limit misstates the requirements).
- The rtl check rests 283 of its 46,429 compare points on 20,000 random cycles rather than a
  proof (its note, precheck_3). Mutants leave 4 of 30 (all) and 3 of 20
  (control) survivors with the current bench, and
  [bench_survivors](runs/bench_survivors.rst) says why each of the seven changes nothing at
  the ports or needs a state that no short run reaches.
- Design-review rows that rest on `slack` are not covered while `slack` fails.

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
| `make eco` | the sign-off command's own extraction of the routed database (its `parasitics` check alone, `flow/scripts/parasitics.sh`) and the closure ECO on those wires, corner by corner |
| `make final`, `make gds` | final database, netlist and parasitics, and the GDS with a picture of the routing |
| `make own-checks` | the project's own checks (reset, gating, scan shift, utilization, power ratios) on the final database |
| `make power-domains` | the power check's figures split by root clock gate, after `make check-power` |
| `make views` | LEF, per-corner Liberty and SPEF, netlists, SDC and GDS for hand-off |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run, the own checks and the views; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. On this machine the flow takes about 4.3 hours (eco_3, two ECO rounds) and the sign-off run 2.7 to 3.2 hours, its `drc` check most of that |
| `make ci` | the landing checks above |

Documents: [specification](doc/specification.rst), [interface](doc/interface.rst),
[estimator](doc/estimator.rst), [verification](doc/verification.rst) and the
[review table](doc/design_review.rst).
