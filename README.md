# Niccolite-UCN

Niccolite-UCN is the uplink combiner node of a daisy-chained massive-MIMO
radio chip. Each chip filters the samples of eight antennas with four layers
of complex taps, sums them, adds the partial sums of the chips upstream and
forwards the result on the chain link. It also accumulates the per-bin 4x4
Gram matrices of the channel estimates and forwards them on the same link.
The block is built in ASAP7 at 1.0 GHz from SystemVerilog with
OpenROAD-flow-scripts and the project's own floorplan, pin, power-grid and
scan hooks. The lane partition `ucn_lane` is hardened once and placed eight
times in the top `ucn_top`, beside six SRAM macros.

![Routed top](runs/top_route.png)

The picture shows the routed top of run `clean_8`, drawn from the GDS of
its threshold-swap stage (metals M1 to M7): the eight lanes in two rows about the
spine, the east strip with the memories, and the empty keep-out at the
south-east corner. The routed lane of the same run is in
`runs/lane_route.png`.

**Status: not signed off at the present RTL.** Commit cc7d2ef changes the
RTL for fault F10 of the design review, section 6: after a slot whose
upstream records were lost, a slot skipped by the marker rule could pair
its first upstream records with the waiting local records. The alignment
buffer is now flushed 1,023 core_clk cycles after the last filter round,
and the interface specification (section 4.1) bounds how late an upstream
record may arrive. Commit ec3cbc3 gives the LEF abstract the block's own
footprint, leaving the keep-out to the chip, and generates every run figure
of the integration notes from the views and sign-off output of one run.
Run `clean_9` (`runs/clean_9.rst`), `make signoff` on ec3cbc3 from a clean
checkout with an empty build folder, stopped in the top's tree step, where
the legalizer could not reach a clock buffer that the tree builder had put
94 um from its flops; f3271ae widens that reach. Run `clean_10`
(`runs/clean_10.rst`) is `make signoff` on f3271ae, again from a clean
checkout with an empty build folder, and it has not finished. Until it
does, the hand-off views, the chip SDC under `constraints/chip/`, the
integration notes' tables and the targets below are those of run `clean_8`
(commit 95e5465), which signed off the RTL before cc7d2ef: SIGNOFF PASS
ucn_lane (27 checks passed) and SIGNOFF PASS ucn_top (29 checks passed,
setup +6.2 ps at SS, hold +5.0 ps at FF in both modes), with every project
check passing. Open items stand in `signoff/pending`.

## Release

Release 1.0 is commit f9a82c3, which records run `clean_4` of design commit
c710af8. `signoff run --release` on that run's databases, each level with
its own output folder, gives SIGNOFF PASS ucn_lane (27 checks passed) and
SIGNOFF PASS ucn_top (29 checks passed). Commits up to b6301e8 add the
lane's own bench, documents and records, and change no RTL, constraint,
flow file or view. Commit b89da82 changes the RTL and the top's
constraints (status above). On the same databases at commit f9e470a, `signoff run --release` of
the lane gives SIGNOFF PASS (28 checks passed).

No later release is made. On the databases of run `clean_8` at commit
95e5465, `signoff run --release` gives SIGNOFF PASS ucn_lane (28 checks
passed) and SIGNOFF PASS ucn_top (30 checks passed).

## Targets and results

The following table compares the specification's targets with the latest
measured figures, each with the run and commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane cells (synthesis) | 24,000 estimate, 48,000 ceiling | 20,790 | `clean_8`, 95e5465 |
| Top cells of its own | 44,000 planned at RTL freeze (the requirements' 16,000-cell estimate corrected to the measured Gram engine, chain path and lane-sum chain), 88,000 ceiling | 45,503 at synthesis (42,456 without buffers and ties, as the sign-off command counts them), 53,191 placed | `clean_8`, 95e5465 |
| Lane utilization at start | 58% | 57.8% at the floorplan (CI floorplan check) | `lane_route_4`, 9368de8 |
| Die area | lane 5,400 um2, top 94,000 um2 | lane 5,175 um2, top 87,879 um2 | `clean_8`, 95e5465 |
| Lane sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, setup +104.5 ps at SS, hold +8.5 ps at FF, 0 DRC | `clean_8`, 95e5465 |
| Top sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, setup +6.2 ps at SS, hold +5.0 ps at FF, in func and shift; recorded in `runs/signoff.csv` | `clean_8`, 95e5465 |
| IR drop of the top | 2.0% a rail | 1.80% on VDD, 1.51% on VSS | `clean_8`, 95e5465 |
| core_clk insertion at SS | 595 ps | top's registers 372.9 to 419.9 ps (435.6 ps in flat timing), lane pins 213.9 to 222.4 ps | `clean_8`, 95e5465 |
| Trunk arrival spread at lane pins | 30 ps | 27.2 ps at SS, 23.2 ps at FF (42.3 ps at SS with the shared path) | `clean_8`, 95e5465 |
| Skew in a partition, across the block | 80 ps, 100 ps | lane 21.7 ps; top 47.0 ps at SS, 69.4 ps at FF; block 62.6 ps at SS, 69.4 ps at FF | `clean_8`, 95e5465 |
| Clock pin slew at TT | 60 ps | 36.2 ps | `clean_8`, 95e5465 |
| Gate enable setup against the gate's own clock | positive | all ten pass, worst 447.6 ps at SS (gate 2) | `clean_8`, 95e5465 |
| core_clk flops behind a regional gate | 90% | 98.3% | `clean_8`, 95e5465 |
| SLVT share of cells | 32% | 0% | `clean_8`, 95e5465 |
| Keep-out of the top | 10% of the outline at the south-east corner, no cells, no routing on M1 to M7 | 104.57 x 84.24 um, 10.02%; 0 cells, 0 of 1,033,231 shapes on M1 to M7 up to 0.135 um below its north edge, where the obstructions end (`make top-check`) | `clean_8`, 95e5465 |
| Pin edges and macro orientation of the top | planned edge, four rows clear of the keep-out; planned orientation | 714 of 714 pins on their planned edge, east pins 1.10 um above the keep-out; 14 macros in their planned orientation | `clean_8`, 95e5465 |
| Channels between partitions | 12 um, no logic | 11.976 um and 12.000 um, no cell | `clean_8`, 95e5465 |
| Scan chains | 500 flops, one domain each | 80 chains, 29,291 flops, longest 452, all shifted in simulation of the final netlists | `clean_8`, 95e5465 |
| Scan chains of the top, held by `make top-check` | 500 flops | 16 chains, 6,187 flops, longest 452 (adc_clk) | `clean_8`, 95e5465 |
| Four-state reset simulation, final netlists | no control output unknown | pass: together 3 of 3, each reset alone from an unknown state 4 of 4, from a known state 4 of 4 | `clean_8`, 95e5465 |
| Round interval | 8 cycles | 8 (longest interval, measured at the ports) | bench `+test=lanes`, `clean_8` |
| Gram beat interval | 5 cycles | 5 | bench `+test=workload`, `clean_8` |
| Chain pass-through | 40 ns | 23.4 ns | bench `+test=workload`, `clean_8` |
| Mutants caught | 26 of 30, 14 of 20 in control | top 30 of 30 and 18 of 20 in control (survivors 103 and 109 listed in `signoff/pending`), `clean_8`; lane 29 of 30 and 17 of 20 with the lane's own bench, survivors argued in `runs/lane_mutants.rst`, `lane_mutants_2` | signoff mutants, 95e5465 and f9e470a |

The top's sign-off checks and the project's own checks that stand in for
what the command does not measure are described in the document
*Niccolite-UCN project checks* under `doc/`. `make signoff` chains them all
behind both flows, the ECO stage and the threshold-swap stage.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | Behavioural models of the kit's SRAM macros |
| `tb/`, `model/`, `tests/cases/` | Testbench, reference model and generated test cases |
| `tests/lane/`, `tests/writer/`, `tests/reset/` | The lane's own bench, the slot writer test and the reset simulation benches |
| `protocol/` | Murphi models of the link protocol (`make model`) |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS settings and hooks by level and stage |
| `scripts/` | Project checks and CI steps |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Interface and design specifications, integration notes, review, protocol models, project checks |
| `runs/` | Run table, run records, pictures and report excerpts |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.
`make model` installs Rumur from the Debian package `rumur`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: bench, coverage and mutants (signoff), four-state reset simulation, the slot writer test, the checks' self-test, the lane through global placement with its floorplan check and scan shift simulation, the top's synthesis and its placement to its pins with the floorplan and chain checks, and the early checks of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, the top's ECO and threshold-swap stages, `signoff run --record` on each, the hand-off views, then the clock and design reports, flat timing, scan shift and reset simulations of the final netlists and the self-tests of those checks; prints `signoff: N passed, M failed` |
| `make lane-place`, `make lane-final` | Lane through global placement, or to its routed database and GDS |
| `make lane-views` | The lane's LEF and its slow, fast and typical Liberty views, each corner in a session of its own |
| `make top-place`, `make top-cts`, `make top-final` | Top through global placement, the planned trunk and trees, or to its routed database and GDS |
| `make top-image` | Placement picture of the top |
| `make top-eco` | ECO stage on the routed top: the core_clk taps and lane branches trimmed at SS and FF on extracted parasitics (threshold swaps, padding buffers removed), then hold, slew and setup repair in each mode with its own constraints (hold repair leaves alone the nets of the other mode's critical setup paths), legalization of new cells only, incremental routing, GDS; writes `build/flow_top_eco`, which the threshold-swap stage reads |
| `make top-swap` | Threshold-swap stage on the ECO's routed top: RVT combinational cells on functional paths under 5 ps of setup slack at SS swapped to their LVT twins (same footprint and pins, so nothing moves and no wire changes), leaving alone every cell that drives a net under 20 ps of hold slack at FF in either mode; writes `build/flow_top_swap`, which sign-off, the views and the project's checks read |
| `make views` | Hand-off views from the routed block: GDS, LEF, Liberty at SS, FF and TT compared with flat timing, netlists, SPEF, chip SDC and the clock tables. It reads the routed databases and the sign-off extraction of both levels, so in a fresh clone `make signoff` comes first (it runs `make views` as one of its steps). It fails while the committed chip SDC under `constraints/chip/` differs from the one it wrote |
| `make views-constraints VIEWS=folder`, `make views-committed` | Copy `func.sdc` and `shift.sdc` of a finished views folder into `constraints/chip/` for commit, or compare the committed files with a views folder |
| `make views-notes VIEWS_RUN_NAME=run` | Writes the run tables of the integration notes (sections 5, 6 and 8.2 to 8.4, in `doc/integration_views.rst`) from `build/views` and the sign-off output in `build/signoff` (`VIEWS_SIGNOFF`), whose databases must be those of the views |
| `make top-check`, `make top-ci` | Floorplan and chain-length checks of the final top (keep-out, pin edges, macro orientation, chains of at most 500 flops), or of the top placed to its pins as in CI |
| `make clock-reports`, `make design-reports` | Trunk arrivals and spread, gate enable slacks, insertion, skew and gated-flop share at SS and FF in both modes; SLVT share, utilization and channels |
| `make flat-timing`, `make flat-lane` | Flat timing of both netlists with each lane copy's parasitics, at SS and FF in both modes; the lane alone as reference |
| `make scan-sim`, `make scan-sim-top` | Scan shift simulation of every lane chain, or of all 80 chains of the top with the lane netlist |
| `make reset-sim`, `make reset-sim-final` | Four-state reset simulation of the RTL, or of the newest databases of both levels |
| `make writer-sim` | The slot writer alone around a sample reset: four cases of a window opening during or before the reset |
| `make checks-self-test`, `make reports-self-test`, `make flat-self-test`, `make views-self-test` | Each project check run on bad inputs that it must fail |
| `make lane-check-bad` | The lane placed again from two bad configurations (all pins south, five long chains), each of which the lane's floorplan check must fail; two flow runs to placement, outside CI |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make model` | Runs both protocol models (outside CI) |

## RTL freeze

The RTL under `rtl/` is frozen at the commit that added the write-side
reset flags and the slot writer's first-sample fix (see `runs/reset_isolation.rst`),
with line and branch coverage over 90% at both levels in CI. The freeze
before it was at commit fcf5c9e; the change was made for two failing tests
that were listed as misses: the isolated runs of `rst_adc_n` and
`rst_chain_rx_n` in the four-state reset simulation of the final netlists,
and the bench case with a sample marker four adc_clk cycles after
`rst_adc_n` releases. A later change to `rtl/` needs a reason from a report,
a review or a failing test, named in its commit message and in the runs
record that follows it. Commit b89da82 is such a change, for the faults F1
to F4 of the design review, section 6; the bench runs `resync` and
`slot_length` fail on the RTL before it and pass after it. Commit cc7d2ef
is another, for fault F10; three of the four rounds that it adds to the
bench run `resync` fail on the RTL before it, and all pass after it.
