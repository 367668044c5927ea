# Maritsa-VAF

Maritsa-VAF is the vertex attribute fetch cache of one shader core of a mobile GPU. It takes
half-warps of eight vertex indices, turns them into attribute addresses through eight stream
descriptors, looks them up in a 32 KB, 4-way cache with 32-byte sectors, reads misses from L2
over an AXI4 read port and returns eight 32-bit lanes per beat. It is implemented flat in ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) with 14 SRAM macros, full scan, clock gating, March C- MBIST, a
1149.1-style TAP and an IEEE 1500-style wrapper. The top module and sign-off level is
`maritsa_vaf`.

![Final layout, cells and macros](doc/images/maritsa_vaf_final.png)

The specification is in [doc/interface.rst](doc/interface.rst) (ports, registers, rules that the
testbench checks) and [doc/plan.rst](doc/plan.rst) (pipeline, floorplan, clocks, power and test).
The review findings and their covering runs are in [doc/design_review.rst](doc/design_review.rst),
and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst).

## Status

The design is **not signed off**. The RTL, testbench, constraints and the whole layout flow to
GDS are in place, and the first whole run of the sign-off command has been made on the routed
design (record: [runs/2026-12-20-first-signoff.rst](runs/2026-12-20-first-signoff.rst)). Figures
come from commit `20854f3` (RTL, bench and flow) and the runs named in the last column.

| Target (specification) | Measured | Status | Run |
|---|---|---|---|
| 1.0 GHz at SS, 0.63 V, 100 C; timing closes in every mode | sign-off: one setup endpoint misses by 1.95 ps at SS in func, capture and mbist (`l2_rdata[208]` to its pin flop); hold, recovery and removal pass everywhere; shift and tap pass | open, listed in `signoff/pending` | first sign-off |
| Setup uncertainty 30 ps, hold 8 ps; 5% derates, 10% on the macros | in every mode's SDC | sign-off `sdc` passed on the placed DEF | early check |
| Request and return I/O delay 400 ps, L2 550 ps, APB 2.25 ns | budgets from the mean clock arrival | met except the one L2 input above | first sign-off |
| Starting utilization 54% | 54.0% at the floorplan, 55.4% placed | met | first placement |
| Outline about 1.6:1 | 268.27 x 166.32 um (1.61:1) | met | first placement |
| SLVT at most 32% of cells | 2.3% at synthesis | met | synthesis |
| 16 scan chains, none over 2% longer than the mean | 16 chains of 914 to 915 flops, 0.03% over the mean, boundary register first | met; the shift simulation through every chain on the final netlist is not yet run | first sign-off |
| MBIST passes on all 14 macros on the final netlist | `test=mbist` passes on the final netlist in gate simulation; `test=mbist_fail` flags exactly the faulty macro | met | first sign-off (`gatesim`) |
| Static IR drop at most 3% per rail at 1.25 times peak power (2.4% at peak) | 3.21% on VDD, 3.87% on VSS at peak power, worst at the tag macro stack | open, listed in `signoff/pending` | first sign-off |
| One line lookup per cycle on hits | 1.0 (`bench_hit_lookups_per_cycle`) | met | `test=workload` |
| 32 B per cycle when a half-warp shares a line | 32.0 (`bench_hit_bytes_per_cycle`) | met | `test=workload` |
| First hit beat within 14 cycles | 13 cycles | met | `test=hazards` |
| Fill beat within 5 cycles | 5 cycles | met, with no cycle to spare | `test=hazards` |
| About 50,000 cells | 67,154 cells with N_MSHR at 16, the low end of its range | a third over the plan; see the synthesis record | synthesis |

Checks of the sign-off command that passed in the whole run: `lock`, `design`, `size`,
`structure`, `grid`, `placement`, `macros`, `bench` (12 runs), `coverage` (99.9% of lines,
99.7% of branches), `gatesim`, `equiv`, `rtl`, `lvs`, `power`, `corners`, `parasitics` and
`electrical`, and `drc`. Failed: `slack` (above), `ir` (above), `routing` (three M4 spacing
markers at tag macro pins) and `crossings` (no entries yet; they are now listed from the run's
drafts and wait for the next whole run). The clocks, SDC, constrained, exceptions, mutants,
goals and faults checks of that run had not finished when this landed. In CI, `mutants` catches 28 of 30 (bar 85%) and 20 of 20 in control logic.
The project's own checks that pass: the floorplan and scan target check, the SLVT share, the
four-state reset check (`make xcheck`) and the equivalence proof of the placed netlist.

Known weaknesses: the fill latency meets its bound of 5 cycles exactly; the tag pipe and the
bank array are the largest units (see the synthesis record); the protocol model checks a
stricter tag-match rule than the RTL uses (a match on a way with no valid sector counts in the
RTL), which the plan argues is safe but no model has checked; the router leaves three M4
spacing markers at the pins of three tag macros.

## Running

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, synthesis, the floorplan,
power grid and global placement, the floorplan and scan target check, the equivalence proof of
the placed netlist against the RTL, the sign-off command's early check on the placed design, and
the project's own checks against deliberately wrong inputs. Other targets:

| target | what it does |
|---|---|
| `make synth` | synthesis at the slow corner into `build/synth/` |
| `make place` | floorplan, pins, power grid, scan flops and global placement into `build/flow/` |
| `make picture` | the layout picture of the placed design, or of another stage's DEF given as `PICTURE_DEF` |
| `make final` | scan chains, clock trees, routing, the scripted ECO round and the GDS into `build/flow/final/` |
| `make scan-sim` | shift simulation through every chain of the final netlist |
| `make xcheck` | four-state simulation in which no control output may be unknown after reset |
| `make model` | the two protocol models (needs Debian's `rumur`; outside CI) |

The project needs the sign-off command `signoff`, which is the project's sign-off: only its
verdict SIGNOFF PASS counts as signed off. It also needs Verilator, Yosys, OpenROAD and KLayout,
and the team's synthesis, layout, simulation and equivalence tools, which are described with
their versions in [tools/README.rst](tools/README.rst). The ASAP7 kit is read from
`$FLOW_HOME/platforms/asap7` and nothing of it is copied here. `build/` is meant to be a link to
a folder outside the checkout.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `maritsa_vaf.sv` is the top |
| `macros/` | simulation models of the three SRAM macros, written from their Liberty pins |
| `tb/`, `model/` | the self-checking testbench and its reference model |
| `model/murphi/` | the protocol models |
| `constraints/` | one SDC per mode (func, shift, capture, mbist, tap) |
| `flow/` | layout stages in OpenROAD commands, and their make fragments |
| `tools/` | everything that names the team's tools |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `tests/` | the reset check and the inputs that the own checks must reject |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, plan, review and integration notes |
