Run 9: run 8's routed design with a threshold-voltage ECO after fill
=====================================================================

Run 9 is run 8's routed database (router and ECO of commit 987e2a1's flow, every digest up to
the detailed route unchanged) with one new stage after fill, ``flow/eco_vt.tcl``, which the
flow of commit b53a827 runs as part of ``make route``. It was taken to GDS and signed off with
``make signoff SIGNOFF_ARGS="-j 12 --record"``.

Run 8's sign-off
----------------

``make signoff`` on run 8's final database (excerpt ``008_signoff_excerpt.txt``) passed every
check of the signoff command but one: drc, lvs, routing, gatesim, equiv, rtl, ir, clocks and
electrical among them. The tree's mending of run 8 closed the clock-slew and data-slew misses of
run 7: clocks and electrical failed only on their pending rows, which no longer had a miss
under them. The project's own checks passed but for the bus report: scan shift through all 16
chains (19,991 flops), the four-state check, utilization 66.4% (53.8% less the macros), SLVT
0.79% of 132,340 cells, and every port register within 49.5 ps of the mean clock arrival at SS
and 41.7 ps at FF (limit 55.5 ps). Hold passed at every corner (worst +8.0 ps at FF).

Setup missed at SS::

  fail setup/func/SS: -0.091008 ns (at least 0), u_issue.u_store_ids.available_q$_SDFFE_PP1P_/QN
  to u_issue.issue_dest_q[12]$_DFF_P_/D; 53 of 41556 endpoints miss, by 0.881 ns in all

Every failing endpoint is an ``issue_dest_q`` or ``issue_data_q`` bit on paths from the store-ID
free list (``available_q``). On the worst path three of the ECO's hold delay cells sit on the
endpoint's own pin (``eco_hold_49769`` and ``_49770``, HB4xp67, and ``_49771``, HB2xp67), 315 ps
at SS together; without them the path has about 224 ps to spare. The ECO of the router's
session (``flow/eco.tcl``) keeps a delay cell only where the setup slack at its pin stays above
8 ps, so its own timing read those paths as having the room. That reading was wrong by at
least 100 ps, and the cause is not established: the ECO times its edits on the parasitics that
it extracted before them, in which the edited nets no longer match their wires, and its report
after the edits (setup -666.2 ps) was already untrustworthy in run 8. The ECO's detailed route
reroutes the whole design as well, so every long setup path has new wires afterwards.

The threshold-voltage ECO
-------------------------

An ASAP7 cell and its twins of the other threshold voltages have the same size, pins and
obstructions: their LEF macros differ only in the implant layers (``LVTN``/``LVTP`` against
``SLVTN``/``SLVTP``), as a comparison of all 212 cells of the kit's L and SL LEFs showed. A cell
swapped to its SLVT twin on a routed database therefore needs no placement and no wire, and
the extracted parasitics stay exact.

The stage reads the filled database, extracts its wires with the platform's extraction rules and
the cut resistances of its estimate (as sign-off's extraction sets them), and times SS, TT and FF
in one session with the functional constraints. For each endpoint within 5 ps of setup it tries
the cells of the worst path, the delay cells first and then from the endpoint back, and keeps a
swap only where the endpoint's setup slack improves and the hold slack through the cell stays at
2 ps or more at every corner (or does not fall where it was below). Before the swaps its timing
equalled sign-off's (-91.0 ps, 53 endpoints, -881.0 ps in all).

========  ======================================  ======================================
Corner    Before                                  After 24 swaps
========  ======================================  ======================================
SS        setup -91.0 ps (53), hold +23.4 ps      setup +6.6 ps, hold +17.9 ps
TT        setup +174.7 ps, hold +20.4 ps          setup +177.6 ps, hold +15.9 ps
FF        setup +246.8 ps, hold +8.0 ps           setup +248.3 ps, hold +6.3 ps
========  ======================================  ======================================

One pass swapped 24 cells; 19 swaps gave no setup gain and were undone, none was undone for
hold, and the second pass found nothing within the margin. The stage checks the shift mode only
through sign-off.

The first trial wrote the database from the session that had extracted it. Sign-off's drc then
failed: 16 wires, vias or pins of the database missing from the GDS, 32,596 V1 enclosure faults
(``V1.M2.EN.2``), 1,576 M3 and 269 M2 corner spacing faults and a few more, where run 8 had none.
The extractor had rewritten each net's wire in its own order (the final DEF fell from 150 MB to
80 MB, with 284,868 ``NEW`` segments against 2,535,979) and dropped the router's patch shapes. The
stage now extracts in a session of its own that writes only the SPEF, and the swapping session
counts every net's wire entries before and after (5,903,180 both) and refuses to write if they
differ. Run 8's router-session ECO extracted in the router's session in the same way before its
edits; whether that is why its detailed route then rerouted every net has not been tried.

Stage figures
-------------

=====================  ============  ============
Stage                  Elapsed       Peak memory
=====================  ============  ============
Fill                   15 s          1.3 GB
VT ECO, extraction     83 s        1.3 GB
VT ECO, swaps          6 to 7.5 min 4.7 GB
Final report           4.6 min       4.3 GB
GDS merge              14 s          1.0 GB
=====================  ============  ============

Sign-off
--------

The two ECO sessions were timed with ``/usr/bin/time`` on reruns on a copy of the filled
database, beside a sign-off run (the swap session with the clock-cell exclusion described
below); the flow's own runs of them printed no peak. The router's stage of run 8 is unchanged:
102 minutes, 47.5 GB.

``make signoff SIGNOFF_ARGS="-j 12 --record"`` on run 9's final database (excerpt
``009_signoff_excerpt.txt``)::

  SIGNOFF PASS moquegua_mct: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  =============================================================
Check                              Run 9
=================================  =============================================================
slack                              setup +6.6 ps at SS (TT +161.2, FF +239.6); hold +6.3 ps at
                                   FF (SS +18.0, TT +15.9), the same in the shift mode's hold
clocks                             worst flop clock-pin slew 37.7 ps at TT; port registers within
                                   49.9 ps of the mean arrival at SS (limit 55.5 ps)
electrical                         worst data slew 0.3086 ns at SS (limit 0.32)
drc, lvs, routing                  pass (drc on 103 of 512 windows, 258 rules)
ir                                 2.52% on VDD and on VSS at SS
power                              125.8 mW at SS, workload activity (estimate)
=================================  =============================================================

The project's own checks on the same database: scan shift through all 16 chains (19,991 flops),
the four-state check, utilization 66.4% (53.8% less the macros), SLVT 0.81% of 132,340 cells,
and ``make report-clock`` (port registers within 49.9 ps at SS and 38.2 ps at FF) pass. The bus
report misses its plan in the same 16 rows as run 8; every segment meets setup.

Leaving the clock tree alone
----------------------------

The stage's per-swap hold check reads the data paths through a cell's outputs, and a clock
buffer's output has none, so the eight register-tree buffers of run 9 were swapped without it.
They were covered afterwards by the stage's timing of every endpoint (hold +6.3 ps at FF against
+8.0 before) and by sign-off in both modes, and the port registers stayed inside their window.
A variant of the stage that leaves every cell driving a clock net alone, and finds database
instances whose names hold escaped brackets, was run on a copy of run 9's filled database: 55
swaps in three passes (34 undone for no setup gain, none for hold), setup +12.3 ps at SS, hold
+8.0 ps at FF and unchanged at SS and TT. It is better on both counts, but it is not in the flow
of this release: it was tried after run 9's sign-off and has not been signed off. The committed
stage also fails, rather than passing, when a path holds an instance whose name has brackets
(its database name is escaped); run 9's swaps named none.
