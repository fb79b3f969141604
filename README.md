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

The design is not signed off. The RTL freeze 26bc9c3 went through the whole flow to GDS, with
two ECO rounds from the sign-off command's own extraction ([route_3](runs/route_3.rst),
[eco_4](runs/eco_4.rst)), and through the full sign-off run [signoff_4](runs/signoff_4.rst).
Its verdict is SIGNOFF OPEN, with 26 checks passed, `drc` and `lvs` among them. The misses are
exactly those that a pre-run of the timing, clock, electrical and netlist checks listed in
`signoff/pending` before it started (precheck_4): setup -0.115 ns on one endpoint, hold
-0.107 ns on a scan-input path and a few picoseconds on one more endpoint, one SRAM output at
64.91 fF against 64 fF, and the rtl check, which stops undecided because its
random cycles move nothing behind the registers that synthesis removed. Recovery in scan shift
and every clock check now pass. The own checks pass on the final database, the power ratios
among them, and the own density check fails because the GDS has no metal fill
([density_1](runs/density_1.rst)).

The ECO now reads the SRAM outputs' loads itself and repairs setup without pin swaps (commit
6359cb7), and the flow fills the metal layers after the GDS (commit 1665e95). A third ECO round
is left out of the make stages (commit 3806cf0), because it crashed in the global router
twice. These changes answer eco_4's misses and the density check. They have not yet produced
a final database that has been judged in full, so the figures below are from the flow before
them. The final database of this flow ([eco_5](runs/eco_5.rst)) meets setup and every
electrical limit at the sign-off command's extraction, and its clock checks pass (precheck_5).
Only the scan-input hold path is left of timing, and `signoff/pending` now lists that and the
rtl check's stop, for the next full run.

## RTL freeze

The RTL is frozen at commit 562c8f4 with `UW_LANES` at 4. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test, named in its commit. The first
freeze, at ce737c3, went through the whole flow and the sign-off run [signoff_1](runs/signoff_1.rst).
The change to 5912d63 answers that run's failing gate-level tests (a record read beyond the
readable bank's count reached the SRAM), and with it synthesis ties every scan flop's enable to
`scan_en` and keeps the RTL's state encodings; 5912d63 went through the whole flow and the
sign-off runs signoff_2 and signoff_3. The change to 26bc9c3 answers the power check on the
routed netlist of 5912d63 (two carriers at 52.1% of full load against 40%): the estimator's
root gate opens only for a request on its way into the queue or a burst in the estimator, and
the west port registers load I and Q only for carriers that are on
([power_cts_3](runs/power_cts_3.rst)). The die, core and taps are unchanged. The change to
562c8f4 answers the rtl check's stop on 26bc9c3 (precheck_4 and rtl_route): register bits that
synthesis removed are now constants or narrower registers in the RTL ([rtl_fp](runs/rtl_fp.rst)).
The figures below are those of 26bc9c3.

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

Unless a row says otherwise, the figures come from the sign-off run signoff_4 on the RTL of
commit 26bc9c3 with the flow of commit 5b327de (ECO of ed219c3), and the own checks from
`make own-checks` on the same final database. The function rows (bench, coverage, mutants)
are from the CI run on commit e2a770e, whose RTL is 26bc9c3.

| target | specification | measured | from |
|---|---|---|---|
| clk at the slow corner | 8.695 ns, setup uncertainty 0.26 ns | setup -0.115 ns on one endpoint (func and mbist); +0.349 ns at the flow's nominal extraction | `slack`, [eco_4](runs/eco_4.rst) |
| hold at every corner | 50 ps uncertainty | -0.107 ns slow, -0.060 ns typical, -0.018 ns fast on a scan-input path; one more endpoint at -0.008 ns (slow) or -0.006 ns (fast) | `slack` |
| reset bypass in shift | 8 ns | met (recovery in shift passes) | `slack` |
| hclk | 20 ns, setup uncertainty 0.6 ns | no miss; +6.857 ns at the flow's extraction | `slack`, eco_4 |
| electrical rules | Liberty's and the SDC's limits, a buffer at every port | one SRAM output at 64.91 fF against 64 fF (slow); every port buffered | `electrical` |
| clock tree | sharp edges, port registers near the mean | met | `clocks` |
| macro clock lead | about 1.0 ns at the slow corner | 1.122 ns on average | own check |
| modes | func, shift, mbist closed | all three timed at three corners; none closed | `slack` |
| estimator occupancy (`burst_cycles`) | at most 180 cycles | 97 | bench run `test=workload` |
| record lead (`record_lead_cycles`) | at least 64 cycles | 803 | same |
| pass-through (`delay_cycles`) | exactly 3,840 cycles | 3,840 for every sample | same |
| size | about 32,000 instances, ceiling 64,000 | 64,876 logic cells (missed; `size` passes at the locked limit) | `size`, synthesis |
| utilization | 53% at the start, die twice as wide as tall | 52.90% at the floorplan, 59.43% routed, die 3,311.28 x 1,655.64 um | floorplan report, own check |
| static IR drop | 1.6% per rail at full load | 0.38% on VDD, 0.37% on VSS | `ir` |
| idle power | at most 15% of full load | 5.3% (3.192 of 60.028 mW) on the final netlist with the flow's extraction, each run averaged over its window; 5.4% on the detailed route with sign-off's slow extraction ([power_route_1](runs/power_route_1.rst)) | own check |
| two carriers | at most 40% of full load | 36.8% (22.103 of 60.028 mW) on the final netlist; 36.9% on the detailed route | same |
| clock gating | at least 90% of flops | 98.3% | same |
| gate-level simulation | every bench run on both netlists | 24 of 24 items: every run on the synthesized and the final netlist | `gatesim` |
| equivalence | final netlist equal to the synthesized one and the RTL | equal to the synthesized netlist; against the RTL undecided (the rtl check's random cycles move nothing behind the removed registers); on the floorplan netlist of 562c8f4, 7 of 7 items ([rtl_fp](runs/rtl_fp.rst)) | `equiv`, `rtl` |
| DRC and LVS | clean | LVS clean (11 of 11 items); DRC clean (862 KLayout rules, 2 h 56 min on a shared machine; SRAMs as the kit's black boxes); the kit's density rules fail, 123 markers in 12 rules, with no metal fill | `drc`, `lvs`, own density check |
| bench coverage | 90% of lines and branches | 98.70% of lines, 97.17% of branches (CI run on commit e2a770e) | `coverage` |
| mutants | 85% of all, 70% of control | 26 of 30 (87%) of all, 17 of 20 (85%) of control caught (CI run on commit e2a770e); [bench_survivors](runs/bench_survivors.rst) explains the survivors | `mutants` |

Hand-off power and IR reports for full, two-carrier and idle load come from `make views`
([power_reports_1](runs/power_reports_1.rst) tried them on the detailed route).

## Closed and open

Closed: the specification and its review table, the bit-exact reference model with its
vectors, the whole RTL at full size, the self-checking testbench with coverage and mutants
above their bars, the constraints for the three modes, the flow from synthesis through
placement (with port buffers), clock tree, global and detailed route, the closure ECO from the
sign-off command's own extraction, GDS and hand-off views with power and IR reports for the
three loads, and CI. In signoff_4 the checks lock, design, bench, coverage, mutants, gatesim, size, equiv,
structure, crossings, placement, macros, grid, routing, antenna, power, ir, lvs, corners,
parasitics, sdc, constrained, exceptions, clocks, drc and goals pass, and the verdict is SIGNOFF
OPEN: rtl, slack and electrical fail on exactly the rows of `signoff/pending`.

Open, each with its figure in `signoff/pending`:

- Timing at the sign-off command's extraction (eco_4, precheck_4): setup -0.115 ns on one
  endpoint of the AHB register file's read path, behind a hold delay cell on the same pin and a
  weak gate on a long wire; hold -0.107 ns on a scan-input path into ring 4's replay buffer,
  which the ECO's hold repair reports as repaired in every round without changing a cell on it
  (eco_4); and one
  SRAM output at 64.91 fF against 64 fF, which the ECO did not see because the timer does not
  pass the SRAM bus's load limit to its bit pins. The flow of commit 6359cb7 reads the SRAM
  outputs' loads itself and swaps no pins in setup repair. Rerun from the cached route
  (eco_5), its second round's result reads setup +0.003 ns and no SRAM output over its limit
  at the sign-off command's extraction, with only the scan-input hold path left. Its third
  round crashed in the global router during setup repair, as a trial third round had, so the
  make stages stop after two rounds again (commit 3806cf0).
- The rtl check stops undecided on 26bc9c3, on the final netlist and on the detailed route
  before the ECO alike (run rtl_route): its random cycles move none of the 82 points behind the
  34 register bits that synthesis removes. Commit 562c8f4 writes those bits in the RTL as
  constants or narrower registers, so synthesis sets no register bit to 1 any more and
  `[[retimed]]` is gone. On that RTL's floorplan netlist the rtl check passes 7 of 7 items, with
  1 of 46,379 points on random cycles, and bench, coverage, mutants and gatesim pass
  ([rtl_fp](runs/rtl_fp.rst)). The change adds 434 logic cells (65,310). No flow run from it
  has gone past the floorplan yet.
- The own density check fails on the GDS of eco_4: Metal1 to Metal5 and both TopMetal layers
  are below their global minimum, since that GDS has no metal fill
  ([density_1](runs/density_1.rst)). The flow now fills Metal1 to TopMetal2 after the GDS
  (`flow/scripts/fill.py`, commit 1665e95). On a copy of eco_4's GDS the fill passed the
  density check and the kit's filler, grid and angle rules ([fill_1](runs/fill_1.rst)), but LVS
  and the kit's full decks have not run on a filled layout, and no flow run has gone through
  the stage. The sign-off command's `drc` leaves density out (its note), and checks the SRAMs
  only as the kit's black boxes.
- 64,876 logic cells against about 32,000 planned (the locked limit lets the size check pass;
  the project's own row `cells` says that the limit misstates the requirements).
- The rtl check rested 283 of its compare points on random cycles on 5912d63 (precheck_3).
  Mutants leave 2 of 30 (all) and 3 of 20 (control) survivors with the current bench, and
  [bench_survivors](runs/bench_survivors.rst) says why each of the five changes nothing at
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
| `make eco` | two rounds of the sign-off command's own extraction (its `parasitics` check alone, `flow/scripts/parasitics.sh`) and the closure ECO on those wires, corner by corner |
| `make final`, `make gds` | final database, netlist and parasitics, and the GDS with a picture of the routing and with metal fill |
| `make own-checks` | the project's own checks (reset, gating, scan shift, utilization, power ratios, density) on the final database and GDS |
| `make power-domains` | the power check's figures split by root clock gate, after `make check-power` |
| `make views` | LEF, per-corner Liberty and SPEF, netlists, SDC and GDS for hand-off, with power and IR reports for full, two-carrier and idle load from the own power check's activity |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run, the own checks and the views; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`. On this machine the flow took about 4.3 hours with two ECO rounds (eco_3, eco_4) and the sign-off run 2.7 to 3.2 hours, its `drc` check most of that |
| `make ci` | the landing checks above |

Documents: [specification](doc/specification.rst), [interface](doc/interface.rst),
[estimator](doc/estimator.rst), [verification](doc/verification.rst) and the
[review table](doc/design_review.rst).
