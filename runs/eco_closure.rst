ECO of the kit update on the layouts of runs 30 to 39
====================================================

The ECO stage ran on the layout of run 30, the frozen flow's layout of the forwarding RTL with the late clock gates
of the tree stage. Its final DEF and netlist were copied to build/eco2/frozen and named by ``ECO_FROZEN``. The kit
came from ``make kit-update`` with the wide reading of the banned cells (101 cells) and the extraction rules and
layer RC with 10% more capacitance on M2 to M5. Each run took four threads and wrote a layout variant of its own.

::

    make eco ECO_FROZEN=$PWD/build/eco2/frozen ECO_KIT=build/kit ECO_VARIANT=eco2_skew

Cause
-----

The final netlist of run 30 holds 1,383 banned instances, 664 of them AOI21, AOI211, AOI22, OAI21 and OAI22 gates,
of which the wide reading leaves no drive. Each becomes its twin and an inverter. Without a further repair the
stage ended at -17.1 ps in func at SS (variant eco2_base). The misses fell in two groups. The first was the enables
of the ingress clock gates, reached from the response tag pins, which the frozen flow already clocks late:

::

    u_ingress.g_beat_slice[7].u_gate.u_cell/ENA (ICGx2_ASAP7_75t_L) 1337.4 1354.5  -17.1 (VIOLATED)
    u_ingress.g_p1_slice[4].u_gate.u_cell/ENA (ICGx2_ASAP7_75t_L) 1352.6 1367.0  -14.4 (VIOLATED)
    u_station.forward_next[17]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1406.2 1420.4  -14.3 (VIOLATED)

The second was the station's next pointers (forward_next, has_next), reached from south_rsp_data through the
response fast path. The worst of them passes seven of the ECO's inverters, each 6 to 9 ps, behind twins of 20 to
28 ps, where the frozen netlist had one inverting gate a stage.

Fix
---

flow/eco.tcl gained the late clock gates step of the frozen flow. After the first setup repair of each round, a
clock gate whose enable is below GATE_SKEW_MARGIN (25 ps) gets one more buffer on its clock input for each 15 ps
short, up to three a round, and only as far as the paths out of its registers keep the same margin. The gates are
found by query, so the step runs unchanged on a rebuilt frozen layout. The buffers are listed under ``except`` of
the [frozen] table with their reason, and every other cell, place and sink of the tree is still held.

Slack
-----

Worst slack in ps in the stage's own timing on extracted wires. The first column extracts the frozen layout with
the installed rules, the second with the derived ones, before any change.

=====  ======  ============  ===============  ============  ============  ==========  ==========
Mode   Corner  Frozen rules  Derived, before  After, no     After, late   Hold,       Hold, after
                                              clock step    clock gates   before      (gates)
=====  ======  ============  ===============  ============  ============  ==========  ==========
func   SS      24.7          19.7             -17.1         -12.2         29.0        19.4
func   TT      163.2         160.0            127.2         128.7         16.4        16.0
func   FF      231.6         229.7            201.8         202.1         8.4         8.5
shift  SS      8788.4        8782.1           8746.1        8714.1        23.1        19.2
shift  TT      8922.3        8919.0           8886.1        8887.6        16.4        16.0
shift  FF      8987.8        8985.9           8958.0        8958.4        8.4         8.5
=====  ======  ============  ===============  ============  ============  ==========  ==========

Setup TNS in func at SS went from -716.9 to -357.2 ps. After the step no clock-gate enable is among the misses,
and the worst endpoint is u_station.forward_next[36] at -12.2 ps, from south_rsp_data[1].

Repairs
-------

=============================  ==========================  ==========================================
Step                           No clock step (eco2_base)   Late clock gates (eco2_skew)
=============================  ==========================  ==========================================
banned cells                   719 resized, 664 rebuilt    719 resized, 664 rebuilt
                               with twin and inverter      with twin and inverter
setup, rounds 1 to 3           236 resized, 277 added      275 resized, none added
late clock gates               none                        127 BUFx2_ASAP7_75t_L on 51 gates (91, 15
                                                           and 21 in rounds 1 to 3)
hold, rounds 1 to 3            134 buffers                 3,920 buffers (1,675, 1,122 and 1,123)
routing                        4,502, 150 and 494 nets     7,208, 2,181 and 2,033 nets
total                          1,535 resized, 1,075 added  1,531 resized, 4,711 added
stage time                     262 s (whole make eco       249 s (whole make eco 302 s)
                               327 s)
=============================  ==========================  ==========================================

Each buffer on a gate's clock input narrows the hold of the 64 to 72 registers behind it, in shift at FF chiefly on
their scan inputs, hence the hold buffers.

A trial that also clocked late every register whose data input missed, as far as its own outputs allowed, and
took only gates below the repair's own margin of 10 ps, put 316 buffers on 188 clock inputs in round 1 and ended
that round at -22.1 ps (-13.8 ps before routing). It was stopped and not kept.

Sign-off
--------

``signoff run signoff/kvsched_eco.toml --only frozen,slack,electrical -D frozen=build/eco2/frozen -D kit=build/kit
-D variant=eco2_skew --out build/eco2/so`` took 9 min 24 s and ended SIGNOFF FAIL.

=========================================  ========  =========================================================
Check                                      Result    Figure
=========================================  ========  =========================================================
frozen (ports, pins, pin order, outline,   FAIL      6 of 7 items; clock_tree: 51 changes, the gates that now
logic, clock tree)                                   hang on the ECO's buffers; the 127 buffers were excepted
slack                                      FAIL      setup in func at SS -19.0 ps, south_rsp_data[1] to
                                                     u_station.forward_next[36], 84 of 25,444 endpoints, TNS
                                                     -827 ps; hold met in both modes at every corner, worst
                                                     8.2 ps
electrical                                 PASS
=========================================  ========  =========================================================

::

    fail setup/func/SS: -0.018994 ns (at least 0), south_rsp_data[1] to u_station.forward_next[36]$_SDFF_PP0_/D; 84 of 25444 endpoints miss, by 0.827 ns in all

The sign-off reads this layout 6.8 ps worse than the stage does. On the layout of run 27 it read 5.7 ps better. The
exception list now also names the clock gates themselves (``*gate.u_cell``). The frozen check has not been run
again with it.

Open
----

- Setup in func at SS misses by 19.0 ps in sign-off on the station's next pointers, behind the rebuilt gates of
  the response fast path. The late clock gates cleared the enables, but sizing with the frozen cells in place did
  not recover the seven inverters on those paths. Ways not yet tried are a larger drive for the twins and inverters
  of the worst paths and taking the inverter into the gate that it drives where that gate has a form with the
  inverted input. Clocking the registers late did not help (above).
- Five frozen cells that kept their master moved in legalization, in both runs. The [frozen] table does not hold
  placement, and the stage's count of moved frozen cells is not yet a failing check.
- ``make own-checks-eco`` was not run on this layout.

On the layout of the second freeze
----------------------------------

The same stage ran on the layout of run 31, the RTL of the second freeze (f27f7d7), and then in run 32 from a clean
checkout, which built the same frozen and ECO databases byte for byte. The frozen netlist holds 1,765 banned
instances, 665 of them AOI21, AOI211, AOI22, OAI21 and OAI22 gates rebuilt as twin and inverter.

The late clock gates step made this layout worse. The frozen flow now clocks those gates late already, and one more
buffer a gate took setup in func at SS to -206.3 ps in the stage's timing, and sign-off read -118.0 ps with hold at
-31.0, -23.8 and -22.6 ps at SS, TT and FF (3,920 hold buffers could not make up for the later registers). The step
was taken out of flow/eco.tcl (commit 3f31630), and the stage without it gives the figures below.

=====  ======  ============  ===============  =========  ==========  ==========
Mode   Corner  Frozen rules  Derived, before  After      Hold,       Hold,
               setup         setup            setup      before      after
=====  ======  ============  ===============  =========  ==========  ==========
func   SS      6.5           -0.6             -47.5      24.0        27.3
func   TT      147.7         143.9            106.5      13.6        14.6
func   FF      222.7         219.9            186.4      6.0         6.8
shift  SS      8379.6        8369.5           8369.9     24.0        27.3
shift  TT      8664.3        8657.5           8657.6     13.6        14.6
shift  FF      8807.4        8801.9           8801.9     6.0         6.8
=====  ======  ============  ===============  =========  ==========  ==========

The stage changed 2,905 cells (1,765 swaps among them) and added 1,622 (903 buffers, 488 of them for hold, and the
665 inverters of the rebuilt gates), and removed none. Eighteen unchanged cells moved in legalization. The 43
endpoints below zero are the station's next pointers (forward_next, has_next) and the enables of the P1 and bucket
clock gates, all reached from the response tag pins through the rebuilt gates::

    u_station.forward_next[46]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1409.3 1456.8  -47.5 (VIOLATED)
    u_ingress.u_p1_gate.u_cell/ENA (ICGx2_ASAP7_75t_L) 1351.2 1394.8  -43.5 (VIOLATED)
    u_bucket.u_advance_gate.u_cell/ENA (ICGx2_ASAP7_75t_L) 1328.9 1370.3  -41.4 (VIOLATED)

Three attempts, each at the cause, missed: sizing of the twins and inverters with the frozen cells in place (run 27,
-21.8 ps at sign-off), the quicker NOR and NAND forms, which the [frozen] logic check refuses (run 27, -13.3 ps in
the stage), and the later clock gates (run 30, -19.0 ps at sign-off, and worse on run 31). The ECO's setup miss at SS
stays open in signoff/pending with the figure of run 32, and the hand-off of the ECO goes on from its database. The
narrow reading of the banned list closed on run 27 at +9.2 ps, but the requirement is read in the way that bans more.


On the layout with fewer hold buffers
-------------------------------------

The layout of the second freeze was laid out again after placement with the clock-leaf scan order, the freed LVT
hold buffers and the hold repair of misses only (runs/utilization.rst, variant order10 of run 34). Its final netlist
holds 1,261 banned instances, 604 of them AOI and OAI gates rebuilt as twin and inverter, against 1,765 and 665 in
run 32: the layout has fewer SLVT INVx1 and BUFx2 cells, and its repairs took fewer of the small AOI and OAI drives.
The frozen layout also starts with more setup slack at SS, +18.2 ps at sign-off against +22.7 ps, but +14.5 ps in
the stage's own timing against +6.5 ps.

=====  ======  ============  ===============  =========  ==========  ==========
Mode   Corner  Frozen rules  Derived, before  After      Hold,       Hold,
               setup         setup            setup      before      after
=====  ======  ============  ===============  =========  ==========  ==========
func   SS      14.5          9.7              -5.7       19.7        27.6
func   TT      154.0         150.6            135.5      11.7        15.0
func   FF      225.9         223.8            209.7      5.2         8.3
shift  SS      8777.4        8772.7           8757.5     12.8        27.6
shift  TT      8912.6        8909.2           8894.3     8.8         15.0
shift  FF      8982.2        8980.2           8966.0     5.2         8.3
=====  ======  ============  ===============  =========  ==========  ==========

The stage resized 4,442 cells (the 1,261 swaps among them) and added 2,241 (1,595 buffers, 947 of them HB1xp67 for
hold, and the 604 inverters), and removed none; four unchanged cells moved in legalization. The first round's
repair ended at +0.1 ps on placement estimates, and routing its 13,134 changed nets took it to -6.0 ps. The two
rounds on extracted wires resized 50 cells more and ended at -5.7 ps. The ends below zero are the station's next
pointers and the enables of the beat-register clock gates, from the response tag pins::

    u_station.forward_next[21]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1388.6 1394.3   -5.7 (VIOLATED)
    u_ingress.g_beat_slice[3].u_gate.u_cell/ENA (ICGx2_ASAP7_75t_L) 1307.8 1313.4   -5.6 (VIOLATED)
    u_station.forward_next[42]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1383.7 1388.8   -5.1 (VIOLATED)

``signoff run signoff/kvsched_eco.toml --only slack,electrical,frozen`` on this ECO in the scratch build read setup
in func at SS -2.4 ps (south_rsp_data[1] to u_ingress.g_beat_slice[3].u_gate.u_cell, 6 of 25,444 endpoints, TNS -8
ps), hold 8.3 ps, and passed frozen and electrical. The enable's path ends at the ICGx2's setup time of 49.2 ps at
SS.

Further attempts on this layout, none kept:

=======================================  ===============================================  ==================
Attempt                                  Cause addressed                                  Stage, func SS
=======================================  ===============================================  ==================
the router's repair on the routed ECO    long nets of the late paths on M2 to M5, which   -45.4 ps from
(layer moves and rounds of repair, on    the update made slower (on run 31's ECO)         -47.5 ps; the round
the ECO of run 31)                                                                        was taken back
like-pin swaps in the ECO's repair       late inputs on the slower pin of the rebuilt     -6.0 ps after round
                                         gates                                            1, as without
setup margin of 25 ps in the ECO's       the repair stopping near zero before routing     -10.1 ps after
repair, in place of 10 ps                                                                 round 2
frozen cells free to move in the         the frozen cells next to the late paths          -5.7 ps, the same
first repair                                                                              cells changed
frozen layout with a routed-repair       the frozen paths' own slack (+36.7 ps routed)    -10.2 ps
margin of 40 ps (order12 of run 34)
frozen cells free to move in the         the clock tree, which the repair changes only    -5.7 ps, the same
repairs of rounds 2 and 3 (run 38's      where cells may move                             cells changed
frozen layout, variant eco_skew)
a price of 100% of area for 1% of        the repair's own note that its steps gained      -8.1 ps, with 125
period in the ECO's repair, in place     less than they cost                              buffers more in
of 20% (variant eco_price)                                                                round 2
=======================================  ===============================================  ==================

Run 38 rebuilt this layout on a new machine from a clean clone of commit 6e9e790 and gave the same figures: -5.7 ps
in the stage and -2.4 ps in sign-off.

Clock drivers of the late ends
------------------------------

A report of the failing paths by register on run 38's ECO showed where the time goes on the worst end,
u_station.forward_next[21] from south_rsp_data[0]: 680 ps of input budget, 261 ps of logic, 165 ps of buffers and 46
ps of wire, and a capture clock 48.7 ps before the registers from whose arrival the response pins' budget counts.
The station's next pointers sit on leaves that the tree clocks early, and the beat-register clock gates take their
clock about 100 ps early by design. The paths out of those registers had slack to spare (46 ps out of the leaf of
forward_next[21], with 14 ps of hold into it at FF).

flow/eco.tcl therefore gives, from the second round on, the clock driver of each end that still misses on extracted
wires the size that gives that end the most slack, among the allowed buffers and delay cells of its flavour, while
the worst end gets no worse, hold stays above 2 ps in every mode and corner, and no clock pin that it feeds is slower
than 60 ps at any corner. The tree keeps its cells, places and sinks. A trial on run 38's ECO database in a session
of its own took the stage's timing from -5.7 to -1.6 ps. In the stage (variant eco_clock, on run 38's frozen layout)
round 2 resized 15 drivers, and round 3 none:

=========================  ======================  ======================  ===========================================
Driver                     Frozen                  ECO                     End that chose it
=========================  ======================  ======================  ===========================================
clkbuf_leaf_187_clk_core   BUFx8_ASAP7_75t_L       BUFx4_ASAP7_75t_L       u_station.forward_next[21]
gate_skew18548             BUFx2_ASAP7_75t_L       HB1xp67_ASAP7_75t_L     u_ingress.g_beat_slice[3].u_gate ENA
clkbuf_leaf_135_clk_core   BUFx10_ASAP7_75t_L      BUFx5_ASAP7_75t_L       u_station.forward_next[42]
gate_skew18550             BUFx2_ASAP7_75t_L       HB2xp67_ASAP7_75t_L     u_ingress.g_beat_slice[4].u_gate ENA
clkbuf_leaf_145_clk_core   BUFx8_ASAP7_75t_L       BUFx4_ASAP7_75t_L       u_station.forward_next[40]
clkbuf_leaf_149_clk_core   BUFx8_ASAP7_75t_L       BUFx4f_ASAP7_75t_L      u_station.forward_next[8]
clkbuf_leaf_147_clk_core   BUFx8_ASAP7_75t_L       BUFx4_ASAP7_75t_L       u_station.forward_next[10]
clkbuf_leaf_157_clk_core   BUFx8_ASAP7_75t_L       BUFx4_ASAP7_75t_L       u_station.forward_next[16]
clkbuf_leaf_182_clk_core   BUFx8_ASAP7_75t_L       BUFx4_ASAP7_75t_L       u_station.forward_next[2]
gate_skew18545             BUFx2_ASAP7_75t_L       HB2xp67_ASAP7_75t_L     u_ingress.g_beat_slice[1].u_gate ENA
clkbuf_leaf_151_clk_core   BUFx8_ASAP7_75t_L       BUFx4_ASAP7_75t_L       u_station.forward_next[17]
clkbuf_leaf_153_clk_core   BUFx8_ASAP7_75t_L       BUFx4_ASAP7_75t_L       u_station.forward_next[13]
gate_skew18555             BUFx2_ASAP7_75t_L       HB2xp67_ASAP7_75t_L     u_ingress.g_beat_slice[6].u_gate ENA
clkbuf_leaf_180_clk_core   BUFx10_ASAP7_75t_L      BUFx5_ASAP7_75t_L       u_station.forward_next[1]
gate_skew18557             BUFx2_ASAP7_75t_L       HB2xp67_ASAP7_75t_L     u_ingress.g_beat_slice[7].u_gate ENA
=========================  ======================  ======================  ===========================================

=====  ======  ============  ===============  =========  =========  =========  ==========  ==========
Mode   Corner  Frozen rules  Derived, before  Round 1    Round 2    After      Hold,       Hold,
               setup         setup            routed     routed     setup      before      after
=====  ======  ============  ===============  =========  =========  =========  ==========  ==========
func   SS      14.5          9.7              -6.0       -2.4       -0.9       19.7        27.6
func   TT      154.0         150.6            135.8      139.2      138.3      11.7        15.0
func   FF      225.9         223.8            210.0      213.4      211.4      5.2         8.3
shift  SS      8777.4        8772.7           8757.2     8760.7     8762.3     12.8        27.6
shift  TT      8912.6        8909.2           8894.6     8898.0     8897.0     8.8         15.0
shift  FF      8982.2        8980.2           8966.4     8969.7     8967.8     5.2         8.3
=====  ======  ============  ===============  =========  =========  =========  ==========  ==========

The later clocks narrowed hold into the registers behind the resized drivers, and the hold repair of round 2 added
570 delay cells (569 HB1xp67, one HB2xp67) where the stage without the step added 130; worst hold stayed 8.3 ps at
FF. In all the stage resized 4,463 cells and added 2,706 (2,060 buffers), where it had resized 4,442 and added 2,241.
Eight unchanged frozen cells moved in legalization, against four. Setup in func at SS still reads -0.9 ps in the
stage's own timing (TNS -1.1 ps).

``signoff run signoff/kvsched_eco.toml --only slack,electrical,clocks,frozen`` on this variant read setup +1.7 ps in
func at SS, hold 8.3 ps, and passed slack, electrical and clocks (clock slew and port skew among them). frozen failed
on the 15 resized drivers under clock_tree, as the check counts a new size as a change of the tree. The sign-off
configuration of the ECO now lists the 15 by name under the exceptions of its frozen table, with the reason, and
frozen then passed (7 of 7 items). A driver that a later stage resizes and the list lacks fails that check.

Run 39 built this ECO from a clean clone of commit 42d342e, database for database the same as the variant eco_clock,
and its sign-off ended SIGNOFF PASS with setup +1.7 ps in func at SS (runs/signoff_release.rst). The pending row of
the ECO's setup miss is gone.
