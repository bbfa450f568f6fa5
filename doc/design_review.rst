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

3 Review of ECO 1
=================

ECO 1 adds a second BIST pass with an alternating data background over
release 1.1 (specification, section 12.3). Its failing case came first: a
bench with two neighbouring bits of one word bridged, as a wired AND and as a
wired OR, in one macro of each kind, showed release 1.1 reporting every
bridged macro as passing. The plan of the ECO was then reviewed by one
reviewer who had no part in it and who received the requirements and the
plan. Table 3.1 lists the failing case and the review's findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-17
     - serious
     - Release 1.1 writes one value to every bit of a word, so a bridge between bits 4 and 5 of word 9 always holds equal data. The bridged-bit bench on release 1.1 reads ``BIST_RESULT 0x000000`` with ``bist_fail`` low for a bridged bank (``u_corr.g_bank[5]``), and the same for a unit buffer and a self-guided macro, as AND and as OR.
     - ECO 1: a second March C- pass in which bit ``i`` is the value XOR ``i mod 2``.
     - ``scripts/bridge_test.py`` on RTL and on the final netlist (``make bridge-rtl``, ``make bridge-netlist``), and the ``[[extra_bench]]`` runs of the sign-off configuration.
   * - DR-18
     - serious
     - The change finder of the ECO compared cones on 512 random words. A wide compare against a new expected bit (``rd != {64{odd, even}}``) is 1 on every random word in both netlists, and the step from element 5 to 0 shows only at address 255 of element 5. The compare flops, ``element`` and ``drain`` were left unchanged, so the layout would have run one pass.
     - Every endpoint whose cone reaches an added register is changed, and the words are drawn on 16,384 patterns in groups of different bias, which reach the rare decodes. The list then holds the 24 compare flops, ``element[2:1]`` and ``drain``.
     - The change list of each run (``build/lre_eco1/logs/eco_cones.log``); the sign-off's equivalence check of the ECO's netlist against its resynthesized netlist.
   * - DR-19
     - moderate
     - The bench of the patch had no run that a one-pass BIST fails, and the bench already holds its limit of twelve runs.
     - The patch's bench folds bridged macros into its existing ``bist_fault`` runs and checks the cycle counts of two passes. The bridged-bit bench runs beside it as an extra bench.
     - The ECO's sign-off bench, mutant and coverage checks.
   * - DR-20
     - minor
     - The plan counted 41 added flops against 13,814. ``bg_odd_pipe[0]`` merges with the kept ``bist_odd_q`` flops, as ``bg_pipe[0]`` does in release 1.1, and release 1.1 holds 13,830 scan flops (13,814 is its count of chain links).
     - Table 12.1 of the specification gives 40 flops against 13,830, and the patch carries the keep list of the synthesis script for the new wrapper flops.
     - ``eco_cones.py``: 40 registers added.
   * - DR-21
     - minor
     - ``BIST_CYCLES`` counts from the cycle after the start, so it reads 5,128 where ``bist_done`` comes 5,131 cycles after a pin start.
     - The interface specification gives both figures.
     - The patch's bench compares ``BIST_CYCLES`` with the pin measurement.
   * - DR-22
     - minor
     - The added flops are new sinks of their clock leaves (up to 44 sinks on a leaf built for 40) and the old compare gates lose their loads, so a ``[frozen]`` table that keeps the placement and the clock tree counts them.
     - The ``[frozen]`` table keeps placement and clock tree with an ``except`` entry for each added flop group and for fill, and goals bound the cells added and removed. The sign-off's clock-pin slew limit covers the fuller leaves.
     - The ECO's sign-off (``frozen``, ``goals``, ``clocks``).

The review also found that the timing checks of the macros take the 50 ps
hold of their typical view without the 10% derate, which the SDC applies to
cell delays only. At 55 ps, release 1.1's worst hold slack at the fast corner
in bist mode would be -4.7 ps instead of +0.3 ps, and that of release 1.3
(run R11) -4.8 ps instead of +0.2 ps, on 13 macro input pins in bist and 22
in func. It is listed among the open points of the README.

4 Review of the radius-2 self-guided filter
===========================================

The self-guided pipe computed the radius-2 terms ``A`` and ``B`` at every row
and weighted them like radius 1. AV1's box filter process uses them on the
odd rows only, with weights 6 and 5 and a rounding that depends on the row's
parity (specification, section 6.4). The changed sections 6.3 and 6.4, the
reference model and the pipeline of stages 12 to 19 were reviewed by two
reviewers who had no part in the change and who received the requirements
and the plan. One recomputed the arithmetic and the register ranges, the
other worked the pipeline cycle by cycle and timed the changed stage. Table
4.1 lists the failing case and the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-23
     - serious
     - Every parameter set with radius 2 fits its coefficients to a filter that a decoder does not apply. On the bench's self-guided rows case the records of the old pipe differ from AV1's in most sets with radius 2, mostly by a few coefficient steps and a small share of the error. Sets 10 to 13 (radius 1 alone) are exact.
     - Radius 2 reads the odd box rows only. Stage 14 forms a row term per column (rows ``y - 1`` plus ``y + 1`` of an even row, twice row ``y`` of an odd one) and weights it 5 at the sides and 6 at the centre, so one 9-bit rounding serves both parities.
     - The model's self-test against its sample-by-sample form, the regenerated cases, and the bench run ``sgr_rows``.
   * - DR-24
     - minor
     - Section 9 gave a pass ``(N + 2) ** 2`` positions plus a fill of ``N + 6``. The position generator also runs two drain slots, so a pass takes 1,196 cycles for chroma and 4,428 for luma, and the pipe 109,120 cycles for the three units, not 109,024. The workload run measures 109,123.
     - Table 9.1 and its text give the drain slots and the corrected figures.
     - The workload run's ``FIGURE sb_cycles``.

The reviews found no other fault. The register ranges on the changed path
hold with 2,048 to spare on the 19-bit row term of ``B`` and 40,928 on the
23-bit product, and ``f0`` stays within -16,305 .. 16,320. The row parity was
traced at the first and last rows and columns of luma and chroma units and
under stalls, and the changed stage, mapped alone at the slow corner, has
281 ps of slack against 272 ps before the change.

