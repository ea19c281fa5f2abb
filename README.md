# Broach-SPB

Broach-SPB is the space-point builder of a transition-radiation detector
tracklet chip, in IHP SG13G2 at 140 MHz. Every 14 cycles it takes one time bin
of four pad rows (18 ten-bit samples each), finds and estimates clusters in
four copies of a hardened row partition (`spb_row`), pairs points of adjacent
rows at the top (`spb_top`), corrects them for the pad tilt and writes 32-bit
records into 16 SRAM banks, which a fit unit reads four columns at a time.

![Top level at the frozen outline](doc/images/spb_top_small.png)

The design is **not signed off**: no single `make signoff` run has yet given
SIGNOFF PASS on both levels. The row partition `spb_row` passes a whole run of
the sign-off command (SIGNOFF PASS, run 017, repeated exactly from clean
checkouts in runs 023, 025, 026, 028, 029 and 030, and with `--release` in run 028). The
top `spb_top` is routed at the frozen outline. Its best database, run 027's
(commit `2ad813f`, two ECO rounds), passes a whole sign-off run with the
sign-off configuration of commit `5acec57`: `SIGNOFF PASS spb_top: 31
passed` (setup +0.109 ns at slow, hold +0.071 ns), also with `--release`;
see "Status" for how that database was made and why it is not release 1.0.
The latest clean rebuild, run 030 (commit `cbde4e1`: the pairing unit's last
stage and the records on a clock 0.4 ns late, and placement reweighted at five
overflows), passes setup (+0.204 ns), hold (+0.072 ns), clocks and every
other item of the top's sign-off but one: a single `sg13g2_buf_1` drives
300.3 fF against the 300 fF limit (`SIGNOFF FAIL spb_top: 29 passed; failed:
electrical`). Runs 028 and 029 had missed setup by 0.509 ns and 0.265 ns.
The picture shows the routed top
of run 027 (the standard cells are too small to show at this scale): the
north band, the 16 banks on both flanks of the bus spine, and the four row
partitions. It is made by `flow/top_picture.tcl` with `IMAGE_WIDTH=320` from
the final database.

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
| Main clock, setup at slow, `spb_top` | 7.142 ns, slack >= 0 | +0.109 ns (worst of both modes); -0.093 ns on the flow's own extraction (final report and flat timing). Clean rebuilds: -0.509 ns (run 028, one endpoint), -0.265 ns (run 029, 3 endpoints), +0.204 ns (run 030; +0.061 ns on the flow's extraction) | sign-off, runs 027 to 030 |
| Hold, `spb_top` | slack >= 0 | +0.071 ns (worst of both modes and all corners); +0.072 ns in run 030 | sign-off, runs 027 and 030 |
| Slew and capacitance, `spb_top` | Liberty, SDC and SRAM pin limits | met (one BIST constant over the SRAM's slew limit in run 025, 87 pins before the ECO in run 026); run 029: one clock pin at 199 ps against 150 ps at typical (`scan_lockup_0/GATE_N`); run 030: clocks pass, one pin at 300.3 fF against 300 fF (`place36627/X`, a `sg13g2_buf_1`) | sign-off, runs 027, 029 and 030 |
| Power, `spb_top` with four partitions | no limit | 104.4 mW (106.1 mW in run 030) | sign-off, run 027 |
| Clock pins of the four partitions | balanced | within 0.051 ns at slow (0.630 ns in run 016) | flow, run 019 |
| Flat timing across both levels | slack >= 0 in every mode and corner | run 030: func slow setup +0.061 ns, hold +0.037 ns at fast; shift passes. Earlier: -0.093 ns (run 027), -0.662 ns (run 028), -0.524 ns (run 029) | `check-flat-timing`, runs 027 to 030 |
| Write latency | at most 37 cycles | 30 cycles (RTL) | bench `workload`, run 017 |
| Fit read latency, no contention | at most 5 cycles | 5 cycles (RTL); 8 contended | bench `workload`, run 017 |
| Clusters per lane and bin | at least 3 | 3.0 (RTL) | bench `workload`, run 017 |
| Latencies on the assembled netlist | as above | 30 and 5 cycles, 3.0 clusters | `check-assembled-bench`, runs 027 and 030 |
| Outline, `spb_top` | at most 5,460,000 um2, 1:2.3, north short | 1,538.88 x 3,539.43 um, 5,446,750 um2 (1:2.300) | sign-off and `check-plan-final`, run 027 |
| Outline, `spb_row` | at most 575,000 um2 | 1,529.28 x 374.22 um, 572,290 um2 | sign-off, run 017 |
| Utilization, partition | 54% | 53.14% routed | `check-plan-final`, run 027 (the partition of run 026) |
| Utilization, top (cells and banks outside the partitions) | 52% (within 2 points) | 53.62% routed (54.11% in run 025, before tie cells were shared by their pins' place; 54.04% in run 028, a miss; 53.52% in run 029, 53.60% in run 030) | `check-plan-final`, runs 027 to 030 |
| Channels between partitions | at most 30 um | 26.46 um | `check-plan-final`, run 027 |
| Bank channel mouths | nets within the usable tracks | at most 0.90 of the usable tracks (E1, 332 nets against 369) with the routing bands (run 021); 1.49 in run 019 | `check-track-budget`, run 021 |
| Global-route overflow, `spb_top` | none before detailed routing | none (runs 021 to 029), after 114 and 116 gcells in runs 019 and 020; 62 gcells in run 030, at the bank channels' mouths (a miss; detailed routing ended clean) | flow, runs 026 and 030 |
| Routing layers, partition | Metal1 to Metal4 | Metal1 to Metal4, supply pins on TopMetal1 | sign-off, run 017 |
| Static IR drop, partition | 1% (of the 3% split) | 0.057% | sign-off, run 017 |
| Static IR drop, top | 2% | 0.235% VDD own drop; 0.126% at the partitions, 0.183% with the partition's own drop | `check-ir-budget` and sign-off `ir`, run 027 |
| Grid current density | LEF DC limits | partition 11.36%; top 30.55% of the limit (57.62% in run 028, 33.79% in run 030) | `check-grid-current`, runs 027, 028 and 030 |
| Bus plan against the routed top | every segment as planned | 15 of 15 segments (the clock row and the scan chains' repeaters renewed for run 027); on runs 028, 029 and 030, 9, 5 and 7 segments' slack differs from the column by more than 0.1 ns (all positive in runs 029 and 030), and in run 030 one hold cell sits on the ADC samples' spine segment, which the plan doesn't name | `check-bus-plan`, runs 027 to 030 |
| Scan shift, four-state reset | pass | pass on both levels, 4 chains of 3,074 flip-flops | own checks, run 027 |
| DRC, LVS, antennas, `spb_row` | no marker | none | sign-off, run 017 |
| DRC, LVS, antennas, `spb_top` | no marker | none | sign-off, run 027 |
| Cells, `spb_row` | 36,000 planned | 21,097 synthesized, 23,442 routed | sign-off, run 017 |
| Cells, `spb_top` own logic | 30,000 planned | 27,104 synthesized (sign-off, run 027); the table of cells by unit is in the specification (27,124 at `bed4a36`) | sign-off, run 027 |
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
  recorded (run 017) and repeated exactly from clean checkouts (runs 023 and
  026), and
  its own checks (plan, grid current, IR budget, scan shift);
- `make` builds both levels from a clean checkout (runs 023, 025, 026 and
  028), and the top's repair on the routed database is a scripted ECO stage
  in two rounds (`flow/top_eco.tcl`);
- `spb_top` at the frozen outline through a whole sign-off run on run 027's
  finals: slack, electrical, clocks, DRC, LVS, antennas, routing, grid, IR,
  power, gate-level simulation, bench, coverage, mutants, crossings, `rtl`,
  `equiv`, the record and the rest pass (run 028 record, "Sign-off of run
  027's database"); its own checks on run 027 pass for scan shift,
  four-state, grid current, IR budget, plan and utilization, the assembled
  bench, and all 15 of the bus plan's segments;
- `rtl` and `equiv` of the top: the configuration holds `u_row0`'s four scan
  return pins at 0 in the functional comparison, the value that the RTL gives
  them in every mode (it ties the partition's `scan_out` low before the
  chains exist); in the netlist they carry the top's scan segment, which
  reaches only the partitions' `scan_ret` feedthroughs and the `scan_out`
  ports, and `check-scan-shift` shifts data through them. The two `tool:`
  rows of runs 025 and 027 are gone;
- the ECO's reroute: each rerouted net also gets a guide over its pins'
  bounding box (commit `abd2615`), since the incremental global route sent
  rerouted nets far round full columns. Run 029's first round kept its
  estimate to within 0.43 ns (run 028's lost 0.83 ns), and a trial of both
  rounds on run 028's routed top ended at +0.001 ns on the flow's extraction;
- the top's floorplan no longer depends on the order of the timer's lists
  (commit `4695ef9`, found in run 028: with the lists reversed the floorplan
  is unchanged, where before it moved);
- flat timing across both levels in every mode and corner (run 030: func
  slow +0.061 ns on the flow's own parasitics, after misses in runs 025 to
  029), with the pair stage and the records on their late clock;
- the lock-up latch's clock transition (run 029's miss): the first ECO round
  gives a clock pin on a branch net over 0.21 ns at slow a buffer of its own,
  and run 030's sign-off passes clocks in both modes;
- the top's clock: each partition's `clk` pin balanced on its own, the banks'
  clock advance set from the slack of their requests and read data (run 019);
- the bus plan's repeaters every 400 um and a buffer at each partition input,
  scripted in the top's placement;
- tie cells shared by the place of their pins (1,817 kept of 7,688, run 026)
  and the flow's shared procedures;
- `make handoff` inside `make signoff`, and the plan check holding the top's
  pins to the pin specification. Runs 027 and 028 wrote the whole hand-off
  set from their finals into `build/handoff/` (listed in its `MANIFEST`): for
  each level its GDS (the top's also merged with the partition's and the
  banks' layouts), LEF, Liberty at slow, typical and fast, final netlist,
  SPEF at the three extraction corners and the SDC of `func` and `shift`.

Open (each is a row of `signoff/pending`):
- one `make signoff` from a clean checkout that passes on both levels. Four
  clean rebuilds have missed the top's sign-off (runs 026, 028, 029 and 030);
  `spb_row` passed each time. The best is run 030 (commit `cbde4e1`): setup
  +0.204 ns, hold +0.072 ns, clocks, DRC, LVS and the rest pass, and
  electrical fails on one pin, `place36627/X` (a `sg13g2_buf_1`), at 300.3 fF
  against 300 fF at slow. The flow's own extraction read 300.56 fF on that
  net, and its ECO's electrical check, which takes the timer's list of
  violators, still listed no pin: it has no margin against sign-off's
  capacitance. Run 030's global route also broke the rule for detailed
  routing (62 gcells of overflow at the bank channels' mouths, setup -0.164
  ns). So the top's passing verdict (also with `--release`) rests on run
  027's database, which no clean run has repeated: the design is not signed
  off, and release 1.0 is not made;
- the bus plan against run 030's routed top: seven segments' slack differs
  from the column (run 027's) by more than 0.1 ns, every slack positive, and
  the ADC samples' spine segment holds one hold cell that the plan doesn't
  name.

Figures in this README come from the runs named in the table, at the commit
that added their record. Runs 017 to 030 were made with `THREADS=8`, the
count that `make signoff` uses unless told otherwise. Run 026 was one `make
signoff` from a clean checkout of commit `7557405`; its top went through one
ECO round and its top's sign-off was stopped. Run 027 (commit `2ad813f`)
reused run 026's stages up to the routed top by their keys and ran the two
ECO rounds, the top's sign-off and the own checks as separate make targets.
Its finals were signed off again, whole, with the configuration of commit
`5acec57` (the one that holds the scan return pins), from the checkout at
commit `4695ef9`, whose changes against `5acec57` are in the top's floorplan
scripts only. Run 028 was one `make signoff THREADS=8` from a clean clone of
`5acec57` and an empty build folder (3 h 35 min). Run 029 was one `make
signoff THREADS=8` from a clean clone of `be1fc5a` and an empty build folder,
stopped when the top's ECO began and continued in the same build folder at
`abd2615`, whose only change is the ECO stage; the stages before it kept
their content keys. Run 030 was one `make signoff THREADS=8` from a clean
clone of `ac2475a` and an empty build folder, stopped while the top's clock
tree was built and continued in the same build folder at `cbde4e1`, whose
changes are the top's global placement and clock tree; the partition and
the top's synthesis, floorplan and grid kept their content keys. CI passed
on a clean clone of the final commit with an empty HOME.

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
