# Vancouver-PSA: pulse-shape analysis engine

The PSA engine is the position processor of one crystal of an HPGe tracking-array digitizer. For every event of
six corrected traces it searches a stored grid of basis signals and returns the grid point with the lowest
chi-square, the chi-square itself and the number of sample pairs evaluated. It is one flat block on IHP SG13G2:
about 39,000 cells from synthesis, six search lanes, and seven 512x32 two-port SRAMs (six basis banks and a trace
buffer). It comes in two speed grades of the same RTL and outline, each with its own layout and views: 120 MHz,
the default, and 140 MHz. Both carry spare cells in their base layers for metal-only fixes. A seven-lane
derivative of the same RTL, `psa7`, with eight SRAMs, runs at 120 MHz for a top that needs more search rate
(5,280 instead of 6,000 cycles per event). The specification is [doc/interface.rst](doc/interface.rst), the plan with floorplan,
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

## Seven-lane derivative psa7

`make PRODUCT=psa7 ...` builds the derivative in `build/psa7`, and `signoff run signoff/psa7.toml` signs it off as
`psa7` against its own locked limits (`signoff/psa7.limits.toml`). Its design description `designs/psa7.json`
defines `PSA_LANES` as 7 and runs the locked bench at `+lanes=7` on seven-lane cases from the model
(`tests/cases/*_l7`, `tests/cases/seven_lanes.rst`). Bank 6 joins the north row west of bank 0, with lane 6 under
it above the trace buffer, in an outline of its own (`doc/plan.rst`, Seven-lane derivative). Its views are under
`handoff/psa7/`.

![layout psa7](runs/layout_psa7.png)

| Target | Specification | psa7 (8.333 ns) | Runs |
|---|---|---|---|
| clock at slow, 1.08 V, 125 C, 5% OCV | 120 MHz | setup slack +0.784 ns (func), +20.83 ns (shift) | d2 |
| hold, fast corner | >= 0 | +0.064 ns (both modes) | d2 |
| setup / hold uncertainty | 0.25 / 0.05 ns | in both modes' SDC (the 120 MHz grade's), checked by sign-off | d2 |
| insertion delay, every flop and all sixteen SRAM clock pins | <= 2.7 ns at slow | 2.050 (flops), 1.038 (SRAM clock pins) ns | d2, `make checks` |
| SRAM clock lead over driving flops, slow | about 0.8 ns (plan) | 0.78 to 1.33 ns | d2, `make views` |
| every lane's loop slack, lanes 0 to 6 | >= 0 | +0.875 ns worst lane (lane 2) | d2, `make checks` |
| port budgets from the mean clock arrival | 3.3 / 3.7 ns west, 4.5 ns basis | in the SDC, checked by sign-off | d2 |
| starting utilization | 53% | 53.02%, outline fixed at commit 493eeed | d1, `make check-floorplan` |
| outline | roughly 3:2, die 3.80 to 4.06 mm2 | die 2,420.16 x 1,621.62 um (1.49:1), 3.925 mm2, held as a goal | d1, d2 |
| static IR drop | <= 3% per rail | 0.058% (top straps every 100 um) | d2 |
| power, workload at 8.333 ns | | 81.95 mW | d2 |
| throughput, G = 600, groups of four | <= 5,280 cycles per event | 5,280 | bench run `workload` at seven lanes |
| scan at 25 MHz | six chains, full scan, clock gates on lanes, ingest, loader | six chains of 1,377 flops, shifted in simulation | d2, `make checks` |
| cells | about 32,000 (ceiling 64,000) | 41,728 after synthesis, 51,702 placed | d1, d2 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | | router Metal2 to Metal5, no TopMetal2 shape | d2, sign-off |
| spare cells | the base's rule | 43 clusters (24 west, 16 in the lanes, 3 loader), 946 cells free | d2, `make check-spares` |
| supply current, worst share of the Metal1 bound | <= 80% (finding R13-2) | 38.6% | d2, `make em-bound` |
| equivalence of the final netlist | | EQUIVALENT, exit 0 (scan_en low) | d2, `make equiv-final` |
| function at seven lanes | bench, coverage, mutants | 12 of 12 runs, 100% lines and branches, mutants 28 of 30 and 19 of 20 | d2 |

## Targets and results

Release 1.3 puts 40 clusters of spare cells into the base of both grades, so that a late fix can be made in
metal alone (`doc/plan.rst`, Spare cells). The figures are those of run r12 (`runs/r12_spares.rst`, both grades
rebuilt with the spares and signed off) and run r14 (`runs/r14_release.rst`, release 1.3 from fresh clones, with
the same layouts and figures).

| Target | Specification | 120 MHz (8.333 ns) | 140 MHz (7.143 ns) | Runs |
|---|---|---|---|---|
| clock at slow, 1.08 V, 125 C, 5% OCV | the grade's period | setup slack +0.977 ns (func), +20.52 ns (shift) | setup slack +0.236 ns (func), +21.19 ns (shift) | r12, r14 |
| hold, fast corner | >= 0 | +0.040 ns (both modes) | +0.053 ns (both modes) | r12, r14 |
| setup / hold uncertainty | 0.25 / 0.05 ns | in both modes' SDC, checked by sign-off | the same | all |
| insertion delay, every flop and SRAM clock pin | <= 2.7 ns at slow | 1.958 (flops), 1.012 (SRAM clock pins) ns | 1.968 (flops), 0.971 (SRAM clock pins) ns | r12, `make checks` |
| SRAM clock lead over driving flops, slow | about 0.8 ns (plan) | 0.77 to 1.33 ns | 0.82 to 1.30 ns | r12, `make views` |
| every lane's loop slack (loop registers) | >= 0 | +1.042 ns worst lane (lane 4) | +0.360 ns worst lane (lane 4) | r12, `make checks` |
| port budgets from the mean clock arrival | 3.3 / 3.7 ns west, 4.5 ns basis | in the SDC, checked by sign-off | the same absolute budgets | all |
| starting utilization | 53% | 52.95%, outline fixed at the freeze | 52.97%, the same outline | r12 (`make check-floorplan`) |
| outline | roughly 3:2 | die 2,297.28 x 1,542.24 um (1.49:1), the locked goal | the same | r12 |
| static IR drop | <= 3% per rail | 0.093% (top straps every 100 um) | 0.159% (top straps every 100 um) | r12 |
| power, workload at the grade's period | | 72.74 mW | 85.28 mW | r12 |
| throughput, G = 600, groups of four | <= 6,000 cycles per event | 6,000 | 6,000 | bench run `workload` |
| scan at 25 MHz | six chains, full scan | six chains of 1,294 to 1,295 flops (spare flops included), shifted in simulation | the same | r12, `make checks` |
| cells | about 30,000 (ceiling 60,000) | 38,846 after synthesis, 47,804 placed | 38,919 after synthesis, 47,783 placed | r12 |
| spare cells | metal-only fixes | 40 clusters: 24 west, 13 in the lane channels, 3 loader; 680 spares and 200 ties, 12,048 um2 (1.42% of the 847,642 um2 of cells without them) | the same clusters by region, at this grade's own sites | r12, `make check-spares` |
| equivalence of the final netlist | | EQUIVALENT, exit 0 (scan_en low) | EQUIVALENT, exit 0 (scan_en low) | r12, `make equiv-final` |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | built, checked, committed in `handoff/psa-120/` | built, checked, committed in `handoff/psa-140/` | r12, r14, `make views views-check` |

## Status

Release 1.4 adds the seven-lane derivative `psa7` beside the two grades of the six-lane block, which stay as
released in 1.3: the RTL change (`PSA_LANES`) and every script change since leave both grades' synthesized
netlists and final layouts byte for byte those of release 1.3 (both grades rebuilt from synthesis; the 140 MHz
grade also through `make signoff` to the end, `SIGNOFF PASS psa-140: 32 passed`). `psa7` signs off with the lock
in run d2 (`SIGNOFF PASS psa7: 31 passed`). Run r17 (`runs/r17_release.rst`) cloned commit 5ba95df three
times with empty build folders, ran `make signoff`, `make signoff GRADE=140` and `make signoff PRODUCT=psa7` to the
end side by side, and then `--release` for each product in the same clone, with the locked limits compared:
`SIGNOFF PASS psa-120: 32 passed`, `SIGNOFF PASS psa-140: 32 passed` and `SIGNOFF PASS psa7: 32 passed` (not
applicable: frozen, levels). All three layouts came out byte for byte those of runs r12 (grades) and d2 (`psa7`).
Commits after 5ba95df change documents, run records and the committed views' manifests (now those of the release
clones) only. The three findings of the review of release 1.3 are traced in runs r15 and r16 and
listed in `doc/design_review.rst`.

Release 1.3, from commit 683a9ee, signs off both grades with spare cells in their base layers. Run r14
(`runs/r14_release.rst`) cloned that commit twice with empty build folders, ran `make signoff` and
`make signoff GRADE=140` to the end (layout, views, sign-off, equivalence of the final netlist, the views' checks
and the project's own checks, the spare-cell check among them), and then `signoff run signoff/psa.toml --release`
for each grade in the same clone, with the locked limits compared: `SIGNOFF PASS psa-120: 32 passed; not
applicable: frozen, levels` and the same for `psa-140`. Both layouts came out byte for byte those of run r12.
Commits after 683a9ee change documents, run records, the committed views' manifests (now those of the release
clones) and the name of the trial bench's build folder in `tools/sim.mk` only. The sign-off's `rebuilt` check holds the committed views of both grades equal to the ones built.
Nothing stands in `signoff/pending` or `tb/pending`, and nothing is open beyond the known limits below.

The metal-only ECO stage was qualified on a trial change, single-event groups in the packet decoder
(`doc/interface.rst`, Trial: single-event groups), put into the 120 MHz base with `make trial` (run r13,
`runs/r13_metal_eco_trial.rst`). The trial is not a release. It passed its sign-off in
the working tree and again from the 120 MHz clone of release 1.3 (run r14): `SIGNOFF PASS psa-120-single_event:
31 passed; not applicable: rebuilt, levels, faults`. The change took 14 spares (one of them a flop) and no cell
was added, removed, resized or moved (the sign-off's `[frozen]` check, 32 nets rerouted), every layer below
Metal1 is identical to the base GDS, the ECO netlist is equivalent to the resynthesized trial RTL, the trial's
bench case passes on the trial RTL and fails on the released one, and the paths through the change keep
+5.04 ns of setup at slow and +0.216 ns of hold at fast.

Release 1.2 (commit 0e23348, run r11) is the last release whose layouts have no spare cells. Releases 1.1
(commit 5aeec40, runs r7 and r8) and 1.0 (commit 553a7f1, run r6) signed off the 120 MHz grade alone.

The RTL is frozen at commit 2030d5a (`doc/plan.rst`, RTL freeze), and the outline with it. The spare cells came
in without an RTL change, and the trial's decoder lives beside the RTL in `eco/single_event/`.

## Known limits

These were found by the runs, by the mutant draws or by reasoning, and none fails a target.

* Three mutants of the default draw survive, the same three in the six-lane block and in `psa7`. Each was run through all twelve bench runs as an RTL copy, and the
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
  arrivals lie up to 2.9 ps (120 MHz), 5.5 ps (140 MHz) or 5.4 ps (`psa7`) from those of the flop that the sign-off command's
  helper picks at each corner. The project's limit on that distance was 3 ps, 5 ps since the 140 MHz grade and
  6 ps since the spare cells (run r12), because no flop of the 140 MHz grade comes closer; the views' SDC check,
  which holds each hand-off SDC's slack to the sign-off's within 2% (3 ps at least), is unchanged and passes in
  both grades.
* `scan_en` is timed only as a one-cycle signal at the 40 ns test clock (`make scan-enable`, and the arcs of
  the shift-mode models). Its 7,787 test enables lie up to 7.1 ns (120 MHz) or 8.6 ns (140 MHz) behind
  the port at slow (run r12), so it is no functional-speed signal. Both modes' SDCs hold it by case analysis, so only the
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
  140 MHz it adds two hold buffers on `scan_en` (run r12). It never moves, sizes or uses a spare cell. Run r9 (`runs/r9_eco_trial.rst`) tried it
  on the 120 MHz layout with a hold margin raised to 0.08 ns: 838 hold buffers, routed without a violation, every
  layout check of the sign-off passed. That result is not a release.
* Once, in run r11, the sign-off command's mutants check could not start the bench script that it had just
  written ("text file busy", with two sign-off runs side by side on the machine) and failed without running a
  mutant. The same check passed in the next two runs of that clone and in every run before. It is the command's
  own error, not the design's; were it to come back, it would stand as a pending row with a 'tool:' reason.
* The 140 MHz grade has little room above it. Its SRAM read path keeps +0.236 ns and its worst lane loop +0.360
  ns (run r12), 0.14 and 0.43 ns less than without the spare cells; `runs/r12_spares.rst` traces the first to the
  new clock tree, and run r15 the second to the tree stage's repair rather than the spare clusters in the lanes. On the layout of run r10, a clock 10% faster
  (6.494 ns) missed on the SRAM read path by 0.273 ns. The SRAM's own clock-to-output at the slow corner is most
  of that path.
* The spare clusters follow the logic, so the farthest logic cells, at the edges of the west region and of the
  loader's (the basis input near the north pins), lie about 400 um from the nearest cluster (`doc/plan.rst`,
  Spare cells). A fix there takes longer wires, and a fix that needs more spares of a kind than the nearby
  clusters hold takes them from farther away. The 120 MHz grade's supply current bound reached 66.5% of the
  Metal1 limit, at clock buffers on a rail's end fed from one side (run r16).

* The metal-only ECO stage was qualified on one trial change at 120 MHz only (run r13). The packet decoder's unit
  bench (`tb/psa_packet_tb.sv`) sets header bits at random, bit 16 of grid-size packets among them, and was not
  run on the trial decoder. The trial's sign-off holds the layers above Metal5 with `[frozen]` `layers`, which
  names the layers that must stay, so Metal1 to Metal5 and their vias are the layers left free; base layers, pins,
  pin order and outline are held with `keep`, and `scripts/check_base_layers.py` compares every layer below
  Metal1 of the two GDS.
* The 140 MHz grade's supply current reaches 94.7% of the project's Metal1 bound (about 34% of the 0.44 um
  rail's own limit) on a column-gap rail fed from one side under large tree buffers (run r16). The rail rule that
  keeps `psa7` at 38.6% would bring it to 58.6%; both grades should take it at their next respin, which this
  release does not make.
* The sign-off command's RTL check of `psa7` leaves 322 of 27,030 compare points (partial products of the lanes'
  squarers) to 20,000 random cycles; `make equiv-final PRODUCT=psa7` proves the whole block with `scan_en` low.
* `psa7` has no metal-only ECO trial of its own, and its static drop assumes the same top straps as the grades.

## Test command

    make ci

`.ci/run` installs what the tests need (pytest) and calls it with a new build folder. It runs the model's tests,
the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement with
its own checks, the equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, and
the floorplan and scan check, and ends with a line counting the passed and failed steps.

`make signoff` (and `make signoff GRADE=140`, `make signoff PRODUCT=psa7`) rebuilds everything from a clean checkout to GDS, builds the
hand-off views, runs the full sign-off (which compares the committed views under `handoff/` with the built ones),
proves the final netlist equal to the RTL, checks the views, and runs the project's own checks (insertion delay, lane
loop slack, TopMetal2, scan shift, scan enable timing, the four-state X check, LANES = 4 and 7, floorplan and scan
targets, the spare cells, the stricter antenna deck, the supply grid's current density bound) with the path
report and the density table.

`make trial` runs the qualification of the metal-only ECO stage on the 120 MHz base: it synthesizes the trial RTL,
runs the ECO stage with `eco/single_event/change.eco`, compares every layer below Metal1 with the base GDS,
checks the spares, proves the ECO netlist equal to the trial RTL, runs the trial's bench case on the trial RTL
and on the released one (which must fail it), signs the trial off with `signoff/psa_single_event.toml` and times
the paths through the change. `make views views-check` builds the views (GDS, LEF, Liberty at slow and fast for both modes, netlist, SPEF,
SDC, lane-slack and insertion-delay reports, scan description, manifest) into `build/psa-GRADE/views/` and checks
them against the layout and the sign-off; their parasitics come from a run of the sign-off's extraction alone on
the same layout. `make handoff` copies the views that a top reads into `handoff/psa-GRADE/` (`build/psa7/views/` and `handoff/psa7/` with `PRODUCT=psa7`). `doc/integration.rst`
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
| `flow/` | layout scripts by stage, the floorplan of each product, spare cells, the rail-end rule and the metal-only ECO stage |
| `designs/` | the seven-lane derivative's design description (`psa7.json`) |
| `eco/` | the trial change of the metal-only ECO stage: its decoder RTL, design file and ECO file |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, feed points |
| `tools/` | tool command lines, synthesis script, versions |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | run table, run records, layout pictures of both grades and psa7 |
| `handoff/` | the views that a top reads, for each grade and psa7 (generated, compared by the sign-off) |
