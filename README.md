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

Figures are from run r8 (`runs/r8_release.rst`), a fresh clone of commit 5aeec40 that ran `make signoff` to the
end, and from run r5 (`runs/r5_signoff.rst`), the full sign-off with the kit's extra DRC rules. Both, and the runs
r6 and r7 between them, judged the layout that commit 660c1c5 first built, byte for byte the same, and gave the
same figures. Run r4 (`runs/r4_kit_library.rst`) explains the move to the kit's Liberty, and run r5d is the drop
study.

| Target | Specification | Measured | Run |
|---|---|---|---|
| clock | 120 MHz (8.333 ns) at slow, 1.08 V, 125 C, 5% OCV | setup slack +0.992 ns (func), +20.61 ns (shift) | r8, r5 (layout of 660c1c5) |
| hold, fast corner | >= 0 | +0.051 ns (both modes) | r8, r5 (layout of 660c1c5) |
| setup / hold uncertainty | 0.25 / 0.05 ns | in both modes' SDC, checked by sign-off | r8, r5 (layout of 660c1c5) |
| insertion delay, every flop and SRAM clock pin | <= 2.7 ns at slow | 1.931 (flops), 1.004 (SRAM clock pins) ns | r8, r5 (layout of 660c1c5), `make checks` |
| SRAM clock lead over driving flops | about 0.8 ns (plan) | 0.71 to 1.32 ns | r8, r5 (layout of 660c1c5), `make views` |
| every lane's loop slack | >= 0 | +1.035 ns worst lane (lane 3) | r8, r5 (layout of 660c1c5), `make checks` |
| port budgets | 3.3 / 3.7 ns west, 4.5 ns basis | in the SDC from the mean clock arrival, checked by sign-off | r8, r5 (layout of 660c1c5) |
| starting utilization | 53% | 52.95%, outline fixed at the freeze | r8, r5 (layout of 660c1c5) (`make check-floorplan`) |
| outline | roughly 3:2 | die 2,297.28 x 1,542.24 um (1.49:1), the locked goal | r8, r5 (layout of 660c1c5) |
| static IR drop | <= 3% per rail | 0.084% (top straps every 100 um), 0.089% at 400 um | r8, r5 and r5d (layout of 660c1c5) |
| throughput, G = 600, groups of four | <= 6,000 cycles per event | 6,000 | r8, r5, bench run `workload` |
| scan | six chains, full scan | six chains of 1,281 to 1,282 flops, shifted in simulation | r8, r5 (layout of 660c1c5), `make checks` |
| cells | about 30,000 (ceiling 60,000) | 38,846 after synthesis, 46,568 placed | r8, r5 |
| equivalence of the final netlist | | EQUIVALENT, exit 0 (scan_en low) | r8, r5 (layout of 660c1c5), `make equiv-final` |
| hand-off views | GDS, LEF, Liberty slow and fast, netlist, SPEF, SDC | built and checked (LEF, netlist, self-contained SDC, Liberty of both modes, models and a trial top within 10 ps of flat timing) | r8, r5 (layout of 660c1c5), `make views views-check` |

## Status

Release 1.1, from commit 5aeec40, on the layout that commit 660c1c5 first built and release 1.0 (commit 553a7f1,
run r6) signed off. Release 1.1 changes the hand-off package and leaves the layout as it was. The SDCs are
self-contained, the views add Liberty models of the shift mode and a trial top that times them, and `make signoff`
also times `scan_en`, runs a stricter antenna deck, bounds the supply grid's current density and reports the kit's
densities (run r7, `runs/r7_handoff.rst`). Run r8 (`runs/r8_release.rst`) rebuilt everything from a fresh clone of
5aeec40 with an empty build folder, and `make signoff` ran to the end, with the views and their checks, and the
layout came out byte for byte the same. In the working tree at that commit, `signoff run signoff/psa.toml
--release` gave `SIGNOFF PASS psa: 31 passed; not applicable: frozen, rebuilt, levels` with the locked limits
compared. Run r5 had signed the layout off with the kit's extra DRC rules as well. Every figure of the table above
came out the same. Later commits change documents, and the ECO stage, which the release layout does not pass through. Nothing stands in `signoff/pending` or `tb/pending`, and
nothing is open beyond the known limits below.

The RTL is frozen at commit 2030d5a (`doc/plan.rst`, RTL freeze), and the outline with it.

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
  arrivals lie up to 2.9 ps from those of the flop that the sign-off command's helper picks at each corner.
* `scan_en` is timed only as a one-cycle signal at the 40 ns test clock (`make scan-enable`, and the arcs of
  the shift-mode models). Its 7,707 test enables lie up to 7.2 ns behind the port at slow, so it is no
  functional-speed signal.
* The trace buffer is turned, so its Metal4 supply columns run parallel to Metal5. TopMetal1 meets them by
  stacked vias instead of the Metal5 straps that the other memories get.
* The technology and cell LEF and the RC rules come from the flow's platform folder, and only the timing
  libraries from the kit's release (`doc/plan.rst`, Libraries). The cell GDS is the same file in both, and the
  cell LEF differs in its bus bit characters alone. The technology LEF differs in a wire extension on Metal2, the
  TopMetal1 track pitch, a wide-metal spacing table on TopMetal2 and the enclosures of the generated TopVia1 and
  TopVia2 arrays. No signal uses TopMetal1 or TopMetal2, and the kit's DRC deck passes the layout.
* The signed-off layout needed no ECO. The ECO stage (`make eco`) was tried on it in run r9
  (`runs/r9_eco_trial.rst`). With its own margin it found nothing to repair, and with a hold margin raised to
  0.08 ns it added 838 hold buffers, routed without a violation and passed every layout check of the sign-off.
  That result is not the release.

## Test command

    make ci

`.ci/run` installs what the tests need (pytest) and calls it with a new build folder. It runs the model's tests,
the sign-off command's lock, design, bench, coverage and mutant checks, the flow through global placement with
its own checks, the equivalence of the placed netlist with the RTL, the early sign-off of the placed layout, and
the floorplan and scan check, and ends with a line counting the passed and failed steps.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the full sign-off, proves the final netlist
equal to the RTL, builds and checks the hand-off views, and runs the project's own checks (insertion delay, lane
loop slack, TopMetal2, scan shift, scan enable timing, the four-state X check, LANES = 4 and 7, floorplan and scan
targets, the stricter antenna deck, the supply grid's current density bound) with the path report and the density
table. `make views views-check` builds the views (GDS, LEF, Liberty at slow and fast for both modes, netlist, SPEF,
SDC, lane-slack and insertion-delay reports, scan description, manifest) into `build/psa/views/` and checks them
against the layout and the sign-off. `doc/integration.rst` describes them.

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
