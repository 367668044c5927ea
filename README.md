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

The design is **not signed off**. RTL freeze is declared (see below). The whole flow runs from a
clean checkout to GDS, the sign-off command has been started whole three times on routed
layouts and once more with only the checks that read the layout, and the project's own checks
pass on the final netlist. The figures below come from commit
`d7179e4` and the runs named in the last column; the run records are in [runs/](runs/README.rst).

| Target (specification) | Measured | Status | Run |
|---|---|---|---|
| 1.0 GHz at SS, 0.63 V, 100 C; timing closes in every mode | sign-off: setup +22.7 ps at SS in capture, +29.6 ps in func and mbist, +52.6 ps in tap; hold +5.2 ps at FF after the 8 ps uncertainty; recovery, removal and pulse width pass (120 of 120 items) | met | fourth sign-off |
| Setup uncertainty 30 ps, hold 8 ps; 5% derates, 10% on the macros | in every mode's SDC | sign-off `sdc` passes on the placed DEF in CI; in the whole run its audit timed out (see below), open | early check; third sign-off |
| Request and return I/O delay 400 ps, L2 550 ps, APB 2.25 ns | budgets from the mean clock arrival at the port registers; port registers within 18.5 ps of their clock's mean at either corner (bar 30 ps) | met in sign-off `slack`; the port registers' spread is met by the project's check, and sign-off `clocks` timed out (open) | fourth sign-off, `make port-clocks` |
| Starting utilization 54% | 54.0% at the floorplan, 57.6% of cells and macros after routing | met | `make port-clocks` |
| Outline about 1.6:1 | 268.70 x 166.32 um (1.62:1) | met | floorplan |
| SLVT at most 32% of cells | 8.4% of 84,146 cells in the final netlist | met | `make slvt-final` |
| 16 scan chains, none over 2% longer than the mean | 16 chains of 914 to 915 flops (0.03% over the mean), boundary register first; every chain flushes in the shift simulation of the final netlist | met | `make scan-sim`, `make floorplan-final` |
| MBIST passes on all macros on the final netlist | March C- passes on all 14 macros in the final netlist from an unknown start, and a stuck tag macro sets its flag alone | met | `make mbist-sim`, sign-off `gatesim` |
| Static IR drop at most 3% per rail at 1.25 times peak power (2.4% at peak) | 1.67% on VDD (11.7 mV), 2.25% on VSS (15.7 mV, at the tag macros), at 73.0 mW from the peak window plus the specification's 33.6 mW for the macros | met; an estimate, since the macro powers are the specification's figures | fourth sign-off |
| One line lookup per cycle on hits | 1.0 (`bench_hit_lookups_per_cycle`) | met | `test=workload` |
| 32 B per cycle when a half-warp shares a line | 32.0 (`bench_hit_bytes_per_cycle`) | met | `test=workload` |
| First hit beat within 14 cycles | 13 cycles | met | `test=hazards` |
| Fill beat within 5 cycles | 5 cycles | met, with no cycle to spare | `test=hazards` |
| Size: planned at about 50,000 cells, corrected estimate about 67,000 (see the plan's size section) | 67,154 cells after synthesis (84,146 after layout) with N_MSHR at 16 | corrected estimate; sign-off `size` passes (bar 100,000) | synthesis, `make synth-units` |

Sign-off checks, from the third whole run (commit `e49b736`) and the fourth run of the checks
that read the layout (commit `d7179e4`, the layout above): `lock`, `design`, `size`,
`structure`, `grid`, `placement`, `macros`, `bench` (12 runs), `coverage` (99.9% of lines,
99.7% of branches), `mutants` (28 of 30, and 20 of 20 in control logic), `gatesim`, `equiv`,
`rtl`, `lvs`, `drc`, `routing`, `power`, `ir`, `corners`, `parasitics`, `electrical`, `slack`
and `crossings` pass, and `goals` passes (1.0 lookups and 32 B a cycle). **Open:** `clocks`,
`sdc`, `constrained` and `exceptions` ended in errors in the third whole run, because the port
audit of the func mode had not finished after 60 minutes, the default limit (three times each
tool's time-out). That audit traces the paths of every port of each mode and needs about
110 minutes on this design, so the configuration now gives the tools eight times their
time-outs (`patience = 8`). `record` fails until a whole run is made with `--record`. These
five stand in `signoff/pending`. The third whole run's verdict was SIGNOFF FAIL, with
`crossings` and `ir` failing as well; both were mended and pass in the fourth run. In CI the
early check, whose audits are short, passes on the placed design.

The project's own checks, each seen to fail on a bad input by its `-rejects` target, all pass
on the final layout: the scan shift simulation through all 16 chains (`make scan-sim`), MBIST
on all 14 macros (`make mbist-sim`), the four-state reset check on the RTL and on the final
netlist (`make xcheck`, `make xcheck-final`), clock arrival at the port registers and
utilization (`make port-clocks`), the peak phase's fill rate (`make fill-rate`: L2 offers an R
beat in every cycle of the window and the design takes 0.78 a cycle), the SLVT share, and the
floorplan, scan and layer check (`make floorplan-final`). The equivalence proof of the placed
netlist runs in CI.

Known weaknesses: the fill latency meets its bound of 5 cycles exactly; the tag pipe and the
bank array are the largest units (see the synthesis record); the protocol model checks a
stricter tag-match rule than the RTL uses (a match on a way with no valid sector counts in the
RTL), which the plan argues is safe but no model has checked; in the peak phase some lookups
stalled on a full set whose ways' 7-bit last-use numbers seemed to lie inside the lookup
window, which may be wrap-around aliasing that costs speed (not correctness) and has not been
confirmed; two mutants survive (an inverted APB request-data enable and one stream bit), both
judged unobservable at the ports; the router's power-grid analysis, used only to rank trial
grids, read VSS 30% lower than sign-off's on the same layout, for reasons not found.

### RTL freeze

The RTL is frozen at commit `cfc7464` (the last change to `rtl/`). For this netlist a starting
utilization of 54% gives a die of **268.70 x 166.32 um, 44,690 um2**, with a core of
264.38 x 162.00 um (42,830 um2) and a core margin of 2.16 um on every side. This outline can
join the sign-off limits as a goal on `die_area_um2`. From here on an RTL change needs a reason
from a report, a review finding or a failing test.

## Running

The test command, which `.ci/run` calls on every landing, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, synthesis, the floorplan,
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
| `make mbist-sim` | March C- on all 14 macros in the final netlist, from an unknown start |
| `make xcheck`, `make xcheck-final` | four-state simulation of the RTL and of the final netlist, in which no control output may be unknown after reset |
| `make port-clocks` | clock arrival at the port registers at both corners, and utilization, of the final layout |
| `make fill-rate` | the peak phase's fill rate against the R port's full rate |
| `make slvt-final`, `make floorplan-final` | SLVT share, and the floorplan, scan and layer rules, on the final netlist and DEF |
| `make signoff` | every stage to GDS, the whole sign-off run, then every own check and its `-rejects` target |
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
