# Maritsa-VAF

Maritsa-VAF is the vertex attribute fetch cache of one shader core of a mobile GPU. It takes
half-warps of eight vertex indices, turns them into attribute addresses through eight stream
descriptors, looks them up in a 32 KB, 4-way cache with 32-byte sectors, reads misses from L2
over an AXI4 read port and returns eight 32-bit lanes per beat. It is implemented flat in ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) with 14 SRAM macros, full scan, clock gating, March C- MBIST, a
1149.1-style TAP and an IEEE 1500-style wrapper. The top module and sign-off level is
`maritsa_vaf`.

![Release 1.2's routed layout, cells and macros, drawn by make picture-1.2 from the fifteenth run's layout and scaled down](doc/images/maritsa_vaf_1_2_small.png)

## Targets of release 1.2

Release 1.2 adds per-stream prefetch control, mends four RTL faults of releases 1.0 and 1.1 and
times the scan shift's `tck` at the tester's rate (see [doc/releases.rst](doc/releases.rst)). It
is laid out afresh by the base's flow on the patched copy, with a tree stage and an ECO round of
its own. The figures come from the [fifteenth run](runs/2026-12-23-fifteenth-signoff.rst),
`make signoff` on the files of `b8b0347` (the layout of `54d6905`), unless a row names another run. Release
1.1's figures beside them are in [doc/releases.rst](doc/releases.rst).

| Target | Figure | Status |
|---|---|---|
| 1.0 GHz at SS, every mode | setup +46.7 ps (func, capture, mbist), hold +9.7 ps at FF, `slack` 120 of 120 | met |
| Scan shift at 100 MHz, timing closed | `tck`, `clk` and `pclk` at 10 ns in phase; shift setup +4,220 ps at SS | met |
| Uncertainty 30 ps setup, 8 ps hold; derates 5%, 10% on macros | `clocks`, `sdc`, `constrained` and `exceptions` pass | met |
| Port budgets (I/O 400 ps, L2 550 ps, APB 2.25 ns) | in `slack` (120 of 120) | met |
| Port registers within 30 ps of the `clk` mean at SS | within 20.3 ps (own check) | met |
| Starting utilization 54% | 54.8% at the floorplan, 57.4% routed | met |
| Outline at most 44,700 um2, aspect 1.55 to 1.65 | 268.70 x 166.32 um, 44,690.8 um2, 1.616 | met |
| SLVT at most 32% of cells | 4.7% of 80,423 | met |
| 16 scan chains within 2% of the mean | 933 to 934 flops | met |
| MBIST on all macros | March C- on all 14 | met |
| Static IR drop at most 2.4% | VDD 1.68%, VSS 2.27% at the run's workload power | met (estimate) |
| One lookup and 32 B a cycle on hits | 1.0 and 32.0 | met |
| First hit beat within 14 cycles, fill beat within 5 | 13 and 5 | met, fill with no cycle to spare |
| Size (planned 50,000 cells, corrected about 67,000) | 70,601 synthesized, 80,423 placed | `size` passes (bar 100,000) |
| The RTL faults of releases 1.0 and 1.1, and the two mends of release 1.2 that left their fault | each mended, each with a test that fails without the mend | met |
| Setup at least release 1.0's +33.2 ps (+39.2 ps in func), hold at least +7.6 ps (goals) | +46.7 ps, +46.7 ps, +9.7 ps | met (`goals`) |
| Mean `clk` arrival at SS at most release 1.1's 302.7 ps (goal) | 300.4 ps | met (`goals`) |
| `clock_power_mw` at most release 1.1's 5.368 (goal) | 5.287 | met (`goals`) |
| `clock_power_mw` at most 4.39, mean `clk` arrival at most 280 ps (release 1.1's own targets) | 5.287, 300.4 ps | missed |
| Cells' power at most 25.2 mW (release 1.1) | 25.96 mW | missed |
| `clk` buffer levels at most 10, `pclk` at most 5 | 9 and 2 | met |
| Hold cells at most 2,000 | 1,358 delay cells | met |

## Releases

| Release | Commit | Verdict |
|---|---|---|
| 1.0 | `14e7482` (layout inputs of `1d8f682`) | SIGNOFF PASS: `make signoff` 28 checks, `make release` 29 checks ([seventh run](runs/2026-12-21-seventh-signoff.rst)) |
| 1.1 | `561030f` | SIGNOFF PASS: `make signoff` 29 checks and own checks exit 0, `make release` 30 checks, `make handoff` exit 0 ([ninth run](runs/2026-12-21-ninth-signoff.rst)) |
| 1.2 | `52d54e4` | SIGNOFF PASS: `make signoff` 29 checks, own checks and `make handoff` exit 0, `make release` 30 checks ([fifteenth run](runs/2026-12-23-fifteenth-signoff.rst)) |

## Open items

Release 1.2 meets its goals. `signoff/pending` holds four rows of the project's own for missed
targets, with the fifteenth run's figures:

- `clock-latency`: mean `clk` arrival at SS 300.4 ps against 280 ps.
- `clock-power`: `clock_power_mw` 5.287 mW against 4.39.
- `cell-power`: cells' power (`power_mw` less `macro_power_mw`) 25.96 mW against 25.2 mW.
- `eco-cells-added`: release 1.2 is laid out afresh, not as a functional ECO on release 1.1's
  database, since with its RTL mends that edit needs 2,057 new cells against the ECO's 300.

Release 1.2's other open items (the counter's top bit, the APB mend's wait, which rests on the
bound of `pclk`'s period against `clk`'s in the interface, and weaknesses of the testbench found
while writing its new cases) are listed in [doc/releases.rst](doc/releases.rst), Release 1.2.

The known weaknesses, among them the fill latency with no cycle to spare and the two mutants
that survive, are listed in [doc/releases.rst](doc/releases.rst).

## Running

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks of releases 1.1
and 1.2, release 1.2's synthesis and global placement with the floorplan and scan check, the
equivalence proof of the placed netlist, the sign-off command's early check, and the project's
own checks against deliberately wrong inputs (each of release 1.2's RTL mends taken out again
among them). The main targets:

- `make final-1.2`: release 1.2 from the patches in `eco/`, synthesis to GDS, in `build/eco/flow`
- `make synth`, `make place`, `make final`: synthesis, placement, and routing to GDS (release 1.1)
- `make picture-1.2`, `make picture`: layout pictures
- `make signoff`: release 1.2 to GDS, its whole sign-off and every own check on its layout;
  `make signoff-base` does the same for release 1.1
- `make release`: release 1.2's whole sign-off run under the release bars
- `make handoff`: release 1.2's hand-off views, their read-back and the test simulations;
  `make handoff-base` release 1.1's
- `make model`: the two protocol models (outside CI)

The stages of the functional ECO on release 1.1's routed database, with which release 1.2 was
first built for the prefetch-off bit alone, are in `eco/database_eco.mk`, outside the build and
CI; they run at commit `793348b` (`make eco`). The port-register step of release 1.2's earlier
ECO round (`flow/eco_ports.tcl` with `flow/port_leaves.tcl`) is outside the build too; it runs at
commit `b2d2fec` (`make final-1.2`).

The other targets are listed in [doc/releases.rst](doc/releases.rst). The project needs the
sign-off command `signoff`, whose verdict SIGNOFF PASS alone counts as signed off, Verilator,
Yosys, OpenROAD, KLayout, `patch` and `rsync`, and the team's synthesis, layout, simulation and equivalence tools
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
