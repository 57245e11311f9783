Run 1: trial synthesis and the slot count
=========================================

The full RTL was synthesized with the flow's settings (Yosys with read_slang, ASAP7 LVT at
the SS corner, SLVT kept out of synthesis, ``SYNTH_ARGS = -noabc``) at the planned 64 slots
and at the smallest allowed count, 48. ``WAVEFRONT_SLOTS`` is to be set to the count whose
cell count comes nearest to 50,000.

================== =========== =========== ============ ================ ==================
Slots              Cells       Flops       Buffers and  Cell area (um2)  Area with macros
                                           ties                            (um2)
================== =========== =========== ============ ================ ==================
64                 128,313     20,437      12,236       15,838           29,040
48                 113,733     19,178      11,175       14,146           27,348
================== =========== =========== ============ ================ ==================

Each slot costs about 911 cells, so 96 slots would give about 157,000. Every allowed count is
above 50,000, and 48 is the nearest, so ``WAVEFRONT_SLOTS`` is 48.

The block is about 2.3 times the planned cell count at 48 slots. The slot-independent part,
about 70,000 cells, is larger than the plan assumed for two reasons. The ASAP7 library has
no flop with an enable or a synchronous reset, so each of the 19,000 flops that has either
takes a multiplexer or gate in front of it. The issue unit's one-cycle decision keeps copies of slot
state with bypasses of the tokens in flight. The cell area at synthesis is 14,146 um2 against
the plan's estimate of 10,000 um2, and the outline is derived from the real figure.

Correction: an earlier version of this record gave the ``-noabc`` option as a third reason,
saying that it leaves simple gates that ABC would merge. That was wrong. The option only drops
the generic ABC pass inside Yosys's ``synth`` command; the flow's synthesis script then maps the
whole netlist to the library with ABC and its speed script all the same. No run measured the
cell count without the option.

Source: ``reports/asap7/moquegua_mct/base/synth_stat.txt`` of ``make synth`` with
``WAVEFRONT_SLOTS=64`` and ``WAVEFRONT_SLOTS=48``. The two runs read the RTL of commit
77c334a, except that the 64-slot run started while the issue unit's last edits before that
commit were being made, so the per-slot figure is approximate.
