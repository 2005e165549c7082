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

![Top-level placement](runs/top_place.png)

The picture shows the top after global placement (run `top_place_5`): the
eight lanes in two rows about the spine, the east strip with the memories,
and the keep-out at the south-east corner.

**Status: not signed off.** The top has reached global placement. The lane,
with its scan chains stitched, has been routed to GDS on the flow's stock
clock tree, and its whole sign-off run is open on one setup endpoint
(-8.7 ps). The planned clock trunk, the top's scan chains, the top's
routing and GDS, and a whole sign-off run of both levels are open. Every open
item is listed in `signoff/pending`. RTL freeze has not been declared.

## Targets and results

The following table compares the specification's targets with the latest
measured figures. Figures from placement are before the clock tree, with
ideal clocks.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lane cells (synthesis) | 24,000 estimate, 48,000 ceiling | 21,579 at TAPS = 6 | `lane_taps`, d81d3cc |
| Top cells of its own (synthesis) | 16,000 estimate, 32,000 ceiling | 44,417 (over the ceiling, open) | `top_place_5`, 284b2da |
| Top core_clk setup at SS, placed, func mode | WNS >= about -50 ps | -36.9 ps (own registers -20.5 ps) | `top_place_5`, 284b2da |
| Lane core_clk setup at SS, placed | WNS >= about -50 ps | +112.6 ps | `lane_place_3`, bddde19 |
| Lane utilization at start | 58% | 56.9% (57.5% with taps) | `lane_place_2`, d81d3cc |
| Lane skew, stock tree | 80 ps | 75 ps (planned trunk not built) | `lane_cts_1`, d81d3cc |
| Lane routed to GDS, flow's report | setup and hold >= 0 | setup +13.9 ps, hold +7.3 ps, 0 DRC after routing | `lane_route_2` |
| Lane sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass (DRC, LVS, IR, power, equivalence among them), setup -8.7 ps on one endpoint | `lane_route_2`, runs/signoff.csv |
| Round interval | 8 cycles | 8 | bench `+test=lanes` |
| Gram beat interval | 5 cycles | 5.00 | bench `+test=workload` |
| Chain pass-through | 40 ns | 23.4 ns | bench `+test=workload` |
| RTL coverage, lines and branches | 90% | top 98.1% and 95.9%, lane 98.6% and 93.2% | signoff coverage, CI |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | signoff mutants, CI |
| Scan chain length, lane | 500 flops | 387 (8 chains stitched, shift simulation passes) | `lane_place_3`, bddde19 |
| core_clk insertion, skew, trunk spread, gate enables, gated share, SLVT, IR drop | see the specification | not yet built | |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `macros/` | Behavioural models of the kit's SRAM macros |
| `tb/`, `model/`, `tests/cases/` | Testbench, reference model and generated test cases |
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
| `make ci` | The test command: bench, coverage and mutants (signoff), four-state reset simulation, the checks' self-test, the lane through global placement with its floorplan check and scan shift simulation, the top's synthesis, and the early checks of both levels |
| `make signoff` | Both levels from a clean checkout to GDS, `signoff run` on each, then the clock and design reports, flat timing, scan shift and reset simulations of the final netlists and the self-tests of those checks; prints `signoff: N passed, M failed` |
| `make lane-place`, `make lane-final` | Lane through global placement, or to its routed database and GDS |
| `make lane-views` | The lane's LEF and its slow, fast and typical Liberty views, each corner in a session of its own |
| `make top-place`, `make top-cts`, `make top-final` | Top through global placement, the planned trunk and trees, or to its routed database and GDS |
| `make top-image` | Placement picture of the top |
| `make clock-reports`, `make design-reports` | Trunk arrivals and spread, gate enable slacks, insertion, skew and gated-flop share at SS and FF in both modes; SLVT share, utilization and channels |
| `make flat-timing`, `make flat-lane` | Flat timing of both netlists with each lane copy's parasitics, at SS and FF in both modes; the lane alone as reference |
| `make scan-sim`, `make scan-sim-top` | Scan shift simulation of every lane chain, or of all 80 chains of the top with the lane netlist |
| `make reset-sim`, `make reset-sim-final` | Four-state reset simulation of the RTL, or of the newest databases of both levels |
| `make checks-self-test`, `make reports-self-test`, `make flat-self-test` | Each project check run on bad inputs that it must fail |
| `make cases` | Regenerates `tests/cases/` from the reference model |
| `make model` | Runs both protocol models (outside CI) |

The project's own checks are described in the document *Niccolite-UCN project checks* under `doc/`.

## RTL freeze

The RTL under `rtl/` is frozen at commit fcf5c9e, the last commit that
changed it, with line and branch coverage over 90% at both levels in CI.
A later change to `rtl/` needs a reason from a report, a review or a failing
test, named in its commit message and in the runs record that follows it.
