# Moquegua-MCT

Moquegua-MCT is the load and store completion tracker at the memory port of one GPU shader
cluster. It takes one request per cycle from the cluster's coalescer, gives each load and
store an ID, sends it to the L2 fabric over a 512-bit AXI4 master, keeps every wavefront's
accesses in four ordering epochs, reports completed fences and releases, and returns one
64-byte line per cycle to the register-file write arbiter. It is one flat block in ASAP7 at
900 MHz with 18 `fakeram_256x64` return buffer macros and 2 `fakeregfile_128x64` context
table macros, and the GPU holds 48 copies of it.

<img src="doc/images/layout.png" width="160" alt="Run 25 final database (signed off), placement view with routing and supply grid hidden: the macro field in three rows between the logic bands, and the empty columns under the supply via stacks">

**Run 25 is the signed-off layout of the head's RTL** (commit dc6b83d and later: a reset of the
two-edge minimum no longer loses the first line-return credit after it, and a fence or release
right behind an acquire is reported 5 cycles after the acquire's R beat; specification, changes
after the freeze). `make signoff SIGNOFF_ARGS="-j 12 --record"` on run 25 gives `SIGNOFF PASS
moquegua_mct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` at the
frozen outline, and every project check in the same target passes, so the target exits 0: scan
shift (16 chains), four-state (a two-edge reset with the credit at the first edge after it and a
load after it), utilization, Vt mix, port-register skew and the bus report (0 misses) (record
`runs/025_hold_eco_bus.rst`, excerpt `runs/025_signoff_excerpt.txt`, figures in
`runs/signoff.csv`). `signoff/pending` is empty. The picture above is run 25's final database,
written by `flow/picture.tcl` and resized by `make picture`.

Run 25 was built in parts, each in the same build folder with every earlier stage digest
unchanged: run 20 (the head's RTL from an empty build folder, flow of commit bc1baa2) through
the router session's ECO, run 23's fill stage (commit 7077fd3, record
`runs/023_fill_port_skew.rst`) and the hold ECO of commit d72676b (run 24, record
`runs/024_hold_eco.rst`, was the same hold ECO without its bus layer repair: SIGNOFF PASS, with
one bus segment at 46% on M5 to M7). The flow at the head is that of commit d72676b. The whole
rebuild from an empty build folder was not run at that commit; to rebuild run 25, check out the
head and run `make signoff` into an empty build folder. No ECO script or patch of an earlier
layout is carried: every repair is a stage of the flow.

**Run 18 is the last signed-off layout of the RTL before commit dc6b83d**, which has both
defects. `make signoff SIGNOFF_ARGS="-j 8 --record"` on run 18, built by the flow at commit
41197e7 from run 13's routed database (fill stage onward), gives `SIGNOFF PASS moquegua_mct: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and every project
check in the same target passes: scan shift (16 chains), four-state (the check of that time, a
four-edge reset with no traffic), utilization, Vt mix, port-register skew and the bus report (0
misses) (record `runs/018_bus_layer_repair.rst`, excerpt `runs/018_signoff_excerpt.txt`). To
rebuild it, check out commit 7209116 (the flow of 41197e7 with its records) and run `make
signoff` into an empty build folder. Every stage digest of that commit was compared with the
digests of run 13's and run 18's build folder and is the same; the whole rebuild to sign-off from
an empty folder was not run for that commit. Run 18 is run 17 with the fill stage's bus layer
repair (`flow/bus_layer_repair.tcl`); runs 14 to 16 failed clocks and electrical on the level-3
nets of the park queue's gated trees, which the fill stage's clock slew repair
(`flow/clock_slew_repair.tcl`) mends, and run 19 (run 13's placement, the tree stage moving slow
level nets as it is built) failed electrical on one data net of 102 loads, which the fill
stage's data slew repair (`flow/data_slew_repair.tcl`) now splits. No ECO script or patch of an
earlier layout is carried: every repair above is a stage of the flow.

The sign-off before run 17 is run 10, built by the flow of commit 4498192 (records at commit
c20cf20): `SIGNOFF PASS moquegua_mct: 28 passed`, with setup +12.3 ps at SS and hold +8.0 ps at
FF, and the bus report missing its plan in 16 rows. Release 1.0 (tag `v1.0`) is run 9 of that
flow. The RTL was frozen at commit 3256ff3 and has two later changes, listed in the
specification, and the outline of 158.6 x 317.2 um is the die-area goal of the locked limits.

## Targets and results

Each column's bench rows are from its own RTL (`make bench`). The Run 18 column is run 18's
sign-off (`make signoff SIGNOFF_ARGS="-j 8 --record"`, SIGNOFF PASS) and the project's checks in the
same target, on the RTL before commit dc6b83d. The last column is run 25's sign-off of the head's
RTL (`make signoff SIGNOFF_ARGS="-j 12 --record"`, SIGNOFF PASS) and its project checks, all of
which pass. Figures that rest on the macros' typical-only timing views are estimates.
`runs/signoff.csv` holds run 25's recorded figures.

| Target | Specification | Run 18 | Source | Run 25 (head RTL, signed off) |
|---|---|---|---|---|
| Requests issued | at least 57.6 GB/s | 57.600 GB/s | bench `+test=workload` | 57.600 GB/s |
| Lines delivered | at least 57.6 GB/s | 57.600 GB/s | bench `+test=workload` | 57.600 GB/s |
| Read beat to line at the pins | at most 6 cycles | 6 | bench `+test=latency` | 6 |
| Last response to release | at most 5 cycles | 5, but 8 for a fence or release right behind an acquire | bench `+test=latency` | 5, also behind an acquire |
| Request to AXI handshake, no contention | at most 5 cycles (interface) | 5 | bench `+test=latency` | 5 |
| Cells at synthesis | about 50,000 | 103,363 at 48 slots (sign-off's size check passes) | run 18 | 103,263 (size check passes) |
| Die area | at most 50,308 um2 | 50,307.9 um2 (158.6 x 317.2 um) | run 18, goals | the same |
| Utilization at the end | reported | 66.2% with the macros, 53.6% less them, 131,857 cells | run 18, `make report-utilization` | 66.2%, 53.4%, 131,988 cells |
| Setup at SS, 900 MHz | no negative slack | +7.6 ps (TT +173.9, FF +247.0) | run 18 | +5.0 ps (TT +181.7, FF +252.4) |
| Hold | met at every corner | +10.7 ps at FF (SS +41.4, TT +26.6), both modes | run 18 | +10.3 ps at FF (SS +28.1, TT +18.8), both modes |
| Detailed routing | no violation | 0 after the fill stage's repair (9 after run 13's router and ECO) | run 18 | 0 after the fill stage's repair and after the hold ECO's route |
| DRC and LVS | clean | drc and lvs pass | run 18 | pass |
| Flop clock-pin slew at TT | at most 60 ps | 56.1 ps | run 18 | 49.0 ps |
| Signal slew | at most 0.32 ns | 0.3157 ns at SS | run 18 | 0.2992 ns at SS |
| Port registers against the mean clock arrival | within 55.5 ps | 44.8 ps at SS, 42.0 ps at FF | run 18, and `make report-clock` | 38.4 ps (sign-off), passes |
| SLVT share | at most 32% of cells | 0.71% of 131,857 cells | run 18, `make report-vt` | 0.71% |
| Static IR drop | at most 3% per rail | 2.42% VDD, 2.43% VSS at SS | run 18 | 2.34% |
| Power, workload activity | reported | 125.8 mW at SS (estimate: typical-only macro views) | run 18 | 125.8 mW |
| Scan shift | every chain | 16 chains, 19,991 flops pass | run 18, `make scan-shift` | 16 chains, 19,991 flops pass |
| Four-state reset | no unknown control output | passes (9 outputs) with the check of that time (four-edge reset, no traffic) | run 18, `make four-state` | the present check (two-edge reset, the credit at the first edge after it and a load answered after it) passes, 9 outputs, line delivered |
| Bus segments | the bus plan | passes, 0 misses: every length row inside its plan, every segment meets setup (pins to R from +25.1 ps), every M5-M7 segment at least 60% there | run 18, `make bus-report` | passes, 0 misses: every length row inside its plan, every M5-M7 segment at least 60% there (line station to row 1 from 60%) |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | run 18 | 27 of 30, 19 of 20 |
| Coverage | 90% of lines and branches | 99.76% and 99.62% | run 18 | 99.76% and 99.62% |

Runs are listed in [runs/runs.rst](runs/runs.rst), each with a short record.

## Mutant survivors

The mutants check catches 27 of the 30 mutants drawn over the whole design and 19 of the 20
drawn in control logic. The four survivors change nothing that the interface document fixes
at the ports, so no test is written for them.

| Mutant | Change | Reason it survives |
|---|---|---|
| 14 | In `mct_issue`, one bit of the slot-wait counter of one of the seven pool entries is inverted, so a request parked in that entry stops the intake after 254 cycles of waiting for a slot instead of 256. | The ports show when a request is accepted but not when it parks, which is at least three edges later. The intake therefore still stops more than 256 cycles after the acceptance, which is as far as the bench can check the limit, and two cycles make no difference to a user. |
| 17 | In `mct_delivery`, a return buffer half with exactly 128 free lines is taken as full. With lines ready in both halves and a line arriving, the half read last is then read again instead of the other one. | The ports do not show which half holds a line. The halves stay within a few lines of each other (at most 4 apart in every bench run), so the arriving line still finds a free line, and only the order of delivery changes. The interface leaves that order free, and every line is still delivered within 1,024 deliveries. |
| 26 | In `mct_issue`, the quota check of a request whose wavefront has just taken a new slot with the request ahead of it counts one access too many, for one cycle. | With a quota of 1 to 3, such a request waits one more cycle. The interface counts a quota other than 0 as contention and sets no issue latency for it, and requests of different wavefronts may overtake each other. |
| 99 (control) | In `mct_scoreboard`, the round-robin grant of the release port ignores the port reset. | The grant then acts only in the edges between the registered pin reset and the logic reset, while `release_valid` is held at 0, and the logic reset clears every completion that it touched. |

## Closed and open

Closed in runs 8 to 10 (records `runs/008_tree_fixes.rst`, `runs/009_vt_eco.rst` and
`runs/010_vt_eco_clock_cells.rst`): clock slew and port skew of the stock tree (mended as it is
built, `flow/clock_repair.tcl`), data slew from upsized clock buffers, hold by delay cells in
the router's session, and the setup those delay cells cost, by the threshold-voltage ECO after
fill (`flow/eco_vt.tcl`), which leaves clock cells alone.

Closed in runs 11 to 14 (record `runs/013_seats_and_bus_layers.rst`):

- Bus stations: the bus registers are seated at their planned boxes for global placement
  (`flow/bus_regions.tcl`, `flow/bus_release.tcl`), and every length row of the bus report is
  inside its plan in the routed design (run 14), against ten rows outside in runs 8 to 10.
- Bus layers: `flow/bus_layers.tcl` is back in the flow; on the seated placement the global
  route clears its overflow (19 extra iterations), and the rows without wire on M5 to M7 fell
  from six to three, each now with some segments under half (worst 20%).
- Router violations that routing alone does not clear: the fill stage mirrors the cells at the
  router's last violations in their sites and routes their nets again (`flow/drc_repair.tcl`);
  run 13's 9 violations became 0.
- A rebuild of every stage from an empty build folder: runs 12 (to global route) and 13.

Closed in runs 20 to 25 (records `runs/020_rtl_fixes.rst`, `runs/021_fill_repairs.rst`,
`runs/023_fill_port_skew.rst`, `runs/024_hold_eco.rst` and `runs/025_hold_eco_bus.rst`), on the
head's RTL: signal slew (the fill stage's data slew repair, its buffer beside a weak driver),
port skew (the fill stage's clock slew repair also moves a level net whose subtree holds a port
register more than 40 ps after the mean flop arrival: the R channel's registers went from +58.5
ps at SS in run 21 to +17.9 ps in run 23), the bus misses of runs 20, 21 and 24 (the bus layer
repair also takes the data slew buffers' nets, in the fill stage and in the hold ECO), the fill
stage's router violations (0 in run 23) and hold and slew on the filled database (the hold ECO
stage, `flow/hold_eco.tcl`, on the filled database's own extraction: run 23's -9.7 ps at FF and
0.3555 ns at SS became +10.3 ps and 0.2992 ns in runs 24 and 25).

Open:

- Run 25 was built from run 20's build folder with later stages run again where their digests
  changed; the rebuild of the head from an empty build folder to sign-off was not run, so that
  the stages reproduce run 25 exactly from committed files is inferred from the unchanged stage
  digests, not shown.
- The fill stage's hold repair reads the nets that its data slew repair splits with the
  extraction of the whole net before the split, which reads their loads' hold high: in run 23
  it left every endpoint at 10 ps or more on its reading and sign-off read -9.7 ps at FF. The
  hold ECO after fill mends what is left on a fresh extraction, and carries the same reading for
  the nets that it splits itself.
- Run 20's tree stage started from -121.1 ps of setup and left +0.5 ps and hold at -7.6 ps with
  317 endpoints it could not pad (run 13: +10.4, +15.0 and 114), and 2,676 hold cells, 439 of
  them among the intake's port registers in the south-west corner. The global route there stayed
  one track over in 42 GCells after 30 extra iterations; the flow keeps that overflow and skips
  the repair on the global routes, so the router session met 100 nets over 300 ps of slew, setup
  at -163.9 ps and hold at -53.6 ps on the extracted routes, all mended by the later stages. The
  cause in the tree (126 ps of skew inside the return buffer's free bitmap, 196 ps between the
  park queue's gated trees and the issue register at FF) was not traced further.
- The repair route of the fill stage stopped with `DRT-1231` (a pin without an access point) at
  the W queue's tail registers (`g_tail[0].entry_q[307]/D`, then `g_tail[1].entry_q[309]/D`) in
  run 21 and in an unfinished start at commit a4214f7, each time after about 20 minutes, on nets
  that no repair had touched; runs 23 to 25 met none. The router raises it where none of a
  pin's access points lies in the routing box of the worker that holds the pin; why those
  registers, was not read. The flow destroys the wires of the named pin's net and of the cells
  within 2 um and routes again, at most three calls.
- The port-skew move predicted +39.5 ps for the R channel's latest register and sign-off read
  +17.9 ps: the estimate (clock wires on M3, scaled by the extraction's ratio at the old place) is
  coarse, and a first version of the step that moved nets in two passes read a constant estimate
  for that net in its second pass, why was not read.
- Slow level nets of the clock tree are moved toward their leaves as the tree is built (commit
  2319654) and again on the routed database in the fill stage (`flow/clock_slew_repair.tcl`),
  since run 21 also nets whose loads are clock gates. Run 19's sign-off failed electrical on the
  102 loads of one data net (0.4369 ns at SS), which the router session's ECO can only upsize.
- The data slew repair (`flow/data_slew_repair.tcl`) puts a weak driver's buffer beside it,
  since run 20's buffers at the far loads left 31 of their inputs over the limit behind scan
  flops; runs 21, 24 and 25 passed slew with it (worst 0.3177, 0.2992 and 0.2992 ns at SS).
- Bus layers were closed by a repair in the fill stage in runs 18 and 23 and in the hold ECO in
  run 25, and runs 20, 21 and 24 each miss one segment. The global router still has no
  layer range for a signal net, and the router kept less of the moved length than expected (worst
  segment 60%, against an expected 77%); why was not read.
- The fill stage peaked at 46.0 GiB in run 17, 45.4 GiB in run 18, 48.5 GB in run 21 and 48.0 GB
  in run 23, and the hold ECO at 47.8 GB in run 24 and 47.5 GB in run 25, the whole of the machine's memory; nothing
  else can run beside their routes.
- The ECOs that route (the router session's, the fill stage's repair) each cost a whole
  detailed route. Their count of untouched nets with rewritten wires (132,033 and 132,334 of
  about 132,100 until run 18) was a fault of the count: its signature held `dbWire getLength`,
  which in Tcl returns a new pointer at every call, so no wire ever matched. Compared by their
  points and vias, 130,891 of run 13's 132,327 nets kept their geometry through the router
  session's ECO and 131,919 of 132,436 through run 18's fill stage repair; the flow now counts
  that way (`flow/wire_geometry.tcl`, record `runs/019_tree_level_nets.rst`).
- The route stage peaked at 47.6 GB in run 13 (the ECO's route at 46.5 GB), at the edge of the
  machine's memory.
- The router stops after iteration 5 by configuration (its stubborn-tile iterations outgrew the
  machine in run 5); in run 13 that cap was reached with 9 violations, which the fill stage's
  repair then cleared.
- The macro timing views are typical only, so every path that touches a macro, and power,
  are estimates.
- The grid script asks for M8 straps that pdngen does not lay (specification, Power grid).
- Weaknesses of the checks, found while writing the tests for commit dc6b83d and not mended:
  the reference model does not check the limit of 6 cycles from a fence's acceptance to its
  report, and counts as contention only an acquire answered at the same edge, where the
  interface counts one of the same wavefront answered less than two edges before; the scoreboard
  model's check that no access issues behind an acquire cannot fire, because wavefront 0's quota
  already holds its next access; `tests/unit/Makefile` does not run `mct_axi_master_tb`,
  `mct_context_table_tb` or `mct_delivery_tb` (each passed when built by hand); the power-up case
  of the `reset` run catches the lost credit from only about one random start in eight, so
  `make bench-starts` runs it from 64, while its mid-traffic case catches it from every start.

## Hand-off views

`make views` builds the hand-off views from the final database into `build/views`: GDS, a
LEF abstract, Liberty models of the functional and shift modes at SS, TT and FF, both gate
netlists, SPEF and the mode SDCs, with a generated pin table. On a clean checkout of commit
b53a827, with its `build` linked to the folder that holds run 9's final database, `make views
-j 3` took 4 minutes. Run 10's views were written the same way from the working checkout of
commit 4498192, with its run 10 build (about 12 minutes, beside a placement run): the
abstract's own check passed (2,571 signal pins on the die edges: south 1,199, north 1,262,
west 110; supply straps on M9; the core obstructed on M1 to M7), and the functional models hold
the arcs of all 2,499 ports that reach a register and the shift models those of all 2,500.
Each model is written in a session of its own, one corner loaded, from an SDC without
`set_driving_cell`. Run 18's views were written the same way from the working checkout of
commit 7209116 with its run 18 build (`make views -j 3`, 5 minutes 40 seconds): the abstract's
check passed with the same 2,571 pins, the functional models hold the arcs of all 2,499 ports
that reach a register and the shift models those of all 2,500, and the functional models'
clock-to-output arcs span 453 to 683 ps at SS, 342 to 514 ps at TT and 277 to 417 ps at FF, so
each corner's model carries its own delays. Run 25's views were written the same way from the
worktree of commit d72676b with its build (`make views -j 3`, about 6 minutes), and run 24's
before them with the same figures: the abstract's
check passed with the same 2,571 pins (south 1,199, north 1,262, west 110) and M9 supply straps,
the functional models hold the arcs of all 2,499 ports that reach a register and the shift
models those of all 2,500, and the functional models' clock-to-output arcs (the first
`cell_rise` entry of each of the 1,273 output arcs) span 486 to 752 ps at SS, 367 to 561 ps at
TT and 295 to 453 ps at FF.
The views are build outputs and are not committed. See
[doc/integration.rst](doc/integration.rst).

## Required tools

These are installed on the build machine and are not fetched by the project.

| Tool | Used for |
|---|---|
| `signoff` | The project's sign-off: every check of the design, from bench to DRC |
| OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`) | Synthesis, floorplan, placement, clock tree, routing, GDS |
| Yosys with `read_slang` | Synthesis of the SystemVerilog |
| KLayout | GDS merge |
| Verilator | The testbench, unit tests and the scan shift simulation |
| Icarus Verilog | The four-state simulation of the final netlist |
| rumur | The Murphi models (`make model`), from the Debian package |
| jq | Reading `design.json` in make |

## Test command

```
make ci
```

It runs `signoff run signoff/moquegua_mct.toml --only lock,design,bench,mutants,coverage`,
`make bench-starts` (every bench run from all ones and three random starts, the `reset` run
from 64), the flow
through placement with its gate (unconstrained endpoints, unmatched constraint names, illegal
macros, open supplies), the floorplan and scan target check, and `signoff run --early` on the
placed database. It prints `N passed, M failed`. On a clean checkout of commit f23214b the
flow took 33 minutes on 8 threads, the floorplan check half a minute and the early sign-off
4 minutes, with the function checks (16 minutes) running beside the flow. The CI run on the
landing of commit b07d45d took 921 s (15 minutes) in all, under the requirement's aim of
about 20 minutes.

## Other targets

| Target | What it does |
|---|---|
| `make bench` | All bench runs in Verilator, `make bench-<run>` one of them |
| `make bench-starts` | Every bench run from all ones and from three random starts of registers, memories and the bench's variables (the `reset` run, which opens with a two-edge power-up reset, from 64), RTL assertions compiled out (about 2 minutes) |
| `make workload-slots` | The `workload` run from 40 to 128 wavefronts at 48 slots and at 64, for the rates past the slot count in the specification |
| `make model` | Both Murphi models, outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | The flow up to each stage, restarted where the inputs' content changed; `route` runs detailed routing with the timing ECO in the router's session (`flow/eco.tcl`), fill, and the threshold-voltage ECO (`flow/eco_vt.tcl`); `ROUTE_END_ITERATION=N` stops the router after iteration N for a trial layout; `ECO=0` leaves the router-session ECO out |
| `make views` | The hand-off views from the final database |
| `make hold-paths HOLD_STAGE=...` | The worst hold paths of a stage with their clock arrivals |
| `make signoff` | The flow to GDS, `signoff run signoff/moquegua_mct.toml $(SIGNOFF_ARGS)` and the project's own checks; hours |
| `make scan-shift`, `four-state` | Scan shift through every chain and the four-state reset check, on the final netlist |
| `make report-clock`, `report-utilization`, `report-vt`, `bus-report` | Clock tree, utilization, Vt mix and bus segment reports on the final database |
| `make check-floorplan` | Utilization, keep-outs, pin sides, macro orientation, layers and chains |
| `make timing`, `make picture` | Placement timing report, and the layout picture of `PICTURE_ODB` (the final database by default) |

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Units, pipelines, floorplan, clocking, reset, scan and sizes |
| [doc/interface.rst](doc/interface.rst) | Every port and register, and the outcome where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | The review findings, their fixes and the runs that cover them |
| [doc/models.rst](doc/models.rst) | The Murphi models, what they leave out and what they found |
| [doc/bus_plan.rst](doc/bus_plan.rst) | Stations, layers and corridors of the buses that cross the macro field |
| [doc/integration.rst](doc/integration.rst) | What the chip needs to place 48 copies: outline, pins, grid, clock, budgets, reset, scan, views |
