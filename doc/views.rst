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
because the frozen one holds cells that the update bans. The ECO layout of run 32 is not signed off. It misses setup
at SS in mode func, and its views carry that miss (see below).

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
layouts. It then runs the check below and prints the files and its own time. In run 32 it took 81 s for the frozen
layout and 84 s for the ECO layout. ``make views LAYOUT_RESULTS=DIR`` writes the views of the final layout in DIR.

Timing models
-------------

Each model is one cell, kvsched, with every port as a pin. Outputs have arcs from the rising edge of clk_core, and
inputs have setup and hold checks against it. clk_core carries its insertion delay to the registers (the minimum
and maximum clock tree path), its minimum pulse width and the block's minimum period. Where the early and late
times of an arc differ, the arc is written twice, and the copy with an sdf_cond holds the early times.

The figures below are read from the tables at 20 ps of transition on clk_core and on the data pins and at 10 fF on
the outputs, the load of the block's own sign-off. They come from the views that make signoff built in run 32. The
clock tree path is the larger of its rise and fall tables. The figures rest on the register-file macro's
typical-only model, so they are estimates.

=========================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure (run 32)                            Frozen SS   Frozen TT   Frozen FF   ECO SS      ECO TT      ECO FF
=========================================  ==========  ==========  ==========  ==========  ==========  ==========
clock-to-output, latest                    524.5 ps    376.1 ps    290.1 ps    496.7 ps    358.8 ps    278.2 ps
clock-to-output, earliest                  310.1 ps    228.4 ps    181.2 ps    311.4 ps    229.3 ps    181.9 ps
setup, largest (east_ready)                368.0 ps    264.9 ps    212.6 ps    366.8 ps    265.4 ps    218.2 ps
hold, largest                              157.4 ps    120.4 ps    97.9 ps     158.0 ps    120.7 ps    98.1 ps
clock tree path to the registers, latest   288.1 ps    213.6 ps    171.2 ps    288.9 ps    213.9 ps    171.4 ps
minimum period                             1177.8 ps   926.5 ps    805.6 ps    1259.9 ps   931.5 ps    810.7 ps
=========================================  ==========  ==========  ==========  ==========  ==========  ==========

In the frozen models the latest output is south_rsp_ready at every corner, and the earliest is scan_out[5] at SS,
south_req_data[394] at TT and south_req_data[383] at FF. The largest hold is on scan_in[15]. The ECO models have the
same latest output and largest hold, and their earliest output is south_req_data[394] at SS and TT and scan_out[5] at
FF.

The sessions that wrote the frozen models read a worst setup slack of 29.5 ps at SS and a worst hold slack of
24.0 ps at SS, 13.2 ps at TT and 5.9 ps at FF. Without set_driving_cell the inputs switch faster than in sign-off,
which read 22.7 ps of setup at SS on the same layout.

The ECO models describe a layout that misses setup at SS. Their sessions read a worst setup slack of -20.3 ps at SS,
on the path from south_rsp_data[1] to u_station.forward_next[46], and 123.6 ps at TT and 197.2 ps at FF. Their worst
hold slack is 24.6 ps at SS, 14.2 ps at TT and 6.8 ps at FF. The SS minimum period of 1259.9 ps is above the 1250 ps
clock. On the same layout the ECO stage's own timing read -47.5 ps of setup at SS, and sign-off read -30.5 ps with
hold met at every corner. The ECO keeps the frozen clock tree, so its clock tree paths are within 1 ps of the frozen
layout's. The integration notes give the sign-off figures and the clock report of both layouts.

The models describe mode func. scan_en is held at 0 there by case analysis, so it has no check in them. The shift
models below carry it. The 68 input bits that the interface manual marks as ignored, south_rsp_data[63:8] and the
reserved trailer bits west_data[543:532], reach no register and have no check in either mode.

The arcs contain the block's own 5% OCV derate and the 10% derate of the macros. A chip that derates the kvsched
instance again counts that variation twice, which is pessimistic.

Shift-mode timing models
------------------------

The shift models are written like the models of mode func, one session a corner, from constraints/shift.sdc without
its set_driving_cell line. clk_core runs at 10 ns there and scan_en is free, so the models give scan_en a setup and a
hold check against clk_core. Every other arc equals the func model of the same corner to within 0.2 ps, because the
clock tree, the budgets and the derates are the same in both modes.

Both sets hold one cell named kvsched, and their library names tell them apart: kvsched_SS, kvsched_TT and
kvsched_FF for mode func, kvsched_shift_SS, kvsched_shift_TT and kvsched_shift_FF for mode shift. A chip flow reads
the func files in its functional scenarios and the shift files in its shift scenarios, never both in one scenario.
A tool that keeps both in one session links the kvsched instance to the library of the scenario's mode by that
name.

The figures are read as for the func models, from the views of run 32. The repair on the routed database times
mode shift beside mode func, without driving cells on the ports as these models see the pins, and pads scan_en's
input path until it meets hold at a zero input delay with an ideal driver.

=========================================  ==========  ==========  ==========  ==========  ==========  ==========
Figure (run 32)                            Frozen SS   Frozen TT   Frozen FF   ECO SS      ECO TT      ECO FF
=========================================  ==========  ==========  ==========  ==========  ==========  ==========
clock-to-output, latest                    524.5 ps    376.1 ps    290.1 ps    496.7 ps    358.8 ps    278.2 ps
clock-to-output, earliest                  310.1 ps    228.4 ps    181.2 ps    311.4 ps    229.3 ps    181.9 ps
clock-to-output of scan_out, latest        403.2 ps    291.8 ps    228.0 ps    405.6 ps    293.4 ps    229.1 ps
setup of scan_en                           852.9 ps    630.2 ps    521.4 ps    860.3 ps    635.3 ps    525.7 ps
setup of any other input, largest          368.0 ps    264.9 ps    212.6 ps    366.8 ps    265.4 ps    218.2 ps
hold of scan_en                            165.2 ps    125.8 ps    100.4 ps    149.1 ps    112.6 ps    90.8 ps
hold of any other input, largest           157.4 ps    120.4 ps    97.9 ps     158.0 ps    120.7 ps    98.1 ps
minimum period                             1177.8 ps   926.5 ps    805.6 ps    1259.9 ps   931.5 ps    810.7 ps
=========================================  ==========  ==========  ==========  ==========  ==========  ==========

The outputs and inputs named for mode func above are the same in mode shift. In the frozen models the largest hold
of all inputs is that of scan_en, and in the ECO models that of scan_in[15].

The hold slack of scan_en in the sessions, with the input delay of 0 that the budgets count from the registers'
mean clock arrival, is the boundary's own margin. The frozen layout's shift sessions read it as 16.6 ps at SS and
7.9 ps at TT, where it is the worst hold of the session, and 7.0 ps at FF, where a report of the paths from scan_en
in the same session setup gives it (the session's worst hold at FF is 5.9 ps, inside the block). Sign-off, with a
BUFx4 driving scan_en, read 26.6, 19.1 and 13.2 ps. A chip that meets the specification's minimum input delay of 0 on
scan_en therefore meets the frozen models' hold check with any driver, and owes nothing more on scan_en.

The ECO layout holds this too. Its scan_en hold slack is 33.5 ps at SS, 21.6 ps at TT and 17.0 ps at FF, at
u_ingress.stage_tag[6][22] as in the frozen layout. A report of the paths from scan_en in the same session setup gives
it at every corner, because the ECO sessions' worst hold lies inside the block. Sign-off, with a BUFx4 driving
scan_en, read 46.4, 33.8 and 23.1 ps. A chip that meets the specification's minimum input delay of 0 on scan_en
therefore owes nothing more on it with either layout. The shift sessions of the ECO read a worst setup slack of
8383.9 ps at SS, 8665.7 ps at TT and 8806.3 ps at FF, and the same worst hold as mode func (24.6, 14.2 and 6.8 ps).
Those of the frozen layout read 8392.1, 8671.5 and 8811.0 ps of setup.

Scan definition file
--------------------

kvsched.stil describes the scan chains and the shift procedure for a test tool in IEEE 1450 STIL. It holds every
port as a signal, the groups all_inputs, all_outputs, data_inputs, scan_inputs and scan_outputs, one waveform table
for the shift cycle, the 16 chains in ScanStructures, the macro test_setup and the procedure load_unload.

scripts/scan_definition.py writes it from the final netlist (6_final.v beside the database) and constraints/shift.sdc.
It traces each chain from scan_in[i] through buffers and inverters to the next scan input, with the tracer of the
scan shift check, and lists the scan flip-flops in shift order from scan_in to scan_out. A cell marked ``!`` holds the
inverse of the cell before it, or of scan_in for the first cell. SDFHx1_ASAP7_75t_L has only an inverted output, so
every cell after the first is marked, and ScanInversion is 1 for a chain of odd length.

=========================================  ==========  ================  ==========
Chains                                     Cells       ScanInversion     Ports
=========================================  ==========  ================  ==========
0 to 15                                    760         0                 scan_in[i] to scan_out[i]
=========================================  ==========  ================  ==========

In run 32 the 16 chains hold all 12,160 scan flip-flops, and the two layouts have the same chains, cell for cell.
The script takes the shift
period from the clock of constraints/shift.sdc and the strobe from the scan outputs' budget there. Pins held by
case analysis in mode shift would be held in test_setup and load_unload too, but that mode holds none: rst_n is
synchronous and no flip-flop has an asynchronous reset, and the clock gates open on scan_en.

=========================================  ==========  ===================================================
Shift cycle                                Time        Reason
=========================================  ==========  ===================================================
period                                     10 ns       clk_core in mode shift
inputs change                              0 ns        2.5 ns ahead of the edge, against at most
                                                       860.3 ps of setup at SS, and 7.5 ns after the
                                                       edge before, against at most 165.2 ps of hold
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
ends in check_views: PASS or check_views: FAIL. The views of both layouts passed it in run 32. It compares the views
with each other and does not judge the layout's timing, so the ECO's views pass it with the misses given above.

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
