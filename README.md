# Broach-SPB

Broach-SPB is the space-point builder of a transition-radiation detector
tracklet chip, in IHP SG13G2 at 140 MHz. Every 14 cycles it takes one time bin
of four pad rows (18 ten-bit samples each), finds and estimates clusters in
four copies of a hardened row partition (`spb_row`), pairs points of adjacent
rows at the top (`spb_top`), corrects them for the pad tilt and writes 32-bit
records into 16 SRAM banks, which a fit unit reads four columns at a time.

![Top level at the frozen outline](doc/images/spb_top_small.png)

Release 1.0 is commit `d3c9e7a`. Run 032, one `make signoff THREADS=8`
from a clean clone of that commit with an empty build folder, gives
`SIGNOFF PASS` on both levels, every one of the project's own checks passes
in it, and `signoff run --release` in that run's checkout passes on both
levels.

The layout of `main` is run 042: both levels rebuilt by `make` from a clean
clone with an empty build folder on a new machine at `THREADS=8` (the stages
from `ff83afb`), and `make signoff THREADS=8` at `bcf2fd7`, whose commits
since change only the testbench, the mutant proofs, CI and documents. Every
stage's figure equals that of runs 040 and 041, which made the same layout
in parts. Beside release 1.0 it has
the fit port's repair (a fit request returns the event that was the oldest
unreleased one at its take edge, a released buffer's counts are cleared
before the next event in it can be read, and the conflict test uses the fit
port's own copy of the write enables) and the flow of the work towards
release 1.1, which is not named: spare cells at both levels, shared tie
cells, scan chains ordered by clock group, the bus plan as budgets with its
layout comparison, the spine's repeaters every 800 um, partition nets that
take their repeaters in the spine, and an ECO that moves port registers on
late clock trees to the registers' tree. It gives `SIGNOFF PASS spb_row: 28
passed` and `SIGNOFF PASS spb_top: 30 passed` (setup +0.122 ns, hold
+0.072 ns), and every own check passes in it but the bus plan (see
"Status"). The figures below are run 042's unless a row names another run.

The picture shows the routed top of run 042, the same file byte for byte as
run 041's picture (the standard cells are too
small to show at this scale): the north band, the 16 banks on both flanks of
the bus spine, and the four row partitions. It is made by
`flow/top_picture.tcl` with `IMAGE_WIDTH=320` from the final database.

## Targets and measured results

Figures come from the runs named, each made at the commit that its record in
`runs/` names (run 042 at `ff83afb` for the stages and `bcf2fd7` for the sign-off, run 041 at `218d545`, run 040 at `2446c54`, run 032 at `d3c9e7a`). "Sign-off" means the `signoff` command's own measurement. Figures
marked as estimates rest on the partition's abstract and timing views at the
top. The kit gives the SRAM's Liberty at the slow, typical and fast corners, so
no figure rests on a typical-only memory model.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Main clock, setup at slow, `spb_row` | 7.142 ns, slack >= 0 | +0.148 ns in `func` and in `shift` | sign-off, run 042 |
| Hold at fast and slow, `spb_row` | slack >= 0 | +0.011 ns (worst of all hold items, modes and corners) | sign-off, run 042 |
| Main clock, setup at slow, `spb_top` | 7.142 ns, slack >= 0 | +0.122 ns (worst of both modes); +0.062 ns on the flow's own extraction (final report and flat timing) | sign-off and flow, run 042 |
| Hold, `spb_top` | slack >= 0 | +0.072 ns (worst of both modes and all corners); +0.049 ns at fast on the flow's own extraction | sign-off and flow, run 042 |
| Slew and capacitance, `spb_top` | Liberty, SDC and SRAM pin limits | met | sign-off, run 042 |
| Power, `spb_top` with four partitions | no limit | 110.0 mW (an estimate: each partition counts with the 14.6 mW of its own sign-off run, and glitch power is left out) | sign-off, run 042 |
| Clock pins of the four partitions | balanced | within 0.051 ns at slow (0.630 ns in run 016) | flow, run 019 |
| Flat timing across both levels | slack >= 0 in every mode and corner | `func` and `shift`, slow and fast: pass (setup +0.062 ns at `func` slow, hold +0.049 ns at fast and +0.120 ns at slow) | `check-flat-timing`, run 042 |
| Write latency | at most 37 cycles | 30 cycles (RTL) | bench `workload`, sign-off run 042 |
| Fit read latency, no contention | at most 5 cycles | 5 cycles (RTL); 8 contended | bench `workload`, sign-off run 042 |
| Clusters per lane and bin | at least 3 | 3.0 (RTL) | bench `workload`, sign-off run 042 |
| Latencies on the assembled netlist | as above | 30, 5 and 8 cycles, 3.0 clusters | `check-assembled-bench`, run 042 |
| Outline, `spb_top` | at most 5,460,000 um2, 1:2.3, north short | 1,538.88 x 3,539.43 um, 5,446,750 um2 (1:2.300) | sign-off and `check-plan-final`, run 042 |
| Outline, `spb_row` | at most 575,000 um2 | 1,529.28 x 374.22 um, 572,287 um2 | sign-off, run 042 |
| Utilization, partition | 54% | 54.01% routed, **over by 0.01 points** (within the plan check's 2 points) | `check-plan-final`, run 042 |
| Utilization, top (cells and banks outside the partitions) | 52% (within 2 points) | 52.83% routed | `check-plan-final`, run 042 |
| Channels between partitions | at most 30 um | 26.46 um | `check-plan-final`, run 042 |
| Bank channel mouths | nets within the usable tracks | at most 0.93 of the usable tracks (W0, 372 nets against 400) on run 030's placement | `check-track-budget` on the placed top, run 030 |
| Global-route overflow, `spb_top` | none before detailed routing, setup within 2% | **miss**: no overflow, but -0.162 ns and TNS -0.402 ns, 0.019 ns past 2% of the period, on a path of the pairing unit; detailed routing ended clean (run 039: -0.024 ns within 2%, with one gcell of overflow) | flow, runs 040 and 042 |
| Routing layers, partition | Metal1 to Metal4 | Metal1 to Metal4, supply pins on TopMetal1 | sign-off, run 042 |
| Static IR drop, partition | 1% (of the 3% split) | 0.058% | `check-ir-budget` and sign-off, run 042 |
| Static IR drop, top | 2% | 0.226% own drop (VDD); both levels 0.187% | `check-ir-budget` and sign-off `ir`, run 042 |
| Grid current density | LEF DC limits | partition 13.50%; top 39.54% of the limit | `check-grid-current`, run 042 |
| Bus plan against the routed top | every segment as planned, every budget met | **miss**: 14 of 15 segments agree; the ADC samples' spine breaks the flow's repeater rules (one wire 804.6 um from its driver against 800 um, three 4x buffers, 19 repeaters at the bank channels' mouths); the station's clock to output 0.979 ns against 0.8 ns; every other part of both cycles and every port of every copy within budget (`rst_n` at `u_row3` 3.846 ns against 3.9 ns) | `check-bus-plan` on run 042's finals with the plan's table of `66e9964` |
| Tie nets | within the tie cell's `max_capacitance` (300 fF at slow) | `spb_top` 2,092 nets, worst 296.0 fF; `spb_row` 456 nets, worst 59.9 fF | `check-tie-load`, run 042 |
| Scan shift, four-state reset | pass | pass on both levels, 4 chains | own checks, run 042 |
| DRC, LVS, antennas, `spb_row` | no marker | none | sign-off, run 042 |
| DRC, LVS, antennas, `spb_top` | no marker | none (partition and banks as black boxes) | sign-off, run 042 |
| Cells, `spb_row` | 36,000 planned | 21,097 synthesized, 22,879 placed | sign-off, run 042 |
| Cells, `spb_top` own logic | 30,000 planned | 26,962 synthesized; 48,199 routed (4,896 antenna diodes) | sign-off and flow, run 042 |
| Coverage and mutants, `spb_row` | 90% lines and branches; 85% and 70% mutants | 100% lines and branches; mutants pass | sign-off, run 042 |
| Coverage and mutants, `spb_top` | as above | 100% lines and branches; mutants pass | sign-off, run 042 |

`LANES` is 2 (run 001).

## Status

The RTL changed after release 1.0 in the fit port, the event control and the
bank writer alone (commits `00c41c9`, `d57362d` and `01a136b`). A fit request
carries the buffer of the event it was taken for through the pin and holding
registers, and the conflict test uses the fit port's own copy of the write
enables. A released buffer's counts are cleared at the sixth edge after the
done that releases it, so a count read of the released event still sees them
and the next event in that buffer counts only its own records. The bench's
`fit_contention` run holds 14 release trials, in which reads wait while their
event is released and the next event takes its buffer, and three new event
trials, in which count reads of that next event start on the first edge at
which it is the oldest unreleased one. The release trials fail on the RTL
before the repair (`tests/cases/bench_request_after_release.patch`), and the
new event trials fail with the clear timed from the new event's strobe
(`tests/cases/bench_new_event_stale_counts.patch`). Run 040 laid out this
RTL from run 039's synthesis, whose content key it shares, run 041 ran
its ECO stage again, and run 042 rebuilt both levels from nothing with the
same figures. The only ECO is the flow's
own stage (`flow/top_eco.tcl` at `218d545`), and no separate ECO script or
metal change exists for it or for any earlier layout of `main`.

The bench's `reset_clk` run begins by resetting the `clk` domain after each
edge of a stored bin, from the first edge after its strobe to two edges past
its last write, with three points without a partner in every pair unit, and
`UNMATCHED` must read 0 after every reset. With the reset of the pairing
unit's `unmatched` register removed it fails
(`tests/cases/bench_unmatched_reset_lost.patch`). The one mutant of
`spb_row`'s draw that the bench leaves alive, 25 (bit 2 of lane 1's result
column inverted at the register's output), changes no output of the row
under strobes 14 cycles apart: lane 1's result is read two edges after its
load, when the inverted bit, fed back through the hold path, is right again.
`make check-mutant-proofs` proves it, beside the two survivors of
`spb_top`'s draw, and is now a step of `make ci`.

Two rules of the top's flow hold the partitions' budgets. The repair after
global placement keeps every net that reaches a partition input out of the
banks' own nets (`2446c54`). It moves the repeaters of passing nets into the
spine before it repairs as well as after, and gives a partition net that also
feeds a cell beside the banks a buffer of its own in the spine, so the timed
reset to the partitions has its repeaters in the north band and the spine and
reaches `u_row3` at 3.846 ns against the 3.9 ns that `spb_row` is signed off
with. The ECO moves every port register whose clock comes more than 0.4 ns
after the mean arrival onto the registers' tree (`218d545`), which keeps
`g_bank[15].u_bank.write`, the last flip-flop before `scan_out[2]`, within
the sign-off's 0.5 ns.

Closed:
- the specification, interface (with the outcome of every case where requests
  meet, each checked by a bench run), register map, pin specification,
  floorplan with its track budget, bus plan, integration notes and design
  review (`doc/`);
- the reference model and the twelve-run self-checking testbench, passing on
  the RTL with every FIGURE goal met and 100% line and branch coverage;
- release 1.0 (`d3c9e7a`, run 032): both levels and every own check pass in
  one clean `make signoff`, also with `--release`;
- the layout of `main` (run 042): both levels pass the sign-off command, and
  flat timing of both levels in `func` and `shift` at slow and fast, the
  assembled bench (30, 5 and 8 cycles, 3.0 clusters), scan shift through every
  chain of both levels, four-state reset, the tie check, grid current, IR
  budget, plan-final of both levels and the hand-off pass, and `signoff run
  --release` in the run's checkout passes on both levels (29 and 31 passed);
  the top took two ECO rounds; from an empty build folder the partition took
  18 minutes to its final views and the top 2 h 0 min from its floorplan to
  GDS at `THREADS=8`, and `make signoff` 41 minutes more;
- the testbench's reset sweep in `reset_clk`, which a lost reset of the
  pairing unit's count of points without a partner fails, and the proofs for
  every mutant that the bench leaves alive at both levels, run by `make ci`;
- the top's repair on the routed database is a scripted ECO stage
  (`flow/top_eco.tcl`) of up to three rounds. Its rounds after the first also
  take every driver within 3% of its capacitance limit, it puts three delay
  cells before `scan_out[0]` for shift-mode hold, and it moves every port
  register of the pairing unit's early clock groups, and every port register
  whose clock comes more than 0.4 ns after the mean, onto the register tree;
- spare cells at both levels (`flow/spares.tcl`) with a spare map per level
  in the hand-off set; tie cells shared within their limit at both levels
  (`check-tie-load`); scan chains that enter each clock group once, through a
  lock-up latch; the spine's repeaters every 800 um with 8x buffers on nets
  over 300 um; partition nets that take their repeaters in the spine, never
  counted among the banks' own, so that every port of every copy meets the
  partition's delays; the top's port budgets from the register nearest the mean
  clock arrival;
- `make handoff` inside `make signoff`: for each level its GDS (the top's also
  merged with the partition's and the banks' layouts), LEF, Liberty at slow,
  typical and fast, final netlist, SPEF at the three extraction corners, the
  SDC of `func` and `shift` and the spare map, in `build/handoff/`.

Open:
- the bus plan (`check-bus-plan` on run 042, as on run 041): the station registers, which
  drive the first 800 um of the spine, settle 0.979 ns after their clock
  against their 0.8 ns (station and spine together reach `u_row0` at
  2.199 ns against 2.85 ns). The ADC samples' spine breaks the flow's
  repeater rules with one wire 804.6 um from its driver after legalization,
  three 4x buffers on spine wires over 300 um from the repair at the clock
  tree stage, and 19 repeaters at the bank channels' mouths, which the
  repair moves to the spine's edge and detailed placement puts back a few um
  inside the channels. `make signoff` fails `check-bus-plan` on these, and
  `signoff/pending` lists them;
- the rule for starting detailed routing: run 040 ends global route with no
  overflow but at -0.162 ns (TNS -0.402 ns), 0.019 ns past 2% of the period,
  on a path of the pairing unit that the last repairs leave as it is; run
  039 ended at -0.024 ns with one gcell of overflow at the west edge of bank
  8 (`signoff/pending`, with the three earlier attempts);
- the partition at 54.01% routed against the floorplan's 54%, since the
  repair nearly doubles the feedthrough buffers' area at 0.55 ns an arc;
- 1,239 hold buffers at the tree against the aim of about 430 (937 in run
  038); flat timing gives +0.062 ns of setup and +0.049 ns of hold at fast,
  close to release 1.0's +0.061 ns and +0.051 ns;
- the ADC station's registers come up to 0.43 ns before the mean clock
  arrival, against the sign-off's 0.5 ns for port registers (port skew
  0.428 ns), and the ECO has no rule for early port registers outside the
  pairing unit's groups;
- the split of a partition net in the repair after global placement needs a
  driving cell, so a partition net driven straight from a top port with a
  load beside the banks would stop the flow (no such net exists now);
- the ECO's search for early port registers finds them also by name, so a
  register that an earlier round already moved onto the register tree can be
  moved to the leaf it is on, which routes that clock net again for nothing
  (run 038's second round, `u_pair.b_select[31]`; runs 039 to 042 found none
  to move);
- `share_ties` gives one tie net of the partition nine pins, one over the
  kit's fanout of 8 (the tie check sums capacitance and passes, 59.9 fF, and
  the sign-off's electrical items pass on it); the cause is not yet found;
- release 1.1 is not named.

Figures in this README come from the runs named in the table, at the commit
that each run's record names. Runs 017 to 042 were made with `THREADS=8`, the
count that `make signoff` uses unless told otherwise. Earlier runs are
described in `runs/`. CI passed on a clean clone of the final commit with an
empty HOME.

## Building and testing

The test command is `make ci`. It runs the reference model's self-check, the
sign-off command's lock, design, bench and mutant checks on both levels, the
row partition's flow through global placement with its constraint and plan
checks (each plan check also shown to fail on a bad input), `signoff run
--early` on both levels, the four-state simulation on the RTL and the
synthesized netlists, and the proofs that the mutants which the bench leaves
alive change no output (`make check-mutant-proofs`, each proof also shown to
fail on a bad input). `.ci/run` installs what it needs and calls it.

| Target | What it does |
|---|---|
| `make place-row`, `make report-row` | `spb_row` from RTL through detailed placement, with its report |
| `make place-top`, `make report-top` | `spb_top` through placement, against the partition's provisional views |
| `make signoff-row`, `make signoff-top` | a level from RTL to GDS and its whole sign-off run |
| `make signoff` | both levels from a clean checkout to GDS, both sign-off runs and every check below; a failing step does not stop the rest |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff/` |
| `make ci` | the CI checks above |
| `make check-mutant-proofs` | proofs that the mutants the bench leaves alive (99 and 110 of `spb_top`'s draw, 25 of `spb_row`'s) change no output under the specified inputs, and that each proof fails on its bad input |
| `make check-four-state`, `check-scan-shift`, `check-flat-timing` | four-state reset, scan shift through every chain, flat timing of both levels |
| `make check-assembled-bench` | the testbench on the top's final netlist with the routed row in its four places, with both latency figures |
| `make check-grid-current`, `check-ir-budget`, `check-plan-final` | DC current density of the grid, IR drop per level and in all, utilization, channels, aspect and the top's pins against the pin specification (`GRID_LEVEL=spb_row` or `spb_top`) |
| `make check-track-budget` | nets across the spine and each bank channel's mouth against the free tracks of each layer |
| `make size-top` | the top's cells by unit |
| `make check-bus-plan` | each part of the outbound and return cycles against its budgeted arrival time, every partition copy against the port delays that `spb_row` is signed off with, each segment's slack, and each segment's layers, feedthrough, stations and repeaters against the plan's table, on the routed top |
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
