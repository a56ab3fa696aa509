# Vancouver-PSA: pulse-shape analysis engine

The PSA engine is the position processor of one crystal of an HPGe tracking-array digitizer. For every event of
six corrected traces it searches a stored grid of basis signals and returns the grid point with the lowest
chi-square, the chi-square itself and the number of sample pairs evaluated. It is one flat block on IHP SG13G2
at 120 MHz: about 39,000 cells from synthesis, six search lanes, and seven 512x32 two-port SRAMs (six basis banks
and a trace buffer). The specification is [doc/interface.rst](doc/interface.rst), the plan with floorplan, clocking
and budgets is [doc/plan.rst](doc/plan.rst), and [doc/integration.rst](doc/integration.rst) is for the chip team.

![layout](runs/layout.png)

The picture shows the routed block (2,297 x 1,542 um): six banks in two columns facing their lanes' channels, the
trace buffer turned toward the channel mouths, and the packet decoder, ingest and result logic in the west.

## Targets and results

Figures are from run r2 (`runs/r2_signoff.rst`), the full sign-off of the layout that this commit builds, unless
another run is named. Run r3 (`runs/r3_full_drc.rst`) signed the same layout off again with the kit's extra DRC
rules and the planted faults.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C, 5% OCV | setup slack +0.823 ns | r2 |
| hold, fast corner | >= 0 | +0.060 ns | r2 |
| setup / hold uncertainty | 0.25 / 0.05 ns | in both modes' SDC, checked by sign-off | r2 |
| insertion delay, every flop and SRAM clock pin | <= 2.7 ns at slow | 1.847 (flops), 0.912 (SRAM clock pins, latest) ns | r2, `make checks` |
| SRAM clock lead over driving flops | about 0.8 ns (plan) | 0.73 to 1.22 ns | r2, `make checks` |
| every lane's loop slack | >= 0 | +0.534 ns worst lane | r2, `make checks` |
| port budgets | 3.3 / 3.7 ns west, 4.5 ns basis | in the SDC from the mean clock arrival, checked by sign-off | r2 |
| starting utilization | 53% | 52.95% | p1 (`runs/p1_first_placement.rst`) |
| outline | roughly 3:2 | die 2,297.28 x 1,542.24 um (1.49:1) | p1 |
| static IR drop | <= 3% per rail | 0.09% | r2 |
| throughput, G = 600, groups of four | <= 6,000 cycles per event | 6,000 | bench run `workload` |
| scan | six chains, full scan | six chains of 1,281 to 1,282 flops, shifted in simulation | r2, `make checks` |
| cells | about 30,000 (ceiling 60,000) | 38,846 after synthesis | s1 (`runs/s1_first_synthesis.rst`) |

## Status

The block is signed off. Run r3, on the layout that this commit builds, gave
`SIGNOFF PASS psa: 31 passed; not applicable: frozen, rebuilt, levels`, with DRC (the kit's main and extra rules)
and LVS clean and both planted faults caught. Run r2, a full rebuild from a fresh clone with `make signoff`, had
given SIGNOFF PASS before the extra rules were added, and the project's own checks passed on the same database.
Nothing stands in `signoff/pending` or `tb/pending`.

The RTL is frozen at commit 2030d5a (`doc/plan.rst`, RTL freeze).

## Known limits

These were found by the runs, by the mutant draws or by reasoning, and none fails a target.

* Three mutants of the default draw survive: a clock gate's clock inverted on one coefficient beat (the beat is
  written half a cycle early with the same data, while nothing reads it), the lost reset of the sequencer's
  first-word flag (ignored without its valid bit, which is reset) and lane 2's last-word capture stuck at 1 (lanes
  1 to 5 report in the same cycle as lane 0, whose pulse alone is used). None changes what the ports show in any
  test we could build. In another draw, the lost reset of the reduction's first valid bit shows only when a
  minimum-length reset lands in the one cycle in 60 when lane 0's result leaves at the end of a group; no bench
  run sweeps a reset through every cycle of a round.
* The 32-bit sum and the 20-bit count saturate as specified, but legal operands never reach either bound, so both
  branches are excluded from coverage with that reason.
* The sign-off command's rtl check proves 24,932 of 25,237 compare points; the remaining 305 (partial products of
  the lanes' squarers) rest on its 20,000 random cycles.
* The DRC deck's density rules are not run (the sign-off command checks density only when asked), and the SRAMs
  are checked at their boundary as the kit's black boxes.
* The static drop (0.09%) assumes that the top feeds the block where its TopMetal2 straps, each net every
  100 um, cross the block's TopMetal1 straps. A coarser top grid raises it, and `scripts/power_sources.py`
  rewrites the feed points for another pitch.
* The insertion-delay and lane-slack scripts read the standard-cell Liberty of the PDK (revision 0.1.4), which is
  slower than the platform's copy that the flow and the sign-off command read, so their figures are pessimistic.
* The trace buffer is turned, so its Metal4 supply columns run parallel to Metal5. TopMetal1 meets them by
  stacked vias instead of the Metal5 straps that the other memories get.
* The ECO stage (`make eco`) exists for late fixes, but the signed-off layout needed none.

## Test command

    make ci

`.ci/run` installs what the tests need (pytest) and calls it with a new build folder. It runs the model's tests,
the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement with
its own checks, the equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, and
the floorplan and scan check, and ends with a line counting the passed and failed steps.

`make signoff` rebuilds everything from a clean checkout to GDS and runs the full sign-off and the project's own
checks (insertion delay, lane loop slack, TopMetal2, scan shift and the four-state X check). `make views` writes
the hand-off views (GDS, LEF, Liberty at slow and fast, netlist, SPEF, SDC) into `build/psa/views/`.

## Tools

The project needs the installed `signoff` command (the sign-off), the team's synthesis, place-and-route,
simulation and equivalence tools, OpenROAD (pictures), KLayout with its Python module, Verilator, GNU make and
Python 3. [tools/README.rst](tools/README.rst) gives the tools' versions and which tool runs each step. `build/`
should be a link to a folder outside the checkout (for example under `/var/cache`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top-level bench, unit benches, X check and scan shift bench |
| `model/` | reference model and case generator |
| `tests/` | the model's tests and the generated cases |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts by stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, feed points |
| `tools/` | tool command lines, synthesis script, versions |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | run table, run records, layout picture |
