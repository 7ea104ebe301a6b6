kvsched hand-off views
======================

kvsched is handed to chip integration as one hardened block. Its views are written from the final routed database
of the default layout variant (build/layout/results/asap7/kvsched/base/6_final.odb) and from the GDS, SPEF and
constraints beside it. ``make views`` writes them into build/views, where a chip flow can read them as they are.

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
kvsched_SS.spef, kvsched_TT.spef  extracted parasitics of the final layout              copies of 6_final.spef
kvsched_FF.spef
kvsched.sdc                       constraints of mode func with the port budgets        copy of constraints/func.sdc
================================  ====================================================  ====================================================

The kit has one set of extraction rules, so the layout has one extraction. The three SPEF files are equal copies of
it, named by corner for tools that take one file a corner, and the make target fails if they differ.

Making the views
----------------

flow/views.tcl runs in four sessions of the router side by side, one thread each. The first writes the LEF and the
netlist. Each of the others loads the libraries of one corner, the database and that corner's SPEF, then the
constraints, and writes that corner's timing model. A session loads one corner only. With all three corners loaded
in one session, the FF model of the run-20 layout took the SS minimum period (1186.5 ps in place of 792.5 ps), and a fast model that
takes slow figures hides hold misses at the chip.

The constraints of the timing models are constraints/func.sdc without its set_driving_cell line, in
build/views_work/views.sdc. A model writer can count the clock port's driving cell into every arc, and the chip
times that net with its own driver. The router used here wrote the same SS model with and without the line, so
leaving it out is a precaution. The clock is propagated, the tree is marked as built before the SDC is read, and the
SPEF is read first, so that the budgets count from the registers' mean arrival on the extracted wires.

The target hashes the final layout's files before the sessions and again after them, and fails if any changed, so
that a set of views never mixes two layouts. It then runs the check below and prints the files and its own time. On
this machine it takes under a minute (48 to 57 s, with other jobs running).

Timing models
-------------

Each model is one cell, kvsched, with every port as a pin. Outputs have arcs from the rising edge of clk_core, and
inputs have setup and hold checks against it. clk_core carries its insertion delay to the registers (the minimum
and maximum clock tree path), its minimum pulse width and the block's minimum period. Where the early and late
times of an arc differ, the arc is written twice, and the copy with an sdf_cond holds the early times.

The figures below are read from the tables at 20 ps of transition on clk_core and on the data pins and at 10 fF on
the outputs, the load of the block's own sign-off. They come from the views that make signoff built in run 25, the
signed-off layout. The sessions that wrote them read a worst setup slack of 28.9 ps at SS and a worst hold slack of
20.1 ps at SS, 12.2 ps at TT and 7.6 ps at FF. Without set_driving_cell the inputs switch faster than in sign-off,
which read 16.5 ps of setup at SS on the same layout. The figures rest on the register-file macro's typical-only
model, so they are estimates.

=========================================  ==========  ==========  ==========
Figure                                     SS          TT          FF
=========================================  ==========  ==========  ==========
clock-to-output, latest (east_valid)       486.5 ps    348.0 ps    268.0 ps
clock-to-output, earliest                  301.0 ps    224.0 ps    177.0 ps
setup, largest (east_ready)                323.8 ps    242.5 ps    200.8 ps
hold, largest                              148.3 ps    112.0 ps    90.4 ps
clock tree path to the registers, latest   220.6 ps    165.4 ps    135.1 ps
minimum period                             1168.8 ps   910.4 ps    782.7 ps
=========================================  ==========  ==========  ==========

The earliest output is scan_out[4] at SS and TT and east_data[243] at FF. The largest hold is on west_data[170] at
SS and on scan_in[0] at TT and FF.

The models describe mode func. scan_en is held at 0 there by case analysis, so it has no check in them, and shift
timing at the chip needs a model written from constraints/shift.sdc. The 68 input bits that the interface manual
marks as ignored, south_rsp_data[63:8] and the reserved trailer bits west_data[543:532], reach no register and have no
check either.

The arcs contain the block's own 5% OCV derate and the 10% derate of the macros. A chip that derates the kvsched
instance again counts that variation twice, which is pessimistic.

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
ends in check_views: PASS or check_views: FAIL.

The model written with all three corners loaded in one session fails the check on its minimum period.
``make views-check-bad`` runs the check on tests/cases/views_fast_as_slow, a small block whose FF model carries the
SS clock-to-output and minimum period, and must see it fail there on the clock-to-output.
