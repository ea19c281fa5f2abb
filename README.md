# Broach-SPB

Broach-SPB is the space-point builder of a transition-radiation detector
tracklet chip, in IHP SG13G2 at 140 MHz. Every 14 cycles it takes one time bin
of four pad rows (18 ten-bit samples each), finds and estimates clusters in
four copies of a hardened row partition (`spb_row`), pairs points of adjacent
rows at the top (`spb_top`), corrects them for the pad tilt and writes 32-bit
records into 16 SRAM banks, which a fit unit reads four columns at a time.

![Top level at the frozen outline](doc/images/spb_top_small.png)

The design is **not signed off**. The row partition `spb_row` passes a whole
run of the sign-off command (SIGNOFF PASS, run 017, and again in run 023 from a
clean checkout). The top `spb_top` is routed at the frozen outline (run 024),
free of overflow at global route and of violations after detailed routing,
but not yet signed off: on the extracted wires it reads -0.456 ns of setup
before its ECO round, whose edits reach an estimate of +0.050 ns. The ECO's
routing had not ended when these figures were written. The picture shows
the routed top of run 024 (the standard cells are too small to show at this
scale): the north band, the 16 banks on both flanks of the bus spine, and the
four row partitions.

## Targets and measured results

Figures come from the runs named, made at the commit that added their record
to `runs/`. "Sign-off" means the `signoff` command's own measurement. Figures
marked as estimates rest on the partition's abstract and timing views at the
top. The kit gives the SRAM's Liberty at the slow, typical and fast corners, so
no figure rests on a typical-only memory model.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock, setup at slow, `spb_row` | 7.142 ns, slack >= 0 | +0.170 ns func, +0.379 ns shift | sign-off, runs 017 and 023 |
| Hold at fast and slow, `spb_row` | slack >= 0 | +0.026 ns fast, +0.150 ns slow | sign-off, run 017 |
| Main clock, setup at slow, `spb_top` | 7.142 ns, slack >= 0 | -0.456 ns routed before the ECO (TNS -10.4 ns, extracted, run 024); +0.050 ns estimated after the ECO's edits (run 024); -0.604 ns at sign-off on the old outline (run 015) | flow, run 024; sign-off, run 015 |
| Hold, `spb_top` | slack >= 0 | -0.055 ns routed before the ECO, +0.051 ns estimated after it (run 024); -0.002 ns func fast at sign-off (run 015) | flow, run 024; sign-off, run 015 |
| Clock pins of the four partitions | balanced | within 0.051 ns at slow (0.630 ns in run 016) | flow, run 019 |
| Flat timing across both levels | slack >= 0 in every mode and corner | not measured at the frozen outline; setup -0.811 ns, hold -0.024 ns on run 013's finals | `check-flat-timing` |
| Write latency | at most 37 cycles | 30 cycles (RTL) | bench `workload`, run 017 |
| Fit read latency, no contention | at most 5 cycles | 5 cycles (RTL); 8 contended | bench `workload`, run 017 |
| Clusters per lane and bin | at least 3 | 3.0 (RTL) | bench `workload`, run 017 |
| Latencies on the assembled netlist | as above | not measured at the frozen outline; 30 and 5 cycles, 3.0 clusters on run 013's finals | `check-assembled-bench` |
| Outline, `spb_top` | at most 5,460,000 um2, 1:2.3, north short | 1,538.88 x 3,539.43 um, 5,446,750 um2 (1:2.300) | floorplan, run 024 |
| Outline, `spb_row` | at most 575,000 um2 | 1,529.28 x 374.22 um, 572,290 um2 | sign-off, run 017 |
| Utilization, partition | 54% | 53.1% routed | `check-plan-final`, run 017 |
| Utilization, top (cells and banks outside the partitions) | 52% | 53.9% routed in run 022's finish; 57.6% routed on the old outline (run 013) | flow, run 022 |
| Channels between partitions | at most 30 um | 26.46 um | floorplan, run 024 |
| Bank channel mouths | nets within the usable tracks | at most 0.90 of the usable tracks (E1, 332 nets against 369) with the routing bands (run 021); 1.49 in run 019 | `check-track-budget`, run 021 |
| Global-route overflow, `spb_top` | none before detailed routing | none (runs 021 to 024), after 114 and 116 gcells in runs 019 and 020 | flow, run 024 |
| Routing layers, partition | Metal1 to Metal4 | Metal1 to Metal4, supply pins on TopMetal1 | sign-off, run 017 |
| Static IR drop, partition | 1% (of the 3% split) | 0.057% | sign-off, run 017 |
| Static IR drop, top | 2% | 0.18% VDD, 0.15% VSS on the old outline (estimate) | sign-off, run 015 |
| Grid current density | LEF DC limits | partition passes (run 017); top 32.2% of the limit on the old outline (estimate, run 015) | `check-grid-current` |
| Bus plan against the routed top | every segment as planned | not measured at the frozen outline; 13 of 15 segments on run 013's finals | `check-bus-plan` |
| Scan shift, four-state reset | pass | partition's four chains pass (run 017); top on run 013's finals | own checks |
| DRC, LVS, antennas, `spb_row` | no marker | none | sign-off, run 017 |
| DRC, LVS, `spb_top` | no marker | not run at the frozen outline; none on run 015 (estimate for the assembled layout) | sign-off, run 015 |
| Cells, `spb_row` | 36,000 planned | 21,097 synthesized, 23,442 routed | sign-off, run 017 |
| Cells, `spb_top` own logic | 30,000 planned | 27,124 synthesized; the table of cells by unit is in the specification | synthesis at `bed4a36` |
| Coverage and mutants, `spb_row` | 90% lines and branches; 85% and 70% mutants | 100% lines and branches; mutants pass | sign-off, run 017 |
| Coverage, `spb_top` | as above | 100% lines, 100% branches | sign-off `--only coverage` on the RTL |

`LANES` is 2 (run 001).

## Status

The RTL was frozen at commit `83196e5` (run 014), and has changed once since,
for run 015's setup report (commits `eb1f65d` and `dbc7aca`). Synthesis now
keeps every RTL register until cell mapping (commit `bed4a36`), which rebuilt
both levels.

Closed:
- the specification, interface (with the outcome of every case where requests
  meet, each checked by a bench run), register map, pin specification,
  floorplan with its track budget, bus plan, integration notes and design
  review (`doc/`);
- the reference model and the twelve-run self-checking testbench, passing on
  the RTL with every FIGURE goal met and 100% line and branch coverage;
- `spb_row` at the frozen outline, from RTL to GDS and views, with SIGNOFF PASS
  recorded (run 017) and repeated exactly from a clean checkout (run 023), and
  its own checks (plan, grid current, IR budget, scan shift);
- `make` builds both levels from a clean checkout (run 023), and the top's
  repair on the routed database is a scripted ECO stage (`flow/top_eco.tcl`);
- the top's clock: each partition's `clk` pin balanced on its own, the banks'
  clock advance set from the slack of their requests and read data (run 019);
- the bus plan's repeaters every 400 um and a buffer at each partition input,
  scripted in the top's placement;
- shared tie cells (4,663 of 7,523 removed) and the flow's shared procedures;
- `make handoff` inside `make signoff`, and the plan check holding the top's
  pins to the pin specification.

Open (each is a row of `signoff/pending`):
- `spb_top`'s timing. Run 024 routed the top at the frozen outline without
  overflow or routing violations, after the pairing unit's tilt register got
  a clock 0.58 ns ahead of the others (its paths held the worst slack of run
  023, -0.809 ns at global route). On the extracted wires setup is -0.456 ns
  (TNS -10.4 ns) and hold -0.055 ns. The scripted ECO round on that database
  reached an estimate of +0.050 ns setup and +0.051 ns hold with its edits,
  and routed the changed nets clean, but its second antenna round had not
  ended when this was written, so neither that result nor a sign-off run of the
  top is in this README. The detailed route was started at 5% of the period
  from closure, against the 2% that the flow waits for;
- the top's whole sign-off run, flat timing, the assembled bench, the top's
  scan shift and four-state checks, grid current, IR budget and the bus plan,
  all waiting for the ECO'd final top;
- the equiv and rtl checks on `u_row0`'s four scan return pins (a `tool:` row,
  now tried again with the pins under `[[inserted]]`, not yet run);
- the top's utilization, 53.9% routed in run 022 against 52%.

Figures in this README come from the runs named in the table, at the commit
that added their record. Runs 017 to 024 were made with `THREADS=8`, the count
that `make signoff` uses unless told otherwise.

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
| `make check-grid-current`, `check-ir-budget`, `check-plan-final` | DC current density of the grid, IR drop per level and in all, utilization, channels, aspect and the top's pins against the pin specification (`GRID_LEVEL=spb_row` or `spb_top`) |
| `make check-track-budget` | nets across the spine and each bank channel's mouth against the free tracks of each layer |
| `make size-top` | the top's cells by unit |
| `make check-bus-plan` | the bus plan against the routed top, with each segment's slack from flat timing |
| `make selftest-…`, `checks-selftest`, `grid-selftest` | each check run once on a bad input, where it must fail |
| `THREADS=N` | the thread count of every tool (default 8, the count the sign-off runs are made with) |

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
| `doc/integration.rst` | what chip integration needs to place and connect the block |
| `doc/design_review.rst` | the design review table |
| `runs/` | the run table and a record of each run that decided something |
