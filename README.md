# Vancouver-PSA: pulse-shape analysis engine

The PSA engine is the position processor of one crystal of an HPGe tracking-array digitizer. For every event of
six corrected traces it searches a stored grid of basis signals and returns the grid point with the lowest
chi-square, the chi-square itself and the number of sample pairs evaluated. It is one flat block on IHP SG13G2:
about 39,000 cells from synthesis, six search lanes, and seven 512x32 two-port SRAMs (six basis banks and a trace
buffer). It comes in two speed grades of the same RTL and outline, each with its own layout and views: 120 MHz,
the default, and 140 MHz. Both carry spare cells in their base layers for metal-only fixes. A seven-lane
derivative of the same RTL, `psa7`, with eight SRAMs, runs at 120 MHz for a top that needs more search rate
(5,280 instead of 6,000 cycles per event). Since release 1.5 a lane that has stopped reads nothing from its bank
and loads nothing in its front end, which takes the workload's energy from about 666 to 423 pJ per cycle at
120 MHz. The specification is [doc/interface.rst](doc/interface.rst), the plan with floorplan,
clocking and budgets is [doc/plan.rst](doc/plan.rst), and [doc/integration.rst](doc/integration.rst) is for the
chip team.

![layout](runs/layout.png)

The picture shows the routed block of the 120 MHz grade of release 1.5 (2,297 x 1,542 um): six banks in two
columns facing their lanes' channels, the trace buffer turned toward the channel mouths, and the packet decoder,
ingest and result logic in the west. The 140 MHz grade ([runs/layout_140.png](runs/layout_140.png)) has the same
floorplan, with its own cells and wires.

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
| clock at slow, 1.08 V, 125 C, 5% OCV | 120 MHz | setup slack +0.516 ns (func), +20.50 ns (shift) | r20, r21 |
| hold, fast corner | >= 0 | +0.035 ns (both modes) | r20, r21 |
| setup / hold uncertainty | 0.25 / 0.05 ns | in both modes' SDC (the 120 MHz grade's), checked by sign-off | r20 |
| insertion delay, every flop and all sixteen SRAM clock pins | <= 2.7 ns at slow | 2.130 (flops, the lanes' stage gates included), 0.58 to 0.98 (SRAM clock pins) ns | r20, `make checks` |
| SRAM clock lead over driving flops, slow | about 0.8 ns (plan) | 0.80 to 1.38 ns | r20, `make views` |
| every lane's loop slack, lanes 0 to 6 | >= 0 | +0.611 ns worst lane (lane 2) | r20, `make checks` |
| port budgets from the mean clock arrival | 3.3 / 3.7 ns west, 4.5 ns basis | in the SDC, checked by sign-off | r20 |
| starting utilization | 53% | 53.02%, outline fixed at commit 493eeed | d1, `make check-floorplan` |
| outline | die 3,924,530 to 3,924,630 um2 (the frozen outline) | die 2,420.16 x 1,621.62 um (1.49:1), 3,924,580 um2 | d1, r20 |
| static IR drop | <= 3% per rail | 0.054% (top straps every 100 um) | r20 |
| workload energy per clock cycle | <= 517 pJ | 474.1 pJ (56.90 mW) | r18, r20 |
| throughput, G = 600, groups of four | <= 5,280 cycles per event | 5,280 | bench run `workload` at seven lanes |
| scan at 25 MHz | six chains, full scan, clock gates transparent in shift | six chains of 1,387 to 1,388 flops, 47 clock gates on `scan_en`, shifted in simulation | r20, `make checks` |
| cells | about 32,000 (ceiling 64,000) | 42,099 after synthesis, 51,948 placed | r20 |
| signals on Metal1 to Metal5, grid on Metal5 and TopMetal1, nothing on TopMetal2 | | router Metal2 to Metal5, no TopMetal2 shape | r20, sign-off |
| spare cells | the base's rule | 43 clusters, 946 cells | r20, `make check-spares` |
| supply current, worst share of the Metal1 bound | <= 80% (finding R13-2) | 38.0% | r18, `make em-bound` |
| equivalence of the final netlist | | EQUIVALENT, exit 0 (scan_en low) | r21, `make equiv-final` |
| function at seven lanes | bench, coverage, mutants | 12 of 12 runs, coverage and both mutant draws pass (28 of 30, 19 of 20) | r20 |
| memory reads against the model | every round of `workload_l7` and `stops_l7` | equal in every round (bank reads 29.2% of the words, trace buffer 55.0%) | `make reads`, r18 |

## Targets and results

Release 1.5 lays both grades out again from the RTL of the power recovery, with the tree's rail-end rule, in the
frozen outline and floorplan. The figures are those of run r20 (`runs/r20_signoff_15.rst`, the release-1.5
layouts signed off from fresh clones) and run r21 (`runs/r21_release.rst`, release 1.5 from fresh clones of the
release commit, with the same layouts); the energy and its breakdown are in run r18 (`runs/r18_power.rst`).

| Target | Specification | 120 MHz (8.333 ns) | 140 MHz (7.143 ns) | Runs |
|---|---|---|---|---|
| clock at slow, 1.08 V, 125 C, 5% OCV | the grade's period | setup slack +1.064 ns (func), +20.59 ns (shift) | setup slack +0.304 ns (func), +21.42 ns (shift) | r20, r21 |
| hold, fast corner | >= 0 | +0.028 ns (both modes) | +0.054 ns (both modes) | r20, r21 |
| setup / hold uncertainty | 0.25 / 0.05 ns | in both modes' SDC, checked by sign-off | the same | all |
| insertion delay, every flop and SRAM clock pin | <= 2.7 ns at slow | 2.070 (flops, the lanes' stage gates included), 0.54 to 1.00 (SRAM clock pins) ns | 2.146 (flops), 0.51 to 1.00 (SRAM clock pins) ns | r20, `make checks` |
| SRAM clock lead over driving flops, slow | about 0.8 ns (plan) | 0.79 to 1.35 ns | 0.75 to 1.37 ns | r20, `make views` |
| every lane's loop slack (loop registers) | >= 0 | +1.074 ns worst lane (lane 2) | +0.598 ns worst lane (lane 2; +0.360 ns in release 1.3) | r18, r20, `make checks` |
| port budgets from the mean clock arrival | 3.3 / 3.7 ns west, 4.5 ns basis | in the SDC, checked by sign-off | the same absolute budgets | all |
| starting utilization | 53% | 52.95%, outline fixed at the freeze | 52.97%, the same outline | r12 (`make check-floorplan`) |
| outline | roughly 3:2 | die 2,297.28 x 1,542.24 um (1.49:1), the locked goal | the same | r20 |
| static IR drop | <= 3% per rail | 0.051% (top straps every 100 um) | 0.053% (top straps every 100 um) | r20 |
| workload energy per clock cycle | <= 458 pJ | 423.1 pJ (50.77 mW) | 426.4 pJ (59.70 mW) | r18, r20 |
| throughput, G = 600, groups of four | <= 6,000 cycles per event | 6,000 | 6,000 | bench run `workload` |
| scan at 25 MHz | six chains, full scan | six chains of 1,303 to 1,304 flops (spare flops included), 42 clock gates on `scan_en`, shifted in simulation | the same | r20, `make checks` |
| cells | about 30,000 (ceiling 60,000) | 39,049 after synthesis, 48,013 placed | 39,078 after synthesis, 47,835 placed | r20 |
| spare cells | metal-only fixes | 40 clusters, 880 cells (680 spares and 200 ties), 12,048 um2 | the same count, at this grade's own sites | r20, `make check-spares` |
| supply current, worst share of the Metal1 bound | <= 80% (finding R13-2) | 51.0% | 40.3% | r18, `make em-bound` |
| equivalence of the final netlist | | EQUIVALENT, exit 0 (scan_en low) | EQUIVALENT, exit 0 (scan_en low) | r21, `make equiv-final` |
| memory reads against the model | every round of `workload` and `stops` | equal in every round (bank reads 29.5% of the words, trace buffer 53.3%) | the same RTL | `make reads`, r18 |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | built, checked, committed in `handoff/psa-120/` | built, checked, committed in `handoff/psa-140/` | r20, r21, `make views views-check` |

## Power recovery (release 1.5)

The workload case's points stop after 18.4% of their words on average, but up to release 1.4 every bank read
every word of every round, and every lane stage loaded it. Release 1.5 gives each word a live bit that its
lane's read stage clears once the lane's stop for that round comes back from the loop (`doc/plan.rst`, Lane
pipeline; the read rules are in `doc/interface.rst`, Memory reads). The bank is read only for live words, the
lane's four front-end stages load only live words behind clock gates of their own, and the trace buffer skips a
word that no lane will use. The SRAM wrapper now gives each macro port one changing enable, which the sign-off
needs to weigh a port's energy right (finding P4). Results, pair counts, the cycle of every result and the
throughput are unchanged, and the locked bench holds them.

Energy per clock cycle of the workload at the typical corner (`power_mw * period_ns`), per event (at G = 600 in
groups of four: 6,000 cycles, or 5,280 in `psa7`), and by sign-off group; "1.4" is release 1.4 as released,
"1.4, one enable" the same RTL with only the wrapper change (laid out again, power check only), "1.5" this
release. Figures are from run r18 and the runs it names.

| | psa-120 1.4 | 1.4, one enable | 1.5 | psa-140 1.4 | 1.4, one enable | 1.5 | psa7 1.4 | 1.4, one enable | 1.5 |
|---|---|---|---|---|---|---|---|---|---|
| power (mW) | 72.74 | 79.96 | 50.77 | 85.28 | 93.19 | 59.70 | 81.95 | 90.15 | 56.90 |
| energy per cycle (pJ) | 606.2 | 666.3 | 423.1 | 609.2 | 665.6 | 426.4 | 682.9 | 751.2 | 474.1 |
| energy per event (nJ) | 3,637 | 3,998 | 2,538 | 3,655 | 3,994 | 2,558 | 3,606 | 3,966 | 2,503 |
| macros (pJ per cycle) | 252.1 | 310.5 | 149.0 | 252.1 | 310.4 | 149.0 | 285.5 | 354.7 | 170.2 |
| sequential (pJ) | 215.6 | 216.0 | 168.5 | 216.3 | 216.5 | 168.5 | 239.0 | 239.3 | 183.4 |
| clock (pJ) | 93.0 | 94.1 | 81.2 | 94.8 | 92.8 | 84.4 | 104.2 | 104.4 | 90.8 |
| combinational (pJ) | 45.5 | 45.7 | 24.4 | 45.9 | 45.9 | 24.6 | 54.2 | 52.8 | 29.8 |
| banks (pJ) | 220.3 | 276.5 | 131.1 | 220.3 | 276.8 | 131.1 | 254.9 | 321.3 | 152.3 |
| trace buffer (pJ) | 33.4 | 35.7 | 19.6 | 33.4 | 35.7 | 19.6 | 33.0 | 35.5 | 20.1 |
| lane front-end stages (pJ) | 95.8 | 95.8 | 33.1 | 95.8 | 95.8 | 33.2 | 111.2 | 111.2 | 38.2 |
| clock tree (pJ) | 92.8 | 93.9 | 80.2 | 94.6 | 92.6 | 83.4 | 104.0 | 104.3 | 89.7 |
| reduction (pJ) | 42.4 | 42.4 | 42.4 | 42.4 | 42.4 | 42.4 | 43.9 | 43.9 | 43.8 |
| goal (pJ per cycle) | | | <= 458 | | | <= 458 | | | <= 517 |

The first rows are the sign-off's groups, the rest units of `make power-report` (`scripts/power_breakdown.py`:
the lane front end is the capture, residual, partial-square and square stages of all lanes; the read stages and
new gates add 1.8 to 2.3 pJ). Reads per event in the workload case, from the model (`python3 model/psa_model.py
accesses`) and from the sign-off's macro energy (`scripts/macro_power.py`, the reads that each macro's energy
stands for, with the model's writes):

| Reads per event (16 events) | release 1.4, model | release 1.5, model | release 1.5, sign-off |
|---|---|---|---|
| psa-120, six banks | 36,000 | 10,605 | 11,166 |
| psa-120, trace buffer | 6,000 | 3,199 | 3,209 |
| psa-140, six banks | 36,000 | 10,605 | 11,166 |
| psa-140, trace buffer | 6,000 | 3,199 | 3,209 |
| psa7, seven banks | 36,960 | 10,804 | 11,476 |
| psa7, trace buffer | 5,280 | 2,902 | 2,912 |

The energy depends on the data: a point reads its bank until its stop comes back, so a workload whose points
stop later costs more, up to the "one enable" column when no point stops. `make reads` holds the RTL's reads of
every memory to the model's in every round, and `make reads-faults` shows that it and the lane bench catch
twelve planted gating faults, seven of which pass the port bench.

## Status

Release 1.5 makes a stopped lane read nothing and load nothing in its front end, in the one RTL of all three
products, and gives each SRAM port one changing enable (`doc/plan.rst`, RTL freeze; the plan's review P1 to P5 is
traced in `doc/design_review.rst`). Both grades and `psa7` were laid out again from synthesis in their frozen
outlines, the grades with the tree's rail-end rule of `psa7`, and meet the new energy goals: 423.1, 426.4 and
474.1 pJ per cycle against 458, 458 and 517 (runs r18 and r20). Every other target holds, the 140 MHz lane loops
with +0.598 ns at worst (+0.360 ns in release 1.3). Run r21 (`runs/r21_release.rst`) cloned the
release commit b56d7d6 three times with empty build folders, ran `make signoff`, `make signoff GRADE=140` and
`make signoff PRODUCT=psa7` to the end side by side (exit 0 each: layout, views, sign-off, equivalence of the final
netlist, the views' checks and the project's own checks), and then `--release` for each product in the same
clone, with the locked limits compared: `SIGNOFF PASS psa-120: 32 passed`, `SIGNOFF PASS psa-140: 32 passed` and
`SIGNOFF PASS psa7: 32 passed` (not applicable: frozen, levels). The layouts equal those of run r20 byte for byte.
A first set of clones, of commit cb73305, passed the same sign-offs, but `make signoff` failed there on two of the
project's own checks: the path report's register for the port budgets and the 140 MHz hand-off SDCs' reference
pin (run r21 says how both were fixed). Commits after b56d7d6 change documents, run records and the committed
views' manifests only. Nothing stands in `signoff/pending` or `tb/pending`, and nothing is open beyond the known
limits below.

The metal-only ECO trial moved to the 120 MHz base of release 1.5 (run r19): its change file finds the pins it
cuts by query, and its checks shift the six scan chains of the ECO netlist. The release's 120 MHz
clone repeated it (run r21): `SIGNOFF PASS psa-120-single_event: 31 passed; not applicable: rebuilt, levels,
faults`, 14 spares and no cell added, removed, moved or resized, every layer below Metal1 identical to the base,
the ECO netlist equivalent to the trial RTL, all six chains shifting, and +4.885 ns of setup and +0.231 ns of hold
through the change.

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

The RTL was frozen at commit 2030d5a (`doc/plan.rst`, RTL freeze), and the outline with it. The spare cells came
in without an RTL change, and the trial's decoder lives beside the RTL in `eco/single_event/`. Two RTL changes
have been made since, each for a reason recorded in the plan: the lane-count macro of release 1.4 and the power
recovery of release 1.5; the outlines stayed.

## Known limits

These were found by the runs, by the mutant draws or by reasoning, and none fails a target.

* Two mutants of the default draw and one of the control draw survive in release 1.5, the same in both grades
  and `psa7` (run r20). The first is new: lane 0's capture-stage live bit set by reset instead of cleared. It
  changes no port, because the stages behind it load data that no live word reaches before the next round's
  first word, and it only costs power. The lane bench catches it (`tests/cases/read_faults/lane_live_reset.patch`,
  run by `make reads-faults`), but the sign-off's mutant check runs the locked bench alone. The other two are
  among the three below, which survived up to release 1.4; each was run through all twelve bench runs as an RTL
  copy, and the ports matched the design's cycle by cycle. We hold that no port can tell them from the design:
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
* The sign-off command's own RTL check leaves 301 of 25,399 (120 MHz), 300 of 25,399 (140 MHz) and 572 of 27,219
  (`psa7`) compare points, mostly partial products of the lanes' squarers, to 20,000 random cycles (run r20). The
  equivalence of the final netlist (`make equiv-final`) proves the whole block with `scan_en` low.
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
  arrivals lie up to 3.2 ps (120 MHz), 6.3 ps (140 MHz) or 5.0 ps (`psa7`) from those of the flop that the
  sign-off command's helper picks at each corner (run r20). The project's limit on that distance was 3 ps, 5 ps
  since the 140 MHz grade, 6 ps since the spare cells (run r12) and 7 ps since the lanes' stage gates, because no
  flop of the 140 MHz grade comes closer; the views' SDC check, which holds each hand-off SDC's slack to the
  sign-off's within 2% (3 ps at least), is unchanged and passes in every product.
* `scan_en` is timed only as a one-cycle signal at the 40 ns test clock (`make scan-enable`, and the arcs of
  the shift-mode models). Its test enables lay up to 7.1 ns (120 MHz) or 8.6 ns (140 MHz) behind the port at slow
  in run r12 (not measured again in release 1.5), so it is no functional-speed signal. Both modes' SDCs hold it by case analysis, so only the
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
  which no other repair sees. In release 1.5 it repairs nothing at 120 MHz and writes the final stage's layout byte
  for byte; at 140 MHz and in `psa7` it adds one hold buffer (run r20). It never moves, sizes or uses a spare cell. Run r9 (`runs/r9_eco_trial.rst`) tried it
  on the 120 MHz layout with a hold margin raised to 0.08 ns: 838 hold buffers, routed without a violation, every
  layout check of the sign-off passed. That result is not a release.
* Once, in run r11, the sign-off command's mutants check could not start the bench script that it had just
  written ("text file busy", with two sign-off runs side by side on the machine) and failed without running a
  mutant. The same check passed in the next two runs of that clone and in every run before. It is the command's
  own error, not the design's; were it to come back, it would stand as a pending row with a 'tool:' reason.
* The 140 MHz grade has little room above it. Its SRAM read path keeps +0.304 ns and its worst lane loop +0.598
  ns (run r20; +0.236 and +0.360 ns in release 1.3). On the release-1.5 layout a clock 10% faster (6.494 ns) misses
  on the SRAM read path by 0.341 ns and on lane 2's loop by 0.051 ns (`make path-report`, run r18). The SRAM's own
  clock-to-output at the slow corner is most of the first path.
* The spare clusters follow the logic, so the farthest logic cells, at the edges of the west region and of the
  loader's (the basis input near the north pins), lie about 400 um from the nearest cluster (`doc/plan.rst`,
  Spare cells). A fix there takes longer wires, and a fix that needs more spares of a kind than the nearby
  clusters hold takes them from farther away.

* The metal-only ECO stage was qualified on one trial change at 120 MHz only (run r13 on the release-1.3 base, run
  r19 and the release run r21 on the release-1.5 base). The packet decoder's unit
  bench (`tb/psa_packet_tb.sv`) sets header bits at random, bit 16 of grid-size packets among them, and was not
  run on the trial decoder. The trial's sign-off holds the layers above Metal5 with `[frozen]` `layers`, which
  names the layers that must stay, so Metal1 to Metal5 and their vias are the layers left free; base layers, pins,
  pin order and outline are held with `keep`, and `scripts/check_base_layers.py` compares every layer below
  Metal1 of the two GDS.
* `psa7` has no metal-only ECO trial of its own, and its static drop assumes the same top straps as the grades.
* The workload energy depends on when the points stop. The goals are judged on the sign-off's workload case, in
  which 18.4% of the words are used; a grid whose points stop later reads more, up to the release-1.4 figure with
  one enable per port (666, 666 and 751 pJ per cycle, run r18) when none stops. The model's read counts and the
  sign-off's agree within 5% per memory on that case (`make power-report`); the banks' energy lies 2.4 to 2.6%
  above the counts times the Liberty energies, which leave out the address and data pins.
* The read-count test covers the `workload` and `stops` cases at six and seven lanes; the reset cases split a run
  and are not counted. The planted read faults run at six lanes only.
* The sign-off weighs a Liberty power group by the product of its pins' duties as if they were independent
  (finding P4). With each port's `REN` or `WEN` tied, that is exact for the macros; other cells' groups are
  weighed the same way and were not checked.

## Test command

    make ci

`.ci/run` installs what the tests need (pytest) and calls it with a new build folder. It runs the model's tests,
the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement with
its own checks, the equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, the
floorplan and scan check, and the memory read counts with the planted read faults and the lane bench, and ends
with a line counting the passed and failed steps.

`make signoff` (and `make signoff GRADE=140`, `make signoff PRODUCT=psa7`) rebuilds everything from a clean checkout to GDS, builds the
hand-off views, runs the full sign-off (which compares the committed views under `handoff/` with the built ones),
proves the final netlist equal to the RTL, checks the views, and runs the project's own checks (insertion delay, lane
loop slack, TopMetal2, scan shift, scan enable timing, the four-state X check, LANES = 4 and 7, each memory's
reads against the model, the lane bench, floorplan and scan targets, the spare cells, the stricter antenna deck,
the supply grid's current density bound, the macro power against the model's counts) with the path report, the
power breakdown and the density table.

`make trial` runs the qualification of the metal-only ECO stage on the 120 MHz base: it synthesizes the trial RTL,
runs the ECO stage with `eco/single_event/change.eco` (whose cut pins are found by query on the base), compares
every layer below Metal1 with the base GDS, checks the spares, proves the ECO netlist equal to the trial RTL,
shifts the six scan chains of the ECO netlist in simulation, runs the trial's bench case on the trial RTL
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
