# Maritsa-VAF

Maritsa-VAF is the vertex attribute fetch cache of one shader core of a mobile GPU. It takes
half-warps of eight vertex indices, turns them into attribute addresses through eight stream
descriptors, looks them up in a 32 KB, 4-way cache with 32-byte sectors, reads misses from L2
over an AXI4 read port and returns eight 32-bit lanes per beat. It is implemented flat in ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) with 14 SRAM macros, full scan, clock gating, March C- MBIST, a
1149.1-style TAP and an IEEE 1500-style wrapper. The top module and sign-off level is
`maritsa_vaf`.

![Final layout of commit f4c97e5, cells and macros](doc/images/maritsa_vaf_final.png)

The specification is in [doc/interface.rst](doc/interface.rst) (ports, registers, rules that the
testbench checks) and [doc/plan.rst](doc/plan.rst) (pipeline, floorplan, clocks, power and test).
The review findings and their covering runs are in [doc/design_review.rst](doc/design_review.rst),
and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst).

## Status

**Commit `368723a` is signed off.** One `make signoff` from a clean checkout of it gave
`SIGNOFF PASS maritsa_vaf: 27 passed` (not applicable: lock, frozen, antenna, rebuilt, levels,
faults and record, each with its reason in the run record), and every own check that
`make signoff` ran at that commit passed, as did their `-rejects` targets. **The current commit
is not signed off**: it carries one RTL change made after that run, the fix of the last-use
wrap, and the layout of that RTL has passed every sign-off check that reads the layout but not
a whole run. That layout also came out 2.16 um taller than the frozen outline, over the locked
die area, because the floorplan still sized the core from the netlist. The floorplan now keeps
the frozen core (54.8% starting utilization), and that change has passed `make ci` (placement
and the floorplan check), but no layout has been routed with it. A rebuild, the whole run and
`make handoff` on one commit are the next step, and release 1.0 waits for them.

Two commits carry the figures below. The fifth run is one `make signoff` from a clean checkout of
commit `368723a`: every stage to GDS, the whole sign-off under `--record` and the project's own
checks. After it the last-use wrap was fixed in the RTL (commit `ffbac60`, named with its failing
test), the clock tree lost its padding chains, hold repair got the kit's delay cells, and a
constraint pattern was narrowed. The layout of commit `f4c97e5`, which holds all of these, was
built in a second clean checkout and judged by every sign-off check that reads the layout except
the port audits (the sixth run). The later commits change documents, the hand-off scripts, the
views, and the floorplan's outline (above). Records: [runs/](runs/README.rst), in particular the
[fifth and sixth runs](runs/2026-12-20-fifth-signoff.rst).

| Target (specification) | Fifth run, `368723a` | Sixth run, `f4c97e5` (layout checks) | Status |
|---|---|---|---|
| 1.0 GHz at SS, 0.63 V, 100 C; timing closes in every mode | setup +22.7 ps (capture), +29.6 ps (func); hold +5.2 ps at FF; 120 of 120 items | setup +24.2 ps (capture), +25.0 ps (func); hold +7.4 ps at FF; 120 of 120 items | met in both |
| Setup uncertainty 30 ps, hold 8 ps; 5% derates, 10% on the macros | `sdc` 49 of 49, `clocks` 49 of 49, `constrained` 40 of 40, `exceptions` 3 of 3 (26 exceptions, each with its reason) | not run (audits left out) | met at `368723a` |
| Request and return I/O 400 ps, L2 550 ps, APB 2.25 ns, from the mean arrival at the port registers | in `slack`; port registers within 18.5 ps of the mean (bar 30 ps) | in `slack`; within 17.7 ps (`make port-clocks`) | met |
| Starting utilization 54% | 54.0% at the floorplan, 57.6% after routing | 54.0%, 57.1% after routing (on the taller die) | met |
| Outline at RTL freeze: at most 44,700 um2, aspect 1.55 to 1.65 | 268.70 x 166.32 um, 44,690 um2, 1.62 | 268.70 x 168.48 um, 45,270 um2, 1.595: the flow had sized the core from the larger netlist | met at `368723a`; **missed by the sixth layout**; the floorplan now keeps the frozen core (`5d1a5f1`), not yet rebuilt |
| SLVT at most 32% of cells | 8.4% of 84,146 | 9.6% of 83,726 | met |
| 16 scan chains within 2% of the mean | 914 to 915 flops; all flush on the final netlist | 931 to 932 flops; all flush | met |
| MBIST on all macros on the final netlist | March C- passes on all 14 from an unknown start | same, on the hand-off netlist | met |
| Static IR drop at most 2.4% at peak power (3% at 1.25 times) | VDD 1.67%, VSS 2.25% at 107 mW | VDD 1.72%, VSS 2.26% at 106 mW | met; estimates, since the macro powers are the specification's |
| One lookup a cycle on hits; 32 B a cycle when a half-warp shares a line | 1.0 and 32.0 (`goals`) | 1.0 and 32.0 in the bench of the new RTL (CI) | met |
| First hit beat within 14 cycles; fill beat within 5 | 13 and 5 | 13 and 5 | met, the fill with no cycle to spare |
| Size: planned at 50,000 cells, corrected estimate about 67,000 | 67,154 after synthesis, 84,146 after layout | 70,526 after synthesis (the last-use fix adds 2,000), 83,726 after layout | corrected estimate; `size` passes (bar 100,000) |

The project's own checks, each seen to fail on a bad input by its `-rejects` target, are run by
`make signoff` after the sign-off command: the scan shift through all 16 chains, MBIST on all 14
macros, the four-state reset check on the RTL and the final netlist, the port registers' clock
arrival and utilization, the peak fill rate (0.778 R beats a cycle with L2 offering one every
cycle), the SLVT share, the floorplan, scan and layer rules, load-capture-unload scan patterns,
and the CTL view with the wrapper simulation through the TAP. At `368723a` `make signoff` ran
the first eight of these and their `-rejects` targets, all passing; the scan patterns and the
CTL and wrapper checks joined it later and pass in `make handoff` on the layout of `f4c97e5`.
On the RTL of the current commit the sign-off bench passes 12 of 12 runs, coverage is 99.86% of
lines and 99.68% of branches, and 29 of 30 mutants are caught (`make ci` in a clean checkout of this landing's code).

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
- Two thirds of the hold buffers are on scan-in paths, because the chains are ordered by
  placement rather than by clock leaf.
- The router's power-grid analysis, used only to rank trial grids, read VSS 30% lower than
  sign-off's on the same layout, for reasons not found.

### RTL freeze

The RTL was frozen at commit `cfc7464`. For that netlist a starting utilization of 54% gives a
die of **268.70 x 166.32 um, 44,690 um2**, with a core of 264.38 x 162.00 um (42,830 um2) and a
core margin of 2.16 um on every side, and the outline is now a locked goal. Since the freeze the
RTL has changed once, for the last-use wrap (`ffbac60`), on the failing testbench case
`+test=last_use_wrap`. The outline stands, at 54.0% utilization.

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

On the layout of `f4c97e5`, `make handoff` in a clean checkout built every view, read each one
back and ran every simulation and `-rejects` target, and both of its halves exited 0: the SS
model lies within 1.3 ps optimistic and 36.7 ps pessimistic of flat timing at 999 ports (the
tolerance is 3 and 50 ps), the netlist is proved equal to the RTL, every mode's SDC is read
without a message at SS and FF, five scan patterns and 62 wrapper checks pass.

Release 1.0 is not declared: its landing must give the figures of one `make signoff` and
`make handoff` from a clean checkout of one commit, and the whole run has not yet been made on
the RTL with the last-use fix.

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
