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

![Placed layout, 4 unique-word lanes](runs/place.png)

The design is not signed off. It has been taken through detailed placement, a first clock
tree and, in trials, a global route with no overflow after a wider channel between the
record banks. No detailed route has finished, so there is no routed layout, GDS or full
sign-off run yet.

## Targets and results

The flow figures come from the RTL of commit 8b32c98 and the runs recorded in
[runs/](runs/runs.rst). Commit ce737c3 then gave the rings' bus and chain stages a root clock
gate of their own and split the timing estimator's multiply-add over two stages, which has
not been through the flow yet. The bench, coverage and mutant figures are those of ce737c3.

| target | specification | measured | from |
|---|---|---|---|
| clk at the slow corner | 8.695 ns, setup uncertainty 0.26 ns | WNS -0.124 ns, TNS -2.19 ns after placement, ideal clocks | `make place`, [place_1](runs/place_1.rst) |
| hclk | 20 ns, setup uncertainty 0.6 ns | WNS +7.213 ns after placement | same |
| hold at slow and fast | 50 ps uncertainty | +0.052 ns slow, -0.013 ns fast after global route and repair (trial, 120 um bank channel) | [grt_2](runs/grt_2.rst) |
| setup after global route | as clk above | -0.233 ns, 10 endpoints (same trial) | same |
| macro clock lead | about 1.0 ns at the slow corner | 0.94 to 1.11 ns | same |
| modes | func, shift, mbist closed | func only, at placement | |
| estimator occupancy (`burst_cycles`) | at most 180 cycles | 97 | bench run `test=workload` |
| record lead (`record_lead_cycles`) | at least 64 cycles | 803 | same |
| pass-through (`delay_cycles`) | exactly 3,840 cycles | 3,840 for every sample | same |
| size | about 32,000 instances, ceiling 64,000 | 65,157 logic cells at `UW_LANES` = 4 (missed) | [synth_sizing](runs/synth_sizing.rst) |
| starting utilization | 53%, die twice as wide as tall | 52.93%, 3,311.28 x 1,655.64 um | [place_1](runs/place_1.rst) |
| static IR drop | 1.6% per rail at full load | not analysed yet | |
| idle power | at most 15% of full load | not measured on a routed netlist; 16.7% in a dry run after the tree | [own_checks_1](runs/own_checks_1.rst) |
| two carriers | at most 40% of full load | not measured on a routed netlist; 54.1% in a dry run after the tree | same |
| clock gating | at least 90% of flops | 98.2% (13,835 of 14,094) on the synthesized netlist of ce737c3 | `make check-gating` |
| bench coverage | 90% of lines and branches | 98.8% lines, 97.2% branches | `signoff run --only coverage` |
| mutants | 85% of all, 70% of control | 26 of 30 (87%) of all, 15 of 20 (75%) of control | `signoff run --only mutants` |

## Closed and open

Closed: the specification and its review table, the bit-exact reference model with its
vectors, the whole RTL at full size, the self-checking testbench (twelve runs, all passing
on the RTL, with coverage and mutants above their bars), the constraints for the three
modes, and the flow through detailed placement on the designed floorplan, with CI.

Open: the cell count against the plan (in `signoff/pending`), detailed routing, and every
check that needs a routed layout (routing, GDS, DRC,
LVS, power, IR drop, timing in every mode and corner). The own checks (`make own-checks`:
four-state reset, clock-gating coverage, scan shift through all eight chains, utilization,
power ratios) pass on the placed and clock-tree databases except the power ratios, whose
dry runs after the tree were over both budgets because of the ungated part of the clock
tree, which commit ce737c3 addresses. The reset bypass in shift mode misses its 8 ns bound
by about 1 ns at the tree stage.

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
| `make cts`, `make grt`, `make route`, `make final`, `make gds` | clock tree, global and detailed route, final database and GDS |
| `make own-checks` | the project's own checks (reset, gating, scan shift, utilization, power ratios) on the final database |
| `make views` | LEF, per-corner Liberty and SPEF, netlists, SDC and GDS for hand-off |
| `make signoff` | everything from a clean checkout to GDS, then the whole sign-off run, the own checks and the views |
| `make ci` | the landing checks above |

Documents: [specification](doc/specification.rst), [interface](doc/interface.rst),
[estimator](doc/estimator.rst), [verification](doc/verification.rst) and the
[review table](doc/design_review.rst).
