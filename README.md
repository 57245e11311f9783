# Moquegua-MCT

Moquegua-MCT is the load and store completion tracker at the memory port of one GPU shader
cluster. It takes one request per cycle from the cluster's coalescer, gives each load and
store an ID, sends it to the L2 fabric over a 512-bit AXI4 master, keeps every wavefront's
accesses in four ordering epochs, reports completed fences and releases, and returns one
64-byte line per cycle to the register-file write arbiter. It is one flat block in ASAP7 at
900 MHz with 18 `fakeram_256x64` return buffer macros and 2 `fakeregfile_128x64` context
table macros, and the GPU holds 48 copies of it.

<img src="doc/images/layout.png" width="160" alt="Run 7 final database, placement view with routing and supply grid hidden: the macro field in three rows between the logic bands, and the empty columns under the supply via stacks">

The block is **not signed off**. The figures below come from run 7 (flow of commit ba89858,
fill of commit fd2fbc9), the best routed design so far: its detailed route converged to no
violation, and its `make signoff` passes routing, drc, lvs, equiv, rtl, structure, gatesim,
ir and the scan shift of every chain. Setup holds at every corner, but hold misses by 21.0 ps
at FF on 39 endpoints, 51 flop clock pins exceed the 60 ps clock-slew limit, 8 to 12 tree
buffer inputs exceed the 0.32 ns slew limit, the port-register skew is 83.6 ps at SS against
55.5 ps, and the bus report misses its plan in 16 rows. These misses stand in `signoff/pending`
with their causes, and the record of run 7 gives them in full. The RTL is frozen (commit
3256ff3 with one later fix, listed in the specification), and the outline of 158.6 x 317.2 um
is the die-area goal of the locked limits.

## Targets and results

Measured figures are from run 7's sign-off (`make signoff SIGNOFF_ARGS="-j 12 --record"`),
unless the source says otherwise.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Requests issued | at least 57.6 GB/s | 57.600 GB/s | bench `+test=workload` |
| Lines delivered | at least 57.6 GB/s | 57.600 GB/s | bench `+test=workload` |
| Read beat to line at the pins | at most 6 cycles | 6 | bench `+test=latency` |
| Last response to release | at most 5 cycles | 5 | bench `+test=latency` |
| Request to AXI handshake, no contention | at most 5 cycles (interface) | 5 | bench `+test=latency` |
| Cells at synthesis | about 50,000 | 103,363 at 48 slots (sign-off's size check passes) | run 7 |
| Die area | at most 50,308 um2 | 50,307.9 um2 (158.6 x 317.2 um) | run 7, goals |
| Utilization at the end | reported | 66.2% with the macros, 53.4% less them | run 7, `make report-utilization` |
| Setup at SS, 900 MHz | no negative slack | +7.9 ps | run 7 |
| Hold at FF | met | **-21.0 ps on 39 endpoints** (TT -0.1 ps on 1) | run 7 |
| Detailed routing | no violation | 0 after iteration 4, and 0 after the ECO's route | run 7 |
| DRC and LVS | clean | drc passes (103 windows), lvs passes | run 7 (lvs on the refill of fd2fbc9) |
| Flop clock-pin slew at TT | at most 60 ps | **249.1 ps, 51 pins over** | run 7 |
| Signal slew | at most 0.32 ns | **0.3478 ns at FF, 8 to 12 pins over** | run 7 |
| Port registers against the mean clock arrival | within 55.5 ps | **83.6 ps at SS** | run 7, `make report-clock` |
| SLVT share | at most 32% of cells | 0.19% of 132,588 cells | run 7, `make report-vt` |
| Static IR drop | at most 3% per rail | 2.36% VDD, 2.52% VSS at SS | run 7 |
| Power, workload activity | reported | 121.8 mW at SS (estimate: typical-only macro views) | run 7 |
| Scan shift | every chain | 16 chains, 19,991 flops pass | run 7, `make scan-shift` |
| Four-state reset | no unknown control output | passes (9 outputs) | run 7, `make four-state` |
| Bus segments | the bus plan | every segment meets setup; **16 rows miss the plan** | run 7, `make bus-report` |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | run 7 |
| Coverage | 90% of lines and branches | 99.76% and 99.62% | run 7 |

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

## Open items

- Run 8 (record `runs/008_tree_fixes.rst`) takes run 7's design on with the clock tree mended as
  it is built (`flow/clock_repair.tcl`): each macro on a buffer of its own, no flop on a branch
  net of the H-tree, slow leaves split, late port registers moved. On the tree's and the global
  routes' estimates no register clock pin exceeds 70 ps at SS (worst 49.6 ps) and every port
  register lies within 43.8 ps of the mean arrival, and on run 8's routed wires no flip-flop
  clock pin exceeds 70 ps at SS; `make report-clock` on its final database passes (port
  registers within 49.5 ps at SS). Run 8 is routed to GDS with the ECO (0 router violations), but
  it has not been signed off, and the ECO's own report read setup -666.2 ps on stale parasitics,
  which is not yet explained; the figures above stay run 7's.
- Hold at the issue register: its capture clock arrives through a long-wire buffer and a long
  leaf of `issue_clk`, about 61 ps at FF after the park-queue entries that launch into it, and
  its data inputs share a multiplexer with setup-critical select paths. The flow's hold repair
  on the global routes puts its buffers on that shared leg (setup fell to -144.0 ps in run 8),
  so run 8 leaves hold to the ECO, which places delay cells ahead of the multiplexer. The late
  leaf itself is not yet mended at the tree.
- The ECO's detailed route reroutes the whole design (134,649 of 134,736 untouched nets got new
  wires in run 7), so its own edits can bring new misses; it peaked at 45.3 GB of the machine's
  47 GB in run 7.
- Bus plan: the fences for the bus registers and the M3 limits for the global router
  (`flow/bus_regions.tcl`, `bus_release.tcl`, `bus_layers.tcl`) are left out of the flow, because
  run 8's fenced placement did not route globally after the tree (30 and over 20 extra
  iterations). The bus report therefore still misses its plan (run 7: 16 rows).
- The grid script asks for M8 straps that pdngen does not lay (specification, Power grid).

## Hand-off views

`make views` builds the hand-off views from the final database into `build/views`: GDS, a
LEF abstract, Liberty models of the functional and shift modes at SS, TT and FF, both gate
netlists, SPEF and the mode SDCs, with a generated pin table. On run 7's final database
`make views -j 3` took 11 minutes: the abstract's own check passed (2,571 signal pins on the
die edges, supply straps on M9, the core obstructed on M1 to M7), and each of the six Liberty
models holds the arcs of all 2,500 ports that reach a register. The views of a block that is
not signed off are for trial integration only. See [doc/integration.rst](doc/integration.rst).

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
`make bench-starts` (every bench run from all ones and three random starts), the flow
through placement with its gate (unconstrained endpoints, unmatched constraint names, illegal
macros, open supplies), the floorplan and scan target check, and `signoff run --early` on the
placed database. It prints `N passed, M failed`. On a clean checkout of commit f23214b the
flow took 33 minutes on 8 threads, the floorplan check half a minute and the early sign-off
4 minutes, with the function checks (16 minutes) running beside the flow. The CI run on the
landing of commit 196f806 took 1,086 s (18 minutes) in all, under the requirement's aim of
about 20 minutes.

## Other targets

| Target | What it does |
|---|---|
| `make bench` | All bench runs in Verilator, `make bench-<run>` one of them |
| `make bench-starts` | Every bench run from all ones and from three random starts of registers, memories and the bench's variables, RTL assertions compiled out (2 minutes) |
| `make model` | Both Murphi models, outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | The flow up to each stage, restarted where the inputs' content changed; `route` runs detailed routing with the timing ECO in the router's session (`flow/eco.tcl`) and fill; `ROUTE_END_ITERATION=N` stops the router after iteration N for a trial layout; `ECO=0` leaves the ECO out |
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
