Clock tree and routing
======================

Runs 6 to 9 take the netlist of run 5 (RTL 21791bd, 50,873 cells, 56 entries) from placement through the clock
tree, global and detailed routing, fill and GDS, in the layout variant ``route``. The netlist was copied once and
kept fixed, so every figure below rests on the same netlist. Setup is repaired at SS, hold at FF, and TT is timed
beside them. Figures that involve the register-file macros rest on their typical-only view and are estimates.

The flow builds the tree as the floorplan and clocking chapter of the specification plans it.

- The macros' 28 clock pins are taken off clk_core before the tree is built (flow/cts.tcl), so the tree builder
  balances the flip-flops and the clock gates alone, within 30 ps of skew. Clock wires are estimated with the
  resistance and capacitance of M5 and M6 instead of the platform's lower-layer value. The estimator prices the
  tree's trunks by the layers they will be routed on in any case, so the setting bears on the leaf nets.
- After the tree (flow/post_cts.tcl) the macro pins hang on a branch of their own: a BUFx24 driver in the channel
  nearest the middle of the row feeds one BUFx16f in each of the eight channels, which clocks the pins facing that
  channel (each macro clock pin loads 25 fF). The script tries the branch on the clock port and on the tree nets
  whose arrival at FF comes nearest to what a 60 ps advance asks, and keeps the best.
- The constraints are then read again, so that the port budgets count from the mean register arrival of the tree
  at every corner, and setup and hold are repaired, hold with a margin of 10 ps.
- Global routing, detailed routing on M2 to M7, antenna repair, plain fillers, the final report with the SPEF read
  for each corner, and the GDS with the register-file macros left empty.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 6 44 12 12 12 14

   * - Run
     - Change
     - Stage reached
     - Hold buffers at the tree
     - Tree WNS ps
     - Area after the tree
   * - 6
     - first tree, hold margin 15 ps
     - tree
     - 10,758
     - -77.4
     - 55.9%
   * - 7
     - hold margin 5 ps
     - tree
     - 5,344
     - -77.4
     - 54.1%
   * - 8
     - hold margin 10 ps, through GDS and the sign-off slack check
     - GDS
     - 6,072
     - -77.4
     - 54.8%
   * - 9
     - run 8 again from the tree on, with the committed settings
     - GDS
     - 6,072
     - -77.4
     - 54.8%

Runs 7 and 8 also built the tree with gate copies allowed. The builder made none, and the tree came out the same as
in run 6 (387 buffers, 217.3 to 230.3 ps by its own count at SS, 13.0 ps of skew), at 100 s more run time.
Run 8 first placed the platform's own list of fillers, decaps included, because the flow appends it to the design's
list, and its fill stage was run again with plain fillers alone before the final report. Run 9 repeated run 8 from
the tree on with the settings as committed. Its databases from global routing on are the same bit for bit, so the
sign-off figures of run 8 hold for it, and every figure below is that of runs 8 and 9.

Clock tree
----------

scripts/clock_report.tcl measures every register clock pin and every macro clock pin at each corner. Insertion is
the rising arrival at a pin, midway between its early and late arrival with OCV, and skew is its spread over the
group. Registers behind the 12 clock gates (gated) and the others (free) are also given apart. On placement
estimates after the tree (4_cts) and on the extracted SPEF of the final layout (6_final):

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Pins
     - Insertion ps, tree
     - Skew ps, tree
     - Insertion ps, final
     - Skew ps, final
   * - SS
     - registers
     - 11,848
     - 225.0
     - 13.2
     - 222.4
     - 15.7
   * - SS
     - gated / free
     - 7,534 / 4,314
     - 225.4 / 224.4
     - 13.2 / 8.0
     - 222.4 / 222.3
     - 15.7 / 12.2
   * - SS
     - macros
     - 28
     - 146.3
     - 24.3
     - 134.6
     - 23.0
   * - FF
     - registers
     - 11,848
     - 132.6
     - 14.0
     - 130.7
     - 15.1
   * - FF
     - macros
     - 28
     - 88.4
     - 22.4
     - 80.0
     - 14.6
   * - TT
     - registers
     - 11,848
     - 166.0
     - 12.7
     - 163.7
     - 14.4
   * - TT
     - macros
     - 28
     - 109.2
     - 22.6
     - 99.6
     - 17.3

=======  ===================  ====================
Corner   Advance ps, tree     Advance ps, final
=======  ===================  ====================
SS       78.7                 87.7
FF       44.2                 50.8
TT       56.8                 64.2
=======  ===================  ====================

The advance at FF falls short of the 60 ps that the specification plans. The branch on the clock port itself is the
earliest tap there is, and the branch's own delay is about 88 ps at FF: the trunk along the 187 um row and the
strong leaves that the 25 fF clock pins need. The search printed:

::

    macro clock: registers at 132.6 ps at FF, branch 88.5 ps, tap wanted at -15.9 ps
    macro clock: tap clk_core at 0.0 ps gives an advance of 44.1 ps at FF
    macro clock: tap clknet_0_clk_core at 29.3 ps gives an advance of 20.8 ps at FF

The shortfall costs no hold buffers. Before hold repair no macro input missed hold, and the repair put none in
front of a macro:

::

    hold: misses before repair: 0 macro inputs, 803 register data pins, 1008 scan inputs
    hold: 6072 hold buffers added (6072 cells), 0 of them in front of macro inputs

The branch was chosen by trials on the same tree, tapped at the port:

=========================================================  ==================  ============
Branch                                                     Own delay ps, FF    Advance ps
=========================================================  ==================  ============
driver, a buffer over each half of the row, BUFx4 leaves   132.0               -1.3
the same with BUFx16f leaves                               93.5                37.3
driver and BUFx16f leaves (taken)                          88.5                44.1
driver and BUFx24 leaves                                   90.7                41.9
=========================================================  ==================  ============

The advance costs the write paths into the macros, which lose it. Timed on placement estimates after global
routing, six write data bits of u_value_memory_0 missed setup at SS by up to 22 ps. On the extracted layout none of
them misses at sign-off.

Hold and shift
--------------

Most hold buffers serve register data and scan inputs that meet hold by less than the margin, and 1,811 ends
missed hold outright. The margin sets the count. At the tree 15 ps gave 10,758 buffers (run 6), 5 ps gave 5,344
(run 7) and 10 ps gave 6,072 (run 8). Global routing added 1,155 and the setup repair at the tree 162, so 7,389 were
inserted in all. The floorplan allowed 290 um2 for hold buffers, two for each macro input, while these take about
540 um2 in front of register and scan inputs, and the planned utilization of 53.9% became 54.7%. On the extracted
SPEF hold at FF keeps 2.3 ps of the 10 ps margin, so a margin of 5 ps would likely have failed.

The functional constraints hold scan_en at 0, but the tree's own skew reaches the scan inputs too, since hold
checks do not depend on the period. The hook therefore repairs hold a second time with the case analysis lifted,
which the shift mode's checks equal, and sets it again. Before that repair the worst hold slack was -51.7 ps, at
the scan enable of u_csr.reset_pin, and it took 62 buffers. Sign-off then found hold met in both modes at every
corner.

Setup
-----

=====================================  ========  =========  ===========
Point (run 8)                          WNS ps    TNS ps     Hold ps
=====================================  ========  =========  ===========
tree, before repair                    -189.3    -6,019.9   -46.7
tree, after repair                     -77.4     -513.6     10.0
global route, after repair             -74.9     -526.2     10.0
final, extracted                       -56.4     -334.8     2.3
sign-off slack check                   -50.0     -284.8     2.4
=====================================  ========  =========  ===========

Every end that misses is the enable of a clock gate, reached from the south response pins:

::

    setup/func/SS: -0.050012 ns (at least 0), south_rsp_data[3] to u_ingress.u_p1_gate.u_cell/ENA;
      9 of 24773 endpoints miss, by 0.2848 ns in all

    endpoint                             slack ns   from
    u_ingress.u_p1_gate.u_cell/ENA      -0.050012   south_rsp_data[3]
    u_ingress.u_beat_gate.u_cell/ENA    -0.044860   south_rsp_data[3]
    u_ingress.u_p6_gate.u_cell/ENA      -0.044246   south_rsp_data[3]
    u_ingress.u_skid_gate.u_cell/ENA    -0.037840   south_rsp_data[3]
    u_ingress.u_middle_gate.u_cell/ENA  -0.035999   south_rsp_data[3]
    u_issue.u_request_gate.u_cell/ENA   -0.025042   south_rsp_data[3]
    u_csr.u_seed_gate.u_cell/ENA        -0.019045   south_rsp_data[1]
    u_bucket.u_hold_gate.u_cell/ENA     -0.015273   south_rsp_data[3]
    u_bucket.u_advance_gate.u_cell/ENA  -0.012470   south_rsp_data[3]

The tree balances each gated branch by clocking its gate early, by the depth of the tree behind it. At SS the P1
gate is clocked at 78 ps and the register that the port budget counts from at 238 ps, so the enable path from the
pins has 160 ps less than with ideal clocks. Bounding the tree's skew leaves the builder no room to move the gates,
and a trial of skew on purpose found nothing to gain.

A trial that copied each gate in front of every leaf buffer of its branch (200 copies of the 12 gates) moved the
gates to about 150 ps at SS. After repair at the tree it gave -55.6 ps, but TNS fell to -4,989 ps, because the
registers spread to about 58 ps of skew at SS, and hold kept only 2.8 ps. A second trial split each gate before the
tree into one copy for every 64 of its registers, grouped by place (11 gates into 180), and let the tree builder
balance the copies. The gates then came 106 ps ahead of the last register instead of 156, but the enables fanned out
to the copies, and after repair at the tree the worst slack was -63.0 ps with -6,912 ps of TNS. Neither trial was
taken. The misses are left to the RTL, where the logic from the pins to the stage gate enables is about two gate
levels too deep.

Routing
-------

Global routing reported overflow only against the capacity after the layer adjustment:

::

    [INFO GRT-9010] 104 gcell edges exceed the adjusted capacity by 116 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (76.4, 50.2) (78.7, 52.4) um: 113% of what detailed routing can fill;
      0.9% of the die is above 100%.
    Total wirelength: 753694 um

No gcell edge was short of real tracks, and the only timing misses were the gate enables, which routing cannot mend,
so detailed routing was started. It reached no violations in its sixth iteration, in 43 s. check_antennas found
none, after global routing and after detailed routing; the kit's technology LEF has no antenna rules, so this count
says nothing about antennas.

Final layout of runs 8 and 9
----------------------------

=====================================  ===================================================
Figure                                 Value
=====================================  ===================================================
standard cells                         65,772 (SLVT 3,467, 5.3%), and 14 macros
fillers and taps                       331,549 and 3,522
cell area                              9,323.4 um2 of standard cells, 3,277.1 um2 of macros
utilization                            54.7% (cells, taps and macros over 23,211.5 um2)
clock buffers                          387 in the tree, 9 in the macro branch
hold buffers                           7,389 inserted
router violations, antenna             0, 0
static drop, flow's estimate           VDD 10.6 mV (1.7%), VSS 13.8 mV (2.2%)
sign-off slack and electrical          setup func SS -50.0 ps fails; every other slack and
                                       electrical item passes
=====================================  ===================================================

The drop is the flow's own analysis with its default power, not the specification's workload; sign-off's drop
check was not run.

Run times of run 9 with 6 threads: tree and its repair 62 s (177 s in run 8, with gate copies allowed), global
route 38 s, detailed route 41 s, fill 4 s, final report 14 s, GDS 22 s, 3 min 27 s in all. Floorplan and placement
took 10 s and 26 s, and the sign-off slack and electrical check 331 s.

Not checked here: DRC and LVS of the GDS, the drop at the workload's power, equivalence of the routed netlist with
the moved macro clock pins and the repair's new logic, and the scan chains after hold repair.
