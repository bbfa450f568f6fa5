============================================================
Nichel-LRE integration notes
============================================================

1 Overview
==========

Nichel-LRE (top module ``lre_top``) is placed in the chip as one flat hard
block of 271.026 x 216.810 um, with the core 1.35 um inside the die at the
west and east edges and 1.08 um at the north and south edges. It holds 24
SRAM macros and 140,793 standard cells (release 1.3, run R11), runs its datapath on ``clk`` at
1.0625 GHz (941 ps) and its register port on ``reg_clk`` at 100 MHz, and has
three modes (func, bist and shift), 16 scan chains and memory BIST. Signals
use M1 to M7, and M8 and M9 are left to the chip's grid.

The measured figures are those of release 1.3, except where a table names
an earlier run. They come from the final database of run R11 and from the
whole sign-off run on it, which gave SIGNOFF PASS, as did the release run
(the run record, section 2.43). Release 1.3 has the outline, pins and grid of releases 1.0 and 1.1, with new
RTL, placement, tree and routing.

The macros have a typical timing view only. The clock figures of Tables 4.1
and 4.2, the timing models, the power of Table 10.1 and the IR drops of
section 2.2 rest on it and are estimates. The pin and strap geometry, the
keep-out, the scan chains and the BIST cycle count do not depend on it.

2 Pins and supply
=================

2.1 Signal pins
---------------

Signal pins are placed on the die edge, on M4 at the west and east edges and
on M5 at the north edge. The south edge and the west edge below y = 36 um
carry no pins, to keep clear of the keep-out. The north edge is cut into
thirds of the die width, with scan and ``test_mode`` in the west third,
clocks and resets in the middle third, and the register port and BIST pins
in the east third. Table 2.1 gives each group, with pin centres in die
coordinates from the southwest corner.

.. table:: Table 2.1 Signal pin groups, run R1

   ======================================== ===== ===== ===== =====================
   pins                                     count edge  layer span (um)
   ======================================== ===== ===== ===== =====================
   ``smp_*``                                85    west  M4    y 64.332 to 108.684
   ``res_*``                                67    east  M4    y 107.628 to 142.476
   ``scan_*``, ``test_mode``                34    north M5    x 72.780 to 90.204
   ``reg_rst_n``, ``rst_n``, ``reg_clk``    3     north M5    x 135.084 to 136.140
   ``clk``                                  1     north M5    x 180.492
   ``bist_*``, ``reg_*`` (port)             79    north M5    x 181.020 to 222.204
   ======================================== ===== ===== ===== =====================

Pins of a group stand 0.528 um apart. The pin placer orders the bits of a
bus for wire length, so ``smp_data``, ``res_data``, ``scan_in`` and
``scan_out`` are not in bit order, and the single pins of the west and east
groups stand among the data bits. Along the north edge from west to east the
order is ``scan_in``, ``scan_en``, ``scan_out`` (with ``test_mode`` among its
bits), ``reg_rst_n``, ``rst_n``, ``reg_clk``, ``clk``, ``bist_en``,
``bist_fail``, ``bist_start``, ``reg_ack``, ``reg_addr[0]`` to
``reg_addr[7]``, ``reg_rdata``, ``reg_req``, ``reg_wdata``, ``reg_we`` and
``bist_done``. ``reg_rdata`` and ``reg_wdata`` run in name order (bits 0,
10 to 19, 1, 20 to 29, 2, 30, 31, 3 to 9). The abstract view gives the exact
positions, and the P5 placement put the signal pins where R1 had them.

2.2 Supply pins and the chip grid
---------------------------------

The block's supply pins are its vertical M7 straps, which run the core height
from y = 1.071 to 215.739 um, and the chip's horizontal M8 grid lands on
them. Table 2.2 gives the straps of each grid. The grid of R5, which the
specification, section 13.4, now requires, keeps the metal of the P5 grid in
straps that the kit's M7.W.2 rule allows (horizontal width at most 640 nm),
100 for VSS and 99 for VDD.

.. table:: Table 2.2 M7 supply straps

   ========== ========== ========== ======== ===================== =====================
   database   width (um) pitch (um) per rail VSS centres x (um)    VDD centres x (um)
   ========== ========== ========== ======== ===================== =====================
   R1         0.544      10.8       25       3.350 + 10.8 n        4.022 + 10.8 n
   P5 to R4   1.088      5.4        50       3.350 + 5.4 n         5.038 + 5.4 n
   R5 on      0.544      2.7        100, 99  2.350 + 2.7 n         3.494 + 2.7 n
   ========== ========== ========== ======== ===================== =====================

The IR analysis feeds each rail where the chip's M8 straps of the rail cross
the block's M7 straps of the rail, and holds each feed point at the ideal
supply. Table 2.3 gives
the assumed M8 straps, 40 um apart for each rail and interleaved 20 um.

.. table:: Table 2.3 Assumed chip M8 straps and feed points

   ====== ============================= ==================================
   rail   M8 strap centres y (um)       feed points
   ====== ============================= ==================================
   VDD    20, 60, 100, 140, 180         495 (R5 on), 250 (P5 to R4), 125 (R1)
   VSS    40, 80, 120, 160, 200         500 (R5 on), 250 (P5 to R4), 125 (R1)
   ====== ============================= ==================================

The block's IR figures hold for this grid or a denser one. In the sign-off
of release 1.3 (run R11) the drop was 1.59% (11.1 mV) on VDD and 1.80%
(12.6 mV) on VSS, against the specification's 3% on each rail (21 mV).
Release 1.0 gave 1.56% and 1.81%, and R5 1.56% and 1.80%. R4, with the straps of P5 and half
the feed points, gave 1.60% and 2.12%, and R1's narrower straps 2.888% and
4.861%. The 1.088 um straps of P5 to R4 broke the kit's M7.W.2 rule, which
the straps of R5 meet.

The drops of the levels of a hierarchy add. The block's 3% is the drop from
the feed points down to its cells only, and the chip's own drop down to the
feed points (its grid, M8 and the M8 to M7 vias) comes on top of it. The
chip must therefore reserve 3% of its static IR budget for the block and
hold its own grid within the remainder.

3 Keep-out
==========

The 30 x 30 um square at the southwest corner of the die (x and y from 0 to
30 um) is kept for the chip's process and thermal monitor. The block places
no cell there. A hard placement blockage with a 2 um halo covers 0 to 32 um,
and the standard cell rows stop at its edge, which keeps the cell rails out.
Routing obstructions on M1 to M5 cover the square and the M5 straps stop at
it, which leaves M6 and M7 as the only layers that the block may use there.
In R1, R4 to R6 and R11 the block's only wiring in the square was on M6 and M7.
M1 to M5 are free for the monitor and for the chip's wiring to it. The
project's floorplan check fails on any block wire or via below M6 inside the
square.

The abstract view of the hand-off leaves M1 to M5 open over the square.
OpenROAD's abstract writer turns the keep-out's routing blockages into
obstructions on M1 to M5, so the hand-off LEF is that view with those
removed. The views of release 1.3 (run R11) have no M1 to M5 obstruction
over the square, and its 159 M6 and M7 shapes there are obstructed.

4 Clocks
========

4.1 Insertion delay and skew
----------------------------

Table 4.1 gives the clock arrival at the register clock pins from the
``clk`` and ``reg_clk`` ports, with extracted parasitics. Func and bist have
the same trees. The port budgets of section 8.2 count from the mean arrival,
and chip registers that face the block are balanced to it.

.. table:: Table 4.1 Clock arrival at the register clock pins, release 1.3 final database, run R11 (ps)

   =========== =========== ====== ====== ====== ====== ====== ======
   mode        domain      corner sinks  min    mean   max    skew
   =========== =========== ====== ====== ====== ====== ====== ======
   func, bist  ``clk``     SS     13,755 315.7  357.6  399.6  83.8
   func, bist  ``clk``     FF     13,755 192.1  222.7  264.1  72.0
   func, bist  ``reg_clk`` SS     121    125.6  128.2  132.0  6.3
   func, bist  ``reg_clk`` FF     121    74.8   77.3   80.1   5.3
   shift       both        SS     13,876 315.7  357.9  399.6  83.8
   shift       both        FF     13,876 192.1  222.8  264.1  72.0
   =========== =========== ====== ====== ====== ====== ====== ======

The rows come from the flow's clock report of the final database. In shift
both domains run from ``clk``: the test clock is tapped from the ``clk``
tree ahead of its leaves, so the register domain arrives among the core
flops (R1 tapped it after the whole tree, about 440 ps behind). In func and
bist the 196 ``clk`` registers on port paths that the flow's report lists
lie from 14.1 ps before to 3.0 ps after the mean at SS and from 6.3 ps
before to 10.2 ps after it at FF, within the specification's 47.05 ps, and
the 75 ``reg_clk`` port registers within 2.6 ps of theirs.

4.2 Macro clock lead
--------------------

The macro clock pins are hung on the ``clk`` tree ahead of the flops that
drive the macro inputs, with a target lead of 50 ps at FF, to meet the
macros' 55 ps input hold. In R6 one unit buffer macro was clocked 20.9 ps
after its launching flops at SS, because its tap was chosen before the
global route stage balanced the tree again (runs record, section 2.27). The
ECO gave the two buffers that clock that macro alone the faster threshold,
which brought it to 7.0 ps after its launching flops in release 1.0
(runs record, sections 2.30 and 2.33). In release 1.3 (run R11) six
correlation banks (``u_corr.g_bank[0]``, ``[1]``, ``[3]``, ``[6]``, ``[7]``
and ``[8]``) are clocked after their launching flops at SS or FF, by up to
43.1 ps at SS and 6.5 ps at FF, and their input hold is met by the flow's
hold buffers instead (0.4 ps of slack at the worst bank in the flow's
report).
Table 4.2 gives the lead (the launching flops' mean arrival less the
macro's) and the macro clock arrival, from the flow's clock report of the
final database, which covers SS and FF only.

.. table:: Table 4.2 Macro clock lead and arrival, release 1.3 final database, run R11 (ps)

   ============ ====== ============== ============== ============== ==============
   macros       count  lead SS        lead FF        arrival SS     arrival FF
   ============ ====== ============== ============== ============== ==============
   ``u_ubuf``   8      30.5 to 69.0   32.2 to 49.1   283.4 to 322.0 169.5 to 186.3
   ``u_corr``   12     -43.1 to 55.7  -6.5 to 44.4   300.4 to 400.1 176.6 to 231.3
   ``u_sgr``    4      10.5 to 67.7   15.2 to 47.6   299.1 to 345.5 180.0 to 207.7
   ============ ====== ============== ============== ============== ==============

5 Resets
========

Both resets are asserted asynchronously and released through two-flop
synchronizers. Both clocks must run during a reset and for 40 ns after its
release. Table 5.1 gives the minimum length of each and the section of the
interface specification that describes a reset of one domain alone.

.. table:: Table 5.1 Resets

   ============== =========== =========== =================================== =======
   pin            domain      minimum low reset of this domain alone          section
   ============== =========== =========== =================================== =======
   ``rst_n``      ``clk``     40 ns       datapath and BIST cleared           4.2
   ``reg_rst_n``  ``reg_clk`` 40 ns       register port cleared, core runs    4.3
   ============== =========== =========== =================================== =======

In test mode the synchronizers pass the pins through, and the tester drives
the resets of both domains directly.

6 Modes
=======

Three pins set the mode. Table 6.1 gives their settings and the clocks of
each mode.

.. table:: Table 6.1 Modes

   ====== ============= ================== ============= ======== ==========================
   mode   ``test_mode`` ``scan_en``        ``bist_en``   ``clk``  register domain clock
   ====== ============= ================== ============= ======== ==========================
   func   0             0                  0             941 ps   ``reg_clk``, 10 ns
   bist   0             0                  1             941 ps   ``reg_clk``, 10 ns
   shift  1             1 shift, 0 capture 0             5 ns     ``clk``, through a mux
   ====== ============= ================== ============= ======== ==========================

``bist_en`` and ``test_mode`` are static and may change only while the block
is idle or in reset. A unit still inside an engine when ``bist_en`` rises
may carry wrong results, and the datapath is drained first (``DP_STATUS``
bit 0 reads idle). ``test_mode`` switches the register domain's clock
through a plain multiplexer, which gives no protection against a glitch.

``scan_en`` is held low outside test mode, and it is also the test enable of
the clock gates. In test mode it may change at any ``clk`` cycle within the
shift budget of section 8.2. The shift constraints leave it free, so that
shift and capture paths are timed together in one mode.

7 Scan
======

All flops except the four of the two reset synchronizers are scan flops on
16 chains, stitched by location after placement and ordered again by clock
leaf after the clock tree, with the same flops on each chain. One clock shifts all
chains, and no lockup latch is used. Shift runs at 200 MHz, with the tester
driving and strobing the pins 2.25 ns from the ``clk`` edge. Capture
(``scan_en`` low) is timed at the same 5 ns clock, and no faster capture
clock is timed. Table 7.1 gives the chains.

.. table:: Table 7.1 Scan chains

   =========== ======== ============== ===================
   database    chains   scan flops     chain length
   =========== ======== ============== ===================
   R1          16       13,495         843 to 844
   P5          16       13,468         841 to 842
   R4 to R6    16       13,830         864 to 865
   R11         16       13,872         867
   =========== ======== ============== ===================

A full load of the R11 chains takes 867 shift cycles (4.34 us at 200 MHz).
``SDFHx1`` has only an inverted output, and the chains invert between some
flops. The hand-off carries the chain order of its own netlist as a text
view. A header line per chain gives its length and whether ``scan_out`` is
inverted against ``scan_in``. Each further line gives the chain, the
position (0 for the flop next to ``scan_in``), the flop instance and whether
the flop holds the complement of the bit shifted in at ``scan_in``.

8 Timing models and budgets
===========================

8.1 Timing models
-----------------

The hand-off contains a Liberty model for each mode and corner, the abstract
LEF, the GDS, the netlist, the SPEF, one self-contained SDC for each mode,
the chain order and the register map, listed with sizes and checksums in its
``README.txt``. ASAP7 has one set of extraction rules, so one SPEF serves
every corner. ``make handoff`` writes the views from the final database
into ``build/lre/handoff``. The chain order is traced in the final netlist,
and the hand-off check finds each macro of the register map in that
netlist. Table 8.1 gives the model to use in each mode.

.. table:: Table 8.1 Timing models

   ================================= ====== ============================================
   model                             mode   use
   ================================= ====== ============================================
   ``lre_top_func_{ss,tt,ff}.lib``   func   mission mode
   ``lre_top_bist_{ss,tt,ff}.lib``   bist   memory BIST through the pins or registers
   ``lre_top_shift_{ss,tt,ff}.lib``  shift  scan shift and capture at 5 ns
   ================================= ====== ============================================

The ss models are for setup (SS, 0.63 V, 100 C), the ff models for hold and
the tt models for power and typical timing. Each model is written from the
final database and its SPEF with propagated clocks, and its arcs include the
clock insertion of its own run. The SDC's port driving cells and output loads
are left out of the models, as the chip supplies its own drivers and loads,
and the models carry no OCV derate, which the chip applies. The hand-off
check holds each mode's ss model to the block's own timing within 3 ps at a
sample input, a result output and the register port. The macros have one
typical view, which all corners use under a 10% derate. The macro cells
are empty in the GDS, because the kit's macros ship no layout. The SDC files
take the register nearest the clock's mean arrival as the reference of each
port delay, through a procedure of the sign-off tool, and are read where
that tool is installed.

8.2 Port budgets
----------------

The block was closed to the budgets of Table 8.2. Each budget is the delay
allowed outside the block, counted from the mean clock arrival at the
block's registers, with 30 ps of setup and 8 ps of hold uncertainty. Inputs
are driven by ``BUFx4_ASAP7_75t_R`` and outputs loaded with 10 fF.

.. table:: Table 8.2 Port budgets

   ============================ =========== =========== ============ ==================================
   ports                        modes       clock       outside, max set by
   ============================ =========== =========== ============ ==================================
   ``smp_*``                    func, bist  ``clk``     376 ps       the specification
   ``res_*``                    func, bist  ``clk``     470 ps       the specification
   ``reg_*``                    func, bist  ``reg_clk`` 4.0 ns       the specification
   ``scan_in``, ``scan_out``    func, bist  ``clk``     470 ps       interface specification, section 6
   every timed pin              shift       ``clk``     2.25 ns      the specification
   ============================ =========== =========== ============ ==================================

Each budget applies to inputs and outputs alike, with a minimum of 0 ps. The
chip may treat the scan pins as static in func and bist. The asynchronous
``bist_start``, ``rst_n`` and ``reg_rst_n`` are bounded to 941 ps into the
block with no hold check, ``bist_done`` and ``bist_fail`` to 941 ps from
their registers, and ``test_mode`` and ``bist_en`` are not timed.

9 Memory BIST
=============

A BIST run tests all 24 macros with March C-, the three macro groups in
parallel. It is run through the register port as follows (registers in the
interface specification, table 3.2, macro bits in its table 5.1). Core
registers answer within 12 ``reg_clk`` cycles while ``clk`` runs.

1. With the datapath idle, raise ``bist_en``.
2. Write 1 to ``BIST_CTRL`` bit 0, or raise ``bist_start`` for at least four
   ``clk`` cycles. A start with ``bist_en`` low, with a run busy or with the
   datapath not idle is refused and sets ``BIST_STATUS`` bit 3.
3. Poll ``BIST_STATUS`` until bit 0 (done) is set. Bit 1 is set if any
   macro failed.
4. Read ``BIST_RESULT`` (one fail bit per macro) and ``BIST_CYCLES``.
5. Lower ``bist_en``. The loader, sequencer, engines and packer were cleared
   at the end of the run as after a core reset.

``bist_done`` and ``bist_fail`` give the same result on pins and hold until
the next start that is taken, or a core reset. A run has two passes, the
second with an alternating data background (interface specification,
section 5.2), which finds a bridge between two neighbouring bit lines of a
macro. It takes 5,131 ``clk`` cycles, 4.83 us at 941 ps, from the start
pulse to ``bist_done``, against the specification's 40,000, and
``BIST_CYCLES`` reads 5,128. The bridged-bit runs on the placed netlist of
run R9 took 5,131 cycles and reported exactly the bridged macro. The interface
specification, table 3.2, is the reference for the register map.

10 Power
========

Power was measured at TT with extracted parasitics, on the activity of a
gate-level simulation of each mode with every pin annotated, on the final
layout of release 1.3 (run R11). In func mode this is the ``workload``
bench run of the sign-off (two superblocks at full rate, ``clk`` at
941 ps, ``reg_clk`` at 10 ns). In bist mode it is one BIST run over all 24
macros, the 5,131 ``clk`` cycles at 941 ps from the start pulse to
``bist_done``, with ``reg_clk`` at 10 ns. In shift mode it is the 1,798
clocks at 5 ns of the scan shift simulation, which shifts a pseudo-random
pattern through all 16 chains. The bist and shift figures come from
``make mode-power``, which simulates the final netlist and writes its table
to ``reports/mode_power.txt`` in the build. Table 10.1 gives the power of
each mode and its static IR drop on each rail.

.. table:: Table 10.1 Power (mW) and static IR drop (% of 0.7 V) by mode at TT

   ===== ====== ====== ====== ============= ========== ============= ======= ====== ======
   mode  clk    total  macros combinational sequential clock network leakage IR VDD IR VSS
   ===== ====== ====== ====== ============= ========== ============= ======= ====== ======
   func  941 ps 202.3  153.0  16.1          14.7       18.4          3.3     1.59   1.80
   bist  941 ps 189.4  152.8  8.1           11.2       17.3          3.4     1.66   1.92
   shift 5 ns   82.2   59.9   10.7          6.2        5.4           3.3     0.41   0.61
   ===== ====== ====== ====== ============= ========== ============= ======= ====== ======

The func parts are the sign-off's power groups and its IR check. The bist
and shift parts are the groups of OpenROAD's power report, whose clock
network holds the clock buffers and clock gates. Leakage is part of each
group and is also given on its own. The macro figures count both the
macros' Liberty power and the specification's figure for each macro,
2.0 mW for each ``fakeram_256x128`` and 1.2 mW for each two-port macro (the
run record, section 2.7). As the macros have typical views only and their
figures are the specification's, every figure of Table 10.1 is an
estimate.

The IR analysis of bist and shift uses the grid, the feed points of Table
2.3 and the kit's layer resistances as the sign-off does, with the power of
each instance from the mode's own run. Bist has the largest drop of the
three modes, 11.6 mV on VDD and 13.4 mV on VSS against 11.1 and 12.6 mV in
func, within the specification's 3% (21 mV) on each rail. In shift
mode the macros run on the 5 ns shift clock with enables that follow
whatever the chains hold, and their Liberty power is 24.7 mW.
