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

The picture shows the routed top of run `clean_11`, drawn from the GDS of
its threshold-swap stage (metals M1 to M7): the eight lanes in two rows about the
spine, the east strip with the memories, and the empty keep-out at the
south-east corner. The routed lane of the same run is in
`runs/lane_route.png`.

**Status: signed off** on run `clean_11` (`runs/clean_11.rst`), `make
signoff` on fb1ca9b in a clean checkout with `build` linked to an empty
folder, in one pass, so that every stage, the ECO and the threshold-swap
stage included, ran in that run. It gives SIGNOFF PASS ucn_lane (27 checks
passed) and SIGNOFF PASS ucn_top (29 checks passed, setup +5.0 ps at SS and
hold +0.8 ps at FF, in func and shift). Every project check of the design
passes: scan shift and four-state reset of the final netlists, flat timing
across the hierarchy (lane boundary setup +7.6 ps at SS in func), clock and
design reports, the floorplan and chain checks, and each check's self-test.
The run ended "signoff: 19 passed, 1 failed": its views step passed every
check of the views and failed on its last rule only, the comparison of the
committed chip SDC with the one it wrote, because fb1ca9b still carried run
`clean_8`'s chip SDC. The chip SDC committed after fb1ca9b (a60bae8, from
`clean_10`'s views) is byte-identical to the run's, and `make
views-committed` on the run's views passes. The hand-off views, the chip
SDC under `constraints/chip/`, the integration notes' tables and the
targets below come from run `clean_11`.

Commit fb1ca9b holds the partner timeout of the alignment buffer (cc7d2ef,
design review F10) and the LEF abstract with the block's own footprint
(ec3cbc3), and adds a flat session to the threshold-swap stage. Run
`clean_10` (`runs/clean_10.rst`) on f3271ae passed sign-off at both levels
but failed the flat check by 1.8 ps across the lane boundary: the lanes'
Liberty views, which the flow, the ECO and the sign-off command read at the
top, give a path that starts in a lane about 4% of its lane part less delay
than flat timing does (`runs/clean_11.rst`, section 4). The top's hold
margin at FF is thin: +0.8 ps on a scan path, after the ECO's full reroutes
took it from +5.1 ps. The ECO's incremental routing attempts stay in the
tree, selectable by `ECO_ROUTE_ATTEMPTS`, and last ran in run `clean_10` at
f3271ae. Open items stand in `signoff/pending`.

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
passed) and SIGNOFF PASS ucn_top (30 checks passed). It has not been run
on the databases of runs `clean_10` and `clean_11`.

## Targets and results

The following table compares the specification's targets with the latest
measured figures, each with the run and commit that made it.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane cells (synthesis) | 24,000 estimate, 48,000 ceiling | 20,790 | `clean_11`, fb1ca9b |
| Top cells of its own | 44,000 planned at RTL freeze (the requirements' 16,000-cell estimate corrected to the measured Gram engine, chain path and lane-sum chain), 88,000 ceiling | 45,318 at synthesis (42,296 without buffers and ties, as the sign-off command counts them), 53,015 placed | `clean_11`, fb1ca9b |
| Lane utilization at start | 58% | 57.8% at the floorplan (CI floorplan check) | `lane_route_4`, 9368de8 |
| Die area | lane 5,400 um2, top 94,000 um2 | lane 5,175 um2, top 87,879 um2 | `clean_11`, fb1ca9b |
| Lane sign-off run | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed, setup +104.5 ps at SS, hold +8.5 ps at FF, 0 DRC | `clean_11`, fb1ca9b |
| Top sign-off run | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, setup +5.0 ps at SS, hold +0.8 ps at FF, in func and shift; recorded in `runs/signoff.csv` | `clean_11`, fb1ca9b |
| IR drop of the top | 2.0% a rail | 1.80% on VDD, 1.51% on VSS | `clean_11`, fb1ca9b |
| core_clk insertion at SS | 595 ps | top's registers 368.3 to 421.5 ps (448.4 ps in flat timing), lane pins 224.6 to 233.4 ps | `clean_11`, fb1ca9b |
| Trunk arrival spread at lane pins | 30 ps | 27.1 ps at SS, 18.8 ps at FF (42.6 ps at SS with the shared path) | `clean_11`, fb1ca9b |
| Skew in a partition, across the block | 80 ps, 100 ps | lane 21.7 ps; top 53.2 ps at SS, 66.2 ps at FF; block 80.1 ps at SS, 66.2 ps at FF | `clean_11`, fb1ca9b |
| Clock pin slew at TT | 60 ps | 40.6 ps | `clean_11`, fb1ca9b |
| Gate enable setup against the gate's own clock | positive | all ten pass, worst 416.1 ps at SS (gate 2) | `clean_11`, fb1ca9b |
| core_clk flops behind a regional gate | 90% | 98.3% | `clean_11`, fb1ca9b |
| SLVT share of cells | 32% | 0% | `clean_11`, fb1ca9b |
| Keep-out of the top | 10% of the outline at the south-east corner, no cells, no routing on M1 to M7 | 104.57 x 84.24 um, 10.02%; 0 cells, 0 of 1,069,764 shapes on M1 to M7 up to 0.135 um below its north edge, where the obstructions end (`make top-check`) | `clean_11`, fb1ca9b |
| Pin edges and macro orientation of the top | planned edge, four rows clear of the keep-out; planned orientation | 714 of 714 pins on their planned edge, east pins 1.10 um above the keep-out; 14 macros in their planned orientation | `clean_11`, fb1ca9b |
| Channels between partitions | 12 um, no logic | 11.976 um and 12.000 um, no cell | `clean_11`, fb1ca9b |
| Scan chains | 500 flops, one domain each | 80 chains, 29,291 flops, longest 452, all shifted in simulation of the final netlists | `clean_11`, fb1ca9b |
| Scan chains of the top, held by `make top-check` | 500 flops | 16 chains, 6,187 flops, longest 452 (adc_clk) | `clean_11`, fb1ca9b |
| Flat timing across the hierarchy (`make flat-timing`) | setup and hold slack not negative in every class | pass in both modes at SS and FF: setup at SS in func +5.0 ps (lane boundary +7.6 ps, top +5.0 ps, lanes +104.5 ps); hold at FF +0.8 ps (boundary +2.2 ps, lanes +9.7 ps) | `clean_11`, fb1ca9b |
| Four-state reset simulation, final netlists | no control output unknown | pass: together 3 of 3, each reset alone from an unknown state 4 of 4, from a known state 4 of 4 | `clean_11`, fb1ca9b |
| Round interval | 8 cycles | 8 (longest interval, measured at the ports) | bench `+test=lanes`, `clean_11` |
| Gram beat interval | 5 cycles | 5 | bench `+test=workload`, `clean_11` |
| Chain pass-through | 40 ns | 23.4 ns | bench `+test=workload`, `clean_11` |
| Mutants caught | 26 of 30, 14 of 20 in control | top 30 of 30 and 18 of 20 in control (survivors 103 and 108 listed in `signoff/pending`), `clean_11`; lane 29 of 30 and 17 of 20 with the lane's own bench (survivors 0, 91, 92 and 108, argued in `runs/lane_mutants.rst`), `clean_11` | signoff mutants, fb1ca9b |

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
| `make top-eco` | ECO stage on the routed top: the core_clk taps and lane branches trimmed at SS and FF on extracted parasitics (threshold swaps, padding buffers removed), then hold, slew and setup repair in each mode with its own constraints (hold repair leaves alone the nets of the other mode's critical setup paths), legalization of new cells only, detailed routing of every signal net from the round's guides (the incremental attempts stay selectable by `ECO_ROUTE_ATTEMPTS`), GDS; writes `build/flow_top_eco`, which the threshold-swap stage reads |
| `make top-swap` | Threshold-swap stage on the ECO's routed top: RVT combinational cells on functional paths under 5 ps of setup slack at SS swapped to their LVT twins (same footprint and pins, so nothing moves and no wire changes), first on the paths of the flat top with every lane as the flat timing check loads it, then on the top against the lanes' Liberty views, leaving alone every cell that drives a net under 20 ps of hold slack at FF in either mode, timed either way, and every dont_touch cell; writes `build/flow_top_swap`, which sign-off, the views and the project's checks read |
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
