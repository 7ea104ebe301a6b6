ECO of the kit update on the layouts of runs 30 and 32
======================================================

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

