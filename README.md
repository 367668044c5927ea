# Maritsa-VAF

Maritsa-VAF is the vertex attribute fetch cache of one shader core of a mobile GPU. It takes
half-warps of eight vertex indices, turns them into attribute addresses through eight stream
descriptors, looks them up in a 32 KB, 4-way cache with 32-byte sectors, reads misses from L2
over an AXI4 read port and returns eight 32-bit lanes per beat. It is implemented flat in ASAP7
at 1.0 GHz (SS, 0.63 V, 100 C) with 14 SRAM macros, full scan, clock gating, March C- MBIST, a
1149.1-style TAP and an IEEE 1500-style wrapper. The top module and sign-off level is
`maritsa_vaf`.

![Final layout of release 1.1 (commit 561030f, the ninth run), cells and macros, drawn by make picture](doc/images/maritsa_vaf_1_1.png)

Release 1.0's layout (commit `1d8f682`) is drawn in [doc/images/maritsa_vaf_final.png](doc/images/maritsa_vaf_final.png).

The specification is in [doc/interface.rst](doc/interface.rst) (ports, registers, rules that the
testbench checks) and [doc/plan.rst](doc/plan.rst) (pipeline, floorplan, clocks, power and test).
The review findings and their covering runs are in [doc/design_review.rst](doc/design_review.rst),
and the protocol models in [doc/protocol_models.rst](doc/protocol_models.rst).

## Status

| Release | Commit | Layout | Verdict |
|---|---|---|---|
| 1.0 | `14e7482` (layout inputs of `1d8f682`) | 268.70 x 166.32 um, 84,837 cells; setup +33.2 ps (capture), +39.2 ps (func), hold +7.6 ps at FF; 107.2 mW | SIGNOFF PASS: `make signoff` 28 checks, `make release` 29 checks ([seventh run](runs/2026-12-21-seventh-signoff.rst)) |
| 1.1 | `561030f` (layout inputs of `245dae2` with the ECO hold margin of `10f2fc4`) | same outline, 81,280 cells; setup +41.2 ps (capture and func), hold +7.6 ps at FF; 106.3 mW | SIGNOFF PASS: `make signoff` 29 checks and own checks exit 0, `make release` 30 checks, `make handoff` exit 0, all at `561030f` ([ninth run](runs/2026-12-21-ninth-signoff.rst)) |

Release 1.0 is rebuilt by `make signoff` in a clean checkout of `14e7482` with an empty build
folder and the lock beside it; such a run gave `SIGNOFF PASS maritsa_vaf: 29 passed` with every
figure of its record reproduced. Release 1.1 is rebuilt the same way from `561030f`.

**Release 1.1 is declared at commit `561030f`.** A clean checkout of that commit, with the lock
beside it, ran `make final` from an empty build folder; on that one layout and commit `make
signoff` gave `SIGNOFF PASS maritsa_vaf: 29 passed; not applicable: frozen, antenna, levels,
faults, record` and `sign-off command exit 0, own checks exit 0`, `make release` (`signoff run
--release`) gave `SIGNOFF PASS maritsa_vaf: 30 passed; not applicable: frozen, antenna, levels,
faults` with every figure within 2% of the committed record, and `make handoff` gave `hand-off
views and read-back exit 0, simulations exit 0`. `runs/signoff.csv` holds the figures that this
`make signoff` recorded. The figures below come from that run (the ninth) unless a row says
otherwise.

Release 1.1 takes back power that the 1.0 layout spent on its clock trees, held registers and
hold buffers, and closes the test views that 1.0 left open. Its layout comes from the RTL clock
gates of `6e41a4b`, the clock-tree, chain-order and hold-repair flow of `71dc97d` and the ECO
stage's hold margin of 10 ps (`10f2fc4`); its views are those of `0f2e6fe`. Three targets of
release 1.1 are missed after three attempts each and stand in `signoff/pending` with their best
figures (below); the release went on from this layout, which keeps every margin of release 1.0.

| Figure | Release 1.0 (seventh run) | Release 1.1 (ninth run) | Target of 1.1 | Status |
|---|---|---|---|---|
| `clock_power_mw` | 5.851 | 5.368 (-8.3%) | at most 4.39 | missed, `clock-power` in `signoff/pending` |
| cells' power (`power_mw` less `macro_power_mw`) | 27.336 | 26.356 (-3.6%) | at most 25.2 | missed, `cell-power` |
| `sequential_power_mw`, `combinational_power_mw` | 10.230, 11.256 | 9.814, 11.174 | | |
| `clk` mean arrival at SS (`clock_arrival_clk_func_SS_ns`) | 373.0 ps | 302.7 ps | at most 280 ps | missed, `clock-latency` |
| `clk` buffer levels, switch to any sink | 10 | 9 | at most 10 | met |
| `clk` buffers, leaves, sinks a leaf, wire | 1,680, 1,288, 11.4, 46,359 um | 855, 661, 22.2, 37,524 um | given | |
| `clk` latency spread at the tree stage | 363 to 391 ps (28 ps) | 284.6 to 312.2 ps (27.6 ps) | no worse than 1.0 | met |
| port registers from the `clk` mean at SS (`make port-clocks`) | 13.9 ps | 15.1 ps | at most 30 ps | met |
| `pclk` buffer levels | 3 | 2 | at most 5 | met |
| hold cells (delay cells and hold buffers) | 4,501 | 1,937 (1,914 before the ECO margin, eighth run) | at most 2,000 | met |
| clock inverters on data nets | 11 | 0 | none | met |
| setup at SS, capture / func | +33.2 / +39.2 ps | +41.2 / +41.2 ps | no worse | met |
| hold at FF | +7.6 ps (0.007605) | +7.6 ps (0.007608; +6.3 ps in the eighth run, before the ECO margin of `10f2fc4`) | no worse | met |
| drop VDD / VSS | 1.68% / 2.28% | 1.68% / 2.27% | no worse | met |
| outline, chains | 268.70 x 166.32 um; 931 to 932 flops | the same; 931 to 932 flops, 3 lockup latches | no worse | met |

The trials that chose the trees, and the attempts at each missed target, are in the
[trees and gating record](runs/2026-12-21-trees-and-gating.rst), and the
ninth run's record gives the power by group and by cell class. What limits the missed targets:

- Latency: the clock switch takes about 52 ps at the `clk` pin, and a gated branch (the gate, a
  root buffer and a leaf) costs about 80 ps against 35 ps for an ungated leaf, so the tree
  builder pads the ungated branches to match. SLVT gates and switch, the switch's gates beside
  the pin, 40 sinks a leaf over 80 um and a 40 ps skew bound took the mean from 369 to 292 to
  303 ps in trials. Copying a gate to every leaf removed the padding but cost 1.5 mW.
- Clock power: the tree has half the buffers of 1.0 but the leaves still drive every register
  clock pin and 24 mm of leaf wire, and 13,354 of the 14,724 sinks sit behind gates that are
  open for most of the peak window. The clock-tree buffers draw 5.10 mW of the 5.37 mW.
- Cells' power: against 1.0 the scan flops draw 0.42 mW less (the RTL gates), the clock-tree
  buffers 0.59 mW less and the delay cells 0.15 mW less, while the clock gates draw 0.11 mW and
  other logic 0.20 mW more. The scan flops (9.8 mW), the other buffers and inverters (6.1 mW),
  the clock tree (5.1 mW) and the logic (5.1 mW) remain.

The figures of the targets table below are those of release 1.1's run (the ninth).

| Target (specification) | Release 1.1 run (ninth) | Status |
|---|---|---|
| 1.0 GHz at SS, 0.63 V, 100 C; timing closes in every mode | setup +41.2 ps (capture and func); hold +7.6 ps at FF; 120 of 120 items | met |
| Setup uncertainty 30 ps, hold 8 ps; 5% derates, 10% on the macros | `sdc` 49 of 49, `clocks` 49 of 49, `constrained` 40 of 40, `exceptions` 3 of 3 (26 exceptions over 3,100 endpoints, each with its reason) | met |
| Request and return I/O 400 ps, L2 550 ps, APB 2.25 ns, from the mean arrival at the port registers | in `slack`; port registers within 15.1 ps of the mean (bar 30 ps, `make port-clocks`) | met |
| Starting utilization 54% | 54.8% at the floorplan (the frozen core with the last-use fix's cells), 57.6% after routing | met, within the floorplan check's 54 +- 1% |
| Outline at RTL freeze: at most 44,700 um2, aspect 1.55 to 1.65 | 268.70 x 166.32 um, 44,690.8 um2, 1.616 (`goals`) | met |
| SLVT at most 32% of cells | 10.5% of 81,280 | met |
| 16 scan chains within 2% of the mean | 931 to 932 flops; all flush on the hand-off netlist | met |
| MBIST on all macros on the final netlist | March C- passes on all 14 from an unknown start | met |
| Static IR drop at most 2.4% at peak power (3% at 1.25 times) | VDD 1.68%, VSS 2.27% at 106.3 mW | met; estimates, since the macro powers are the specification's |
| One lookup a cycle on hits; 32 B a cycle when a half-warp shares a line | 1.0 and 32.0 (`goals`) | met |
| First hit beat within 14 cycles; fill beat within 5 | 13 and 5 | met, the fill with no cycle to spare |
| Size: planned at 50,000 cells, corrected estimate about 67,000 | 71,054 after synthesis (the last-use fix adds 2,000, the RTL clock gates of release 1.1 about 540), 81,280 after layout | corrected estimate; `size` passes (bar 100,000) |

The project's own checks, each seen to fail on a bad input by its `-rejects` target, are run by
`make signoff` after the sign-off command: the scan shift through all 16 chains, MBIST on all 14
macros, the four-state reset check on the RTL and the final netlist, the port registers' clock
arrival and utilization, the peak fill rate, the SLVT share, the floorplan, scan and layer
rules, load-capture-unload scan patterns, the CTL view with the wrapper simulation through the
TAP, WS_INTEST with the core running, WP_INTEST, the power breakdown, the clock-tree report and
the port buffers. In the ninth run's `make signoff` every one of them passed and every
`-rejects` target failed on its bad input. On the RTL of `561030f` the sign-off bench (held at
release 1.0 by the lock) passes 17 of 17 items, coverage is 99.86% of lines and 99.67% of
branches, and 28 of 30 mutants are caught (bar 26).

Known weaknesses:
- The fill latency meets its bound of 5 cycles exactly.
- Two mutants survive on the locked bench. Bit 0 of the stream number after the descriptor read
  only swaps which of eight identical prefetcher slots a stream uses, so it cannot be seen at the
  ports (design review, Q2). Bit 31 of the third APB event counter held at 0, in logic that the
  RTL clock gates of release 1.1 touched, needs 2^31 events, which no bench run reaches; the
  bench is locked, so no test was added.
- The last-use fix leaves no spare cycle in the scrub's timing argument, and no test runs the
  scrub at its 64-cycle limit.
- The protocol models choose victims differently from the RTL, and the message model's cut
  (scalarset sectors and miss entries, reads issued in the step that requests them) is listed in
  the protocol models document.
- No CTL reader has checked the test description; only the project's wrapper simulations read
  it. The locked testbench's TAP master returns TDO in two states, so `make wrapper-sim` reads an
  unknown bit as 0; the WS_INTEST simulation samples TDO itself in four states (design review
  T5).
- The RTL clock gates open on the wrapper's shift enable, so their registers load on every TCK
  edge of a WS shift and the core's state differs from release 1.0's after a WS session; the
  interface already leaves it undefined until `rst_n` and `presetn` (design review T6).
- Sign-off reads hold at some SRAM input pins up to 1.8 ps below the router's extraction, so the
  router's hold margin does not carry over exactly.
- The cells' power of release 1.1 is 0.53 mW above that of a trial build with the same RTL
  whose setup margin fell; the difference was not traced.
- The router's power-grid analysis, used only to rank trial grids, read VSS 30% lower than
  sign-off's on the same layout, for reasons not found.
- The VSS drop (2.27%) leaves 0.13 points to the 2.4% bar. It is found with the SRAMs' views
  (46.4 mW) plus the specification's 33.6 mW, so at more SRAM power than the specification's
  figure alone, and it rests on typical views of stand-in SRAMs.
- A chip that times the scan modes with the hand-off SDC in plain OpenSTA leaves the registers
  behind the clock gates untimed (their test enable is held at 1), and reads 734.9 ps of capture
  slack where sign-off reads 41.2 ps; the integration notes say so.
- Three targets of release 1.1 (clock power, the cells' power and the mean `clk` arrival) are
  missed and stand in `signoff/pending` as rows of the project's own (keys without a check's
  name), which the sign-off command does not judge: the release run passed with them listed.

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
chain flush, MBIST on all 14 macros, load-capture-unload patterns through all 16 chains,
WS_EXTEST and WS_INTEST through the TAP, WS_INTEST with the core running and WP_INTEST on the
netlist it hands over, each with its `-rejects` target. The abstract and the models are committed in [views/](views/README.rst), and sign-off's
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
| timing models at SS and FF | [views/maritsa_vaf_ss.lib](views/maritsa_vaf_ss.lib), [views/maritsa_vaf_ff.lib](views/maritsa_vaf_ff.lib) | the router's timer, and each model against flat timing at every port at its corner |
| parasitics at SS and FF | `maritsa_vaf_ss.spef`, `maritsa_vaf_ff.spef` | OpenSTA on the hand-off netlist |
| SDC of every mode | `sdc/func.sdc`, `shift`, `capture`, `mbist`, `tap` | OpenSTA on the hand-off netlist with the SPEF, at SS and FF |
| wrapper and chains (IEEE 1450.6 CTL) | [views/maritsa_vaf.ctl](views/maritsa_vaf.ctl) | `make ctl` against a fresh one; the wrapper simulation reads it |

The committed views are those of release 1.1 (`0f2e6fe`); release 1.0's are in commit
`14e7482`. In the ninth run `make handoff` (commit `561030f`, a copy of the release build)
built every view, read each back and ran every simulation and `-rejects` target, and both halves
exited 0. The SS model lies within 1.94 ps optimistic and 37.05 ps pessimistic of flat timing
over 1,962 figures at 999 ports (bounds 3 and 50 ps), the FF model within 0.71 and 18.53 ps
(bounds 3 and 30 ps), and `make handoff-accuracy` writes each port group's worst figure into
[views/accuracy.rst](views/accuracy.rst); the hand-off netlist is proved equal to the RTL with
`scan_en` at 0; every mode's SDC is read without a message at SS and FF; all 16 chains flush,
March C- passes on all 14 macros, and five load-capture-unload patterns, 62 wrapper checks, eight
WS_INTEST captures with the core running and five WP_INTEST patterns pass on the netlist handed
over.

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
| `make release` | the whole sign-off run under the release bars (`signoff run signoff/maritsa_vaf.toml --release`), which compares the figures with `runs/signoff.csv` and fails on any open item of its checks |
| `make handoff` | the hand-off views of the final layout, their read-back, and the test simulations of the netlist handed over |
| `make scan-patterns` | load, capture and unload through all 16 chains of the final netlist against an RTL simulation |
| `make ctl`, `make wrapper-sim` | the CTL view from the final netlist and DEF, and WS_EXTEST and WS_INTEST (core in reset) through the TAP driven by it |
| `make wrapper-ws-intest`, `make wrapper-wp-intest` | WS_INTEST with the core running and WP_INTEST on the final netlist, against the RTL loaded with the same state |
| `make port-buffers` | every input port of the final netlist drives one buffer, inverter or delay cell alone |
| `make clock-tree-report` | levels, leaves, clock gates and wire of each final clock tree, with the bounds of 10 buffer levels on `clk` and 5 on `pclk` |
| `make power-breakdown` | sign-off's power by group, by cell class and by unit, from a sign-off run's power folder |
| `make handoff-compare`, `make handoff-compare-ff` | the SS and FF timing models against flat timing at every port |
| `make handoff-accuracy` | the accuracy tables of both models, port group by port group, into `views/accuracy.rst` |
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
