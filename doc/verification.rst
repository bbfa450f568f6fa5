============================================================
Nichel-LRE verification
============================================================

1 Testbench
===========

The block is verified at its ports by ``tb/lre_tb.sv``, a self-checking
testbench of ``lre_top``. It drives the sample stream, the result stream, the
register port, the resets and the BIST pins, and compares every result beat
with the records that ``model/lre_model.py`` generated into ``tests/cases``.
It never refers to a signal inside ``dut``, writes no file and uses no DPI.
The sign-off tool builds it with Verilator and runs it once per entry of the
``bench`` list in ``design.json``, with the core clock at 941 ps and
``reg_clk`` at 10 ns.

Every run ends with ``BENCH PASS`` only if it made at least one check and no
check failed. A watchdog ends a run that hangs with ``BENCH FAIL``. The
following checks are active in every run:

* each result beat against the expected record, including the unit number,
  which restarts at 0 after a core reset and after a BIST run;
* ``res_data`` and ``res_last`` held while ``res_valid`` waits for
  ``res_ready``, and no beat left over or missing at the end;
* no ``smp_ready`` or ``res_valid`` while ``rst_n`` is low, and no
  ``smp_ready`` in BIST mode;
* ``reg_ack`` high for exactly one cycle, never without a request or during a
  register reset, within 4 ``reg_clk`` cycles for the ``reg`` domain and 12
  for the ``core`` domain, with ``reg_rdata`` zero on a write.

The sample source puts random data on the idle bus, including ``smp_first``
and ``smp_plane``, so that the loader is seen to ignore beats without
``smp_valid``.

2 Runs
======

Table 2.1 lists the twelve runs. The sign-off allows twelve, so three runs
carry a second test after a comma (``+test=framing,copy_reuse``), which
starts from a power-on reset with the bench state cleared.

.. list-table:: Table 2.1 Runs of the testbench
   :header-rows: 1
   :widths: 16 28 36 20

   * - run
     - stimulus
     - checks
     - covers
   * - ``workload``
     - two superblocks (six units, ``sb_natural``) at full rate on both
       streams
     - every record, ``UNIT_COUNT``, ``ERR_COUNT``, ``DP_STATUS``; the
       cycles from the third to the sixth record end at most 120,000
       (``FIGURE sb_cycles``)
     - specification 4 to 7, 9; DR-1, DR-2, DR-11
   * - ``backpressure``
     - four units (``chroma_mix``), source gaps of 30% with long idles,
       ``res_ready`` at 55% with stalls up to 2,500 cycles
     - records, data held while waiting, ``UNIT_COUNT``
     - interface 2; DR-10
   * - ``singular``, ``sgr_rows``
     - seven flat and degenerate units (flat, impulse, identical rows,
       checkerboard, letterbox); then a natural Cb unit with noise, a Cr unit
       and a luma unit whose rows alternate between two levels
       (``sgr_rows``)
     - records with their singular flags and default taps; every beat of the
       ``sgr_rows`` records, whose radius-2 sets depend on the row parity
     - specification 5.5, 6.4, 6.5; DR-4, DR-23
   * - ``framing``
     - a malformed stream: early ``smp_first``, plane code 3, beats without
       ``smp_first``
     - records of the complete units, ``ERR_COUNT`` (3), ``UNIT_COUNT``,
       clear by write
     - specification 3.3, 8.2; DR-7
   * - ``copy_reuse`` (after ``framing``)
     - units A and B at full rate, the first beat of C offered until a copy
       frees, a plane-3 first beat at the next edge, then units D and E
     - that the case occurs (both copies held while C waits, C and the
       plane-3 beat at consecutive edges, D loading while B holds the other
       copy), every record, ``ERR_COUNT`` (1), ``UNIT_COUNT`` (4)
     - specification 8.1, 8.2
   * - ``regs``
     - every register, unmapped addresses, back-to-back transfers, one unit
       with a framing error, core accesses during a core reset
     - ID, reset values, ``SCRATCH`` patterns, read-only fields, latency,
       ``DP_STATUS`` inside a unit, ``core_reset_hit`` (RW1C)
     - interface 3, 4.2
   * - ``bist_fault`` (``[3]``)
     - ``+macro_fault=[3]``: bit 3 stuck at one in ``u_ubuf.g_mem[3]``,
       ``u_corr.g_bank[3]`` and ``u_sgr.g_mem[3]``, and bits 4 and 5 of word
       9 bridged as a wired OR in the macros ``[1]``; two runs, a beat
       waiting on the stream
     - ``bist_fail``, ``BIST_STATUS``, ``BIST_RESULT`` of the stuck bits
       after the first pass and with the bridged macros added at the end, no
       other bit during run 2, ``BIST_CYCLES``, a pin
       start refused while busy, results cleared by a core reset
     - interface 5; one macro of each group
   * - ``bist_fault`` (``g_mem``)
     - ``+macro_fault=g_mem``: every unit buffer and self-guided macro
       faulty, and every bank bridged as a wired AND
     - as above, with ``BIST_RESULT`` = ``0x00FF_FFFF`` at the end
     - interface 5.2, the compare of all 24 macros
   * - ``bist_busy``
     - starts with ``bist_en`` low; ``bist_en`` raised inside a unit and
       starts tried; two clean runs by pin and by register; traffic after
     - refusals and ``refused``, ``DP_STATUS``, the unit finished after
       ``bist_en`` falls, ``BIST_RESULT`` zero, ``bist_done`` held through
       traffic, unit numbers restarted
     - interface 3.3, 5.1; DR-5
   * - ``bist_edges`` (after ``bist_busy``)
     - ``bist_en`` raised between two edges with the block idle and a Cb
       unit offered at full rate from the next edge, lowered after 20, 1 and
       3 edges with the first beat still offered
     - ``smp_ready`` low at every edge with ``bist_en`` high, every beat
       taken after the fall, the records, ``ERR_COUNT`` and ``UNIT_COUNT``
     - interface 5.1
   * - ``reset_core``
     - core resets in a load, in a record, in the second load with the first
       unit in the engines, and against a read at 14 offsets
     - records after each reset, ``UNIT_COUNT`` and ``ERR_COUNT`` cleared,
       read data or ``core_reset_hit``
     - interface 4.2; DR-6, DR-7, DR-13
   * - ``reset_reg``
     - register resets at every cycle of a core and of a register transfer,
       with traffic running
     - acknowledge or cut, ``SCRATCH`` and ``PORT_STATUS`` cleared, datapath
       unaffected
     - interface 4.3; DR-6
   * - ``reset_both``
     - both resets at a random point of traffic and register activity, then
       test mode with the register domain on ``clk``
     - reset values, traffic after the resets, register port in test mode
     - interface 4.1, 6
   * - ``luma_stall``
     - two luma units with gaps and long stalls on both streams
     - records, ``res_data`` held
     - interface 2

The macro models stick data bit 3 at one in every macro whose instance path
contains the ``+macro_fault`` string. The ``bist_fault`` run derives the
expected ``BIST_RESULT`` from that string and the instance names of the
interface specification, table 5.1, and fails if the string names no macro.

3 Correlation unit test
=======================

``tb/lre_corr_tb.sv`` tests ``lre_corr`` with ``lre_ubuf`` alone. It writes
two chroma units (``corr_chroma``) and two luma units (``corr_luma``) into
the unit buffer, loading the second copy while the array works on the first,
and compares every used bank word (25 words of 12 banks for chroma, 54 for
luma) with the model's bank image. It also checks ``wn_desc`` and that
``copy_done`` comes before ``wn_start``. It covers DR-1 and DR-9.

Table 3.1 gives the result of the run made for this document (Verilator,
941 ps).

======== ========================= ================ =========
unit     plane                     sums ready after  bank words
======== ========================= ================ =========
0        chroma                    6,145 cycles      300, 0 wrong
1        chroma                    6,412 cycles      300, 0 wrong
2        luma                      54,476 cycles     648, 0 wrong
3        luma                      55,317 cycles     648, 0 wrong
======== ========================= ================ =========

The run passed with 1,912 checks in 126,527 cycles.

4 Mutant check
==============

4.1 Result
----------

The sign-off tool draws 30 mutants over all modules and 20 in control logic,
and requires 26 and 14 of them to be caught. Table 4.1 gives the result
before and after the changes of section 4.2, and on the self-guided pipe
rebuilt for area (the clean-clone run of ``make ci``).

=================================== ============ ============ ============
out folder                          all          control      survivors
=================================== ============ ============ ============
``build/signoff_runs/mut2``         27 of 30     18 of 20     5, 12, 24, 90, 97
``build/signoff_runs/mut4``         28 of 30     18 of 20     5, 24, 90, 97
``build/signoff_runs/ci_function``  29 of 30     19 of 20     5, 96
release 1.3 (``make bench``)        29 of 30     19 of 20     5, 96
=================================== ============ ============ ============

In the first two, mutant 14 was proven equivalent by the tool and mutant 99
set aside by its rule. The rebuilt pipe no longer has the edge registers of
survivors 24 and 90, and survivor 96 of the last run is the lost reset of
``s2_pf`` that was survivor 97 before (section 4.5).

4.2 Survivors
-------------

Table 4.2 gives each survivor and its outcome.

.. list-table:: Table 4.2 Survivors of the mutant check
   :header-rows: 1
   :widths: 8 36 16 40

   * - mutant
     - change
     - outcome
     - reason
   * - 12
     - ``u_ubuf.g_mem[3].u_ram.test_cmp`` stuck at 0 in
       ``test_cmp & bist_en`` (``lre_ram_ubuf.sv``, line 78)
     - caught
     - Macro 3 of the unit buffer never compares, so its fault is missed.
       The old fault run injected only into ``g_bank[5]``. The runs
       ``bist_fault`` with ``[3]`` and with ``u_ram`` now read
       ``0x0080_0800`` and ``0x00FF_FFF7`` instead of ``0x0080_0808`` and
       ``0x00FF_FFFF``.
   * - 5
     - bit 4 of the next value of ``b_first`` stuck at 0
       (``lre_ubuf.sv``, line 70)
     - equivalent
     - See section 4.3.
   * - 24 (gone)
     - enable of the second write of ``edge_e[0]`` inverted (``lre_sgr.sv``,
       the ``else if`` of line 832)
     - equivalent
     - See section 4.4.
   * - 90 (gone)
     - second write of ``edge_cs1[0]`` also enabled when the first is
       (``lre_sgr.sv``, line 832)
     - equivalent
     - See section 4.4.
   * - 97, later 96
     - synchronous reset of ``s2_pf`` lost (``lre_sgr.sv``, line 705, later 725)
     - equivalent
     - See section 4.5.

4.3 Arbitration of macro 4
--------------------------

With mutant 5, ``b_first[4]`` stays 0, so port A (correlation array) wins
every conflict on macro 4 (copy 1, rows with ``R mod 4 = 0``) instead of
alternating with port B. Both ports keep their own request order, a request
stalls only while the other port is granted the same macro, and port A moves
to other words after every grant and stops requesting when its unit is read.
Every read of port B is therefore granted after a bounded delay, and the
data returned to each engine is unchanged. The change shows only in the
cycle at which the self-guided pipe gets some reads, so the records, their
order and every handshake rule stay the same. In the ``workload`` run the
mutant gives 109,124 cycles against 109,123, well inside the limit of
120,000 that the run now checks. No port rule or register depends on the
order of conflicts, so no test can catch the mutant without fixing the
cycle timing of the records, which the specification leaves open.

4.4 Radius-1 sums of the outer edge columns
-------------------------------------------

This section describes the pipe before it was rebuilt for area. The rebuilt
pipe keeps no radius-1 state for the outer edge columns, so these mutants
cannot be drawn any more.

The self-guided pipe keeps the column sums of the edge columns 0, 1, N+4
and N+5 in ``edge_cs2``, ``edge_cs1``, ``edge_d1``, ``edge_d2`` and
``edge_e``, indexed by ``eidx`` 0 to 3 in that order. The radius-1 box of a
position ``x`` in ``-1 .. N`` spans bordered columns ``x + 2 .. x + 4``, so
only columns 1 to N+4 enter a radius-1 sum. The box sum logic reads
``edge_cs1[1]`` and ``edge_cs1[2]`` only. ``edge_cs1[0]`` and
``edge_cs1[3]`` are read only into ``s2_ebase1``, whose result ``s3_ecs1``
is written back only into ``edge_cs1[s3_eidx]``, with ``s3_eidx`` equal to
the index that was read because ``s1_eidx``, ``s2_eidx`` and ``s3_eidx`` all
advance on the same gated clock. ``edge_e[i]`` is read only into the same
radius-1 update and so reaches only ``edge_cs1[i]``.

Mutant 24 makes ``edge_e[0]`` take the main-path value in most cycles, and
mutant 90 makes ``edge_cs1[0]`` take the main-path sums on every update of
column 0. Both change only index 0, which feeds back only into itself, so
neither reaches a result. The same holds for index 3.

4.5 Reset of ``s2_pf``
----------------------

``s2_pf`` takes ``s1_pf`` on every enabled edge, and the enable of the
pipe clock includes the reset. ``s1_pf`` is itself reset, so without its own
reset ``s2_pf`` is 0 from the second cycle of any reset of two cycles or
more. A core reset lasts at least 40 ns, which is far longer. The end of a
BIST run clears the datapath for one cycle only, but a run starts only with
the datapath idle and the sequencer starts no job in BIST mode, so
``s1_pf`` is already 0 at that cycle. The mutant never changes ``s2_pf``
after a reset ends, so it is equivalent at the ports.

5 Coverage
==========

Table 5.1 gives the code coverage of the twelve runs together (out folder
``build/signoff_runs/cov2``). The tool requires 90% of lines and branches.

========== ================= =========
measure    covered           share
========== ================= =========
lines      2,209 of 2,224    99.3%
branches   978 of 989        98.9%
========== ================= =========

33 points in constant functions or in code that constants switch off are not
counted. The clean-clone run of ``make ci`` after the self-guided pipe was
rebuilt gave the same shares (``build/signoff_runs/ci_function``). Nine of
the 11 branches not reached are the arithmetic corners
listed in section 6. The other two are case defaults that no state or slot
code reaches (``lre_wiener``, lines 114 and 1135).

6 Netlist checks
================

The whole sign-off runs on the routed R1, R4, R5 and R6 databases passed
their gate-level simulations (``gatesim``, 24 of 24 items from R4 on): every
bench run on the synthesized and on the final netlist, from three random
starts and from all ones, including the BIST runs with a planted macro
fault. The project's own scripts gave the following on the final netlists.
The R6 column is the final database with the ECO of 3acfee2, and the
rebuild of release 1.0 from a clean checkout gave the same figures (the run
record, section 2.33). R1 gave 0 of
14,553 bits wrong over 16 chains of 843 to 844 flops, with 27 clock gates.

========================== ============================== ============================== ==============================
check                      R4 final netlist               R5 final netlist               R6 final netlist
========================== ============================== ============================== ==============================
scan shift simulation      0 of 14,890 bits wrong         0 of 14,890 bits wrong         0 of 14,890 bits wrong
chains                     16, of 864 to 865 flops        16, of 864 to 865 flops        16, of 864 to 865 flops
clock-gate test enables    340 of 340 on ``scan_en``      340 of 340 on ``scan_en``,     as R5
                                                          through its buffer tree
register copies            88 head and centre flops and   as R4                          as R4
                           72 operand selects, each on
                           its own lanes
SLVT share                 5.5%                           4.5%                           3.4%
four-state simulation      passed                         passed                         passed
========================== ============================== ============================== ==============================

The register copy check was seen to fail on the P5 netlist, in which
synthesis had merged the copies (22 head and centre flops, 12 selects).

Each of these checks is also planted with a fault of its own in the
sign-off configuration, so that the sign-off sees it fail: a macro turned
and a cell in the keep-out, a chain two flops short, SLVT over 35%, one
chain link cut, ``bist_done`` without its reset value, a cut M7 strap for
the power sources, a thinned VSS grid for the power and IR drop of bist and
shift, and a hand-off model arc moved by 10 ps. The run record, section
2.35, gives which of them the sign-off has run and caught.

The read indices of four register arrays of the Wiener solver and the
self-guided pipe are wider than the arrays. The bench cannot assert that a
used index stays inside, because the sign-off's design check fails a bench
that reaches inside the design, so the specification, section 10, gives
the reasons instead.

``rtl`` failed on R1 because synthesis had renamed the flops of widened
register arrays (runs, section 2.7), and passed on R4, whose synthesis maps
arrays word by word. ``equiv`` passed on both.

7 Not tested
============

The following are not exercised by the testbench:

* a negative divisor and the saturation of the divider (``lre_div``,
  lines 111, 145 and 147), and a zero divisor returned to the self-guided
  pipe (``lre_sgr``, line 1818);
* the clamp of the self-guided error below 0 and above ``2**32 - 1``
  (``lre_sgr``, lines 1791 and 1793);
* the saturation of the elimination factor and the clamp of a tap above its
  range in the Wiener solver (``lre_wiener``, lines 951, 953 and 960);
* ``ERR_COUNT`` saturation at 255, the wrap of the unit number at ``2**14``
  and of ``UNIT_COUNT`` at ``2**16``;
* a framing error in the cycle of an ``ERR_COUNT`` write, and a BIST start by
  register and pin in the same cycle (interface specification, section 3.3);
* a BIST read-1 miss, because the macro models stick a bit at one only, and
  any macro fault in functional traffic;
* scan shift, clock gating in four-state simulation and the netlist, which
  other checks cover;
* the cycle timing of records beyond the ``sb_cycles`` limit, so mutants that
  only move a conflict or a stall (section 4.3) cannot be caught.
