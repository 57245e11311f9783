Run 2: first placement of the full design
=========================================

The first complete RTL, at 64 slots, was taken through global and detailed placement on the
plan's first outline (147 x 294 um) at the SS corner, with the scan flops swapped in and
stitched into 16 chains, the clock gates in place, 5% derates and the 33 ps setup
uncertainty, on an ideal clock.

======================================= ======================================
Figure                                  Result
======================================= ======================================
Cells after placement                   128,961, of which 20,437 scan flops
Utilization                             70.8% at the start, 75.5% placed
Setup WNS / TNS                         -395.4 ps / -4,394 ps, 118 endpoints
Hold WNS (ideal clock)                  -9.4 ps
Global placement overflow               5.7% of the tiles over capacity
Scan chains                             16 chains of 1,277 or 1,278 flops
Time on 8 threads                       synthesis 12 min, floorplan 4 min,
                                        placement 35 min
======================================= ======================================

The worst paths, from ``place_timing.txt``::

  u_issue.token_wavefront_q[5] -> u_issue.head_input_q[5]      -395 ps
  u_issue.input_q[592]         -> u_issue.head_input_q[6]      -389 ps
  u_issue.token_slot_q[2]      -> u_scoreboard.oldest_q[79]     -78 ps
  context bank read            -> u_scoreboard read_hit_q       -55 ps (53 endpoints)
  u_scoreboard completed_q     -> release_kind                  -43 ps

Seven of the ten worst paths are the issue unit's intake lookup, about 28 cell levels: a
wavefront compare against the tokens in flight, the select of the slot state, then the wait
and priority logic. Wire delay is small on them, so the fix is in the RTL, by looking up and
registering what the decision needs one stage earlier. The decrement-token path loses 620 ps
to a 64-way wavefront compare after crossing the macro field, and the release latency leaves
no cycle for a station, so the slot number is carried in the context entry instead of being
looked up. The scoreboard's counter update and release pick miss by 78 and 43 ps and are
shortened in their own RTL.

The outline was over-full because the design came out at 15,838 um2 of cells against the
10,000 um2 of the first estimate. The next run uses 48 slots and the outline derived from
run 1 at 56%.

Source: ``reports/asap7/moquegua_mct/base/place_timing.txt`` and the stage logs of
``make place`` on the RTL of about 08:12 (before commit 77c334a).
