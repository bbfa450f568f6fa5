============================================================
Nichel-LRE runs
============================================================

1 Run table
===========

Every run of the flow that decided something is listed below. Timing is at
the slow corner (SS, 0.63 V, 100 C) with ideal clocks and parasitics
estimated from placement, so it is an estimate; the macros have a typical
view only. Cells are standard cells after the stage, without macros.

==== ============== ================== ========== ========== ========= ========= ========== ========= ========== =========
run  RTL            stage reached      func WNS   func TNS   bist WNS  bist TNS  hold WNS   overflow  DRC        cells
                                       (ps)       (ps)       (ps)      (ps)      (ps)
==== ============== ================== ========== ========== ========= ========= ========== ========= ========== =========
P1   first units    detailed place     -44.2      -3,536.6   -1,050.2  -63,530.6 11.8       --        --         174,155
P2   new array      detailed place     -11.0      -98.8      -11.0     -145.6    11.8       --        --         145,330
P3   smaller pipe   detailed place     -6.2       -20.8      2.6       0.0       11.8       --        --         129,368
P4   smaller pipe   detailed place,    -5.2       -41.6      -2.7      -9.2      11.8       --        --         129,433
                    16 scan chains
R1   smaller pipe   clock tree         -83.8      -526.9     --        --        -15.9      --        --         137,888
R1   smaller pipe   global route,      -29.9      -1,856.0   --        --        4.6        0         --         139,889
                    repaired
R1   smaller pipe   detailed route,    -13.3      -41.0      -13.7     -41.4     -8.6       0         0          139,889
                    GDS
==== ============== ================== ========== ========== ========= ========= ========== ========= ========== =========

The R1 rows are timed with the flow's merged SDC, which holds every mode's
paths to the core period, so their func columns stand for all modes; their
hold is at the fast corner with the built clock tree. The last R1 row is
timed by mode with extracted parasitics; its shift mode misses hold by
546 ps at SS and 331 ps at FF (section 2.5). Utilization after
placement was 56% in P1 and 55% in P2 to P4, with the
outline set to 52% at synthesis. P4 is the database that the clock tree
stage starts from.

2 Records
=========

2.1 P1: BIST data register merged across wrappers
-------------------------------------------------

The first placement met the func target closely but missed bist mode by a
whole period::

    Startpoint: u_ubuf.g_mem[3].u_ram.test_data$_DFF_P_
    Endpoint: u_ubuf.g_mem[7].u_ram.u_macro
         73  362.7 2384.7  343.8  569.4 ^ _266897_/Y (BUFx2_ASAP7_75t_L)
                   3212.5 1341.9 1911.2 ^ u_ubuf.g_mem[7].u_ram.u_macro/wd_in[127] (fakeram_256x128)
                                -1050.2   slack (VIOLATED)

Synthesis had merged the eight identical BIST data registers of the unit
buffer wrappers into one flop that drives 1,024 macro data pins. The flow's
own SDC held ``bist_en`` at 0, so placement never repaired those nets. The
flow SDC now leaves ``bist_en`` and ``scan_en`` free, so that placement repairs
the paths of every mode; the mode SDCs of sign-off keep their case analysis.

A comparison on the same netlist showed that ABC's delay script gave -153 ps
against -44 ps for the area script, with about 20% fewer cells, so the area
script stayed.

2.2 P2 and P3: new correlation array and a smaller self-guided pipe
-------------------------------------------------------------------

P2 took the final correlation array (Booth lanes, ring clock gate) and the
merged flow SDC, and both modes came within 11 ps. Before P3 the self-guided
pipe was rebuilt for area (squarers that form each cross product once,
stored squares for the edge columns, a table of 256 - A, carry-save
projection products, clock gates on wide registers), from 54,796 to 38,838
cells at synthesis with the same function and throughput. P3 meets the
placement target of -47 ps in both modes. Its worst paths run from the
correlation array's centre copies to the lane products::

    func  u_corr.centre[38] -> u_corr.g_lane[9].u_lane.product[15]    -6.2 ps
    bist  u_ubuf.a_macro_r[0] -> u_corr.g_shadow[3].value[4]            2.6 ps

The BIST data registers are still merged by synthesis in P3; repair buffers
the net instead. Scan chains were not stitched in P1 to P3, the clock tree
was ideal, and hold was not repaired.

2.3 P4: scan chains stitched at placement
-----------------------------------------

P4 adds the stitching of 16 chains after global placement, so that repair and
detailed placement see the chain nets. The chains hold 843 or 844 flops each
(13,495 scan flops; the four reset synchronizer flops stay off the chains).
The project's checks on the placed netlist::

    chains: 16, flops: 13495, lengths 843 to 844
    netlist: every chain traced from scan_in to scan_out
    SCAN RESULT: 0 of 14553 scan_out bits wrong, 1752 clocks
    SLVT 637 (0.5%), LVT 128,769, RVT 27 (clock gates)

Both modes stay inside the placement target (func -5.2 ps, bist -2.7 ps).
Shift mode was read on P3 with ideal clocks: the capture paths between the
two register domains are timed on ``clk`` (``u_regs.core_rdata`` to
``u_regs.reg_rdata``, hold +81 ps), and one path misses setup by 11.6 ps,
from ``rst_n`` through the reset distribution to the ``smp_ready`` gate. In
test mode the reset synchronizer passes the pin through, so the path is a
real shift-mode path that uses 4,500 ps of port budget. It is open, and is
repaired at the clock tree stage or in the RTL (a registered copy of the
reset for the port gates).

2.4 R1: clock tree and global route
-----------------------------------

R1 starts from P4. The clock tree is built with clock wires estimated on M5
(19 ohm/um) and BUFx12f buffers; the macro clock pins are taken off the
general tree and hung on it where it arrives about 50 ps ahead of the flops
that drive the macro inputs, so that macro hold (55 ps with the derate) does
not need thousands of buffers. The project's clock report after the tree::

    clock    corner   sinks       min      mean       max      skew
    clk      ss       13378     363.8     408.1     455.5      91.7
    clk      ff       13378     222.7     262.5     298.3      75.7
    reg_clk  ss         121     136.8     140.3     147.1      10.3

Setup and hold are repaired at the slow and fast corners together, with the
merged flow SDC (every mode's paths at the core period). After the tree
setup was -83.8 ps at SS and hold -15.9 ps at FF. After global routing and
repair::

    ss   setup WNS    -29.9 ps   TNS    -1856.0 ps   hold WNS      5.6 ps
    ff   setup WNS    214.4 ps   TNS        0.0 ps   hold WNS      4.6 ps
    overflow markers 0
    ANT-0002 Found 0 net violations.

With no overflow and setup within 30 ps, detailed routing was started. Its
first pass left 24,840 violations, and it needs about 39 GB of memory at
eight threads.

2.5 R1: detailed route and final database
-----------------------------------------

Detailed routing took 45 minutes on eight threads and peaked at 42.6 GB, on a
machine with 47 GB and no swap. Its violations fell from 24,840 to 2,510,
1,572, 38 and 0. The final database has no unrouted net, nothing on M8 or
M9, 757,870 um of signal wire and 635,433 filler cells, and the GDS is
streamed. Timing by mode with extracted parasitics (``runs/excerpts``)::

    func   ss  setup WNS  -13.3 ps  hold WNS   -0.4 ps
           ff  setup WNS  145.4 ps  hold WNS   -8.6 ps
    bist   ss  setup WNS  -13.7 ps  hold WNS   -0.4 ps
           ff  setup WNS  146.4 ps  hold WNS   -8.6 ps
    shift  ss  setup WNS   23.7 ps  hold WNS -545.8 ps
           ff  setup WNS  195.7 ps  hold WNS -330.8 ps

The shift-mode hold misses (199 endpoints at FF, 116 in ``u_regs``) come from
the test clock mux. In test mode the register domain is clocked through the
mux after the whole ``clk`` tree, about 530 ps at FF against 237 ps for the
core flops, and the flow's SDC holds ``test_mode`` at 0, so no repair saw
these paths. The mux input must be taken near the root of the tree, or shift
added as a repair scenario; the four reset removal checks of shift mode also
need their written exception. The func and bist misses are a ``scan_in`` path
bound to the core period (-13.3 ps; -7.2 ps on internal ``clk`` paths), hold
at FF of -8.6 ps, 18 slew violations of up to 22 ps on the ``scan_en`` tree,
and hold at the macro inputs of bank 0, 2.2 ps short. Clock skew is 71 to
100 ps, driven by clock gates of up to 3,400 flops. The clock tree database
of R1 predates a flow-only false path from ``scan_en`` and ``scan_in`` to
``reg_clk`` in ``flow/cts.tcl``, so the next run starts again at the tree.

2.6 R1: sign-off timing
-----------------------

``signoff run signoff/lre.toml --only timing`` on the R1 database took 27
minutes and gave SIGNOFF FAIL: parasitics, corners, exceptions and
constrained pass, and slack, clocks, electrical and sdc fail::

    fail setup/bist/SS: -0.014418 ns, scan_in[11] to u_regs.reg_rdata[27]/SI
    fail hold/func/FF: -0.008621 ns, 77 of 29224 endpoints miss
    fail hold/shift/SS: -0.49851 ns, 118 of 42770 endpoints miss
    fail removal/shift/SS: -0.54559 ns, reg_rst_n to u_rst_reg.meta/RESETN
    fail slew/func/TT: 154.58 ps (at most 60), 84 of 13499 clock pins over
    fail port_skew/shift/SS/clk: 0.44137 ns (at most 0.25), u_rst_reg.meta
    fail slew/func/FF: 18 pins over; worst .../SE 0.3417 ns (at most 0.32)
    fail input_delay/func: scan_in[*]: no [[timing.port]] gives input_ns

The next run must move the test clock mux input to the root of the tree (or
balance the register domain to the core tree in test mode), split the large
clock gates so their clock pins stay under 60 ps of slew, rebuffer the
``scan_en`` tree, and give the scan ports no functional budget in func and
bist (they are static there). Every item is in ``signoff/pending``.
