# Maritsa-VAF

Maritsa-VAF is the vertex attribute fetch cache of one shader core of a mobile GPU. It takes
half-warps of eight vertex indices, turns them into attribute addresses through eight stream
descriptors, looks them up in a 32 KB, 4-way cache with 32-byte sectors, reads misses from L2
over an AXI4 read port and returns eight 32-bit lanes per beat. It is implemented flat in ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) with 14 SRAM macros, full scan, clock gating, March C- MBIST, a
1149.1-style TAP and an IEEE 1500-style wrapper. The top module and sign-off level is
`maritsa_vaf`.

![Final layout of the release (commit 1d8f682), cells and macros](doc/images/maritsa_vaf_final.png)

The specification is in [doc/interface.rst](doc/interface.rst) (ports, registers, rules that the
testbench checks) and [doc/plan.rst](doc/plan.rst) (pipeline, floorplan, clocks, power and test).
The review findings and their covering runs are in [doc/design_review.rst](doc/design_review.rst),
and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst).

## Status

**Release 1.0.** The release run is the seventh run, on the layout of the frozen outline built
from an empty build folder in a clean checkout ([run record](runs/2026-12-21-seventh-signoff.rst)):

- `make signoff` at commit `1d8f682`: `SIGNOFF PASS maritsa_vaf: 28 passed` (not applicable:
  lock, frozen, antenna, levels, faults and record, each with its reason in the run record), and
  `sign-off command exit 0, own checks exit 0`.
- `signoff run signoff/maritsa_vaf.toml --release` (`make release`) at commit `421eee6`, which
  adds only the record of that layout's figures: `SIGNOFF PASS maritsa_vaf: 29 passed` under the
  release bars (the same 28 checks and `record`, 27 of 27 figures within 2% of the record;
  not applicable: lock, frozen, antenna, levels, faults), with no pending row.
- `make handoff` at commit `421eee6`: every view built and read back, every simulation and
  `-rejects` target passed, both halves exit 0.

`lock` is not applicable in a checkout that has no lock folder beside it; `signoff lock` in the
working copy gave `LOCK PASS`. The CI rehearsal (`.ci/run` with an empty `HOME` in a clean
checkout of `421eee6`) passed.

The commits after `421eee6` change documents, the layout picture, `runs/` and the record file,
which the whole run rewrote (`d2661de`; only `timed_endpoints` moved, 1.7%). Nothing that a
layout stage, a sign-off check or an own check reads has changed since, so the figures below
are those of the landed design.

| Target (specification) | Release run (seventh) | Status |
|---|---|---|
| 1.0 GHz at SS, 0.63 V, 100 C; timing closes in every mode | setup +33.2 ps (capture), +39.2 ps (func); hold +7.6 ps at FF; 120 of 120 items | met |
| Setup uncertainty 30 ps, hold 8 ps; 5% derates, 10% on the macros | `sdc` 49 of 49, `clocks` 49 of 49, `constrained` 40 of 40, `exceptions` 3 of 3 (26 exceptions over 3,100 endpoints, each with its reason) | met |
| Request and return I/O 400 ps, L2 550 ps, APB 2.25 ns, from the mean arrival at the port registers | in `slack`; port registers within 13.9 ps of the mean (bar 30 ps, `make port-clocks`) | met |
| Starting utilization 54% | 54.8% at the floorplan (the frozen core with the last-use fix's cells), 58.1% after routing | met, within the floorplan check's 54 +- 1% |
| Outline at RTL freeze: at most 44,700 um2, aspect 1.55 to 1.65 | 268.70 x 166.32 um, 44,690.8 um2, 1.616 (`goals`) | met |
| SLVT at most 32% of cells | 13.2% of 84,837 | met |
| 16 scan chains within 2% of the mean | 931 to 932 flops; all flush on the hand-off netlist | met |
| MBIST on all macros on the final netlist | March C- passes on all 14 from an unknown start | met |
| Static IR drop at most 2.4% at peak power (3% at 1.25 times) | VDD 1.68%, VSS 2.28% at 107.2 mW | met; estimates, since the macro powers are the specification's |
| One lookup a cycle on hits; 32 B a cycle when a half-warp shares a line | 1.0 and 32.0 (`goals`) | met |
| First hit beat within 14 cycles; fill beat within 5 | 13 and 5 | met, the fill with no cycle to spare |
| Size: planned at 50,000 cells, corrected estimate about 67,000 | 70,512 after synthesis (the last-use fix adds 2,000), 84,837 after layout | corrected estimate; `size` passes (bar 100,000) |

The project's own checks, each seen to fail on a bad input by its `-rejects` target, are run by
`make signoff` after the sign-off command: the scan shift through all 16 chains, MBIST on all 14
macros, the four-state reset check on the RTL and the final netlist, the port registers' clock
arrival and utilization, the peak fill rate, the SLVT share, the floorplan, scan and layer
rules, load-capture-unload scan patterns, and the CTL view with the wrapper simulation through
the TAP. In the release's `make signoff` every one of them passed and every `-rejects` target failed
on its bad input (peak fill rate 0.776 R beats a cycle with L2 offering one every cycle). On
the RTL of the release the sign-off bench passes 17 of 17 items, coverage is 99.86% of
lines and 99.68% of branches, and 29 of 30 mutants are caught.

Known weaknesses:
- The fill latency meets its bound of 5 cycles exactly.
- One mutant survives on the current bench: bit 0 of the stream number after the descriptor read. It
  only swaps which of eight identical prefetcher slots a stream uses, so it cannot be seen at the
  ports (argument in the design review, Q2).
- The last-use fix leaves no spare cycle in the scrub's timing argument, and no test runs the
  scrub at its 64-cycle limit.
- The message protocol model still checks the stricter tag-match rule and took 329 to 342 s with
  other jobs on the machine, past the five minutes that the models are held to; the pipeline
  model checks the design's own rule. The models choose victims differently from the RTL.
- WS_INTEST is simulated with the core held in reset, WP_INTEST is not simulated, and no CTL
  reader has checked the test description.
- Two thirds of the hold buffers were on scan-in paths in the layout where they were counted
  (the fifth run's), because the chains are ordered by placement rather than by clock leaf; the
  release layout has 4,501 hold buffers, not sorted by path.
- The router's power-grid analysis, used only to rank trial grids, read VSS 30% lower than
  sign-off's on the same layout, for reasons not found.
- The VSS drop (2.28%) leaves 0.12 points to the 2.4% bar, and it rests on the specification's
  SRAM powers, since the macros' views give none.
- A chip that times the scan modes with the hand-off SDC in plain OpenSTA leaves the registers
  behind the clock gates untimed (their test enable is held at 1), and reads 802.5 ps of capture
  slack where sign-off reads 33.2 ps; the integration notes say so.
- The `clk` tree of the release layout is 34 ps longer at SS than the previous layout's (376
  against 342 ps mean insertion) on a slightly smaller die; the port budgets count from the mean
  arrival, so margins are not affected, and the cause was not looked for.

### RTL freeze

The RTL was frozen at commit `cfc7464`. For that netlist a starting utilization of 54% gives a
die of **268.70 x 166.32 um, 44,690 um2**, with a core of 264.38 x 162.00 um (42,830 um2) and a
core margin of 2.16 um on every side, and the outline is now a locked goal. Since the freeze the
RTL has changed once, for the last-use wrap (`ffbac60`), on the failing testbench case
`+test=last_use_wrap`. The outline stands: the floorplan keeps the frozen core, and the starting
utilization follows the netlist (54.8% for the release).

## Hand-off

`make handoff` builds the hand-off of the final layout into `build/handoff/` and reads each view
back: the merged GDS, the scan-inserted netlist and a version with supply pins, an abstract LEF,
Liberty models at SS and FF, SPEF at SS and FF and the SDC of every mode. It then runs the
chain flush, MBIST on all 14 macros, load-capture-unload patterns through all 16 chains and
WS_EXTEST and WS_INTEST through the TAP on the netlist it hands over, each with its `-rejects`
target. The abstract and the models are committed in [views/](views/README.rst), and sign-off's
`rebuilt` check compares them with a fresh build. The wrapper's IEEE 1450.6 test description is
[views/maritsa_vaf.ctl](views/maritsa_vaf.ctl), written from the final netlist and DEF by
`scripts/write_ctl.py`. [doc/integration.rst](doc/integration.rst) gives the pins, clocks,
resets, budgets, power and test access for the chip.

The hand-off views are built with `make handoff` (or `make handoff-views` for the views alone)
after `make final`; `make handoff-publish` copies the abstract and the models into `views/`, and
`make ctl` writes the CTL view and compares it with the committed one. Every new layout needs a
new copy of both in `views/`, or sign-off's `rebuilt` check and `make ctl` fail.

| View | File (in `build/handoff/` unless committed) | Read back by |
|---|---|---|
| GDS | `maritsa_vaf.gds` | sign-off's DRC and LVS on the same file |
| scan-inserted netlist, and with supply pins | `maritsa_vaf.v`, `maritsa_vaf_power.v` | the simulator (elaborates with cell and SRAM models), the router (supply pins on VDD and VSS), the equivalence check against the RTL |
| abstract | [views/maritsa_vaf.lef](views/maritsa_vaf.lef) | the router: outline, pins against the layout, straps, obstructions |
| timing models at SS and FF | [views/maritsa_vaf_ss.lib](views/maritsa_vaf_ss.lib), [views/maritsa_vaf_ff.lib](views/maritsa_vaf_ff.lib) | the router's timer, and the SS model against flat timing at every port |
| parasitics at SS and FF | `maritsa_vaf_ss.spef`, `maritsa_vaf_ff.spef` | OpenSTA on the hand-off netlist |
| SDC of every mode | `sdc/func.sdc`, `shift`, `capture`, `mbist`, `tap` | OpenSTA on the hand-off netlist with the SPEF, at SS and FF |
| wrapper and chains (IEEE 1450.6 CTL) | [views/maritsa_vaf.ctl](views/maritsa_vaf.ctl) | `make ctl` against a fresh one; the wrapper simulation reads it |

In the release run `make handoff` (commit `421eee6`, clean checkout with the build of the
release layout) built every view, read each back and ran every simulation and `-rejects`
target, and both halves exited 0. The SS model lies within 1.44 ps optimistic and 29.23 ps
pessimistic of flat timing over 1,962 figures at 999 ports (the tolerance is 3 and 50 ps); the
hand-off netlist is proved equal to the RTL with `scan_en` at 0; every mode's SDC is read without
a message at SS and FF; all 16 chains flush, March C- passes on all 14 macros, five
load-capture-unload patterns and 62 wrapper checks pass on the netlist handed over.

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
| `make release` | the whole sign-off run under the release bars (`signoff run signoff/maritsa_vaf.toml --release`), which compares the figures with `runs/signoff.csv` and allows no pending row |
| `make handoff` | the hand-off views of the final layout, their read-back, and the test simulations of the netlist handed over |
| `make scan-patterns` | load, capture and unload through all 16 chains of the final netlist against an RTL simulation |
| `make ctl`, `make wrapper-sim` | the CTL view from the final netlist and DEF, and WS_EXTEST and WS_INTEST through the TAP driven by it |
| `make synth-units` | a counting synthesis that keeps the unit borders, for the size breakdown |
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
| `tests/` | the reset check, the scan pattern and wrapper simulations, and the inputs that the own checks must reject |
| `views/` | the hand-off abstract, timing models and CTL view of the final layout, and how they were built |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/` | specification, plan, review and integration notes |
