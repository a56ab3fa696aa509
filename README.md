# Vancouver-PSA: pulse-shape analysis engine

The PSA engine is the position processor of one crystal of an HPGe tracking-array digitizer. For every event of
six corrected traces it searches a stored grid of basis signals and returns the grid point with the lowest
chi-square, the chi-square itself and the number of sample pairs evaluated. It is one flat block on IHP SG13G2:
search lanes that each compare one grid point per 60-cycle round against their own basis bank, a trace buffer
that broadcasts the event to all of them, and a reduction that keeps each event's best. A lane stops, and stops
reading its bank, once its sum reaches the event's best. One RTL gives four products: the six-lane block with
seven 512x32 two-port SRAMs at 120 MHz (`psa-120`, the default) and at 140 MHz (`psa-140`), the seven-lane
derivative `psa7` at 120 MHz for a top that needs more search rate, and, since release 1.6, `psa-sp`, the
six-lane block at 120 MHz with each memory built from two single-port 256x32 SRAMs in a smaller outline. The
specification is [doc/interface.rst](doc/interface.rst), the plan with floorplan, clocking and budgets is
[doc/plan.rst](doc/plan.rst), the review of the plan is [doc/design_review.rst](doc/design_review.rst), and
[doc/integration.rst](doc/integration.rst) is for the chip team.

<img src="runs/layout_psa-sp.png" alt="layout of psa-sp" width="600">

The routed `psa-sp` of release 1.6 (2,070 x 1,387 um, run r24): seven stacks of two single-port macros, each
lane in the channel between its bank's halves, three bank columns with routing gaps, the trace buffer's stack in
the west with ingest and the packet decoder, and the reduction in the band between the stack rows. The other
products' pictures are in the release notes.

## Targets and results

The layouts of `psa-120`, `psa-140` and `psa7` are those of release 1.5, and that of `psa-sp` is the one of
release 1.6. Releases 1.6 and 1.7 leave them byte for byte as they are, so their figures come from the runs that
first measured them: run r20 (`runs/r20_signoff_15.rst`, the release-1.5 layouts from fresh clones), run r21
(`runs/r21_release.rst`, release 1.5 from fresh clones of the release commit) and run r18 (`runs/r18_power.rst`,
energy) for the first three, and runs r23 (first placement: starting utilization and outline), r24 (sign-off) and
r25 (release 1.6) for `psa-sp`. Run r26 ran the metal-only ECO trial on the derivatives, run r27 measured the
energy with no lane stopping, and run r29 repeated all of it from fresh clones of release 1.7. Every product's SDC and limits carry
the uncertainties (0.25 ns setup, 0.05 ns hold) and the port budgets (3.3 ns in and 3.7 ns out on the west edge,
4.5 ns on the basis port, from the mean clock arrival), and the sign-off checks them.

| Target | Specification | psa-120 (8.333 ns) | psa-140 (7.143 ns) | psa7 (8.333 ns) | psa-sp (8.333 ns) | Runs |
|---|---|---|---|---|---|---|
| clock at slow, 1.08 V, 125 C, 5% OCV: setup slack, func / shift | the product's period | +1.064 / +20.59 ns | +0.304 / +21.42 ns | +0.516 / +20.50 ns | +0.924 / +20.39 ns | r20, r21, r24 |
| hold, fast corner, both modes | >= 0 | +0.028 ns | +0.054 ns | +0.035 ns | +0.058 ns | r20, r21, r24 |
| insertion delay at slow: every flop / SRAM clock pins | <= 2.7 ns | 2.070 / 0.54 to 1.00 ns (14 pins) | 2.146 / 0.51 to 1.00 ns (14 pins) | 2.130 / 0.58 to 0.98 ns (16 pins) | 2.099 / 0.62 to 0.90 ns (14 pins) | r20, r24, `make checks` |
| SRAM clock lead over driving flops, slow | about 0.8 ns (plan) | 0.79 to 1.35 ns | 0.75 to 1.37 ns | 0.80 to 1.38 ns | 0.86 to 1.36 ns | r20, r24, `make views` |
| every lane's loop slack, worst lane | >= 0 | +1.074 ns (lane 2) | +0.598 ns (lane 2) | +0.611 ns (lane 2) | +1.053 ns (lane 2) | r18, r20, r24, `make checks` |
| starting utilization | 53% | 52.95% | 52.97% | 53.02% | 52.99% | r12, d1, r23, `make check-floorplan` |
| outline | roughly 3:2; `psa-sp` 2,871,245 to 2,871,345 um2 (its fixed outline) | die 2,297.28 x 1,542.24 um (1.49:1) | the same | die 2,420.16 x 1,621.62 um (1.49:1) | die 2,069.76 x 1,387.26 um, 2,871,295 um2 (1.49:1) | r20, d1, r24 |
| static IR drop, top straps every 100 um | <= 3% per rail | 0.051% | 0.053% | 0.054% | 0.045% | r20, r24 |
| workload energy per clock cycle | <= 458 pJ (`psa7` 517 pJ) | 423.1 pJ (50.77 mW) | 426.4 pJ (59.70 mW) | 474.1 pJ (56.90 mW) | 394.7 pJ (47.37 mW) | r18, r20, r24 |
| energy per clock cycle with no lane stopping, the bound to plan the supply for | none (plan the supply) | 682.3 pJ (68.2 mA) | 685.2 pJ (79.9 mA) | 772.4 pJ (77.2 mA) | 598.3 pJ measured, 610 pJ to plan for (61.0 mA) | r27, `make power-bound` |
| macro energy, sign-off against the model's counts | within 5% per memory | 7 of 7 | 7 of 7 | 8 of 8 | 108.1 against 106.2 pJ per cycle (+1.8%), 14 of 14 macros within 5% | r21, r24, `make power-report` |
| throughput, G = 600, groups of four | 60 x G / LANES cycles per event, 6,000 at G = 600 (`psa7` 5,280, its whole-chunk figure at G = 600, against 5,143) | 6,000 | 6,000 | 5,280 | 6,000 | bench run `workload` |
| scan at 25 MHz | six chains, full scan | 6 chains of 1,303 to 1,304 flops, 42 clock gates | the same | 6 chains of 1,387 to 1,388 flops, 47 clock gates | 6 chains of 1,305 flops, 42 clock gates | r20, r24, `make checks` |
| cells after synthesis / placed | about 30,000, ceiling 60,000 (`psa7` 64,000) | 39,049 / 48,013 | 39,078 / 47,835 | 42,099 / 51,948 | 39,794 / 48,629 | r20, r24 |
| layers: signals on Metal1 to Metal5, grid on Metal5 and TopMetal1 | nothing on TopMetal2 | router Metal2 to Metal5, no TopMetal2 shape | the same | the same | router Metal2 to Metal5, no TopMetal2 shape | r20, r24, sign-off, `make checks` |
| spare cells | metal-only fixes | 40 clusters, 880 cells | 40 clusters, 880 cells | 43 clusters, 946 cells | 40 clusters, 880 cells | r20, r24, `make check-spares` |
| metal-only ECO trial (`eco/single_event`) on the product's base: spares used, setup / hold through the change | a late fix on spares, in metal alone | 14 spares, +4.885 / +0.231 ns | the 120 MHz base serves | 14 spares, +5.201 / +0.241 ns | 14 spares, +5.061 / +0.193 ns | r19, r26, `make trial` |
| supply current, worst share of the Metal1 bound | <= 80% (finding R13-2) | 51.0% | 40.3% | 38.0% | 35.8% | r18, r24, `make em-bound` |
| function: bench, mutants caught (two draws) | 12 runs, coverage, mutants | 12 of 12, 28 of 30 and 19 of 20 | the same | 12 of 12, 28 of 30 and 19 of 20 | 12 of 12, 28 of 30 and 19 of 20 | r20, r24 |
| equivalence of the final netlist (`scan_en` low) | | EQUIVALENT, exit 0 | EQUIVALENT, exit 0 | EQUIVALENT, exit 0 | EQUIVALENT, exit 0 | r21, r25, `make equiv-final` |
| memory accesses against the model | every round of `workload` and `stops` | equal (bank reads 29.5% of the words, trace buffer 53.3%) | the same RTL | equal (29.2%, 55.0%) | equal by half on `workload`, `stops` and `random` (bank reads 29.5%, trace buffer 53.3%) | r18, r24, `make reads` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `handoff/psa-120/` | `handoff/psa-140/` | `handoff/psa7/` | `handoff/psa-sp/` | r20, r21, r25 |

## Build and test

The project needs the installed `signoff` command (the sign-off), the team's synthesis, place-and-route,
simulation and equivalence tools, OpenROAD (pictures), KLayout with its Python module, Verilator, GNU make and
Python 3. [tools/README.rst](tools/README.rst) gives the tools' versions and which tool runs each step. `build/`
should be a link to a folder outside the checkout (for example under `/var/cache`).

The product and grade are chosen on the make line, and each has its own build folder, design description,
sign-off configuration and locked limits:

| Product | Make | Build folder | Sign-off |
|---|---|---|---|
| psa-120 | `make` (`GRADE=120` is the default) | `build/psa-120` | `signoff run signoff/psa.toml` |
| psa-140 | `make GRADE=140` | `build/psa-140` | `signoff run signoff/psa.toml -D grade=140` |
| psa7 | `make PRODUCT=psa7` | `build/psa7` | `signoff run signoff/psa7.toml` |
| psa-sp | `make PRODUCT=psa-sp` | `build/psa-sp` | `signoff run signoff/psa-sp.toml` |

| Target | What it does |
|---|---|
| `synth`, `place`, `cts`, `route`, `finish`, `eco` | the flow to the given stage (`make` alone runs to `eco`, the final layout) |
| `signoff` | everything from a clean checkout to GDS, the hand-off views, the sign-off, the equivalence of the final netlist, the views' checks and the project's own checks |
| `checks` | insertion delay, lane loop slack, TopMetal2, scan shift and scan-enable timing on the final layout |
| `sim`, `xcheck`, `sim-lane` | the testbench's runs, the four-state check after reset, the lane's own bench |
| `reads`, `reads-faults` | each memory's accesses against the model's counts, and the planted gating faults that they must catch |
| `make -f tools/sim.mk reads-sp`, `make -f tools/sim.mk collision` | `psa-sp`: each macro's accesses by half against the model's, and the collision assertion's runs and planted faults |
| `power-report` | the sign-off's power by group and unit, and the macro energy against the model's counts |
| `power-bound` | the same on the sign-off's power check of the case in which no lane stops, the energy bound (run r27) |
| `views views-check`, `handoff` | the hand-off views and their checks, and the copy of the views that a top reads into `handoff/` |
| `trial` | the qualification of the metal-only ECO stage on the product's base (the 120 MHz one for the grades) |
| `congestion-report` | the routing stage's global route again, with its overflow by layer and region and a picture (run r28) |

`make signoff` also builds the path report, the power breakdown and the density table, and its own checks are the
insertion delay, lane loop slack, TopMetal2, scan shift, scan-enable timing, the four-state X check, LANES = 4 and
7, each memory's reads against the model, the lane bench, the floorplan and scan targets, the spare cells, the
stricter antenna deck, the supply grid's current density bound and the macro power against the model's counts.
`make trial` synthesizes the trial RTL, runs the metal-only ECO stage on the product's base (`psa-120` for the
grades) with `eco/single_event/change.eco` (`change_derivatives.eco` for `psa7` and `psa-sp`), and checks the
result as a new layout (base layers, spares, equivalence, scan shift, the trial's bench case, at `psa-sp` the
memory counts and collision runs, its own sign-off and the paths through the change).

## Test command

    make ci

`.ci/run` installs what the tests need (pytest) and calls it with a new build folder. It runs the model's tests,
the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement with
its own checks, the lock through the configuration of every product and trial, the equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, the
floorplan and scan check, and the memory read counts with the planted read faults and the lane bench, and ends
with a line counting the passed and failed steps.

## Status

Closed: release 1.7, commit 42a8c55. Run r29 cloned it four times, ran `make signoff` for `psa-120`, `psa-140`,
`psa7` and `psa-sp` to the end (exit 0 each) and then `--release` with the locked limits: `SIGNOFF PASS psa-120:
32 passed`, `SIGNOFF PASS psa-140: 32 passed`, `SIGNOFF PASS psa7: 32 passed` and `SIGNOFF PASS psa-sp: 32
passed` (not applicable: frozen, levels). In the same run the metal-only ECO trial passed on all three bases
(`SIGNOFF PASS psa-120-single_event`, `psa7-single_event` and `psa-sp-single_event`, 31 passed each) and `make
power-bound` repeated the figures of run r27. The netlists and layouts of all four products equal those of release
1.6 byte for byte. Nothing stands in `signoff/pending`.

## Known limits

None of these fails a target. [doc/release_notes.rst](doc/release_notes.rst), Known limits, explains each.

* The workload energy depends on when the points stop. Data in which no lane stops read every word and draw 682,
  685, 772 and 598 pJ per cycle (`psa-120`, `psa-140`, `psa7`, `psa-sp`, run r27). In `psa-sp` the sign-off
  charges its macros 11.6 pJ under their counts there, so `make power-bound PRODUCT=psa-sp` fails its macro check
  (-5.19% against 5%) and a top plans for 610 pJ.
* Three mutants survive the sign-off's draws in every product (the same three since release 1.5). No port can
  tell them from the design, and the lane bench catches the one that costs power.
* The saturation of the sum and the count cannot be reached with legal operands and is excluded from coverage.
* The sign-off's own RTL check leaves about 300 compare points (572 in `psa7`) to random cycles. `make
  equiv-final` proves the whole final netlist with `scan_en` low.
* The block draws no fill, and every layer but GatPoly lies below the kit's density minimum, for the top's fill.
* The static drop assumes the top's TopMetal2 straps every 100 um.
* The Liberty models' clock-to-output arcs carry no OCV derate, and the hand-off SDCs' reference flop lies up to
  3.2 ps (120 MHz), 5.6 ps (140 MHz, at slow and fast) or 5.0 ps (`psa7`) from the sign-off's pick.
* `scan_en` is a one-cycle signal at the 40 ns test clock only.
* The 140 MHz grade has little room above it (+0.304 ns on the SRAM read path, +0.598 ns in the worst lane loop).
* The metal-only ECO stage was qualified on one trial change, in the packet decoder next to the densest spare
  clusters, on the 120 MHz base and on both derivatives' bases (runs r19, r26). A fix in the farthest logic, about
  400 um from a spare cluster, was not tried. An ECO file is written for one netlist's loads, and the derivatives
  needed their own copy of the change.
* The sign-off weighs a power group by the product of its pins' duties, which puts the `psa-sp` macros' clock-pin
  energy 4.2% under the count-based figure. Their data and address pins add 6%, and the macro report states the
  net difference (+1.8%, run r24).
* In `psa-sp` the hand-off SDCs' reference flop and the sign-off's own picks differ by a few picoseconds, so the
  input ports' hold was repaired with 0.05 ns in hand.
* `psa-sp` departs by design from the block's stated memories. Its requirement is the plan's section on it and its
  own limits file.

The history of releases 1.0 to 1.5, the power-recovery tables and the layouts of the other products are in
[doc/release_notes.rst](doc/release_notes.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench, unit benches, X check and scan shift bench |
| `model/` | reference model and case generator |
| `tests/` | the model's tests and the generated cases |
| `constraints/` | SDC by mode and speed grade |
| `flow/` | layout scripts by stage, the floorplan of each product, spare cells, the rail-end rule and the metal-only ECO stage |
| `designs/` | the derivatives' design descriptions (`psa7.json`, `psa-sp.json`) |
| `eco/` | the trial change of the metal-only ECO stage, its copy for the derivatives and the trial RTL |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, feed points |
| `tools/` | tool command lines, synthesis script, versions |
| `doc/` | specification, plan, review table, integration notes, release notes |
| `runs/` | run table, run records, layout pictures |
| `handoff/` | the views that a top reads, for each product (generated, compared by the sign-off) |
