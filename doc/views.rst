kvsched hand-off views
======================

kvsched is handed to chip integration as one hardened block in two layouts. The frozen layout is the default
layout variant (base), built from the frozen RTL by the committed flow. The ECO layout is the layout variant eco,
which takes the kit update by ECO on the frozen final layout under the derived kit (the kit update manual). Each
set of views is written from a final routed database (build/layout/results/asap7/kvsched/VARIANT/6_final.odb) and
from the GDS, SPEF and constraints beside it.

``make views`` writes the views of the frozen layout into build/views. ``make signoff`` writes them too, and after
the ECO it writes the views of the ECO layout into build/views_eco with the same recipe, the same file names and the
same check. Their work files and logs go to build/views_work and build/views_eco_work.

A chip built on the installed kit takes the frozen layout. A chip built on the updated kit must take the ECO layout,
because the frozen one holds cells that the update bans. The frozen layout is signed off in run 67 (SIGNOFF PASS).
The ECO layout of release 1.2 is signed off in run 69 (SIGNOFF PASS), and make views wrote its views in that run's
build, but their figures have not been read into this manual yet: every ECO figure here is that of release 1.1's
ECO layout, signed off in run 59 from RTL 140ecd1, and is not true of release 1.2's ECO.

Files
-----

================================  ====================================================  ====================================================
File                              Contents                                              Made by
================================  ====================================================  ====================================================
kvsched.gds                       final layout, with the 14 register-file macros as     copy of 6_final.gds
                                  empty cells, since the kit has no layout for them
kvsched.lef                       abstract: outline, signal pins on their placed        write_abstract_lef -bloat_occupied_layers, then the
                                  shapes, VDD and VSS on their M9 straps, and an        M9 and implant covers are dropped
                                  obstruction over the whole outline on M1 to M8
kvsched.v                         routed netlist without fillers and taps               write_verilog -remove_cells with every master that
                                                                                        has no timing model
kvsched_SS.lib                    timing model at SS (0.63 V, 100 C)                    write_timing_model in a session with SS alone
kvsched_TT.lib                    timing model at TT                                    write_timing_model in a session with TT alone
kvsched_FF.lib                    timing model at FF                                    write_timing_model in a session with FF alone
kvsched_shift_SS.lib              timing models of mode shift at SS, TT and FF          write_timing_model in a session a corner, from
kvsched_shift_TT.lib                                                                    constraints/shift.sdc
kvsched_shift_FF.lib
kvsched_SS.spef, kvsched_TT.spef  extracted parasitics of the final layout              copies of 6_final.spef
kvsched_FF.spef
kvsched.sdc                       constraints of mode func with the port budgets        copy of constraints/func.sdc
kvsched.stil                      scan definition for a test tool (IEEE 1450 STIL):     scripts/scan_definition.py from the final netlist
                                  the 16 chains, their cells in shift order, the shift  and constraints/shift.sdc
                                  procedure and its test setup
================================  ====================================================  ====================================================

The kit has one set of extraction rules, so a layout has one extraction. The three SPEF files are equal copies of
it, named by corner for tools that take one file a corner, and the make target fails if they differ. The ECO
layout is extracted with the derived rules, which raise the capacitance of M2 to M5 by 10%, and its GDS and LEF are
written under the derived technology LEF.

Making the views
----------------

flow/views.tcl runs in seven sessions of the router, four at a time on one thread each. The first writes the LEF and
the netlist. Each of the others loads the libraries of one corner, the database and that corner's SPEF, then the
constraints of one mode, and writes the timing model of that mode and corner. A session loads one corner only. With
all three corners loaded in one session, the FF model of the run-20 layout took the SS minimum period (1186.5 ps in
place of 792.5 ps), and a fast model that takes slow figures hides hold misses at the chip.

The constraints of the timing models are constraints/func.sdc and constraints/shift.sdc without their set_driving_cell
lines, in build/views_work/views.sdc and build/views_work/shift.sdc. A model writer can count the clock port's driving
cell into every arc, and the chip times that net with its own driver. The router used here wrote the same SS model
with and without the line, so leaving it out is a precaution. The clock is propagated, the tree is marked as built
before the SDC is read, and the SPEF is read first, so that the budgets count from the registers' mean arrival on the
extracted wires.

The scan definition file is written beside the sessions, in a job of its own. The target hashes the final layout's
files before the sessions and again after them, and fails if any changed, so that a set of views never mixes two
layouts. It then runs the check below and prints the files and its own time. That time is kept in no file, so it is
not given for the views of run 67. ``make views LAYOUT_RESULTS=DIR`` writes the views of the final layout in DIR.

Timing models
-------------

Each model is one cell, kvsched, with every port as a pin. Outputs have arcs from the rising edge of clk_core, and
inputs have setup and hold checks against it. clk_core carries its insertion delay to the registers (the minimum
and maximum clock tree path), its minimum pulse width and the block's minimum period. Where the early and late
times of an arc differ, the arc is written twice, and the copy with an sdf_cond holds the early times.

The figures below are read from the tables at 20 ps of transition on clk_core and on the data pins and at 10 fF on
the outputs, the load of the block's own sign-off. The frozen columns come from the views that make views wrote of
the final layout that run 67 signed off, and the ECO columns from the views of release 1.1's ECO layout, which make
signoff built in run 59. The clock tree path is the larger of its rise and fall tables. The figures rest on the
register-file macro's typical-only model, so they are estimates.

=========================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure (run 67, ECO run 59)                Frozen SS   Frozen TT   Frozen FF   ECO 1.1 SS  ECO 1.1 TT  ECO 1.1 FF
=========================================  ==========  ==========  ==========  ==========  ==========  ==========
clock-to-output, latest                    524.4 ps    375.4 ps    293.3 ps    560.9 ps    397.3 ps    304.6 ps
clock-to-output, earliest                  306.3 ps    226.4 ps    179.8 ps    313.4 ps    228.7 ps    179.2 ps
setup, largest (east_ready)                385.4 ps    271.5 ps    213.1 ps    374.7 ps    272.4 ps    217.6 ps
hold, largest                              168.3 ps    123.9 ps    99.8 ps     169.9 ps    120.8 ps    99.8 ps
clock tree path to the registers, latest   291.4 ps    216.2 ps    174.0 ps    302.0 ps    224.9 ps    184.5 ps
minimum period                             1234.4 ps   926.4 ps    783.0 ps    1233.2 ps   912.2 ps    776.9 ps
=========================================  ==========  ==========  ==========  ==========  ==========  ==========

In the frozen models of run 67 the latest output is south_rsp_ready and the earliest is scan_out[15] at every
corner, and the largest hold is on west_data[516] at SS, scan_in[1] at TT and west_data[571] at FF. In release 1.1's
ECO models the latest output is south_rsp_ready at every corner, the earliest is south_req_data[777] at SS and
south_req_data[474] at TT and FF, and the largest hold is on west_data[183] at SS and west_data[7] at TT and FF.

The sessions that wrote the frozen models read a worst setup slack of 15.6 ps at SS, at the gate enable of
u_issue.u_request_gate, and 151.9 ps at TT and 217.6 ps at FF. Their worst hold slack is 18.3 ps at SS, 11.5 ps at TT
and 5.2 ps at FF, and the SS minimum period of 1234.4 ps is below the 1250 ps clock. Without set_driving_cell the
inputs switch faster than in sign-off, which drives them through BUFx4_ASAP7_75t_L. Sign-off read 10.2 ps of setup at
SS on the same layout, at the gate enable of u_ingress.g_beat_slice[7] on the path from south_rsp_data[1].

The sessions that wrote release 1.1's ECO models read a worst setup slack of 13.0 ps at SS, at
u_ingress.stage_valid[3], and 144.1 ps at TT and 212.7 ps at FF. Their worst hold slack is 18.5 ps at SS, 9.2 ps at
TT and 2.2 ps at FF, and the SS minimum period of 1233.2 ps is below the 1250 ps clock. On the same layout the ECO
stage's own timing read 0.1 ps of setup at SS. Sign-off read 0.9 ps at the same end, on the path from
south_rsp_data[1], and a worst hold slack of 1.3 ps at FF, so that ECO layout is signed off (SIGNOFF PASS in run 59).
As on the frozen layout, the sessions' inputs switch faster than sign-off's.

Release 1.1's ECO layout keeps the cells, places and sinks of the clock tree of its frozen layout and changes the
master of 292 of its cells. The 51 clock gates whose enables miss take their SLVT twins (ICGx2_ASAP7_75t_SL) and
faster buffers in their own trees. The clock drivers of the leaves and the delay buffers before them are resized to
give late ends a later edge, within a bound on the skew of the port registers. Its latest clock tree path is
therefore 13.0 ps longer at SS than that of release 1.1's frozen layout (289.0 ps). The ECO ends with a repair of the
routed database, which resizes cells and swaps like pins on late paths and changes no clock cell. The integration
notes give the sign-off figures and the clock report of both layouts.

The models describe mode func. scan_en is held at 0 there by case analysis, so it has no check in them. The shift
models below carry it. The 68 input bits that the interface manual marks as ignored, south_rsp_data[63:8] and the
reserved trailer bits west_data[543:532], reach no register and have no check in either mode.

The arcs contain the block's own 5% OCV derate and the 10% derate of the macros. A chip that derates the kvsched
instance again counts that variation twice, which is pessimistic.

Shift-mode timing models
------------------------

The shift models are written like the models of mode func, one session a corner, from constraints/shift.sdc without
its set_driving_cell line. clk_core runs at 10 ns there and scan_en is free, so the models give scan_en a setup and a
hold check against clk_core. Every other arc equals the func model of the same corner to within 0.5 ps at 20 ps and
10 fF in the frozen models of run 67 (1.7 ps in release 1.1's ECO models), because the clock tree, the budgets and
the derates are the same in both modes.

Both sets hold one cell named kvsched, and their library names tell them apart: kvsched_SS, kvsched_TT and
kvsched_FF for mode func, kvsched_shift_SS, kvsched_shift_TT and kvsched_shift_FF for mode shift. A chip flow reads
the func files in its functional scenarios and the shift files in its shift scenarios, never both in one scenario.
A tool that keeps both in one session links the kvsched instance to the library of the scenario's mode by that
name.

The figures are read as for the func models, from the frozen views of run 67 and from release 1.1's ECO views of
run 59. The repair on the routed database times mode shift beside mode func, without driving cells on the ports as
these models see the pins, and pads scan_en's input path until it meets hold at a zero input delay with an ideal
driver.

=========================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure (run 67, ECO run 59)                Frozen SS   Frozen TT   Frozen FF   ECO 1.1 SS  ECO 1.1 TT  ECO 1.1 FF
=========================================  ==========  ==========  ==========  ==========  ==========  ==========
clock-to-output, latest                    524.4 ps    375.4 ps    293.3 ps    560.9 ps    397.3 ps    304.6 ps
clock-to-output, earliest                  306.3 ps    226.4 ps    179.8 ps    313.4 ps    228.7 ps    179.2 ps
clock-to-output of scan_out, latest        486.5 ps    344.9 ps    265.2 ps    556.6 ps    390.7 ps    298.7 ps
setup of scan_en                           876.6 ps    627.8 ps    517.4 ps    316.5 ps    228.7 ps    188.8 ps
setup of any other input, largest          385.4 ps    271.5 ps    213.1 ps    374.7 ps    272.4 ps    217.6 ps
hold of scan_en                            170.8 ps    124.4 ps    96.5 ps     141.2 ps    108.7 ps    86.5 ps
hold of any other input, largest           168.3 ps    123.9 ps    99.8 ps     169.7 ps    120.8 ps    99.8 ps
minimum period                             1234.4 ps   926.4 ps    783.0 ps    1233.2 ps   912.2 ps    776.9 ps
=========================================  ==========  ==========  ==========  ==========  ==========  ==========

The outputs and inputs named for mode func above are the same in mode shift. In the frozen models of run 67 scan_en
has the largest setup of all inputs at every corner and the largest hold at SS and TT, and at FF its hold is below
that of west_data[571]. In release 1.1's ECO models the largest hold of all inputs is that of the input named for
mode func at every corner, and the hold of scan_en is below it.

The hold slack of scan_en in the sessions, with the input delay of 0 that the budgets count from the registers'
mean clock arrival, is the boundary's own margin. The session logs give only each session's worst hold. In run 67
the frozen layout's shift sessions end it at SS and TT on a path from scan_en, at the SE pin of
u_ingress.stage_flow[6][4], with 17.05 ps at SS and 10.9 ps at TT. At FF their worst hold, 5.2 ps, ends at a
register's SI pin, so the slack of scan_en at FF was not read and is at least that. Sign-off, with a BUFx4 driving
scan_en, read 29.4, 20.0 and 17.4 ps on scan_en, all at u_ingress.stage_flow[6][4]. A chip that meets the
specification's minimum input delay of 0 on scan_en therefore meets the frozen models' hold check with any driver,
and owes nothing more on scan_en.

Release 1.1's ECO layout holds this too. Its shift sessions in run 59 read a worst hold of 18.5 ps at SS, 9.2 ps at
TT and 2.2 ps at FF, at SI and D pins, so their hold slack of scan_en was not read and is at least that. Sign-off,
with a BUFx4 driving scan_en, read 51.8, 32.6 and 24.8 ps on scan_en, at u_ingress.stage_length[2][3]. A chip that
meets the specification's minimum input delay of 0 on scan_en therefore owes nothing more on it with either layout.
The shift sessions read a worst setup slack of 8364.0, 8672.6 and 8814.6 ps at SS, TT and FF on the frozen layout of
run 67 and 8763.0, 8894.1 and 8962.7 ps on release 1.1's ECO layout. The worst hold of the frozen layout's shift
sessions equals that of mode func at FF and lies below it at SS and TT, where it ends on scan_en. Release 1.1's ECO
shift sessions read the same worst hold as mode func.

Scan definition file
--------------------

kvsched.stil describes the scan chains and the shift procedure for a test tool in IEEE 1450 STIL. It holds every
port as a signal, the groups all_inputs, all_outputs, data_inputs, scan_inputs and scan_outputs, one waveform table
for the shift cycle, the 16 chains in ScanStructures, the macro test_setup and the procedure load_unload.

scripts/scan_definition.py writes it from the final netlist (6_final.v beside the database) and constraints/shift.sdc.
It traces each chain from scan_in[i] through buffers and inverters to the next scan input, with the tracer of the
scan shift check, and lists the scan flip-flops in shift order from scan_in to scan_out. A cell marked ``!`` holds the
inverse of the cell before it, or of scan_in for the first cell. The scan flip-flops of the netlist,
SDFHx1_ASAP7_75t_L and SDFHx2_ASAP7_75t_L, have only an inverted output, so every cell after the first is marked, and
ScanInversion is 1 for a chain of odd length.

=========================================  ==========  ================  ==========
Chains (run 67)                            Cells       ScanInversion     Ports
=========================================  ==========  ================  ==========
0 to 15                                    762         0                 scan_in[i] to scan_out[i]
=========================================  ==========  ================  ==========

In run 67 the 16 chains of the frozen layout hold all 12,192 scan flip-flops, 762 each, so no chain inverts.
Release 1.1's ECO layout has the chains of its own frozen layout, cell for cell: 762 flip-flops in chains 5, 10 and
15 with ScanInversion 0, and 761 in the other thirteen with ScanInversion 1, 12,179 in all. The chains are stitched
again after the clock tree, one clock leaf at a time, so a chain takes the registers of a leaf together (the
floorplan chapter gives the order). The script takes the shift period from the clock of constraints/shift.sdc and
the strobe from the scan outputs' budget there. Pins held by case analysis in mode shift would be held in test_setup
and load_unload too, but that mode holds none: rst_n is synchronous and no flip-flop has an asynchronous reset, and
the clock gates open on scan_en.

=========================================  ==========  ===================================================
Shift cycle                                Time        Reason
=========================================  ==========  ===================================================
period                                     10 ns       clk_core in mode shift
inputs change                              0 ns        2.5 ns ahead of the edge, against at most
                                                       876.6 ps of setup at SS (scan_en, run 67),
                                                       and 7.5 ns after the edge before, against at
                                                       most 170.8 ps of hold
outputs strobed                            2 ns        9.5 ns after the edge before, which is the scan
                                                       outputs' 500 ps budget ahead of the next edge
clk_core rises                             2.5 ns      a pulse of 5 ns, returning to 0 at 7.5 ns
=========================================  ==========  ===================================================

test_setup sets clk_core and scan_en to 0. load_unload raises scan_en for one cycle without a clock pulse and then
shifts, with one clock pulse a cycle and one bit on each scan input and scan output.

Abstract
--------

The abstract is written with every layer in use blocked over the whole outline. That also covers M9 and the implant
layers. M9 holds nothing but the supply straps, which are the VDD and VSS pins, and a cover there would hide them from
the chip's grid, so the obstruction keeps only the routing layers below them, M1 to M8. M8 stays covered, because it
carries the block's own supply mesh. The untouched abstract is kept as build/views_work/abstract_full.lef.

=============  =========  ============================================================
Pins           Layer      Shape
=============  =========  ============================================================
west, east     M4         one pin a bit on the edge, in the order of the pin files
north, south   M5         one pin a bit on the edge
clk_core       M7         on the north edge, in the middle
VDD, VSS       M9         straps across the block, 1.6 um wide on a 10.8 um pitch
=============  =========  ============================================================

Check
-----

scripts/check_views.py holds the views to each other. The LEF's signal pins must equal the netlist's ports in name
and direction and lie on M2 to M7, the supply pins must lie on M9, and the obstruction must cover the outline on M1
to M8. Each Liberty file must name every port with its direction, mark clk_core as a clock with a minimum period, and
give every output an arc from clk_core. At every output the FF model's early and late clock-to-output must both be
below 95% of the SS model's, and so must the FF minimum period. The margin is there because a model that took
another corner's figures can differ from them in the last digits. The check prints the figures of each corner and
ends in check_views: PASS or check_views: FAIL. The frozen views of run 67 passed it, and so did release 1.1's ECO
views in run 59. It compares the views with each other and does not judge the layout's timing, which is left to
sign-off.

The shift models get the same checks, and each must also give scan_en a setup and a hold check. The scan
definition file must name every port as a signal with its direction. Its chains are compared with the hand-off
netlist, traced as the scan shift check traces it: there must be one chain from each of the 16 scan inputs, every
scan flip-flop must stand in exactly one chain, and each chain must have the traced scan output, length, order of
cells, inversion marks, ScanInversion and clk_core as its clock.

The model written with all three corners loaded in one session fails the check on its minimum period.
``make views-check-bad`` runs the check on two small blocks, and must see each fail. tests/cases/views_fast_as_slow
has an FF model that carries the SS clock-to-output and minimum period, and must fail on the clock-to-output.
tests/cases/views_shift_and_scan has a fast shift model that leaves out a port, the clock mark and the checks of
scan_en and carries the slow clock-to-output, and a scan definition file that disagrees with its netlist in each
way listed above. The target requires a miss of each kind.
