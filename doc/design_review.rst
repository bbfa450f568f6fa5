============================================================
Nichel-LRE design review
============================================================

1 Method
========

The architecture was reviewed before any design work by reviewers who had no
part in it and who received only the customer's requirements and the plan.
They worked concrete cases through the plan step by step, recomputed its
budgets, and reported only faults that they could show with a failing case.
Every finding below was fixed in the plan before the specification was
written. A later review of the plan added the cases of table 2.2.

2 Findings
==========

Table 2.1 lists the findings of the first review.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Lanes that multiply the ring head by a fixed tap never form a square or a source cross term, so 98 of the 1,274 luma sums are missing.
     - 49 rotation entries for offsets 1 to 24 and 5 pause entries with a 3:1 head-side mux; per-entry table in the specification, section 4.
     - Correlation unit test (every bank word against the model, luma and chroma, natural and 0/1023 units); bench records.
   * - DR-2
     - serious
     - A self-guided pass that takes in (N+6)^2 samples at one column a cycle needs 124,608 cycles per superblock before any overhead.
     - Edge column sums in flops, rows of N+2 cycles, one fill sweep; two sets a pass stays the fallback.
     - Workload run, ``FIGURE sb_cycles``.
   * - DR-3
     - serious
     - A synthesis clock-gating pass drops reset priority and ties the test enable, so a flop powered up at 1 keeps 1 through reset and chains stop in shift.
     - Clock gates instantiated in a wrapper, enable ORed with reset, test enable on ``scan_en``; no gating pass in synthesis.
     - Four-state simulation with ``res_ready`` low; scan shift simulation; netlist check of every clock gate's test enable.
   * - DR-4
     - serious
     - A flat unit makes every sum zero; ramps give one-LSB pivots whose quotients wrap the taps.
     - Singular rule (pivot zero or below the diagonal shifted right by 10 keeps the previous taps, flag), saturating divider, zero coefficients for a singular self-guided set, taps clamped to AV1's ranges.
     - Bench run ``singular``: flat, impulse, identical rows, checkerboard, letterbox.
   * - DR-5
     - serious
     - BIST raised with traffic in flight corrupts units and later results.
     - ``bist_en`` static, ``smp_ready`` low and no new job while high, start refused unless idle, datapath cleared when a run ends.
     - Bench run ``bist_busy``.
   * - DR-6
     - serious
     - A core reset alone during a register read can return a cleared value as a normal reply, and the core can repeat the last request after reset.
     - Each reset seen in the other domain, both handshake sides cleared by either reset, defined value and sticky status bit, core serves only a request raised after its reset; minimum reset lengths.
     - Bench runs ``reset_core`` and ``reset_reg``.
   * - DR-7
     - moderate
     - After a core reset or a malformed unit the loader stays out of phase and ``smp_ready`` accepts a beat in the cycle reset asserts.
     - Loader hunts for ``smp_first``, aborts on an early first or plane 3 and counts errors; header beat; ready and valid gated by the reset synchronizer.
     - Bench runs ``framing`` and ``reset_core``.
   * - DR-8
     - moderate
     - Below 24 lanes a position needs a second rotation and a lane's accumulators overflow its 64-word bank.
     - The array builds only at ``LANES`` = 24, checked at elaboration.
     - Elaboration check, seen to fail at 16.
   * - DR-9
     - moderate
     - Re-registering only the ring head for a lane group shifts every offset by one.
     - Head and the group's taps registered together.
     - Correlation unit test.
   * - DR-10
     - moderate
     - A ``res_ready`` taken into a boundary flop is one cycle late, so a word can be overwritten.
     - Two-entry skid buffers on both streams.
     - Bench run ``backpressure``.

Table 2.2 lists the cases of the second review.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-11
     - serious
     - Sets 10 to 15 disable one radius, so one row of the 2x2 system is zero and a plain determinant rule returns zero coefficients on every unit.
     - Sets 10 to 15 solve the one-variable equation of the enabled radius; zero coefficients only when its sum of squares is zero (specification, section 6.5).
     - Bench records of every set on textured units against the model, whose rule is the specification's.
   * - DR-12
     - serious
     - In capture the two domains run from ``clk``, but no mode times the crossings as synchronous paths, so hold can fail in scan capture.
     - The shift constraints leave ``scan_en`` free and set no asynchronous exception between the domains, so capture paths are timed and repaired.
     - Shift-mode timing: the capture paths between the domains are timed on ``clk`` (run P3, hold +69 to +81 ps with ideal clocks); both corners after the clock tree.
   * - DR-13
     - serious
     - A core reset clears the held read data before the register side captures it, returning zeros with no status bit.
     - The core's held read data has no reset and changes only when a new request is served.
     - Bench run ``reset_core``: a core reset swept across a read returns the true value, or zero with ``core_reset_hit`` set.

The budget review found no fault in the outline, the bank read-add loop,
macro hold at the fast corner and the BIST length, given the assumptions that
the specification states. It also accepted the cell estimate and the IR drop,
which the runs then showed to be wrong, and the fix of the IR drop broke a
layout rule. Table 2.3 lists those three cases.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-14
     - moderate
     - The first synthesis gave 125,671 standard cells against the estimate of about 50,000 (correlation array 44k, self-guided pipe 39k, solver 23k).
     - ``LANES`` stays 24, the only value at which the schedule works (DR-8). The self-guided pipe was rebuilt for area, and the count is corrected in the specification, section 15.1.
     - Synthesis report of every run; run P3 for the smaller pipe.
   * - DR-15
     - serious
     - Run R1 read a static IR drop of 4.86% on VSS and 2.9% on VDD against 3%, mostly along the M7 straps between the assumed chip feed points.
     - M7 straps twice as wide and twice as dense (specification, section 13.4).
     - The sign-off's IR check of run R4: 2.12% on VSS, 1.60% on VDD.
   * - DR-16
     - moderate
     - The straps of the DR-15 fix are 1.088 um wide, and the kit allows M7 no wider than 0.64 um (M7.W.2): 100 DRC markers in the sign-off of run R4.
     - The same metal as straps of 0.544 um every 2.7 um (specification, section 13.4).
     - The sign-off's DRC and IR checks of run R5.
