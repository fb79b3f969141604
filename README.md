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

![Routed layout of the first freeze, commit ce737c3](runs/route.png)

The design is not signed off. The RTL of the first freeze (commit ce737c3) has been taken
through the whole flow to a routed, ECO-repaired database and its GDS (flow of commit
e2e9855, record [eco_1](runs/eco_1.rst)), and the sign-off command has been run on it with
every check in every mode and corner ([signoff_1](runs/signoff_1.rst)). Every check but
`drc` finished. The `drc` check had run for about 1.5 hours, with its finished decks
(extra1, extra2, extra3, extra5, the kit's well deck and the tiled front-end deck) clean and extra0, extra4 and the
tiled back-end deck still running, when the session ended, so the run has no verdict and wrote
no `runs/signoff.csv`. Every miss of the finished checks is listed in
`signoff/pending` with its figure and cause.

## RTL freeze

The RTL is frozen at commit 5912d63 with `UW_LANES` at 4. A later change to `rtl/` needs a
reason from a report, a review finding or a failing test, named in its commit. The first
freeze, at ce737c3, went through the whole flow and the sign-off run below. The only RTL
change since answers that run's failing gate-level tests (a record read beyond the readable
bank's count reached the SRAM), and with it synthesis now ties every scan flop's enable to
`scan_en` and keeps the RTL's state encodings. The frozen RTL has been through the whole flow
([route_2](runs/route_2.rst), [eco_2](runs/eco_2.rst)) with the same die, core and taps.

| quantity | value |
|---|---|
| logic cells, without synthesis buffers and tie cells | 64,874 |
| synthesized logic cell area | 1,383,873 um2, of which flip-flops 893,057 um2 |
| macro area, ten SRAMs | 1,391,562 um2 |
| die | 3,311.28 x 1,655.64 um (core 3,290.88 x 1,640.52 um) |
| utilization at the floorplan | 52.91% |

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

Unless a row says otherwise, the figures come from the sign-off run signoff_1 on the RTL of
the first freeze (ce737c3) with the flow of commit e2e9855. Bench, coverage and mutant
figures are of the same run.

| target | specification | measured | from |
|---|---|---|---|
| clk at the slow corner | 8.695 ns, setup uncertainty 0.26 ns | setup -0.411 ns on 13 endpoints (func and mbist); +0.081 ns at the flow's nominal extraction | `slack`, [eco_1](runs/eco_1.rst) |
| hold at every corner | 50 ps uncertainty | -0.273 ns slow (91 endpoints), -0.069 ns typical (14), -0.100 ns fast (20) | `slack` |
| reset bypass in shift | 8 ns | recovery -0.301 ns on 28 endpoints | `slack` |
| hclk | 20 ns, setup uncertainty 0.6 ns | no miss; +7.243 ns at the flow's extraction | `slack`, eco_1 |
| electrical rules | Liberty's and the SDC's limits, a buffer at every port | 42 slew and 11 load pins over at the slow corner, 78 ports without a buffer | `electrical` |
| clock tree | sharp edges, port registers near the mean | one leaf net of 16 pins at 248 ps against 150 ps (typical); port skew met | `clocks` |
| macro clock lead | about 1.0 ns at the slow corner | 1.132 ns on average | `make signoff` (own check) |
| modes | func, shift, mbist closed | all three timed at three corners; none closed | `slack` |
| estimator occupancy (`burst_cycles`) | at most 180 cycles | 97 | bench run `test=workload` |
| record lead (`record_lead_cycles`) | at least 64 cycles | 803 | same |
| pass-through (`delay_cycles`) | exactly 3,840 cycles | 3,840 for every sample | same |
| size | about 32,000 instances, ceiling 64,000 | 64,710 logic cells (missed; `size` passes at the locked limit) | `size` |
| utilization | 53% at the start, die twice as wide as tall | 52.98% at the floorplan, 59.68% routed, die 3,311.28 x 1,655.64 um | floorplan report, own check |
| static IR drop | 1.6% per rail at full load | 0.49% on VDD, 0.46% on VSS | `ir` |
| idle power | at most 15% of full load | 11.7% (7.439 of 63.543 mW) | own check in `make signoff` |
| two carriers | at most 40% of full load | 53.1% (33.753 mW, missed) | same |
| clock gating | at least 90% of flops | 98.2% | same |
| gate-level simulation | every bench run on both netlists | final netlist 10 of 12 runs (`ahb` and `frames` fail), synthesized netlist none | `gatesim` |
| equivalence | final netlist equal to the synthesized one and the RTL | failed on open SCE pins and unpaired registers | `equiv`, `rtl` |
| DRC and LVS | clean | LVS clean (11 of 11 items); DRC not finished (six decks finished clean, three still running) | `drc`, `lvs` |
| bench coverage | 90% of lines and branches | 98.8% of lines, 97.2% of branches | `coverage` |
| mutants | 85% of all, 70% of control | 26 of 30 (87%) of all, 15 of 20 (75%) of control | `mutants` |

## Closed and open

Closed: the specification and its review table, the bit-exact reference model with its
vectors, the whole RTL at full size, the self-checking testbench with coverage and mutants
above their bars, the constraints for the three modes, the flow from synthesis through
placement, clock tree, global and detailed route, the closure ECO, GDS and hand-off views,
and CI. In signoff_1 the layout checks placement, macros, grid, routing, antenna, power,
ir and lvs pass, as do the timing checks corners, parasitics, sdc, constrained and exceptions,
and the logic checks size, structure and crossings.

Open, each with its figure in `signoff/pending`:

- Timing at the sign-off command's extraction: setup -0.411 ns on 13 endpoints, hold misses
  at every corner (worst -0.273 ns on 91 endpoints at the slow corner), recovery through the
  reset bypass in shift, 42 slew and 11 load pins over their limits and one clock leaf over
  its slew limit at the typical corner. The ECO judged the routed wires by the flow's own
  extraction at nominal RC, which the sign-off command scales by 1.12 for the slow corner.
  The next ECO round should read the sign-off command's parasitics for each corner.
- 78 ports reach logic with no buffer. The flow inserts no port buffers yet.
- The synthesized netlist left every scan flop's SCE pin open, which failed `gatesim` on that
  netlist and `equiv`, and state-machine recoding and register merging in synthesis failed
  `rtl`. Commit 5912d63 ties SCE in synthesis and keeps the state encodings. In a trial
  comparison of that synthesis, 34 registers that synthesis ties off as constants still had
  no RTL partner.
- A design fault: a low-word read of a record beyond the readable bank's count read the
  SRAM instead of returning 0 (`gatesim` tests `ahb` and `frames` on the final netlist, from
  random starts). The RTL bench missed it because its SRAMs start at zero. Commit 9b91fa3
  adds a bench check that fails on that RTL, and 5912d63 fixes the RTL (bench 16 of 16,
  coverage 98.78% of lines and 97.23% of branches, mutants 26 of 30 and 15 of 20, in a
  `--only bench,coverage,mutants` run on 5912d63). Neither fix has been through layout.
- Two-carrier power is 53.1% of full load against 40% (own check). Idle passes at 11.7%.
  Closing it needs RTL changes, such as gating the estimator by queue activity and the front
  end by carrier ([power_cts_2](runs/power_cts_2.rst) splits the power by root gate).
- 64,710 logic cells against about 32,000 planned (the locked limit lets the size check pass).
- The `drc` check did not finish (see above), so DRC of the GDS is unknown and the run has
  no verdict. The next run should start early in a session, since the decks take over 1.5
  hours on this machine.
- The sign-off record check has no `runs/signoff.csv` yet, because only a finished run with
  `--record` writes it.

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
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run, the own checks and the views; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make ci` | the landing checks above |

Documents: [specification](doc/specification.rst), [interface](doc/interface.rst),
[estimator](doc/estimator.rst), [verification](doc/verification.rst) and the
[review table](doc/design_review.rst).
