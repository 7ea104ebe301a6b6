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
because the frozen one holds cells that the update bans. Both layouts, the ECO built from the frozen one, are signed
off in run 92, one make signoff on a clean checkout (SIGNOFF PASS at both levels). Every figure in this manual comes
from the views that make signoff wrote of both layouts in run 92.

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
layouts. It then runs the check below and prints the files and its own time, which was 59 s for the frozen layout and
65 s for the ECO layout in run 92. ``make views LAYOUT_RESULTS=DIR`` writes the views of the final layout
in DIR.

Timing models
-------------

Each model is one cell, kvsched, with every port as a pin. Outputs have arcs from the rising edge of clk_core, and
inputs have setup and hold checks against it. clk_core carries its insertion delay to the registers (the minimum
and maximum clock tree path), its minimum pulse width and the block's minimum period. Where the early and late
times of an arc differ, the arc is written twice, and the copy with an sdf_cond holds the early times.

The figures below are read from the tables at 20 ps of transition on clk_core and on the data pins and at 10 fF on
the outputs, the load of the block's own sign-off. The frozen columns come from build/views and the ECO columns
from build/views_eco, both of run 92. The clock tree path is the larger of its rise and fall tables. The figures
rest on the register-file macro's typical-only model, so they are estimates.

=========================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure (run 92)                            Frozen SS   Frozen TT   Frozen FF   ECO SS      ECO TT      ECO FF
=========================================  ==========  ==========  ==========  ==========  ==========  ==========
clock-to-output, latest                    483.6 ps    344.7 ps    263.6 ps    497.3 ps    353.5 ps    269.7 ps
clock-to-output, earliest                  300.2 ps    220.0 ps    173.1 ps    300.9 ps    220.5 ps    174.0 ps
setup, largest (east_ready)                357.7 ps    251.4 ps    195.5 ps    376.0 ps    264.1 ps    213.4 ps
hold, largest                              157.6 ps    116.7 ps    95.1 ps     156.9 ps    117.3 ps    95.1 ps
clock tree path to the registers, latest   286.8 ps    211.6 ps    169.8 ps    287.9 ps    212.4 ps    170.8 ps
minimum period                             1220.8 ps   904.9 ps    767.0 ps    1237.6 ps   928.7 ps    797.1 ps
=========================================  ==========  ==========  ==========  ==========  ==========  ==========

In both layouts the latest output is east_data[44] at every corner. The earliest is south_req_data[62] at every
corner of the ECO models and at SS and TT of the frozen models, whose earliest at FF is scan_out[6]. The largest hold
is on west_data[38] at SS, scan_in[11] at TT and south_rsp_data[486] at FF in the frozen models, and on scan_in[11]
at SS and TT and west_data[553] at FF in the ECO models.

The sessions that wrote the frozen models read a worst setup slack of 29.6 ps at SS, at u_station.state[50][1], and
174.2 ps at TT and 239.1 ps at FF. Their worst hold slack is 20.0 ps at SS, 11.8 ps at TT and 5.2 ps at FF, and the
SS minimum period of 1220.8 ps is below the 1250 ps clock. Without set_driving_cell the inputs switch faster than in
sign-off, which drives them through BUFx4_ASAP7_75t_L. Sign-off read 35.7 ps of setup at SS on the same layout, at
u_csr.counted[6] on the path from south_rsp_data[1].

The sessions that wrote the ECO models read a worst setup slack of 12.7 ps at SS, at u_station.state[49][1], and
153.4 ps at TT and 219.3 ps at FF. Their worst hold slack is 20.4 ps at SS, 11.8 ps at TT and 5.4 ps at FF, and the
SS minimum period of 1237.6 ps is below the 1250 ps clock. On the same layout the ECO stage's own timing read 12.6 ps
of setup at SS. Sign-off read 4.2 ps at the gate enable of u_ingress.u_p1_gate, on the path from south_rsp_data[2],
and a worst hold slack of 4.6 ps at FF, so the ECO layout is signed off (SIGNOFF PASS in run 92). As on the frozen
layout, the sessions' inputs switch faster than sign-off's.

The ECO layout keeps the clock tree of the frozen layout as it is, with the masters, places and sinks of its 682
buffers and 59 clock gates, because the ECO met setup and hold without a new size or flavour of any clock cell. Its
latest clock tree path is 1.1 ps longer at SS than that of the frozen layout, since the derived extraction rules
raise the capacitance of its wires on M2 to M5. The ECO ends with a repair of the routed database, which resizes
cells and swaps like pins on late paths and changes no clock cell. The integration notes give the sign-off figures
and the clock report of both layouts.

The models describe mode func. scan_en is held at 0 there by case analysis, so it has no check in them. The shift
models below carry it. The 68 input bits that the interface manual marks as ignored, south_rsp_data[63:8] and the
reserved trailer bits west_data[543:532], reach no register and have no check in either mode.

The arcs contain the block's own 5% OCV derate and the 10% derate of the macros. A chip that derates the kvsched
instance again counts that variation twice, which is pessimistic.

Shift-mode timing models
------------------------

The shift models are written like the models of mode func, one session a corner, from constraints/shift.sdc without
its set_driving_cell line. clk_core runs at 10 ns there and scan_en is free, so the models give scan_en a setup and a
hold check against clk_core. Every other arc equals the func model of the same corner to within 2.2 ps at 20 ps and
10 fF in the frozen models of run 92 (0.3 ps in the ECO models), because the clock tree, the budgets and
the derates are the same in both modes.

Both sets hold one cell named kvsched, and their library names tell them apart: kvsched_SS, kvsched_TT and
kvsched_FF for mode func, kvsched_shift_SS, kvsched_shift_TT and kvsched_shift_FF for mode shift. A chip flow reads
the func files in its functional scenarios and the shift files in its shift scenarios, never both in one scenario.
A tool that keeps both in one session links the kvsched instance to the library of the scenario's mode by that
name.

The figures are read as for the func models, from the frozen and the ECO views of run 92. The repair
on the routed database times mode shift beside mode func, without driving cells on the ports as these models see the
pins, and pads scan_en's input path until it meets hold at a zero input delay with an ideal driver.

=========================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure (run 92)                            Frozen SS   Frozen TT   Frozen FF   ECO SS      ECO TT      ECO FF
=========================================  ==========  ==========  ==========  ==========  ==========  ==========
clock-to-output, latest                    483.6 ps    344.7 ps    263.6 ps    497.3 ps    353.5 ps    269.7 ps
clock-to-output, earliest                  300.2 ps    220.0 ps    173.1 ps    300.9 ps    220.5 ps    174.0 ps
clock-to-output of scan_out, latest        437.9 ps    310.8 ps    239.8 ps    447.5 ps    317.3 ps    244.4 ps
setup of scan_en                           750.0 ps    563.5 ps    470.2 ps    760.3 ps    569.4 ps    474.9 ps
setup of any other input, largest          357.7 ps    251.4 ps    195.5 ps    376.0 ps    264.1 ps    213.4 ps
hold of scan_en                            149.6 ps    111.7 ps    90.7 ps     150.0 ps    111.9 ps    90.8 ps
hold of any other input, largest           157.6 ps    116.7 ps    95.1 ps     156.9 ps    117.3 ps    95.1 ps
minimum period                             1220.8 ps   904.9 ps    767.0 ps    1237.6 ps   928.7 ps    797.1 ps
=========================================  ==========  ==========  ==========  ==========  ==========  ==========

The outputs and inputs named for mode func above are the same in mode shift, and the latest scan output is
scan_out[4] at every corner of both layouts. In the models of both layouts scan_en has the largest setup of all
inputs at every corner, and its hold is below the largest hold, that of the input named for mode func.

The hold slack of scan_en in the sessions, with the input delay of 0 that the budgets count from the registers'
mean clock arrival, is the boundary's own margin. The session logs give only each session's worst hold. In runs 90
and 91 the worst hold of every shift session of both layouts equals that of mode func and ends at a register's D or
SI pin, so the slack of scan_en was not read and is at least that: 20.0, 11.8 and 5.2 ps at SS, TT and FF on the
frozen layout and 20.4, 11.8 and 5.4 ps on the ECO layout. Sign-off, with a BUFx4 driving scan_en, read 59.2, 36.4
and 25.1 ps on scan_en on the frozen layout and 61.4, 37.7 and 25.7 ps on the ECO layout, at
u_station.bucket[3][5] at SS and u_ingress.stage_tag[6][28] at TT and FF. A chip that meets the specification's
minimum input delay of 0 on scan_en therefore meets the models' hold check with any driver, and owes nothing more on
scan_en with either layout. The shift sessions read a worst setup slack of 8487.9, 8738.9 and 8865.5 ps at SS, TT
and FF on the frozen layout and 8487.7, 8732.1 and 8859.8 ps on the ECO layout.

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
Chains (run 92)                            Cells       ScanInversion     Ports
=========================================  ==========  ================  ==========
0                                          761         1                 scan_in[i] to scan_out[i]
1 to 15                                    762         0                 scan_in[i] to scan_out[i]
=========================================  ==========  ================  ==========

In run 92 the 16 chains of the frozen layout hold all 12,191 scan flip-flops, 761 in chain 0, which therefore
inverts, and 762 in each of the others. The ECO layout of run 92 has the same chains, cell for cell. The chains are
stitched again after the clock tree, one clock leaf at a time, so a chain takes the registers of a leaf together (the
floorplan chapter gives the order). The script takes the shift period from the clock of constraints/shift.sdc and the
strobe from the scan outputs' budget there. Pins held by case analysis in mode shift would be held in test_setup and
load_unload too, but that mode holds none: rst_n is synchronous and no flip-flop has an asynchronous reset, and the
clock gates open on scan_en.

=========================================  ==========  ===================================================
Shift cycle                                Time        Reason
=========================================  ==========  ===================================================
period                                     10 ns       clk_core in mode shift
inputs change                              0 ns        2.5 ns ahead of the edge, against at most
                                                       760.3 ps of setup at SS (scan_en, ECO layout,
                                                       run 92), and 7.5 ns after the edge before,
                                                       against at most 157.6 ps of hold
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
below 95% of the SS model's, and so must the FF minimum period. The margin is there because a model that took another
corner's figures can differ from them in the last digits. The check prints the figures of each corner and ends in
check_views: PASS or check_views: FAIL. The frozen and the ECO views passed it in run 92. It compares
the views with each other and does not judge the layout's timing, which is left to sign-off.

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
