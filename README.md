# Moquegua-MCT

Moquegua-MCT is the load and store completion tracker at the memory port of one GPU shader
cluster. It takes one request per cycle from the cluster's coalescer, gives each load and
store an ID, sends it to the L2 fabric over a 512-bit AXI4 master, keeps every wavefront's
accesses in four ordering epochs, reports completed fences and releases, and returns one
64-byte line per cycle to the register-file write arbiter. It is one flat block in ASAP7 at
900 MHz with 18 `fakeram_256x64` return buffer macros and 2 `fakeregfile_128x64` context
table macros, and the GPU holds 48 copies of it.

<img src="doc/images/layout.png" width="160" alt="Run 6 final layout after detailed routing stopped at iteration 5: the macro field in rows of pairs between the logic bands, with routing over it">

The block is **not signed off**. The RTL is frozen: it is the RTL of commit 3256ff3, with
one change after the freeze for a failing gate-level test (listed in the specification), and
the outline of 158.6 x 317.2 um was derived from the synthesis of run 5, the fixed RTL (run 4's
158.5 x 317.0 um read 56.02% on it; see the Floorplan section of the specification). After the freeze an RTL change needs a reason from a report,
a review or a failing test.

Run 4's detailed route did not converge, and a trial route of two iterations went through
the whole `signoff run` once, every check run: 19 checks passed (rtl, equiv, sdc, ir at
2.69%, mutants, coverage, goals among them), drc and clocks failed, and routing, lvs, slack,
electrical, gatesim and structure stood open (record of run 4 and
`runs/004_signoff_excerpt.txt`). Run 5 carries the fixes those results called for, and the
router's M3 shorts were traced to the supply via stacks under the M9 straps, which are now
narrowed before detailed routing: its route fell to 50 violations after iteration 5, but the
router outgrew the machine's memory in iteration 6 and was killed before it wrote a
database, so run 5 has no GDS yet (record of run 5). Run 6, on the outline derived again,
stops the router after iteration 5 (50 violations, 57 minutes on 8 threads). Its timing ECO's
routing session rerouted the whole design and crashed, so run 6 goes to GDS and sign-off
without the ECO (`make signoff ECO=0`), with the router's 50 violations and the hold misses
the ECO would mend (record of run 6). Its sign-off passed 18 checks, drc among the rules it
ran, and setup at +21.2 ps; hold missed by 4.8 ps at FF, and equiv, rtl, structure and the
scan shift failed on one net that the scan restitch left with a port's name (fixed in
`flow/scan_restitch.tcl`, not yet run). The known misses stand in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Source |
|---|---|---|---|
| Requests issued | at least 57.6 GB/s | 57.600 GB/s | bench `+test=workload` |
| Lines delivered | at least 57.6 GB/s | 57.600 GB/s | bench `+test=workload` |
| Read beat to line at the pins | at most 6 cycles | 6 | bench `+test=latency` |
| Last response to release | at most 5 cycles | 5 | bench `+test=latency` |
| Request to AXI handshake, no contention | at most 5 cycles (interface) | 5 | bench `+test=latency` |
| Cells at synthesis | about 50,000 | 103,383 at 48 slots (run 4's 103,257 passed sign-off's size check) | run 5 |
| Starting utilization | 56% | 55.93% on run 5's synthesis, outline 158.6 x 317.2 um (run 4's outline read 56.02% on it) | run 5 synthesis, floorplan of this commit |
| Setup at SS, 900 MHz | no negative slack | -20.1 ps at sign-off on run 4's trial route; +21.4 ps at global route in run 5 | run 4 sign-off, run 5 |
| Hold at FF | met | -5.2 ps at sign-off on run 4's trial route; at the 15 ps margin after global route in run 5 | run 4 sign-off, run 5 |
| Port registers against the mean clock arrival | within sign-off's window (55.5 ps) | passed in run 4's sign-off; 47.1 ps on its trial route and 39.5 ps on run 5's tree (`make report-clock`) | runs 4 and 5 |
| Detailed routing | no violation | run 4 did not converge (21,227 after two iterations); run 5, with the supply stacks narrowed: 50 after iteration 5, then killed for memory in iteration 6, no database; run 6: stopped after iteration 5 with 50, the ECO's routing session crashed | runs 4, 5 and 6 |
| SLVT share | at most 32% of cells | 0.59% of 120,567 cells on the trial route (`make report-vt`) | run 4 |
| Static IR drop | at most 3% per rail | 2.69% VDD, 1.70% VSS at SS, workload activity | run 4 sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 at commit 09df2be; the check passed again on the park-queue fix (CI run on a clean clone of ab72ae3) | `signoff --only mutants` |
| Coverage | 90% of lines and branches | 99.76% and 99.62%, the same on the park-queue fix | `signoff --only coverage`, commit efb736e, and on the RTL of 5bae3c2 (unchanged since) |

Bench figures come from `signoff run --only lock,design,bench,coverage` on commit efb736e.
Runs are listed in [runs/runs.rst](runs/runs.rst), each with a short record.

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
4 minutes, with the function checks (16 minutes) running beside the flow.

## Other targets

| Target | What it does |
|---|---|
| `make bench` | All bench runs in Verilator, `make bench-<run>` one of them |
| `make bench-starts` | Every bench run from all ones and from three random starts of registers, memories and the bench's variables, RTL assertions compiled out (2 minutes) |
| `make model` | Both Murphi models, outside CI |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final`, `gds` | The flow up to each stage, restarted where the inputs' content changed; `route` runs detailed routing, the timing ECO on the routed database (`flow/eco.tcl` and `flow/eco_route.tcl`, restarted alone when they or their margins change) and fill; `ROUTE_END_ITERATION=N` stops the router after iteration N for a trial layout; `ECO=0` leaves the ECO out (run 6, whose ECO routing crashed) |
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
