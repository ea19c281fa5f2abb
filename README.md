# Broach-SPB

Broach-SPB is the space-point builder of a transition-radiation detector
tracklet chip, in IHP SG13G2 at 140 MHz. Every 14 cycles it takes one time bin
of four pad rows (18 ten-bit samples each), finds and estimates clusters in
four copies of a hardened row partition (`spb_row`), pairs points of adjacent
rows at the top (`spb_top`), corrects them for the pad tilt and writes 32-bit
records into 16 SRAM banks, which a fit unit reads four columns at a time.

![Top level at the frozen outline](doc/images/spb_top_small.png)

Release 1.0 is commit `d3c9e7a`. Run 032, one `make signoff THREADS=8`
from a clean clone of that commit with an empty build folder (4 h 36 min,
no stop), gives `SIGNOFF PASS spb_row: 28 passed` and `SIGNOFF PASS spb_top:
30 passed` (setup +0.206 ns at slow, hold +0.072 ns), and every one of the
project's own checks passes in it, flat timing of both levels in both modes
and at both corners included. `signoff run --release` in that run's checkout
passes on both levels (`SIGNOFF PASS spb_row: 29 passed`, `SIGNOFF PASS
spb_top: 31 passed`). One rule of the closure's method stays missed, the
start of detailed routing with no overflow and setup within 2% of the
period; see "Status".

Release 1.1, the last change to the base layers before they are held for
metal-only changes, is under way on `main` and is not released: its flow
adds spare cells at both levels, keeps tie nets within the tie cell's limit
and shares the partition's tie cells as the top's, orders the scan chains by
clock group with lock-up latches, moves the repeaters of passing nets out of
the bank channels, repairs setup again after the antenna diodes, fits the
top's wire models to its routed wires, and derives the bus plan's split
between the top and the partitions again. Its second clean `make signoff`
(run 035, at `7f9785c`) had not ended when this README was written, and the
flow has changed since (run 036's trials); "Status" says how far each came.
The figures below are release 1.0's unless a row names a later run.

The picture shows the routed top of run 032 (the standard cells are too
small to show at this scale): the north band, the 16 banks on both flanks of
the bus spine, and the four row partitions. It is made by
`flow/top_picture.tcl` with `IMAGE_WIDTH=320` from the final database.

## Targets and measured results

Figures come from the runs named, each made at the commit that its record in
`runs/` names (run 032 at `d3c9e7a`). "Sign-off" means the `signoff` command's own measurement. Figures
marked as estimates rest on the partition's abstract and timing views at the
top. The kit gives the SRAM's Liberty at the slow, typical and fast corners, so
no figure rests on a typical-only memory model.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock, setup at slow, `spb_row` | 7.142 ns, slack >= 0 | +0.170 ns func, +22.382 ns shift | sign-off, run 032 (as in runs 017 to 031) |
| Hold at fast and slow, `spb_row` | slack >= 0 | +0.026 ns (worst of all hold items, modes and corners) | sign-off, run 032 |
| Main clock, setup at slow, `spb_top` | 7.142 ns, slack >= 0 | +0.206 ns (worst of both modes); +0.061 ns on the flow's own extraction (final report and flat timing) | sign-off, run 032 |
| Hold, `spb_top` | slack >= 0 | +0.072 ns (worst of both modes and all corners); +0.051 ns at fast on the flow's own extraction | sign-off and flow, run 032 |
| Slew and capacitance, `spb_top` | Liberty, SDC and SRAM pin limits | met (run 030 failed one pin at 300.3 fF against 300 fF; the ECO's capacitance margin closed it) | sign-off, run 032 |
| Power, `spb_top` with four partitions | no limit | 106.1 mW (an estimate: each partition counts with the 14 mW of its own sign-off run, and glitch power is left out) | sign-off, run 032 |
| Clock pins of the four partitions | balanced | within 0.051 ns at slow (0.630 ns in run 016) | flow, run 019 |
| Flat timing across both levels | slack >= 0 in every mode and corner | func and shift, slow and fast: pass (setup +0.061 ns at func slow, hold +0.051 ns at fast and +0.150 ns at slow) | `check-flat-timing`, run 032 |
| Write latency | at most 37 cycles | 30 cycles (RTL) | bench `workload`, run 017 |
| Fit read latency, no contention | at most 5 cycles | 5 cycles (RTL); 8 contended | bench `workload`, run 017 |
| Clusters per lane and bin | at least 3 | 3.0 (RTL) | bench `workload`, run 017 |
| Latencies on the assembled netlist | as above | 30 and 5 cycles, 3.0 clusters | `check-assembled-bench` and sign-off bench, run 032 |
| Outline, `spb_top` | at most 5,460,000 um2, 1:2.3, north short | 1,538.88 x 3,539.43 um, 5,446,750 um2 (1:2.300) | sign-off and `check-plan-final`, run 032 |
| Outline, `spb_row` | at most 575,000 um2 | 1,529.28 x 374.22 um, 572,290 um2 | sign-off, run 032 |
| Utilization, partition | 54% | 53.14% routed | `check-plan-final`, run 032 |
| Utilization, top (cells and banks outside the partitions) | 52% (within 2 points) | 53.61% routed | `check-plan-final`, run 032 |
| Channels between partitions | at most 30 um | 26.46 um | `check-plan-final`, run 032 |
| Bank channel mouths | nets within the usable tracks | at most 0.93 of the usable tracks (W0, 372 nets against 400) on run 030's placement, which runs 031 and 032 repeated; global route still overflowed there | `check-track-budget` on the placed top, run 030 |
| Global-route overflow, `spb_top` | none before detailed routing | release 1.0 **miss**: 62 gcells at the bank channels' mouths, and setup -0.164 ns at the end of global route against the 2% rule (detailed routing ended clean); release 1.1's flow: none, +0.056 ns (run 034) and +0.035 ns (run 035) | flow, runs 030 to 032, 034 and 035 |
| Routing layers, partition | Metal1 to Metal4 | Metal1 to Metal4, supply pins on TopMetal1 | sign-off, run 032 |
| Static IR drop, partition | 1% (of the 3% split) | 0.057% | `check-ir-budget` and sign-off, run 032 |
| Static IR drop, top | 2% | 0.348% own drop (VSS); both levels 0.235% | `check-ir-budget` and sign-off `ir`, run 032 |
| Grid current density | LEF DC limits | partition 11.36%; top 33.79% of the limit | `check-grid-current`, run 032 |
| Bus plan against the routed top | every segment as planned | 15 of 15 segments with the check of release 1.0 (run 032); the budget check of release 1.1 on run 035's global route, against the split derived again: station and spine 3.310 ns against 2.85 ns, and two ports late at one copy (ADC slot 3 at `u_row0`, `rst_n` at `u_row3`); on trial T2's global route (the flow on `main`) two items: the station's outputs at 0.949 ns against 0.8 ns and `rst_n` at `u_row3` at 4.106 ns against 3.9 ns | `check-bus-plan` (estimate), runs 032, 035 and 036 |
| Tie nets, `spb_top` | within the tie cell's `max_capacitance` (300 fF at slow) | release 1.0: 61 tie nets over on pin load alone, worst 711.6 fF; the flow of release 1.1: none over on placement parasitics (worst 294.9 fF), not yet measured routed | `check-tie-load`, run 033 |
| Scan shift, four-state reset | pass | pass on both levels, 4 chains | own checks, run 032 |
| DRC, LVS, antennas, `spb_row` | no marker | none | sign-off, run 032 (also `--release`) |
| DRC, LVS, antennas, `spb_top` | no marker | none (partition and banks as black boxes) | sign-off, run 032 (also `--release`) |
| Cells, `spb_row` | 36,000 planned | 21,097 synthesized, 23,442 routed | sign-off, run 032 |
| Cells, `spb_top` own logic | 30,000 planned | 27,104 synthesized; 51,183 routed (4,640 antenna diodes); the table of cells by unit is in the specification (27,124 at `bed4a36`) | sign-off and flow, run 032 |
| Coverage and mutants, `spb_row` | 90% lines and branches; 85% and 70% mutants | 100% lines and branches; mutants pass | sign-off, run 032 |
| Coverage, `spb_top` | as above | 100% lines, 100% branches; mutants pass | sign-off, run 032 |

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
- both levels from one clean `make signoff` at one commit, release 1.0: run
  032 (`d3c9e7a`, `THREADS=8`, 4 h 36 min) gives SIGNOFF PASS on `spb_row`
  (28 passed) and `spb_top` (30 passed), and `signoff run --release` in that
  run's checkout passes on both (29 and 31 passed). Every own check passes in
  it: flat timing of both levels in `func` and `shift` at slow and fast, the
  assembled bench (30 and 5 cycles, 3.0 clusters), scan shift through every
  chain of both levels, four-state reset, the bus plan (15 of 15 segments),
  grid current, IR budget, plan and utilization of both levels and the
  hand-off views. Its top ECO ran three rounds; the third put in the 9 hold
  buffers that closed run 031's flat-timing miss (-0.002 ns at fast, now
  +0.051 ns);
- `spb_row` at the frozen outline, with SIGNOFF PASS in every clean rebuild
  since run 017 (runs 023, 025, 026 and 028 to 032, the same figures each
  time);
- the top's repair on the routed database is a scripted ECO stage
  (`flow/top_eco.tcl`), whose rounds after the first also take every driver
  within 3% of its capacitance limit (the timer leaves out overshoots below
  its tolerance; run 030's sign-off failed a pin at 300.3 fF against 300 fF);
- `rtl` and `equiv` of the top: the configuration holds `u_row0`'s four scan
  return pins at 0 in the functional comparison, the value that the RTL gives
  them in every mode (it ties the partition's `scan_out` low before the
  chains exist); in the netlist they carry the top's scan segment, which
  reaches only the partitions' `scan_ret` feedthroughs and the `scan_out`
  ports, and `check-scan-shift` shifts data through them;
- the ECO's reroute with a guide over each rerouted net's pins (commit
  `abd2615`), and the top's floorplan independent of the order of the
  timer's lists (commit `4695ef9`);
- the top's clock: each partition's `clk` pin balanced on its own, the banks'
  clock advance set from the slack of their requests and read data (run 019),
  the pair stage and the records on a clock 0.4 ns late (run 030), and a clock
  pin on a branch net over 0.21 ns at slow given a buffer of its own (run 030);
- the bus plan's repeaters (every 400 um in release 1.0) and a buffer at each partition input,
  scripted in the top's placement; tie cells shared by the place of their
  pins; the flow's shared procedures;
- `make handoff` inside `make signoff`, and the plan check holding the top's
  pins to the pin specification. Run 032 wrote the whole hand-off set from its
  finals into `build/handoff/` (listed in its `MANIFEST`): for each level its
  GDS (the top's also merged with the partition's and the banks' layouts),
  LEF, Liberty at slow, typical and fast, final netlist, SPEF at the three
  extraction corners and the SDC of `func` and `shift`.

Release 1.1 on `main` (commits after `9d28047`), in the flow but not yet
through a whole clean run:
- spare cells at both levels (`flow/spares.tcl`): 20 clusters in the
  partition on a grid of about 150 um and 18 at the top in the north band and
  the spine, each of two inverters, two NAND2, two NOR2, an AOI21, an OAI21, a
  MUX2, a `buf_8`, a delay cell, two antenna diodes and two scan flip-flops,
  held in place from global placement on; the flip-flops are sinks of the
  tree in the clock group of their neighbours and in the scan chains; a spare
  map per level in the hand-off set, and the integration notes say how a
  metal-only change uses them. The partition with its spares passes its
  sign-off in runs 034 and 035 (`SIGNOFF PASS spb_row: 28 passed`, setup
  +0.244 ns, hold +0.022 ns);
- `check-tie-load` and tie cells shared within their limit at both levels:
  the partition now shares its tie cells as the top does (1,187 to 344,
  run 036), which takes it from 54.2% to 53.1% routed with release 1.0's
  port budgets (trial P1);
- scan chains that enter each clock group once, through a lock-up latch
  (21 latches); the hold buffers at the tree fell from 1,806 (run 033) to
  1,278 (runs 034 and 035), and setup after the tree went from +0.117 ns to
  +0.142 ns;
- the repeaters of passing nets out of the bank channels, a repair after the
  antenna diodes and the top's wire models fitted per corner on release
  1.0's routed top: run 035's global route ends with no overflow and
  +0.035 ns (rule met), and its routed top reads -0.367 ns and TNS -2.59 ns
  before the ECO (release 1.0: -0.988 ns and -25.9 ns). Over the 342
  endpoints that both stages report, routing changes the slack by +0.080 ns
  on average and the routed wires' load is 0.99 of global route's
  (`flow/route_trace.py`, run 035's record);
- the bus plan check as a budget (619 lines instead of 1,946); its copies
  count only paths of `clk`, and the split between the top and the
  partitions is derived again from the measured arcs: 0.55 ns an arc, which
  gives station and spine 2.85 ns up to `u_row0` (release 1.0: 1.1 ns);
- the spine's repeaters every 800 um, and 8x buffers on every net over
  300 um: on trial T2's global route (run 036) the samples reach `u_row0`
  at 2.169 ns (run 035: 3.310 ns), the top's cells and banks take 52.4% of
  its core outside the partitions (run 035: 53.4%), the hold buffers at the
  tree are 853 (1,278), and global route ends with no overflow at
  +0.024 ns;
- the top's global placement and its repair in two sessions, since the
  repair crashed on the removed tie cells in some runs; the partition shares
  its ties at the start of its detailed placement for the same reason;
- a leaf net of the partition's clock tree whose sinks span more than 200 um
  gets a buffer for its far half (a leaf of the samples' gated clock broke
  the sign-off's 150 ps for clock pins once the ties were shared);
- flow comments without run history, and releases named by commit.

Open:
- no clean `make signoff` of the flow on `main` yet: run 035 (`7f9785c`)
  was in its first ECO round's reroute when this README was written (its
  partition passed as in run 034; its top routed at -0.367 ns and was
  repaired to +0.069 ns, TNS 0, hold +0.050 ns before that reroute). The
  partition's budgets, its shared ties and split clock leaves, and the top's
  repeaters and two placement sessions came after it (run 036), and no
  release 1.1 is named;
- the first ECO round's reroute: in run 035 the router's "guides tiles"
  iterations ran on one thread for 13 to 18 minutes each and removed at most
  two of the last 72 violations, between its threaded "stubborn tiles"
  iterations (run 035's record); the reroute had taken 1 h 30 min when the
  session ended;
- the bus plan: on trial T2's global route (the flow on `main`, estimate)
  two items still miss: the station's registers settle 0.949 ns after their
  clock against 0.8 ns, now that they drive 800 um of spine, and `rst_n`
  reaches `u_row3` at 4.106 ns against 3.9 ns (the reset's own path from
  its synchronizer through the spine and three arcs). Every other part and
  every other port at every copy passes. `make signoff` fails
  `check-bus-plan` until both are closed and measured on a routed top;
- the partition with its budgets derived again: at 0.5 ns an arc its repair
  doubled the feedthrough buffers' area (54.1% routed, trial P2); at 0.55 ns
  (trial P3, the flow on `main`) every sign-off item passes but the record of
  the changed figures (setup +0.148 ns, hold +0.011 ns), at 54.01% routed,
  one hundredth of a point over the floorplan's 54%, since the feedthrough
  buffers still come out at nearly twice their area;
- `share_ties` gave one tie net of trial P3 nine pins, one over the kit's
  fanout of 8 (the tie check sums capacitance and passes, 59.9 fF, and the
  sign-off's electrical items passed on it); the cause is not yet found;
- hold buffers at the tree: 853 in trial T2 (1,278 in run 035) against the
  aim of about 430.
  Of run 034's 1,278, 466 sit between the banks' own registers and the
  SRAMs, 174 between the records and the banks' registers and 128 before
  the `fit_rsp_data` outputs; why the stronger repeaters of trials T1 and
  T2 leave about 430 fewer was not traced;
- the run time of a clean `make signoff` on an unloaded machine: run 035
  shared the machine with the trials;
- flat-timing slack against release 1.0's, `check-tie-load` on a routed top
  of release 1.1, and the top's routed utilization with its spares: not yet
  measured.

Figures in this README come from the runs named in the table, at the commit
that each run's record names. Runs 017 to 035 were made with `THREADS=8`, the
count that `make signoff` uses unless told otherwise; the trials in the
records of runs 033 and 036 at 2 to 4 threads. Run 032 was one `make signoff THREADS=8` from a
clean clone of `d3c9e7a` and an empty build folder, without a stop, and run
033 repeated it on a new machine to the last figure as far as it went.
Earlier runs are described in `runs/`. CI passed on a clean clone of the
final commit with an empty HOME.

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
| `make check-bus-plan` | each part of the outbound and return cycles against its budgeted arrival time, and every partition copy against the port delays that `spb_row` is signed off with, on the routed top |
| `make check-tie-load` | every tie net's load at slow, pins and extracted wire, against its tie cell's `max_capacitance` (`TIE_LEVEL=spb_row` or `spb_top`) |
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
