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
R2   smaller pipe   clock tree, 30     -79.7      -4,681.5   --        --        -69.2      --        --         144,129
                    sink clusters
                    (stopped)
R2   smaller pipe   clock tree and     -75.4      -1,753.8   --        --        -9.5       --        --         145,007
                    shift repair
R2   smaller pipe   global route,      -172.0     -2,011.5   --        --        14.7       0         --         154,697
                    repaired (stopped)
P5   frozen RTL     detailed place,    0.7        0.0        3.4       0.0       11.8       --        --         131,004
                    new synthesis,
                    grid and chains
R3   frozen RTL     clock tree and     -49.7      -5,456.4   --        --        -42.8      --        --         146,035
                    shift repair
R3   frozen RTL     global route,      -31.2      -1,879.2   --        --        13.8       0         --         159,109
                    repaired (stopped)
R4a  frozen RTL,    detailed place     -27.2      -185.7     --        --        11.9       --        --         129,662
     copies kept
R4   frozen RTL,    detailed place     1.2        0.0        --        --        --         --        --         128,741
     selects kept
R4   frozen RTL,    clock tree, gate   -22.0      -2,207.3   --        --        -30.0      --        --         138,076
     selects kept   clones
R4   frozen RTL,    shift repair,      --         --         --        --        -2.9       --        --         140,014
     selects kept   measured tap                                                 (shift)
R4   frozen RTL,    global route,      -34.7      -1,706.2   --        --        11.4       0         --         148,417
     selects kept   repaired
R4   frozen RTL,    detailed route     --         --         --        --        --         --        2,166      148,417
     selects kept   (stopped in its                                                                   (iteration
                    third iteration)                                                                  2, 70%)
R4   frozen RTL,    detailed route     --         --         --        --        --         --        0          148,417
     selects kept   to the end                                                                        (router)
R4   frozen RTL,    GDS without ECO,   -20.3      -132.2     -20.3     -132.2    -5.9       0         100        148,417
     selects kept   whole sign-off                                                       (shift)             (M7.W.2)
R4   frozen RTL,    threshold-swap     5.1        0.0        5.1       0.0       -5.9       0         100        148,417
     selects kept   ECO, whole                                                           (shift)             (M7.W.2)
                    sign-off
R5   R4 with the    detailed place,    1.2        0.0        --        --        --         --        --         129,422
     fixes of 2.21  scan enable tree
R5   R4 with the    clock tree,        -26.2      -1,412.2   --        --        -38.0      --        --         138,110
     fixes of 2.21  balanced branches
R5   R4 with the    shift repair,      --         --         --        --        0.0        --        --         139,172
     fixes of 2.21  domain links                                                 (shift)
R5   R4 with the    global route,      -17.5      -295.3     --        --        -25.1      0         --         147,448
     fixes of 2.21  repaired
R5   R4 with the    detailed route     --         --         --        --        --         --        0          147,448
     fixes of 2.21                                                                                   (router)
R5   R4 with the    threshold-swap     5.3        0.0        5.3       0.0       -17.1      0         0          147,448
     fixes of 2.21  ECO, whole
                    sign-off
==== ============== ================== ========== ========== ========= ========= ========== ========= ========== =========

The last two R4 rows and the last R5 row are the sign-off's own figures (extracted parasitics,
timed by mode, TNS summed over the failing endpoints), and their hold column
is the worst of every mode and corner. The R1 and R2 rows are timed with the flow's merged SDC, which holds every mode's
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

A comparison on the same netlist showed that the flow's speed script
(abc_speed) gave -153 ps against -44 ps for its area script (abc_area, which
also maps for delay), with about 20% fewer cells. The area script stayed, for
about 110 ps more slack at a quarter more cells.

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

2.7 R1: whole sign-off run
--------------------------

``signoff run signoff/lre.toml`` on the R1 database ran every check in all
three modes at SS, TT and FF and took 41 minutes. The verdict
was SIGNOFF FAIL. Twenty-one checks passed, among them bench, coverage,
mutants, gatesim (both netlists, four starts each), equiv, size, structure,
placement, macros, grid, drc, lvs, power, parasitics, corners, exceptions and
constrained. The failures and open items were::

    FAIL  rtl          65 of 102 outputs differ from the RTL
    FAIL  crossings    u_regs.addr_q[5] (reg_clk) to scan_out[13] (clk), no entry
    FAIL  ir           drop/VSS: 4.861 % (at most 3), 34 mV at u_corr.g_bank[5]
    ERROR record       runs/signoff.csv has no row for lre
    OPEN  slack, clocks, electrical, sdc   (as in section 2.6)
    figures: power_mw=190.61 ir_drop_mv=34.0 clock_slew_ps=154.6

The worst slacks of the run by mode and corner are given in the table
below (ps; the macro arcs are typical-only, so these are estimates).

====== ====== ========== ========== ==========
mode   corner setup      hold       removal
====== ====== ========== ========== ==========
func   SS     -14.4      -0.4       --
func   TT     88.8       -3.5       --
func   FF     146.4      -8.6       --
bist   SS     -14.4      -0.4       --
bist   TT     88.8       -3.5       --
bist   FF     146.4      -8.6       --
shift  SS     24.2       -498.5     -545.6
shift  TT     542.6      -370.6     -409.7
shift  FF     815.4      -306.9     -331.7
====== ====== ========== ========== ==========

The ``rtl`` failure is one of naming, not of function: ``equiv`` proved the
final netlist equal to the synthesized one, and the bench passed on both.
Yosys's ``opt_mem_widen`` inside ``synth`` merged the words of 30 register
arrays into wider words and named the flops after those, so that the final
flop ``u_sgr.dline[1][0]`` holds RTL ``dline[4][0]`` and the comparison pairs
it with RTL ``dline[1][0]``. Through ``u_sgr.lane_cnt``, which feeds the
enable of the self-guided pipe's clock gate, the wrong pairs reach most of the
design. The synthesis script now maps register arrays to flops word by word
before ``synth`` runs; with it every flop of the synthesized netlist carries
the name of an RTL register of the same function.

The VSS drop sits over the correlation band. Summing current times
resistance along one M7 strap (``ir/VSS.current.csv``) from the feed point at
y = 160 um to the middle of the span gives 26 to 29 mV of the 34 mV, so the
M7 straps, 0.544 um wide every 10.8 um, are the weak layer. They are now
1.088 um wide every 5.4 um. The macros also carry their Liberty power (5.9 mW
for each register file, 3.0 mW for each unit buffer macro) besides the
specification's figures, so macro power is 153 of the 190 mW.

The crossing comes from two chains that end on register-domain flops; their
``scan_out`` pins are read only in shift, and the pair is now listed as a
crossing of scheme ``other`` for func and bist. The scan port budgets of func
and bist are now given in the configuration. None of these changes has been
run through sign-off yet.

2.8 R2: test clock tap, shift repair and margins
------------------------------------------------

R2 starts again at the clock tree from the P4 database. The test clock input
of the register clock mux is taken off ``clk`` while the tree is built and
then hung on the free tree where it arrives one register-tree delay ahead of
the core flops. A new stage (``flow/shift_repair.tcl``) reads the shift SDC,
measures the register domain against the core flops, moves the tap by that
offset and repairs hold in shift. Repair margins follow section 2.7 (setup 10
and 15 ps, hold 15 ps, slew 260 ps), and ``scan_in`` into ``reg_clk`` is no
longer left out of the flow's timing.

A first tree with clusters of 30 sinks within 30 um, meant to shorten the
leaf wires behind the clock-pin slew misses, raised the skew at SS from 92
to 142 ps and the hold buffers from 7,600 to 13,600, so it was stopped and
the R1 clusters kept. The leaf nets behind the 84 slow clock pins of R1 are
not the widest ones (``clknet_leaf_33_u_sgr.gclk`` spans 50 um), so their slew
comes from the routed wire, and a fix belongs after routing.

The register domain in shift, from the stage's own report (ps)::

    domain corner   sinks       min      mean       max
    core   ff       13378     222.9     259.8     304.4
    reg    ff         121     285.0     288.5     293.6
    reg    ss         121     458.7     462.6     469.4   (core ss mean 405.9)
    shift before repair    ss  hold WNS   -143.6 ps
    shift after repair     ss  hold WNS    -47.8 ps

That is 29 ps behind the core flops at FF, against about 300 ps in R1. The
first tap overshot by 36 ps and the second pass took back only 7 ps, since
the wire from a farther tap eats most of the gain. The misses left in shift
are the removal checks of the reset synchronizers, which hold repair did not
close within its margin.

Global routing had no overflow, but setup stayed at -172 ps, so the route
stage stopped before detailed routing, as set. The two worst paths are
``scan_in[15]`` and ``scan_in[11]`` into register-domain scan flops, bound to
one core period counted from the core clock's mean arrival::

    470.0  976.8 v input external delay
     ...   hold47262, hold38468, hold47263, input23423, hold47264, ...
    1149.9 v u_regs.wdata_q[26]$_DFF_P_/SI        -226.3 slack (placement RC)

Hold buffers from the func and the shift repair sit on the same path, so the
bound cannot be met. The chains now never start or end on a register-domain
flop (``flow/scan_chains.tcl``), which removes these paths and the
``scan_out`` crossing of section 2.7. The core paths were about -65 ps with
placement parasitics. The 15 ps hold margin took 14,615 hold buffers at the
tree against 7,569 at 5 ps in R1, and the cells grew to 154,697 (59%).

2.9 P5: synthesis, grid and chain ends after the R1 sign-off
------------------------------------------------------------

P5 takes the changes that followed sections 2.7 and 2.8 through placement,
on the frozen RTL and the fixed outline: register arrays mapped word by word
before ``synth``, M7 straps 1.088 um wide every 5.4 um, and chains that start
and end on core flops. Synthesis gave 126,523 standard cells and 14,932 um2
(R1 netlist: 124,920 and 14,765 um2), 52.26% of the fixed core with the
macros. The grid was built with no warning and gives 50 M7 straps a rail and
250 feed points a rail (``signoff/lre.power.toml``, regenerated). Placement
timing at SS with ideal clocks::

    func   worst slack max 0.7 ps    tns 0.0   worst slack min 11.8 ps
    bist   worst slack max 3.4 ps    tns 0.0
    Placement: 131004 standard cells, 813 SLVT (0.6%)

The own checks on the placed netlist pass: 16 chains of 841 to 842 flops
(13,468 scan flops), every chain traced, 27 clock gates with the test enable
on ``scan_en``, and the shift simulation of every chain compares 14,516
bits with none wrong. The chain ends are now ``u_regs.core_ack``,
``u_sync_reg_rst.q`` and ``u_regs.core_rdata[19]`` where R1 had
``u_regs.addr_q[5]`` and ``u_regs.wdata_q[10]``. P5 was not taken through the
clock tree, so its IR drop, clock and sign-off figures are still to come;
the next run starts from this placement in the main build folder.

2.10 R3: clock tree on the P5 placement
---------------------------------------

R3 continues from the P5 placement in the main build folder with the flow
of R2. The tree has 13,351 register sinks and a skew of 125 ps at SS and
100 ps at FF (R1: 92 and 76 ps). Hold repair at the tree inserted 9,693
buffers and left -42.8 ps at FF with the 15 ps margin; setup after repair is
-49.7 ps at SS (placement parasitics, merged flow SDC).

The second pass of the test clock tap now lands the register domain on the
core flops in shift, and hold repair in shift closes at SS::

    reg    ff   298.5 ps mean after the tree   (core 232.8 ps)
    Test clock tap moved from 184.9 to 113.8 ps (FF) to take back 65.7 ps
    reg    ff   237.9 ps mean after the second pass   (core 233.3 ps)
    shift after repair     ss  setup WNS   16.9 ps   hold WNS   11.0 ps
    shift after repair     ff  setup WNS  169.7 ps   hold WNS   -8.9 ps

Against R1 (hold -498.5 ps and removal -545.6 ps in shift at SS) the shift
mode is now within 9 ps before routing.

Global routing left no overflow. After repair on global-route parasitics::

    ss   setup WNS    -31.2 ps   TNS    -1879.2 ps   hold WNS     23.4 ps
    ff   setup WNS    201.9 ps   TNS        0.0 ps   hold WNS     13.8 ps
    overflow markers 0
    Design area 34025 um^2 59% utilization.
    route: setup WNS -31.2 ps at global route, detailed routing not started

The ``scan_in`` paths of R2 are gone; the worst paths are now in the
correlation lanes (``u_corr.g_lane[5].u_lane.product[19]``, -38.7 ps before
hold repair). Setup is 1.2 ps short of the -30 ps at which the stage starts
detailed routing, so R3 stopped there. The cells grew to 159,109 (59%),
mostly hold buffers of the 15 ps margin, which lengthen the lane paths.

2.11 R4: merged operand selects at the first placement
------------------------------------------------------

R4 starts from synthesis with the head and centre copies and the wrappers'
BIST registers kept (88 head and centre flops in 8 groups, 24 BIST data
registers). Its first placement missed by more than P5::

    P5    after global placement  -73.7 ps   after repair    +0.7 ps
    R4a   after global placement -130.5 ps   after repair   -27.2 ps
    u_corr.g_lane[4].u_lane.use_tap/QN -> u_corr.g_lane[8].u_lane.product[18]/D  -27.2

Each lane registers its own operand selects (``use_head``, ``use_tap``,
``use_centre``), but the selects of many lanes are equal, so synthesis kept
only 12 of the 72 flops and one of them fed lanes 1, 4, 7 to 12. The
netlist's generate-indexed registers were counted by lane, and these were
the only ones missing. Synthesis now keeps them as well, and the register
copy check of ``check_cells.py`` holds each select to its own lane. The
placement was run again from synthesis (section 2.12).

2.12 R4: clock gate clones, hold margins and the test clock tap
---------------------------------------------------------------

The second placement of R4 kept all 72 operand selects and met the placement
target (+1.2 ps, 128,741 cells, SLVT 0.2%; 16 chains of 864 to 865 flops,
shift simulation 0 of 14,890 bits wrong). At the clock tree stage the 27
clock gates were split into 340 gates of at most 32 flops, each placed at
the centre of its cluster, and hold was repaired for real misses only::

    CTS: u_sgr.u_cg.u_icg        3431 flops, 108 clones
    CTS: u_wiener.u_cg.u_icg     2446 flops,  77 clones
    CTS: 27 clock gates, 313 clones added
    clk  ss  13713 sinks  min 321.1  mean 389.7  max 464.4  skew 143.2
    clk  ff  13713 sinks  min 204.3  mean 247.9  max 307.8  skew 103.6
    worst gate enable   u_corr.u_cg_ring.u_icg_clone3/ENA   +8.6 ps

Table 2.12 compares the clock tree stage with R3.

========================= =========== ===========
after the tree and repair R3          R4
========================= =========== ===========
setup at SS (ps)          -49.7       -22.0
hold at FF (ps)           -42.8       -30.0
hold buffers              9,693       2,927
core skew SS / FF (ps)    125 / 100   143 / 104
standard cells            146,035     138,076
========================= =========== ===========

Every gate's enable now has positive slack, and setup gained 28 ps, but the
skew did not fall. The clones took the gates off the enables' paths, not
the spread between the tree's branches, which stays the cause of the skew
(not diagnosed further in this run).

The first shift pass repaired hold in shift with a 20 ps margin and
inserted 13,735 buffers, almost all on chain links whose slack lay between
0 and 20 ps; its second tap pass chose the same tree net again, because a
buffer output's arrival hides the 37 ps of wire to the test clock buffer::

    Test clock tap moved from 176.1 to 139.1 ps (FF)
    reg    ff   287.8 ps mean after the second pass   (core 247.9 ps)

The run was stopped, the shift margin set to real misses (the ECO stage
repairs shift hold again on extracted parasitics), and the tap pass made to
try the six nearest candidates and keep the measured best::

    Test clock tap moved from 176.1 to 124.5 ps (FF), register domain 2.7 ps from the core
    shift before repair    ss  hold WNS  -128.5 ps    ff  hold WNS  -92.5 ps
    Inserted 441 hold buffers.
    shift after repair     ss  hold WNS    -1.0 ps    ff  hold WNS  -2.9 ps

2.13 R4: global route
---------------------

Global routing left no overflow. Repair on global-route parasitics took
setup from -129.7 to -30.6 ps, and the hold repair with the 14 ps margin
then inserted 5,881 buffers::

    Global route ss: setup WNS -129.7 ps, TNS -39853.7 ps, hold WNS -19.6 ps
    Global route ff: setup WNS 178.7 ps, TNS 0.0 ps, hold WNS -44.6 ps
    ss   setup WNS    -34.7 ps   TNS    -1706.2 ps   hold WNS     15.7 ps
    ff   setup WNS    179.4 ps   TNS        0.0 ps   hold WNS     11.4 ps
    overflow markers 0
    Design area 33930 um^2 59% utilization.
    standard cells   148417
    route: setup WNS -34.7 ps at global route, detailed routing not started

The worst paths are again the lane products
(``u_corr.g_lane[16].u_lane.product[19]``). The stage stopped at its -30 ps
threshold. R1 gained 16.6 ps from global route to extraction, and the flow
now has an ECO stage on extracted parasitics, so the threshold was set to
-40 ps and detailed routing was started from the saved global route, which
is now a stage of its own. The hold repair at global route took 50 minutes
of the stage's 110.

2.14 R4: detailed routing, stopped at the end of the session
------------------------------------------------------------

Detailed routing started from the saved global route with six threads. Its
first iteration took 37 minutes, where the whole detailed route of R1 took
50, and left most of its violations on M2 and M3::

    [INFO DRT-0199]   Number of violations = 26765.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4
    Recheck             16      0   5071      0   3118      0    730
    Short                0      1   1830     44    459     13    334
    eolKeepOut           0      0   7725      0    883      0    650
    Total wire length = 860092 um.
    [INFO DRT-0267] cpu time = 03:33:08, elapsed time = 00:36:43, memory = 37920.11 (MB), peak = 38536.22 (MB)
    [INFO DRT-0199]   Number of violations = 2954.
    [INFO DRT-0267] cpu time = 04:53:08, elapsed time = 00:50:20, memory = 38952.79 (MB), peak = 41118.09 (MB)
    Completing 70% with 2166 violations.          (iteration 2, stopped)

The wire is 13% longer than R1's (757,871 um) for 6% more cells, and the
pin-access layers carry the violations, which points at the 9,300 hold
buffers of R4 (2,927 after the tree, 441 in shift, 5,881 at global route)
crowding M2 at 59% utilization. The run was stopped in its third iteration
when the session ended, so R4 has no routed database, no ECO stage and no
sign-off run; the ECO stage was tried only on the R1 database without its
detailed route (sections 2.12 and 2.13 give the figures that R4 reached).

The ECO stage was tried on the routed R1 database. Its shift step inserted
65 hold buffers (R1's shift miss of -422 ps needs the test clock tap, not
buffers), and its func and bist step, on extracted parasitics, took hold at
FF from -15.9 to +3.0 ps and setup at SS from -12.1 to -11.5 ps (the
remaining path starts at a ``scan_in`` port, which sizing cannot reach).
Its detailed route of the changed nets was ended by the machine's memory
limit, with the clock tree stage and hand-off sessions beside it, so the stage is not yet
proven to the end.

2.15 R4: detailed route to the end
----------------------------------

The detailed route was started again from the saved global route of section
2.13, with the same six threads, and ran to the end in 2 h 09 min. Its first
three iterations repeated those of the stopped run, and the next ones
cleared the pin-access layers::

    iteration 0   37 min 47 s   26,765 violations
    iteration 1   50 min 50 s    2,954
    iteration 2   25 min 29 s    1,801
    iteration 3   12 min 58 s       36
    iteration 4-6  2 min  5 s        3, 3, 0
    [INFO DRT-0267] cpu time = 12:28:56, elapsed time = 02:09:14, memory = 35129.04 (MB), peak = 41907.21 (MB)
    Total wire length = 856024 um.
    [INFO ANT-0002] Found 0 net violations.

The peak of 41.9 GB left about 5 GB of the machine free, so nothing else of
size ran beside it. The stage stamps of the clock tree, shift repair and
global route were renewed by hand before the run: their hashes had changed
only through settings of later stages (the global-route threshold and the
split of the route stage), not through anything that those stages read.

2.16 R4: rerouting ECO, stopped in its detailed route
-----------------------------------------------------

The rerouting ECO (``make eco-reroute``) was run on the routed database. Its
repairs, on the flow's own extraction, met every target that it judges::

    shift before       ff  setup WNS    190.6 ps  hold WNS     -5.9 ps
    shift repaired     ff  setup WNS    190.6 ps  hold WNS      3.5 ps   (20 hold buffers)
    func+bist before   ss  setup WNS    -21.7 ps  TNS  -182.4 ps  hold WNS  10.4 ps
    func+bist repaired ss  setup WNS      5.6 ps  TNS     0.0 ps  hold WNS  10.4 ps
    func+bist repaired ff  setup WNS    202.3 ps  hold WNS      4.1 ps
    func               cells new, resized or moved 93, nets rerouted 212

The detailed route of the 252 changed nets did not converge. With the
global route's full guide file read over the routed nets it reported
2,338,814 violations at 60% of its first iteration and grew to 46 GB of the
machine's 47, and with the database's own guides (every changed net had
one) it reached 44 GB twelve minutes into its first iteration. Both runs
were stopped before the machine ran out of memory. The cause is not
established: the router appears to route every net again beside its
existing wires rather than only the changed ones. The stage stays in the
flow as ``eco-reroute``, and the flow's ECO became the swap ECO of the next
section. Two faults of the script were found on the way and fixed: the
shift session's cut nets were not dirty for the func session's incremental
global route, and its count of nets to route again read wires that the same
loop had destroyed.

2.17 R4: whole sign-off without an ECO
--------------------------------------

The routed database was finished as it was (``FINISH_FROM=5_route``) and
taken through ``make signoff``. Every own check of the final layout passed
(power sources, floorplan, chains, cell checks, the scan shift simulation
with 0 of 14,890 bits wrong, the four-state simulation), and so did the
command's lock, bench, gatesim (the BIST run on the final netlist in 2,571
cycles), equiv, routing, LVS, IR and power::

    SIGNOFF FAIL lre (not signed off): 20 passed; failed: rtl, crossings, ir, drc, sdc, record; open: slack, clocks, electrical

The rtl, crossings, ir, sdc and record failures were only their pending rows,
under which nothing failed any more, so the fixes of sections 2.9 and 2.12
hold on the routed layout. IR drop fell from 4.86% to 2.12% on VSS and 1.60%
on VDD (14.8 and 11.2 mV, estimates). The new failure is the DRC rule that
the wider M7 straps break::

    fail rule/M7.W.2: 100 of 'Max. horizontal width of M7 : 640nm' at (78.95, 108.41) in lre_top, ...

The worst slacks are given below (ps, estimates).

====== ====== ========== ==========
mode   corner setup      hold
====== ====== ========== ==========
func   SS     -20.3      10.4
func   TT     125.9      9.0
func   FF     202.7      -1.3
bist   SS     -20.3      10.4
bist   TT     125.9      9.0
bist   FF     202.7      -1.3
shift  SS     -25.6      10.4
shift  TT     126.0      7.2
shift  FF     190.6      -5.9
====== ====== ========== ==========

The func setup path enters at ``smp_first`` and passes six hold buffers
(about 145 ps) that the global route's hold repair, with its 14 ps margin,
put on the input path, so the margin at global route costs setup on the
ports. Shift setup misses by 25.6 ps from ``scan_en`` to 26 scan enables of
the self-guided pipe, a tree that the flow builds to 260 ps of slew. The
clock figures are in section 2.19.

2.18 R4: threshold-swap ECO
---------------------------

Threshold swaps keep a cell's outline and pins, so they need no routing.
``flow/eco.tcl`` (``ECO_STEP=swap``) chooses them with ``repair_timing
-sequence vt_swap -match_cell_footprint`` on the flow's extraction, and
``ECO_STEP=apply`` applies the list to the routed database in a session
without the router and fails if any net has lost its wire. Three tries
found its faults:

* The first swap crashed in ``grt::GlobalRouter::addDirtyNet``, because a
  swap reports its nets to a global router that was not open. The session
  now opens an incremental global route.
* The swap move also sized one buffer up (``place9348``, BUFx5 to BUFx6f).
  The script's own check stopped there; it now gives such a cell its old
  master back and tries the swaps again (WNS -2.6 ps after the first round,
  +5.1 ps after the second).
* Ending the incremental global route destroyed the wires of the 39 nets
  that the swaps touched, and the finish stage stopped on them (``finish:
  39 nets have no wire``). The swaps are therefore written out and applied
  by the separate session.

The database of the third try had the wanted masters, so its 15 swaps were
listed from it and applied to the routed database; the swap step as it now
stands was then run again on its own and wrote the same list. All 15 are
LVT to SLVT, on the ``smp_first`` path::

    swap before        ss  setup WNS    -21.7 ps  TNS     -182.4 ps  hold WNS     10.4 ps
    swap round 1       ss  setup WNS     -2.6 ps  TNS       -2.6 ps
    swap round 2       ss  setup WNS      5.1 ps  TNS        0.0 ps
    ECO apply: 15 threshold swaps on the routed database

2.19 R4: where the core skew comes from
---------------------------------------

The clock arrivals of the 13,713 core sinks of the clock tree database were
grouped by their leaf driver and by the gate above them, at SS with the
platform's clock wire estimate (which reads about 50 ps later than the
flow's M5 estimate), using a scratch script that is not part of the flow::

    gated sinks  10,667   370.3 to 509.2 ps, mean 444.2
    free sinks    3,046   405.8 to 569.7 ps, mean 484.1
    leaves        1,428   spread inside a leaf 0.5 ps mean, 10.9 ps worst
    gate subtrees   340   means from 375.0 (u_sgr) to 503.5 ps (u_corr, u_wiener)

The skew is therefore not in the leaves but between branches: the 340
gated subtrees differ by 130 ps among themselves, and the free leaves at
the southeast corner (``clkbuf_leaf_5x_clk_regs``, 40 sinks each) are about
100 ps later still. The tree builder balances gated against free branches
only coarsely. The routed database gives 136 ps at SS and 102 ps at FF, a
port-register skew of 64.6 ps at SS (limit 47.05) and 31 clock pins over
60 ps of slew at TT behind one gate of ``u_seq``. Balancing the gate clones'
subtrees (delay at the early clones' inputs, measured after the tree) is
the next fix; it needs a new clock tree stage.

2.20 R4: whole sign-off with the swap ECO
----------------------------------------

``make signoff`` then ran the swap ECO, the finish stage and the sign-off
at commit 14843cc, with ``--record`` (``runs/signoff.csv``)::

    SIGNOFF OPEN lre (not signed off): 24 passed; open: drc, slack, clocks, electrical

Every failure is on the pending list. The swaps took func and bist setup at
SS from -20.3 to +5.1 ps and changed nothing else. The own checks of the
final layout passed (scan shift simulation 0 of 14,890 bits wrong, four-state
simulation, floorplan, chains, 340 of 340 clock gates on ``scan_en``,
register copies, SLVT 5.5%), and ``make handoff`` built the views from this
database and passed its check (models within 1.82 ps of the block at SS).

====== ====== ========== ==========
mode   corner setup      hold
====== ====== ========== ==========
func   SS     5.1        10.4
func   TT     142.6      9.0
func   FF     202.7      -1.3
bist   SS     5.1        10.4
bist   TT     142.6      9.0
bist   FF     202.7      -1.3
shift  SS     -25.6      10.4
shift  TT     126.0      7.2
shift  FF     190.6      -5.9
====== ====== ========== ==========

What is left needs buffers (shift setup on the ``scan_en`` tree, shift hold
on 10 chain links, one func hold endpoint, the 77-load BIST compare net), the
gate-clone subtrees balanced in a new clock tree stage (port skew 64.6 ps
against 47.05, 31 clock pins over 60 ps at TT), and M7 straps within the
640 nm rule in a new floorplan stage. Power in func at TT was 200.7 mW
(153.0 of it the macros, estimates) and the IR drop 2.12% on VSS.

2.21 R5: causes of the R4 sign-off failures, fixed from the floorplan
---------------------------------------------------------------------

Run R5 repeats R4 from the floorplan with the same synthesis netlist and a
fix for each class that R4's sign-off left open (section 2.20):

=================================== =============================================
R4 failure                          fix in R5
=================================== =============================================
M7.W.2, 100 markers on the 1.088    M7 straps of 0.544 um every 2.7 um, the same
um M7 straps                        metal at half the pitch
shift setup -25.6 ps, scan_en       own scan enable tree at placement (24
through a chain of 56 buffers       enables a leaf buffer, 8 buffers a level)
77-load BIST compare net, 378 ps    nets split at 32 loads by the electrical
at FF                               repair of every stage
port skew 64.6 ps, core skew 136    branch balancing after the tree (delay
ps at SS                            buffers on early branches, earlier taps for
                                    late ones)
104.5 ps clock-pin slew at TT on    free leaves at most 30 um across (was 60)
a leaf 65 um across; the func
hold miss at FF on the same leaf
shift hold -5.9 ps on 10 links      cross-domain chain links repaired again
between the domains                 with the 14 ps hold margin
=================================== =============================================

The placement reached the same timing as R4's and 681 more cells::

    Scan enable tree: 13857 enables, 562 placement buffers removed
    Scan enable tree: level 0, 578 buffers of BUFx4f_ASAP7_75t_L
    Scan enable tree: level 1, 73 buffers of BUFx12f_ASAP7_75t_L
    Scan enable tree: level 2, 10 buffers of BUFx12f_ASAP7_75t_L
    Scan enable tree: level 3, 2 buffers of BUFx12f_ASAP7_75t_L
    worst slack max 1.2
    Placement: 129422 standard cells, 341 SLVT (0.3%)

The 562 buffers came from the timing-driven global placement, whose own
electrical repair had already chained the enables for slew.

The balancing moved 402 branches towards the registers' mean arrival::

    CTS balance: registers 326.0 to 438.2 ps at SS, mean 384.8 ps
    CTS balance: 402 branches, 173 delayed, 138 fed earlier, 90 topped up, 324 buffers of 17.2 ps
    CTS balance: registers 341.4 to 443.9 ps at SS, mean 393.9 ps

Table 2.21 compares the clock tree stage with R4's (flow estimate, M5 clock
wires).

=============================== =============== ===============
after the tree and repair       R4              R5
=============================== =============== ===============
setup at SS (ps)                -22.0           -26.2
hold at FF (ps)                 -30.0           -38.0
hold buffers                    2,927           3,088
core skew SS / FF (ps)          143 / 104       98 / 66
port registers from the mean,   +12.6 to +56.0  -25.6 to +13.0
SS (ps)
port registers from the mean,   -1.8 to +40.0   -16.7 to +11.6
FF (ps)
standard cells                  138,076         138,110
=============================== =============== ===============

The port registers now stand within the sign-off's 47.05 ps of the mean on
this estimate, but the core skew fell by a third only and the hold buffers
did not fall. The balancing moves each branch once and its second pass only
tops up early ones, so a branch that a changed load made late stays late:
lane clones on ``clknet_leaf_15_clk`` found no earlier net within 40 um and
stayed 45 ps late, and the two leaves left on ``clknet_3_5_0_clk_regs``
(``u_div.quo_out``, ``u_pack.unit_desc``) ended 42 ps early, for a cause not
traced. On the tree of R4's clock tree stage, a version that repeats the
passes until no branch moves (four passes, 554 buffers) took the skew at SS
from 68 to 51 ps in a scratch session; it is not in the flow yet.

In shift the test clock tap brought the register domain to 4.4 ps from the
core at FF, the hold repair with real misses took 915 buffers, and the new
pass over the links between the domains took 147 more::

    shift before repair    ff  setup WNS    184.3 ps   hold WNS    -59.8 ps   TNS    -5120.7 ps
    shift after repair     ff  setup WNS    175.9 ps   hold WNS      0.0 ps   TNS        0.0 ps
    outside the core       ff  setup WNS    175.9 ps   hold WNS     14.0 ps   TNS        0.0 ps

Its first version released the exception on the core links with
``unset_path_exceptions`` and was ended by the machine's memory limit in
that command; the exception now stays to the end of the session.

2.22 R5: global route
---------------------

Global routing left no overflow, and the stage took 86 minutes (R4: 116).
The balanced tree needed 472 hold buffers here, against 5,881 in R4::

    Global route ss: setup WNS -96.2 ps, TNS -30995.7 ps, hold WNS -42.2 ps
    Global route ff: setup WNS 215.4 ps, TNS 0.0 ps, hold WNS -70.2 ps
    [INFO RSZ-0032] Inserted 472 hold buffers.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    ss   setup WNS    -17.5 ps   TNS     -295.3 ps   hold WNS     14.6 ps
    ff   setup WNS    224.3 ps   TNS        0.0 ps   hold WNS    -25.1 ps
    standard cells   147448

Table 2.22 compares the stage with R4's.

=============================== =============== ===============
after global route and repair   R4              R5
=============================== =============== ===============
setup at SS (ps)                -34.7           -17.5
hold at FF (ps)                 +11.4           -25.1
hold buffers in the stage       5,881           472
core skew SS / FF (ps)          160 / 118       126 / 117
port registers from the mean,   +17.1 to +64.9  -24.9 to +84.4
SS (ps)
standard cells                  148,417         147,448
=============================== =============== ===============

On global-route parasitics the port registers of the loader came out
84 ps late. They hang on 16 free leaves at the west edge that one tree net
(``clknet_3_0_0_clk_regs``) feeds from 30 to 47 um away, with 93 um of
bounding box. The 30 um leaves gave the upper levels of the free tree more
loads, and the M5 wire estimate of the clock tree stage read this net far
faster than its global route, so the balancing saw no late branch there.
The hold miss that the repair left (``u_loader.part_chroma/SI``, -25.1 ps at
FF) is a chain link into the same leaves. Balancing once more on
global-route parasitics, before the repair of that stage, is the fix that
these figures support; it needs a new global route and was not made in R5.
Detailed routing was started from this database, since setup was within
the stage's threshold and every other class was better than in R4.

2.23 R5: detailed route
-----------------------

The detailed route ran with the same six threads as R4's and finished
20 minutes sooner, with 0 violations after five iterations::

    iteration 0   30 min 26 s   26,648 violations
    iteration 1   43 min 39 s    3,062
    iteration 2   23 min 26 s    1,868
    iteration 3   10 min 47 s       43
    iteration 4       21 s           0
    [INFO DRT-0267] cpu time = 10:27:59, elapsed time = 01:48:44, memory = 37157.11 (MB), peak = 40771.53 (MB)
    Total wire length = 850681 um.
    [INFO ANT-0002] Found 0 net violations.

2.24 R5: whole sign-off
-----------------------

``make signoff`` ran the swap ECO, the finish stage and the sign-off at
commit 3bbfbd9, with ``--record`` (``runs/signoff.csv``). Three threshold
swaps took func and bist setup at SS from -5.5 to +5.3 ps on the flow's
extraction. The verdict::

    SIGNOFF FAIL lre (not signed off): 24 passed; failed: drc; open: slack, clocks, electrical

The DRC check fails only because its pending row no longer fails
("nothing fails under the pending row lre:drc: remove the row"), and the row
was removed after the run. The deck ran on 124 of the die's 616 windows, as
the sign-off draws them, so the other windows were not checked in this run.
Power in func at TT was 201.9 mW, 153.0 of it the
macros. Table 2.24 gives the
worst slack of each mode and corner.

====== ====== ========== ==========
mode   corner setup      hold
====== ====== ========== ==========
func   SS     5.3        11.2
func   TT     163.9      0.7
func   FF     222.0      -17.1
bist   SS     5.3        11.2
bist   TT     163.9      0.7
bist   FF     222.0      -17.1
shift  SS     72.5       11.1
shift  TT     172.2      2.1
shift  FF     230.1      -17.1
====== ====== ========== ==========

Against R4, shift setup (-25.6 to +72.5 ps), DRC (100 markers to none) and
the BIST compare net are closed, and func hold at FF moved from one endpoint
at -1.3 ps to five chain links at -17.1 ps. Those links, the port-register
skew of 74.8 ps (61 of 358 registers over 47.05) and the clock-pin slew of
116.2 ps on 14 pins all sit on the west-edge leaves of section 2.22, and the
slew check's 9 pins over 320 ps are the inputs of those leaves and one chain
link (worst 331 ps at FF). Static IR drop was 1.80% on VSS (12.6 mV) and 1.56% on VDD (10.9 mV) with 495 and 500 feed
points. The own checks of the final layout passed: floorplan, chains, cells
(340 of 340 clock gates on ``scan_en``, SLVT 4.5%), the scan shift
simulation and the four-state simulation.

The next run needs a new clock tree stage: the branch balancing repeated
until no branch moves, upper tree nets held to a bounded load, and the
balance taken again on global-route parasitics before that stage's repair.

``make handoff`` then built the views from the R5 final database. Its check
passed every item but one::

    FAIL 20 connected drivers unannotated (clkbuf_leaf_19_clk/Y clkbuf_leaf_29_clk/Y ...), 0 partly, by lre_top.spef
    ok   36 figures within 3 ps (worst 2.11 ps)
    check_handoff: FAIL, 1 problems

The 20 drivers are leaf buffers of the ``clk`` tree whose only loads, gate
clones, the branch balancing fed from other nets. They are left driving
nothing, cost area and clock power, and have no parasitics in the SPEF. The
balancing must remove a buffer that it leaves without loads.
