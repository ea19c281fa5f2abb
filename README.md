# Broach-SPB

Broach-SPB is the space-point builder of a transition-radiation detector
tracklet chip, in IHP SG13G2 at 140 MHz. Every 14 cycles it takes one time bin
of four pad rows (18 ten-bit samples each), finds and estimates clusters in
four copies of a hardened row partition (`spb_row`), pairs points of adjacent
rows at the top (`spb_top`), corrects them for the pad tilt and writes 32-bit
records into 16 SRAM banks, which a fit unit reads four columns at a time.

![Routed top level](doc/images/spb_top_route.png)

The design is **not signed off**. The row partition `spb_row` has passed a
whole run of the sign-off command (SIGNOFF PASS, run 007). The top `spb_top`
is routed to GDS and has had its first whole sign-off run (run 015), which
fails, mainly on setup timing in the pairing unit and the fit port's column
select. A second pass of the top with the fixes for those misses (run 016) was
still in its finish stage when these figures were written. The picture
shows the routed top (run 013): the north band with the port registers and the
pairing logic, the 16 banks on both flanks of the bus spine, and the four row
partitions with the routed channels between them.

## Targets and measured results

Figures come from the runs named, made at the commit that added their record
to `runs/`. "Sign-off" means the `signoff` command's own measurement.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock, setup at slow, `spb_row` | 7.142 ns, slack >= 0 | +0.171 ns func, +0.373 ns shift | sign-off, run 007 |
| Hold at fast and slow, `spb_row` | slack >= 0 | +0.025 ns fast, +0.149 ns slow | sign-off, run 007 |
| Main clock, setup at slow, `spb_top` | 7.142 ns, slack >= 0 | -0.604 ns func (165 endpoints); flow's own figure -0.811 ns (estimates) | sign-off, run 015 |
| Hold, `spb_top` | slack >= 0 | -0.002 ns func fast; -1.700 ns shift slow (register crossing timed in shift) (estimates) | sign-off, run 015 |
| Hold in shift, `spb_top`, with the crossing's exceptions | slack >= 0 | +0.231 ns slow; -0.002 ns fast (the func path above) (estimates) | sign-off `--only slack`, run 013 finals |
| Setup at global route, `spb_top` | before routing | -1.520 ns after repair (TNS -50.1 ns), against -2.354 ns in run 013 (estimates) | flow, run 016 |
| Flat timing across both levels | slack >= 0 in every mode and corner | setup -0.811 ns func slow, hold -0.024 ns func fast; shift slow passes with the crossing's exceptions (hold +0.200 ns); no driver with a net lacks parasitics | `check-flat-timing`, run 013 finals |
| Write latency | at most 37 cycles | 30 cycles (RTL) | bench `workload` |
| Fit read latency, no contention | at most 5 cycles | 5 cycles (RTL); 8 contended | bench `workload` |
| Clusters per lane and bin | at least 3 | 3.0 (RTL) | bench `workload` |
| Latencies on the assembled netlist | as above | 30 and 5 cycles, 3.0 clusters, all 12 runs pass | `check-assembled-bench`, run 013 finals |
| Utilization, partition | 54% | 54.3% placed, 57.4% routed | runs 002 and 007 |
| Utilization, top (cells and banks outside the partitions) | 52% | 53.6% placed, 57.6% routed | runs 003 and 013 |
| Outline | 1:2.3, north short | 1,459.20 x 3,356.16 um (1:2.300) | run 003 |
| Channels between partitions | at most 30 um | 26.46 um | run 003 |
| Routing layers, partition | Metal1 to Metal4 | Metal1 to Metal4, supply pins on TopMetal1 | sign-off, run 007 |
| Static IR drop, partition | 1% (of the 3% split) | 0.073% | sign-off, run 007 |
| Static IR drop, top | 2% | 0.18% VDD, 0.15% VSS (estimate) | sign-off, run 015 |
| Grid current density | LEF DC limits | 32.2% of the limit at worst (top, Metal1, estimate), 19.0% (partition) | `check-grid-current`, runs 015 and 007 |
| Bus plan against the routed top | every segment as planned | 13 of 15 segments agree; the ADC arc through `u_row0` (0.817 ns against 0.8 ns) and the fit segment (-0.065 ns) do not | `check-bus-plan`, run 013 finals |
| Scan shift, four-state reset on the final netlists | pass | pass (chains of 3,012 to 3,017), no unknown output | own checks, run 013 finals |
| DRC, LVS, `spb_top` | no marker | no DRC or LVS marker (partition and banks as black boxes, each clean in its own run, so an estimate for the assembled layout) | sign-off, run 015 |
| DRC, LVS, antennas, `spb_row` | no marker | none | sign-off, run 007 |
| Cells, `spb_row` | 36,000 planned | 20,985 synthesized, 23,435 placed | sign-off, run 007 |
| Cells, `spb_top` own logic | 30,000 planned | 27,029 synthesized (run 016), 47,726 routed with 4,478 antenna diodes (run 013) | runs 013 and 016 |
| Coverage and mutants, `spb_row` | 90% lines and branches; 85% and 70% mutants | 100% and 99.1%; 96.7% and 100% | sign-off, run 007 |
| Coverage and mutants, `spb_top` | as above | 100% and 99.3%; 100% and 90% | sign-off, `make function-top` at `dbc7aca` |

`LANES` is 2 (run 001). Figures marked as estimates rest on the partition's
abstract or timing views at the top. The kit gives the SRAM's Liberty at the
slow, typical and fast corners, so no figure rests on a typical-only memory
model.

## Status

The RTL was frozen at commit `83196e5` (run 014). Since then it has changed
once, with a report as the reason: run 015's setup report called for a copy of
the pairing unit's decoded select beside each column (commits `eb1f65d` and
`dbc7aca`, run 016). Later RTL changes need a reason from a report, a review
or a failing test.

Closed:
- the specification, interface, register map, pin specification, floorplan,
  bus plan and design review (`doc/`);
- the reference model and the twelve-run self-checking testbench, passing on
  the RTL with every FIGURE goal met;
- the RTL of both levels at full size, frozen after the first full pass;
- constraints by mode for both levels, with the register crossing's hold
  dropped in shift as in func;
- `spb_row` from RTL to GDS and views, with SIGNOFF PASS (run 007);
- `spb_top` from RTL to GDS: scan segments, clock tree with its trunk, global
  and detailed routing, antenna diodes, fill and GDS merged with the
  partition's and the banks' layouts (runs 012 and 013), and its whole
  sign-off run (run 015);
- CI (`make ci`, with coverage since the freeze), `make signoff`,
  `make handoff`, and the project's own checks, each shown to fail on a bad
  input, now all run on the routed top.

Open (each is a row of `signoff/pending`):
- top setup at slow (-0.604 ns at sign-off in run 015), in the pairing unit's
  charge and the fit port's column select, and 2 ps of hold at fast; run 016
  rebuilds the top with the select copies and the slew repair, and had routed
  it clean but not finished its antenna rounds when this was written;
- slew and capacitance on long nets, and 3 clock pins over 150 ps of slew at
  typical (run 015), which run 016's flow is built to repair;
- the rtl check: synthesis folds registers with the same next state and packs
  two register arrays into memories, so 588 registers lose their RTL partner.
  A change to synthesis that keeps them passes on a synthesized top, and needs
  both levels rebuilt;
- the equiv check on `u_row0`'s four scan return pins, which the command's
  `[[inserted]]` entry cannot describe (a `tool:` row); every register, output,
  clock and reset is proved, and the scan shift simulation through the
  assembled chains stands in for those pins;
- utilization of 57.4% (partition) and 57.6% (top) against 54% and 52%; the
  outline that fits both is about 1,538.88 x 3,539.42 um;
- flat timing (setup and fast hold as above) and two segments of the bus plan
  (the ADC arc through `u_row0` and the fit segment).

Figures in this README come from the runs named in the table, at the commit
that added their record. The top's first build (run 013) and its sign-off
run (run 015) were made with the flow of commit `129cd7e`. Run 016 was built
with the flow of commit `eab22ef` and the RTL of `eb1f65d`, whose synthesized
top is byte-identical to that of the current RTL. Figures marked "run 013 finals" come from
run 013's routed top, which run 015 signed, measured again with the scripts
and constraints of this commit.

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
