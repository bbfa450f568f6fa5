============================================================
Nichel-LRE interface specification
============================================================

1 Ports
=======

The block has two clock domains. ``clk`` (1.0625 GHz) runs the datapath,
BIST and the core side of the register file. ``reg_clk`` (100 MHz,
asynchronous to ``clk``) runs the register port. Table 1.1 lists every port.

================= ===== ===== ========= ===================================================
port              dir   width domain    meaning
================= ===== ===== ========= ===================================================
``clk``           in    1     --        core clock
``rst_n``         in    1     async     core reset, active low
``reg_clk``       in    1     --        register port clock
``reg_rst_n``     in    1     async     register domain reset, active low
``smp_valid``     in    1     clk       sample beat valid
``smp_ready``     out   1     clk       sample beat taken when both are high
``smp_data``      in    80    clk       four pairs ``{source[9:0], post-CDEF[9:0]}``
``smp_first``     in    1     clk       first beat of a unit
``smp_plane``     in    2     clk       plane of the unit, read with ``smp_first``
``res_valid``     out   1     clk       record beat valid
``res_ready``     in    1     clk       record beat taken when both are high
``res_data``      out   64    clk       record beat
``res_last``      out   1     clk       last beat of a record
``reg_req``       in    1     reg_clk   register request
``reg_we``        in    1     reg_clk   write when high, else read
``reg_addr``      in    8     reg_clk   register word address
``reg_wdata``     in    32    reg_clk   write data
``reg_ack``       out   1     reg_clk   transfer complete
``reg_rdata``     out   32    reg_clk   read data, valid with ``reg_ack``
``test_mode``     in    1     static    scan test mode
``scan_en``       in    1     clk       scan shift enable
``scan_in``       in    16    clk       scan chain inputs
``scan_out``      out   16    clk       scan chain outputs
``bist_en``       in    1     static    BIST mode
``bist_start``    in    1     async     BIST run request, rising edge
``bist_done``     out   1     clk       BIST run finished
``bist_fail``     out   1     clk       BIST run found a faulty macro
================= ===== ===== ========= ===================================================

2 Sample and result streams
===========================

2.1 Samples
-----------

A beat transfers on a rising edge of ``clk`` where ``smp_valid`` and
``smp_ready`` are both high. ``smp_valid`` may be low between any two beats,
and the source must keep a beat stable while ``smp_valid`` is high and
``smp_ready`` is low. ``smp_ready`` does not depend combinationally on
``smp_valid``. The sample order, the beat count of a unit and the framing
rules are given in the specification, sections 3 and 8.2.

The loader accepts the first beat of a unit only when a unit buffer copy is
free. Beats that the framing rules drop are taken (``smp_ready`` high) and
discarded.

2.2 Results
-----------

A record beat transfers on a rising edge of ``clk`` where ``res_valid`` and
``res_ready`` are both high. ``res_ready`` may fall at any time and no beat
is lost. ``res_valid`` does not depend combinationally on ``res_ready``.
Once ``res_valid`` is high, ``res_data`` and ``res_last`` hold until the beat
transfers. The record format is given in the specification, section 7.
Records leave in unit order.

3 Register port
===============

3.1 Protocol
------------

The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds all four until the rising edge of ``reg_clk`` at
which ``reg_ack`` is high. ``reg_ack`` is high for exactly one cycle per
transfer, and ``reg_rdata`` is valid in that cycle (zero for a write). The
transfer completes at that edge. The master may keep ``reg_req`` high in the
next cycle to start the next transfer.

An access to a register of the ``reg`` domain is answered within 4
``reg_clk`` cycles. An access to a register of the ``core`` domain crosses
to ``clk`` and back through a four-phase handshake with held data, and is
answered within 12 ``reg_clk`` cycles while ``clk`` runs.

3.2 Register map
----------------

Addresses are word addresses. The register domain answers an access to an
unmapped address within 4 ``reg_clk`` cycles, so it never meets a core reset.
Reads of unmapped addresses, and of bits outside the listed fields of a mapped
register, return zero. Writes to either, or to read-only fields, have no
effect.

======= ================ ====== ======= =====================================================
address name             domain access  fields
======= ================ ====== ======= =====================================================
0x00    ``ID``           reg    RO      ``0x4C52_4501``
0x01    ``SCRATCH``      reg    RW      [31:0] free for software
0x02    ``PORT_STATUS``  reg    RW1C    [0] ``core_reset_hit``: an access met a core reset
0x10    ``BIST_CTRL``    core   WO      [0] write 1 to start a BIST run, reads as zero
0x11    ``BIST_STATUS``  core   RO      [0] done, [1] fail, [2] busy, [3] refused, [4] BIST mode
0x12    ``BIST_RESULT``  core   RO      [23:0] one fail bit per macro (table 5.1)
0x13    ``BIST_CYCLES``  core   RO      [15:0] ``clk`` cycles of the last run, start to done
0x20    ``ERR_COUNT``    core   RW      [7:0] framing errors, each counted one ``clk`` cycle
                                        after its beat transfers, saturating; any write clears
0x21    ``UNIT_COUNT``   core   RO      [15:0] records sent since the core reset, wrapping,
                                        each counted one ``clk`` cycle after its last beat
                                        transfers
0x22    ``DP_STATUS``    core   RO      [0] datapath idle: no unit loading, in an engine or
                                        in the packer, [2:1] copy free, [3] loader in a unit
======= ================ ====== ======= =====================================================

3.3 Requests that meet
----------------------

* A framing error in the cycle of an ``ERR_COUNT`` write: the write wins and
  the count reads zero afterwards.
* A BIST start by register write and by ``bist_start`` in the same cycle:
  one run starts, and ``refused`` stays clear.
* A BIST start while a run is busy, while ``bist_en`` is low, or while the
  datapath is not idle: the start is refused and ``refused`` is set. It
  clears at the next start that is taken.
* A read of ``BIST_RESULT`` during a run returns the fail bits found so far.
* Register accesses and sample or result traffic use separate resources, so
  their order is free.

4 Resets
========

4.1 Minimum lengths
-------------------

``rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
through two-flop synchronizers. Each must stay low for at least 40 ns, which
covers two periods of its own clock and three periods of ``reg_clk``, so that
the synchronizer of the other domain sees it. Both clocks must run during a
reset and for 40 ns after its release.

4.2 Core reset alone
--------------------

A core reset clears the loader, both unit buffer copies' states, the engines,
the packer, the sequencer, the BIST controller and the core registers
(``ERR_COUNT``, ``UNIT_COUNT``, BIST state and results). ``smp_ready`` and
``res_valid`` fall in the cycle in which ``rst_n`` falls, so no beat
transfers while the core is in reset. A record in flight is lost; the next
record is complete and the framing restarts at the next ``smp_first``.

The register domain keeps running. It sees the core reset from the second
``reg_clk`` edge after ``rst_n`` falls to the second ``reg_clk`` edge after
the core's reset synchronizer releases it. A core-domain access that is
pending when the register domain sees the core reset, or that starts while it
sees it, completes with ``reg_rdata`` zero, has no effect, and sets
``core_reset_hit``. An access starts when the register domain takes its
request, at the earliest in the third ``reg_clk`` cycle after its own reset
ends. A read whose data the core had already returned before the reset
delivers that data, since the core's held read data has no reset and changes
only when the core serves a new request. After the core reset ends, the core
serves only a request raised after it saw the request line low.

4.3 Register reset alone
------------------------

A register reset clears ``SCRATCH``, ``PORT_STATUS`` and both sides of the
handshake. ``reg_ack`` falls in the cycle in which ``reg_rst_n`` falls. A
pending access gets no acknowledge; a write that the core had already taken
keeps its effect. The datapath, the streams and the BIST controller are not
affected.

5 BIST
======

5.1 Operation
-------------

``bist_en`` selects BIST mode. It is a static pin: it may change only while
the block is idle or in reset, and it drives the macro muxes directly. While
it is high the loader takes no beat (``smp_ready`` low) and the sequencer
starts no job. Both stay held for up to three ``clk`` cycles after the pin
falls, while its synchronized copy follows. A unit still inside an engine
when ``bist_en`` rises may carry wrong results.

A run starts on a rising edge of ``bist_start`` (held high for at least four
``clk`` cycles) or on a write of 1 to ``BIST_CTRL[0]``, if ``bist_en`` is
high, no run is busy and the datapath is idle; otherwise the start is
refused. A pin start needs a rise of ``bist_start`` at least four ``clk``
cycles after ``rst_n`` rises. A rise earlier than that may start no run, and
a pin that is high through the reset starts no run until it falls and rises
again.

A run tests all 24 macros with March C- (table 5.2), the three macro groups
in parallel, in two passes with the backgrounds of table 5.3. At the end of
the run ``bist_done`` rises, ``bist_fail`` shows whether any macro failed,
and the loader, sequencer, engines and packer are cleared as after a core
reset; ``ERR_COUNT`` and ``UNIT_COUNT`` keep their values. ``bist_done`` and
``bist_fail`` hold until the next start that is taken, or a core reset.

5.2 Macro order
---------------

Table 5.1 gives the bit of each macro in ``BIST_RESULT``.

========= ==================================
bits      macros
========= ==================================
7:0       ``u_ubuf.g_mem[0..7]`` (256x128)
19:8      ``u_corr.g_bank[0..11]`` (64x64)
23:20     ``u_sgr.g_mem[0..3]`` (128x64)
========= ==================================

Table 5.2 gives the March C- elements, applied to every word of a macro.

======= ============ =================
element order        operations
======= ============ =================
M0      either       write 0
M1      up           read 0, write 1
M2      up           read 1, write 0
M3      down         read 0, write 1
M4      down         read 1, write 0
M5      either       read 0
======= ============ =================

In the values of table 5.2 a 0 or 1 stands for a whole word. Table 5.3
gives the word written or expected for each value in each pass. Bit ``i`` of
a word in the second pass is the value XOR ``i mod 2``, so a bridge between
two neighbouring bit lines is written with unequal data.

====== ============= =============================== ===============================
pass   background    value 0 (256x128 word)          value 1 (256x128 word)
====== ============= =============================== ===============================
1      solid         ``128'h0000...0000``            ``128'hFFFF...FFFF``
2      alternating   ``128'hAAAA...AAAA``            ``128'h5555...5555``
====== ============= =============================== ===============================

The 64-bit words of the banks and self-guided macros follow the same rule.
The second pass was added by ECO 1 over release 1.1, which ran the first
pass only, in 2,571 ``clk`` cycles.

A run takes 5,131 ``clk`` cycles from the start pulse to ``bist_done``: two
passes of 2 x 256 single and 4 x 256 double operations, one a cycle, plus
eleven cycles of start synchronizer and pipeline drain, inside the
specification's 40,000. ``BIST_CYCLES`` counts from the cycle after the start
is taken and reads 5,128 (2,568 in release 1.1). A core reset
during either pass ends the run with ``bist_done`` and ``bist_fail`` low and
``BIST_RESULT`` cleared. A start during either pass is refused.

6 Test mode
===========

With ``test_mode`` high the register domain is clocked from ``clk`` through
the test clock mux and both reset synchronizers pass their reset pins
straight through. ``scan_en`` high shifts the 16 chains from ``scan_in`` to
``scan_out``; every flop except the four reset synchronizer flops is on a
chain. Chain lengths are within 10% of each other, and their order is a
hand-off view of the build.

Outside shift the scan pins carry no data. With ``scan_en`` and ``test_mode``
low, ``scan_in`` reaches only deselected scan inputs and ``scan_out`` follows
the last flop of its chain. The specification budgets these pins in shift
only. In func and bist they are still timed on ``clk``, with the budget of the
result outputs (470 ps each way), so that no block port is left
unconstrained at the chip level. The chip may treat them as static there.
