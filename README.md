# Maritsa-VAF

Maritsa-VAF is the vertex attribute fetch cache of one shader core of a mobile GPU. It takes
half-warps of eight vertex indices, turns them into attribute addresses through eight stream
descriptors, looks them up in a 32 KB, 4-way cache with 32-byte sectors, reads misses from L2
over an AXI4 read port and returns eight 32-bit lanes per beat. It is implemented flat in ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) with 14 SRAM macros, full scan, clock gating, March C- MBIST, a
1149.1-style TAP and an IEEE 1500-style wrapper. The top module and sign-off level is
`maritsa_vaf`.

![Release 1.1's layout (commit 561030f), cells and macros, drawn by make picture in the ninth run and scaled down](doc/images/maritsa_vaf_1_1_small.png)

## Targets of release 1.1

The figures come from release 1.1's run, the [ninth run](runs/2026-12-21-ninth-signoff.rst) at
`561030f`, unless a row names another. Release 1.0's figures beside them, and what limits the
missed targets, are in [doc/releases.rst](doc/releases.rst).

| Target | Figure | Status |
|---|---|---|
| 1.0 GHz at SS, every mode | setup +41.2 ps (capture and func), hold +7.6 ps at FF, 120 of 120 | met |
| Uncertainty 30 ps setup, 8 ps hold; derates 5%, 10% on macros | `sdc` and `clocks` 49 of 49, `constrained` 40 of 40, `exceptions` 3 of 3 | met |
| Port budgets (I/O 400 ps, L2 550 ps, APB 2.25 ns) | in `slack` | met |
| Port registers within 30 ps of the `clk` mean at SS | 15.1 ps | met |
| Starting utilization 54% | 54.8% at the floorplan, 57.6% routed | met |
| Outline at most 44,700 um2, aspect 1.55 to 1.65 | 268.70 x 166.32 um, 44,690.8 um2, 1.616 | met |
| SLVT at most 32% of cells | 10.5% of 81,280 | met |
| 16 scan chains within 2% of the mean | 931 to 932 flops | met |
| MBIST on all macros | March C- on all 14 | met |
| Static IR drop at most 2.4% | VDD 1.68%, VSS 2.27% at 106.3 mW | met (estimate) |
| One lookup and 32 B a cycle on hits | 1.0 and 32.0 | met |
| First hit beat within 14 cycles, fill beat within 5 | 13 and 5 | met, fill with no cycle to spare |
| Size (planned 50,000 cells, corrected about 67,000) | 71,054 synthesized, 81,280 routed | `size` passes (bar 100,000) |
| `clock_power_mw` at most 4.39 | 5.368 | missed |
| Cells' power at most 25.2 mW | 26.356 mW | missed |
| Mean `clk` arrival at SS at most 280 ps | 302.7 ps | missed |
| `clk` buffer levels at most 10 | 9 | met |
| `clk` latency spread no worse than 1.0's 28 ps | 27.6 ps (eighth run, tree stage) | met |
| `pclk` buffer levels at most 5 | 2 | met |
| Hold cells at most 2,000 | 1,937 | met |
| No clock inverters on data nets | 0 | met |
| Setup, hold, drop no worse than 1.0 (+33.2 ps, +7.6 ps, VSS 2.28%) | +41.2 ps, +7.6 ps, VSS 2.27% | met |
| Outline and chains no worse than 1.0 | same outline and chains, 3 lockup latches | met |

## Releases

| Release | Commit | Verdict |
|---|---|---|
| 1.0 | `14e7482` (layout inputs of `1d8f682`) | SIGNOFF PASS: `make signoff` 28 checks, `make release` 29 checks ([seventh run](runs/2026-12-21-seventh-signoff.rst)) |
| 1.1 | `561030f` | SIGNOFF PASS: `make signoff` 29 checks and own checks exit 0, `make release` 30 checks, `make handoff` exit 0 ([ninth run](runs/2026-12-21-ninth-signoff.rst)) |
| 1.2 | not declared | in progress: per-stream prefetch control as a functional ECO on release 1.1's routed database ([doc/plan.rst](doc/plan.rst), Release 1.2 ECO). The [tenth run](runs/2026-12-22-tenth-eco-signoff.rst) built the ECO (93 cells added, 339 nets rerouted) and ran its whole sign-off: SIGNOFF FAIL, 29 passed, failed `goals` on hold at FF (+6.3 ps against 1.1's +7.6 ps); own checks exit 0. The eleventh run (two repair rounds, 12 ps margin) read setup +40.1 ps and hold +10.2 ps in a partial sign-off |

## Open items

Three targets of release 1.1 were missed after three attempts each. They stand in
`signoff/pending` as the project's own rows, which the sign-off command does not judge, so the
release run passed with them listed. Their best figures come from the ninth run:

- `clock-latency`: mean `clk` arrival at SS 302.7 ps against 280 ps.
- `clock-power`: `clock_power_mw` 5.368 against 4.39.
- `cell-power`: cells' power (`power_mw` less `macro_power_mw`) 26.356 mW against 25.2 mW.

Release 1.2 is not declared. Its ECO, configuration (`signoff/maritsa_vaf_eco.toml`), tests and
hand-off are in place, and what stands open is listed in [doc/releases.rst](doc/releases.rst),
Release 1.2: the whole sign-off of the eleventh run's layout, and the release run from a clean
checkout.

The known weaknesses, among them the fill latency with no cycle to spare and the two mutants
that survive, are listed in [doc/releases.rst](doc/releases.rst).

## Running

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks of both
configurations (release 1.1's and the ECO's on the patched copy), synthesis, the
floorplan, power grid and global placement, the floorplan and scan target check, the
equivalence proof of the placed netlist against the RTL, the sign-off command's early check on
the placed design, and the project's own checks against deliberately wrong inputs. The main
targets:

- `make synth`, `make place`, `make final`: synthesis, placement, and routing to GDS (release 1.1)
- `make eco`: release 1.2's ECO on release 1.1's routed database, from the patches in `eco/`
- `make picture`, `make eco-picture`: layout pictures, the second with the ECO's cells marked
- `make signoff`: both layouts to GDS, the ECO's whole sign-off and every own check on its layout;
  `make signoff-base` does the same for release 1.1
- `make release`: the ECO's whole sign-off run under the release bars
- `make handoff`: the ECO's hand-off views, their read-back and the test simulations;
  `make handoff-base` release 1.1's
- `make model`: the two protocol models (outside CI)

The other targets are listed in [doc/releases.rst](doc/releases.rst). The project needs the
sign-off command `signoff`, whose verdict SIGNOFF PASS alone counts as signed off, Verilator,
Yosys, OpenROAD, KLayout, `patch` and `rsync` (ImageMagick for `make eco-picture`), and the team's synthesis, layout, simulation and equivalence tools
(see [tools/README.rst](tools/README.rst)). The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7` and nothing of it is copied here. `build/` is meant to be a link to
a folder outside the checkout.

## Documents

- [doc/interface.rst](doc/interface.rst): the specification's ports, registers and the rules
  that the testbench checks
- [doc/plan.rst](doc/plan.rst): pipeline, floorplan, clocks, power and test
- [doc/integration.rst](doc/integration.rst): pins, clocks, power and test access for the chip
- [doc/design_review.rst](doc/design_review.rst): review findings and their covering runs
- [doc/protocol_models.rst](doc/protocol_models.rst): the protocol models
- [doc/releases.rst](doc/releases.rst): release notes, full tables and weaknesses
- [tools/README.rst](tools/README.rst): the team's tools, their versions and steps
- [runs/README.rst](runs/README.rst): the table of runs and a record of each
- [views/README.rst](views/README.rst): the hand-off views and how they are built; release
  1.2's are in [views/1.2](views/1.2/README.rst)
