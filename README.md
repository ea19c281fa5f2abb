# Broach-SPB

Broach-SPB is the space-point builder of a transition-radiation detector
tracklet chip, in IHP SG13G2 at 140 MHz. Every 14 cycles it takes one time bin
of four pad rows (18 ten-bit samples each), finds and estimates clusters in
four copies of a hardened row partition (`spb_row`), pairs points of adjacent
rows at the top (`spb_top`), corrects them for the pad tilt and writes 32-bit
records into 16 SRAM banks, which a fit unit reads four columns at a time.

![Placed top level](doc/images/spb_top_place.png)

The design is **not signed off**. The row partition `spb_row` has passed a
whole run of the sign-off command (SIGNOFF PASS, run 007). The top `spb_top` is
placed at full size on its designed floorplan, and its clock tree, routing, GDS
and sign-off run are open, so the chip as a whole is not signed off. The
picture shows the placed top (run 011): the north band with the port registers
and the pairing logic, the 16 banks on both flanks of the bus spine, and the
four row partitions.

## Targets and measured results

Figures come from the runs named, made at the commit that added their record
to `runs/`. "Sign-off" means the `signoff` command's own measurement.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock, setup at slow, `spb_row` | 7.142 ns, slack >= 0 | +0.171 ns func, +0.373 ns shift | sign-off, run 007 |
| Hold at fast and slow, `spb_row` | slack >= 0 | +0.025 ns fast, +0.149 ns slow | sign-off, run 007 |
| Main clock, `spb_top` | 7.142 ns | -0.037 ns placed (ideal clocks), routed: open | placement, run 011 |
| Flat timing across both levels | slack >= 0 in every mode and corner | not run | open |
| Write latency | at most 37 cycles | 30 cycles (RTL) | bench `workload` |
| Fit read latency, no contention | at most 5 cycles | 5 cycles (RTL); 8 contended | bench `workload` |
| Clusters per lane and bin | at least 3 | 3.0 (RTL) | bench `workload` |
| Latencies on the assembled netlist | as above | not run | open |
| Utilization, partition | 54% | 54.3% placed, 57.4% routed | runs 002 and 007 |
| Utilization, top (cells and banks outside the partitions) | 52% | 53.6% placed | run 003 |
| Outline | 1:2.3, north short | 1,459.20 x 3,356.16 um (1:2.300) | run 003 |
| Channels between partitions | at most 30 um | 26.46 um | run 003 |
| Routing layers, partition | Metal1 to Metal4 | Metal1 to Metal4, supply pins on TopMetal1 | sign-off, run 007 |
| Static IR drop, partition | 1% (of the 3% split) | 0.073% | sign-off, run 007 |
| Static IR drop, top | 2% | not run | open |
| DRC, LVS, antennas, `spb_row` | no marker | none | sign-off, run 007 |
| Cells, `spb_row` | 36,000 planned | 20,985 synthesized, 23,435 placed | sign-off, run 007 |
| Cells, `spb_top` own logic | 30,000 planned | 25,509 synthesized, 39,280 placed | run 003 |
| Coverage and mutants, `spb_row` | 90% lines and branches; 85% and 70% mutants | 100% and 99.1%; 96.7% and 100% | sign-off, run 007 |

`LANES` is 2 (run 001).

## Status

Closed:
- the specification, interface, register map, pin specification, floorplan,
  first bus plan and design review (`doc/`);
- the reference model and the twelve-run self-checking testbench, passing on
  the RTL with every FIGURE goal met;
- the RTL of both levels at full size, with `LANES` set from the first
  synthesis;
- constraints by mode for both levels;
- the flow of `spb_row` from RTL to GDS and views, and its whole sign-off run
  (SIGNOFF PASS, run 007);
- the flow of `spb_top` through placement, with its power grid in one piece;
- CI (`make ci`) and the project's own plan, four-state, scan-shift and
  flat-timing checks, each shown to fail on a bad input.

Open (each is a row of `signoff/pending`):
- the top's scan stitching, clock tree, routing, GDS and whole sign-off run;
- flat timing across both levels, the bench on the assembled netlist, the scan
  shift through the assembled chains, the four-state check on the final
  netlists, the bus plan against the routed database and the current-density
  check of the grid;
- the partition's routed utilization of 57.4% against 54%;
- the RTL freeze and the outline in the locked limits, which follow the top's
  first full pass.

## Building and testing

The test command is `make ci`. It runs the reference model's self-check, the
sign-off command's lock, design, bench and mutant checks on both levels, the
row partition's flow through global placement with its constraint and plan
checks (each plan check also shown to fail on a bad input), `signoff run
--early` on both levels, and the four-state simulation on the RTL and the
synthesized netlists. `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make place-row`, `make report-row` | `spb_row` from RTL through detailed placement, with its report |
| `make place-top`, `make report-top` | `spb_top` through placement, against the partition's provisional views |
| `make signoff-row`, `make signoff-top` | a level from RTL to GDS and its whole sign-off run |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and every check below; a failing step does not stop the rest |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff/` |
| `make ci` | the CI checks above |
| `make check-four-state`, `check-scan-shift`, `check-flat-timing` | four-state reset, scan shift through every chain, flat timing of both levels |
| `make check-assembled-bench` | the testbench on the top's final netlist with the routed row in its four places, with both latency figures |
| `make check-grid-current`, `check-ir-budget`, `check-plan-final` | DC current density of the grid, IR drop per level and in all, utilization, channels and aspect (`GRID_LEVEL=spb_row` or `spb_top`) |
| `make check-bus-plan` | the bus plan against the routed top, with each segment's slack from flat timing |
| `make selftest-…`, `checks-selftest`, `grid-selftest` | each check run once on a bad input, where it must fail |
| `THREADS=N` | the thread count of every tool (default 6) |

Stage outputs go to `build/`, one checkpoint per stage, and a stage is redone
when the content of its inputs changes.

Tools: the machine's `signoff` command (the project's sign-off, which judges
function, logic, timing, layout and the decks), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout and Python 3. The PDK
is IHP SG13G2 from `$PDK_ROOT`.

## Documents

| Document | Contents |
|---|---|
| `doc/spec.rst` | the specification: function, arithmetic, schedule and latencies, floorplan and clocking |
| `doc/interface.rst` | ports, protocols, conflicts and resets as seen from outside |
| `doc/registers.rst` | the register map |
| `doc/pins.rst` | the pin specification |
| `doc/floorplan.rst` | the floorplan and its derivation |
| `doc/bus_plan.rst` | the bus plan and the partition budgets |
| `doc/design_review.rst` | the design review table |
| `runs/` | the run table and a record of each run that decided something |
