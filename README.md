# Vancouver-PSA: pulse-shape analysis engine

The PSA engine is the position processor of one crystal of an HPGe tracking-array digitizer. For every event of
six corrected traces it searches a stored grid of basis signals and returns the grid point with the lowest
chi-square, the chi-square itself and the number of sample pairs evaluated. It is one flat block on IHP SG13G2:
about 39,000 cells from synthesis, six search lanes, and seven 512x32 two-port SRAMs (six basis banks and a trace
buffer). It comes in two speed grades of the same RTL and outline, each with its own layout and views: 120 MHz,
the default, and 140 MHz. The specification is [doc/interface.rst](doc/interface.rst), the plan with floorplan,
clocking and budgets is [doc/plan.rst](doc/plan.rst), and [doc/integration.rst](doc/integration.rst) is for the
chip team.

![layout](runs/layout.png)

The picture shows the routed block of the 120 MHz grade (2,297 x 1,542 um): six banks in two columns facing
their lanes' channels, the trace buffer turned toward the channel mouths, and the packet decoder, ingest and
result logic in the west. The 140 MHz grade ([runs/layout_140.png](runs/layout_140.png)) has the same floorplan,
with its own cells and wires.

## Speed grades

One variable chooses the grade: `make GRADE=140 ...` and `signoff run signoff/psa.toml -D grade=140` (120 is the
default of `make`, `make ci` and `make signoff`). A grade has its functional SDC (`constraints/psa_func_GRADE.sdc`:
the grade's clock, then the constraints that both grades share), its build folder `build/psa-GRADE`, its
sign-off name `psa-GRADE` with its own rows in `runs/signoff.csv`, and its hand-off views under
`handoff/psa-GRADE/`. Synthesis, placement, the tree and every repair take the grade's period; RTL, outline,
macros, pins, supply grid, scan and flow are the same.

## Targets and results

The 120 MHz figures are from run r8 (`runs/r8_release.rst`, a fresh clone of commit 5aeec40 that ran
`make signoff` to the end) and run r5 (`runs/r5_signoff.rst`, the full sign-off with the kit's extra DRC rules),
on the layout that commit 660c1c5 first built; run r10 rebuilt that layout byte for byte from the grade
structure and signed it off as `psa-120` with the same figures. The 140 MHz figures are from run r10
(`runs/r10_grade140.rst`), on the layout that commit e192b5c first built. Run r11 (`runs/r11_release.rst`) is
release 1.2, fresh clones of 0e23348 for both grades, with the same figures.

| Target | Specification | 120 MHz (8.333 ns) | 140 MHz (7.143 ns) | Runs |
|---|---|---|---|---|
| clock at slow, 1.08 V, 125 C, 5% OCV | the grade's period | setup slack +0.992 ns (func), +20.61 ns (shift) | setup slack +0.372 ns (func), +20.89 ns (shift) | r8, r5, r10, r11 |
| hold, fast corner | >= 0 | +0.051 ns (both modes) | +0.0505 ns (both modes) | r8, r5, r10, r11 |
| setup / hold uncertainty | 0.25 / 0.05 ns | in both modes' SDC, checked by sign-off | the same | all |
| insertion delay, every flop and SRAM clock pin | <= 2.7 ns at slow | 1.931 (flops), 1.004 (SRAM clock pins) ns | 2.095 (flops), 1.003 (SRAM clock pins) ns | r8, r10, `make checks` |
| SRAM clock lead over driving flops, slow | about 0.8 ns (plan) | 0.71 to 1.32 ns | 0.94 to 1.42 ns | r8, r10, `make views` |
| every lane's loop slack (loop registers) | >= 0 | +1.035 ns worst lane (lane 3) | +0.794 ns worst lane (lane 3) | r8, r10, `make checks` |
| port budgets from the mean clock arrival | 3.3 / 3.7 ns west, 4.5 ns basis | in the SDC, checked by sign-off | the same absolute budgets | all |
| starting utilization | 53% | 52.95%, outline fixed at the freeze | the same outline | r8, r10 (`make check-floorplan`) |
| outline | roughly 3:2 | die 2,297.28 x 1,542.24 um (1.49:1), the locked goal | the same | r8, r10 |
| static IR drop | <= 3% per rail | 0.084% (top straps every 100 um), 0.089% at 400 um | 0.066% (top straps every 100 um) | r8, r5d, r10 |
| power, workload at the grade's period | | 72.1 mW | 84.5 mW | r8, r10 |
| throughput, G = 600, groups of four | <= 6,000 cycles per event | 6,000 | 6,000 | bench run `workload` |
| scan at 25 MHz | six chains, full scan | six chains of 1,281 to 1,282 flops, shifted in simulation | the same | r8, r10, `make checks` |
| cells | about 30,000 (ceiling 60,000) | 38,846 after synthesis, 46,568 placed | 38,919 after synthesis, 46,761 placed | r8, r10 |
| equivalence of the final netlist | | EQUIVALENT, exit 0 (scan_en low) | EQUIVALENT, exit 0 (scan_en low) | r8, r10, `make equiv-final` |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | built, checked, committed in `handoff/psa-120/` | built, checked, committed in `handoff/psa-140/` | r10, r11, `make views views-check` |

## Status

Release 1.2, from commit 0e23348, signs off both grades. Run r11 (`runs/r11_release.rst`) cloned that
commit twice with empty build folders, ran `make signoff` and `make signoff GRADE=140` to the end (layout, views,
sign-off, equivalence of the final netlist, the views' checks and the project's own checks), and then
`signoff run signoff/psa.toml --release` for each grade in the same clone, with the locked limits compared:
`SIGNOFF PASS psa-120: 32 passed; not applicable: frozen, levels` and the same for `psa-140`. In the 140 MHz
clone the first `make signoff` stopped at the sign-off run, whose mutants check could not start its bench
script ("text file busy") and ran no mutant; called again, `make signoff GRADE=140` ran to the end with the
same layout (`runs/r11_release.rst`). The 120 MHz layout is the release 1.0 and 1.1 layout, byte for byte; the 140 MHz
layout is that of run r10. Commits after 0e23348 change documents and the committed views' manifests (now those
of the release clones) only. The sign-off's `rebuilt` check holds the committed views of both grades equal to
the ones built. Nothing stands in `signoff/pending` or `tb/pending`, and nothing is open beyond the known limits
below.

Release 1.1 (commit 5aeec40, runs r7 and r8) and 1.0 (commit 553a7f1, run r6) signed off the 120 MHz grade
alone, on the same layout.

The RTL is frozen at commit 2030d5a (`doc/plan.rst`, RTL freeze), and the outline with it. The 140 MHz grade closed
at its first attempt without an RTL change (`runs/r10_grade140.rst`).

## Known limits

These were found by the runs, by the mutant draws or by reasoning, and none fails a target.

* Three mutants of the default draw survive. Each was run through all twelve bench runs as an RTL copy, and the
  ports matched the design's cycle by cycle. We hold that no port can tell them from the design:
  * A coefficient beat's clock gate with its clock inverted (beat 2) loads its four registers at the falling edge
    inside the write cycle instead of the rising edge that ends it. They load the same value, because the data
    and the write enable come from flops that hold through the cycle. Their only reader, the coefficient taps of
    the ingest pipeline, is stopped in every write cycle, because the decoder releases a matrix packet only when
    ingest is idle. After a reset the taps take the identity half a cycle early, but they are loaded again at the
    last beat of the next event, before anything they feed is written.
  * The sequencer's first-word flag (`delay_first`) without its reset holds a stale 1 for one cycle after a
    one-edge reset. Every user of it is qualified by a valid bit that is reset (`word_valid`, `partial_valid`,
    `square_valid`), and the next real first word comes at least a chunk load (720 cycles) later.
  * Lane 2's last-word capture stuck at 1 reloads its result registers after every word. The reduction reads a
    lane's results only at the edge where lane 0's `result_valid` is high, and lanes 1 to 5's valid outputs are
    unused. All lanes get the same broadcast valid and last bits, so at that edge lane 2 holds what it loaded at
    the true last word, exactly as in the design.
* The 32-bit sum and the 20-bit count saturate as specified, but legal operands never reach either bound, so both
  branches are excluded from coverage with that reason.
* The sign-off command's own RTL check leaves 306 of 25,237 compare points (partial products of the lanes'
  squarers) to 20,000 random cycles. The equivalence of the final netlist (`make equiv-final`) proves the whole
  block with `scan_en` low.
* The reset sweep's window (185 cycles) follows the specification's bound on the reduction latency, and the
  sweep runs without stalls.
* The DRC deck's density rules are not part of the sign-off (the command checks density only when asked, after
  fill). The block draws no fill, and `make density-report` gives the kit's density table, in which every layer but
  GatPoly lies below its minimum, for the top's fill (`doc/integration.rst`, Fill and antennas). The SRAMs are
  checked at their boundary as the kit's black boxes.
* The static drop assumes that the top feeds the block where its TopMetal2 straps cross the block's TopMetal1
  straps; `doc/integration.rst` gives it for 100, 200 and 400 um.
* The Liberty models' clock-to-output arcs carry no on-chip-variation derate, and `doc/integration.rst` says
  what the top does about it. The hand-off SDCs name one reference flop for all corners, whose early and late clock
  arrivals lie up to 2.9 ps (120 MHz) or 4.6 ps (140 MHz) from those of the flop that the sign-off command's
  helper picks at each corner. The project's limit on that distance was 3 ps and is 5 ps since the 140 MHz grade,
  where no flop comes closer; the views' SDC check, which holds each hand-off SDC's slack to the sign-off's within
  2% (3 ps at least), is unchanged and passes in both grades.
* `scan_en` is timed only as a one-cycle signal at the 40 ns test clock (`make scan-enable`, and the arcs of
  the shift-mode models). Its 7,707 test enables lie up to 7.2 ns (120 MHz) or 7.6 ns (140 MHz) behind
  the port at slow, so it is no functional-speed signal. Both modes' SDCs hold it by case analysis, so only the
  ECO stage's own hold repair and `make scan-enable` time it.
* The trace buffer is turned, so its Metal4 supply columns run parallel to Metal5. TopMetal1 meets them by
  stacked vias instead of the Metal5 straps that the other memories get.
* The technology and cell LEF and the RC rules come from the flow's platform folder, and only the timing
  libraries from the kit's release (`doc/plan.rst`, Libraries). The cell GDS is the same file in both, and the
  cell LEF differs in its bus bit characters alone. The technology LEF differs in a wire extension on Metal2, the
  TopMetal1 track pitch, a wide-metal spacing table on TopMetal2 and the enclosures of the generated TopVia1 and
  TopVia2 arrays. No signal uses TopMetal1 or TopMetal2, and the kit's DRC deck passes the layout.
* The ECO stage (`make eco`) is the last stage of both grades, and its layout is the one signed off. It repairs
  setup and hold on extracted wires with a 0.03 ns hold margin, and then hold on the paths that `scan_en` starts,
  which no other repair sees. At 120 MHz it repairs nothing and writes the final stage's layout byte for byte; at
  140 MHz it adds one delay cell on `scan_en` (`runs/r10_grade140.rst`). Run r9 (`runs/r9_eco_trial.rst`) tried it
  on the 120 MHz layout with a hold margin raised to 0.08 ns: 838 hold buffers, routed without a violation, every
  layout check of the sign-off passed. That result is not a release.
* Once, in run r11, the sign-off command's mutants check could not start the bench script that it had just
  written ("text file busy", with two sign-off runs side by side on the machine) and failed without running a
  mutant. The same check passed in the next two runs of that clone and in every run before. It is the command's
  own error, not the design's; were it to come back, it would stand as a pending row with a 'tool:' reason.
* The 140 MHz grade has little room above it: at a clock 10% faster (6.494 ns) the SRAM read path would miss by
  0.273 ns and two lanes by up to 0.058 ns (`runs/r10_grade140.rst`). The SRAM's own clock-to-output at the slow
  corner is most of that path.

## Test command

    make ci

`.ci/run` installs what the tests need (pytest) and calls it with a new build folder. It runs the model's tests,
the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement with
its own checks, the equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, and
the floorplan and scan check, and ends with a line counting the passed and failed steps.

`make signoff` (and `make signoff GRADE=140`) rebuilds everything from a clean checkout to GDS, builds the
hand-off views, runs the full sign-off (which compares the committed views under `handoff/` with the built ones),
proves the final netlist equal to the RTL, checks the views, and runs the project's own checks (insertion delay, lane
loop slack, TopMetal2, scan shift, scan enable timing, the four-state X check, LANES = 4 and 7, floorplan and scan
targets, the stricter antenna deck, the supply grid's current density bound) with the path report and the density
table. `make views views-check` builds the views (GDS, LEF, Liberty at slow and fast for both modes, netlist, SPEF,
SDC, lane-slack and insertion-delay reports, scan description, manifest) into `build/psa-GRADE/views/` and checks
them against the layout and the sign-off; their parasitics come from a run of the sign-off's extraction alone on
the same layout. `make handoff` copies the views that a top reads into `handoff/psa-GRADE/`. `doc/integration.rst`
describes them.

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
| `constraints/` | SDC by mode and speed grade |
| `flow/` | layout scripts by stage |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, feed points |
| `tools/` | tool command lines, synthesis script, versions |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | run table, run records, layout pictures of both grades |
| `handoff/` | the views that a top reads, for each grade (generated, compared by the sign-off) |
