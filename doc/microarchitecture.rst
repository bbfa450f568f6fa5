============================================================
Nichel-LRE microarchitecture and unit interfaces
============================================================

1 Hierarchy
===========

Every unit is one module in one file under ``rtl/``. Table 1.1 lists them.

===================== ===================== ==========================================
instance              module                contents
===================== ===================== ==========================================
``u_rst_core``        ``lre_rst_sync``      core reset synchronizer with test bypass
``u_rst_reg``         ``lre_rst_sync``      register-domain reset synchronizer
``u_clk_mux``         ``lre_clk_mux``       test clock mux for the register domain
``u_loader``          ``lre_loader``        skid buffer, framing, means, word packing
``u_ubuf``            ``lre_ubuf``          two copies of four 256x128 macros
``u_seq``             ``lre_seq``           copy states, unit numbers, engine jobs
``u_corr``            ``lre_corr``          window ring, 24 lanes, 12 banks
``u_wiener``          ``lre_wiener``        contraction, folding, elimination
``u_div``             ``lre_div``           shared 48/32-bit divider
``u_sgr``             ``lre_sgr``           box sums, A and B rows, projection
``u_pack``            ``lre_pack``          record assembly and result skid buffer
``u_regs``            ``lre_regs``          register port and domain crossings
``u_bist``            ``lre_bist``          March C- controller for all 24 macros
===================== ===================== ==========================================

Wrappers hold every macro, clock gate and synchronizer.

===================== =====================================================
module                contents
===================== =====================================================
``lre_ram_ubuf``      ``fakeram_256x128`` with BIST mux and compare
``lre_corr_bank``     ``fakeregfile_64x64`` with BIST mux
``lre_ram_sgr``       ``fakeregfile_128x64`` with BIST mux and compare
``lre_cg``            ``ICGx1_ASAP7_75t_R`` clock gate
``lre_sync``          two-flop synchronizer
``lre_rst_sync``      reset synchronizer, asynchronous assertion
``lre_clk_mux``       clock mux for test mode
===================== =====================================================

The macro instances are ``u_ubuf.g_mem[0..7].u_ram``,
``u_corr.g_bank[0..11].u_ram`` and ``u_sgr.g_mem[0..3].u_ram``; the macro
itself is ``u_macro`` inside each wrapper.

2 Common conventions
====================

* Core modules take ``clk`` and ``rst_n``. ``rst_n`` is the synchronized core
  reset, active low and used synchronously (``if (!rst_n)`` inside
  ``always_ff @(posedge clk)``). Only ``lre_rst_sync`` has asynchronous
  reset flops.
* ``dp_rst_n`` is ``rst_n`` with the end-of-BIST clear added. The loader,
  sequencer, engines and packer take it as their ``rst_n``.
* A request with ``valid``/``ready`` transfers in a cycle where both are high.
  A ``start``/``idle`` pair starts a job in a cycle where both are high.
* A pulse is high for one cycle.
* The job descriptor ``desc[35:0]`` is ``{unit_no[13:0], plane[1:0],
  mean_s[9:0], mean_x[9:0]}``.

3 Unit buffer
=============

Copy ``c`` is macros ``4c .. 4c+3``. Bordered row ``R`` of the unit is in
macro ``4c + (R mod 4)``, at word ``(R >> 2) * 12 + w`` for row word ``w``
in ``0 .. 11``. Word ``w`` holds pairs ``6w .. 6w+5`` of the row, pair ``i``
in bits ``20i+19 .. 20i`` (source above post-CDEF, as on ``smp_data``).
Pairs past the row's end, and bits 127:120, are written as zero.

Table 3.1 gives the ports of ``lre_ubuf``.

================== ===== ======== =================================================
port               dir   width    meaning
================== ===== ======== =================================================
``wr_en``          in    1        write a word
``wr_copy``        in    1        copy
``wr_row``         in    7        bordered row
``wr_word``        in    4        row word
``wr_data``        in    120      six pairs
``a_req``          in    1        read request, port A (correlation array)
``a_copy``         in    1
``a_row``          in    7
``a_word``         in    4
``a_gnt``          out   1        request taken this cycle (combinational)
``a_rvalid``       out   1        read data valid, two cycles after the grant
``a_rdata``        out   120
``b_*``            --    --       port B (self-guided pipe), as port A
``bist_*``         in    --       BIST bus of the ubuf group (section 7)
``bist_fail``      out   8        compare miss, one bit per macro
================== ===== ======== =================================================

The loader writes only a copy that no engine reads, so writes never wait.
When both ports ask for the same macro in one cycle, the port that lost the
previous conflict on that macro wins, and the other stalls.

4 Engine jobs
=============

``lre_seq`` keeps each copy free, loading or loaded, and a queue of loaded
copies for each engine in arrival order.

================== ===== ======== =================================================
port (lre_seq)     dir   width    meaning
================== ===== ======== =================================================
``free``           out   2        copy is free
``load_start``     in    1        loader took copy ``load_copy``
``load_copy``      in    1
``load_done``      in    1        unit complete; ``load_desc`` holds means and plane
``load_desc``      in    22       ``{plane, mean_s, mean_x}``
``load_abort``     in    1        unit aborted; copy is free again
``corr_start``     out   1        job for the correlation array
``corr_idle``      in    1
``corr_copy``      out   1
``corr_desc``      out   36
``corr_copy_done`` in    1        array has read its copy for the last time
``sgr_start``      out   1        job for the self-guided pipe
``sgr_idle``       in    1
``sgr_copy``       out   1
``sgr_desc``       out   36
``sgr_copy_done``  in    1
``hold``           in    1        BIST mode: start no job
``pack_empty``     in    1
``dp_idle``        out   1        both copies free, both engines idle, packer empty
================== ===== ======== =================================================

The sequencer gives the unit number at ``load_done``. The loader needs a free
copy to accept the first beat of a unit.

5 Correlation array and Wiener solver
=====================================

``lre_corr`` takes a job (``start``, ``idle``, ``copy``, ``desc``), reads the
window samples through ubuf port A, and accumulates every position of the
unit. When the last position is written it pulses ``copy_done`` and hands the
banks to the solver with ``wn_start`` and ``wn_desc``. It takes no new job
until the solver pulses ``wn_release``.

================== ===== ======== =================================================
port (solver side) dir   width    meaning
================== ===== ======== =================================================
``wn_start``       out   1        banks hold the sums of unit ``wn_desc``
``wn_desc``        out   36
``wn_release``     in    1        solver has read the banks
``wn_rd_en``       in    1        solver reads bank ``wn_rd_bank``, word ``wn_rd_word``
``wn_rd_bank``     in    4
``wn_rd_word``     in    6
``wn_rd_data``     out   64       bank word, two cycles after ``wn_rd_en``
================== ===== ======== =================================================

``lre_wiener`` gives its result on a valid/ready port to the packer:
``wn_out_valid``, ``wn_out_ready``, ``wn_out_desc[35:0]``,
``wn_out_hz[63:0]`` and ``wn_out_vt[63:0]`` (four 16-bit taps each, beat 1
layout of the record) and ``wn_out_flags[5:0]``.

6 Divider, self-guided pipe and packer
======================================

``lre_div`` has one port per client, client 0 the solver and client 1 the
self-guided pipe: ``req``, ``num[47:0]``, ``den[31:0]`` in, ``gnt`` out,
and ``done``, ``quo[31:0]`` and ``zero`` back to the same client exactly
``DIV_LATENCY`` cycles after the grant. Grants alternate when both ask.

``lre_sgr`` takes a job like the array, reads the copy through ubuf port B
and pulses ``copy_done`` after its last read of the copy. It gives each set
on a valid/ready port: ``sg_out_valid``, ``sg_out_ready``,
``sg_out_desc[35:0]``, ``sg_out_set[3:0]``, ``sg_out_xq0[7:0]``,
``sg_out_xq1[7:0]``, ``sg_out_err[31:0]``, ``sg_out_flag``.

``lre_pack`` gathers the 16 sets and the Wiener result of the same unit, and
sends the record through a two-entry skid buffer on ``res_*``. ``empty`` is
high when it holds nothing.

7 BIST buses
============

``lre_bist`` drives one bus per macro group (``ubuf``, ``bank``, ``sgr``).
Every wrapper registers the bus once before its mux. The bus fields are
``req`` (an operation this cycle), ``we`` (write, else read), ``addr[7:0]``,
``data`` (the background bit written to every data bit) and ``cmp`` (compare
the data of this read). ``bist_en`` drives the wrappers' muxes directly.

The ubuf and self-guided wrappers compare their read data with the
background one cycle after the read and raise their ``bist_fail`` bit for one
cycle on a miss. The banks' read data is compared in the lanes' adder
registers, which take the read data plus a product forced to zero, so the
compare adds no load to the read-data nets.
