Hold margins in mode shift and at scan_en
=========================================

The signed-off layout of run 27 met hold in mode shift by 3.4 ps at FF, against 7.1 ps in mode func, and its
shift-mode timing models asked the chip's driver of scan_en for a few picoseconds of its own. Both margins came from
one scan enable pin. The repair on the routed database now times both modes, and mode shift is timed as the models
see the pins. This record covers the margins layout, a variant built with the committed scripts from the
synthesized netlist of run 27.

Cause
-----

In run 27 every worst hold path of mode shift ran from scan_en to the scan enable of one ingress register::

    hold/shift/SS  0.01168 ns (at least 0), scan_en to u_ingress.stage_tag[6][21]$_SDFF_PP0_/SE
    hold/shift/TT  0.004236 ns (at least 0), scan_en to u_ingress.stage_tag[6][21]$_SDFF_PP0_/SE
    hold/shift/FF  0.003388 ns (at least 0), scan_en to u_ingress.stage_tag[6][21]$_SDFF_PP0_/SE

That pin hangs on a branch of two hold buffers straight from the scan_en port, beside the buffer tree that feeds the
other 12,029 scan enable and clock-gate test pins, each of which had 26 ps or more at FF. The repair after the
clock tree times the scan enable with the case analysis lifted and had left that branch above its 5 ps aim on
placement wires. Routing took the margin back, and the repair on the routed database could not restore it, because
it loaded mode func alone, where scan_en is held at 0 and its paths are not timed.

The shift models are written without driving cells on the ports, so scan_en switches faster there than in
sign-off, which drives it through BUFx4_ASAP7_75t_L. On the same branch the models' sessions read 1.3 ps at SS,
-3.6 ps at TT and -2.8 ps at FF.

Fix
---

flow/modes.tcl loads mode func and mode shift into one session, with a scene of shift for each corner, and the
repair on the routed database calls it ahead of extraction, so that its 5 ps hold aim holds in six scenes. Mode
shift is read from constraints/shift.sdc without the set_driving_cell lines, which is how the models see the pins.
The repair therefore pads scan_en until it meets hold at a zero input delay with an ideal driver, and the driving
buffer of sign-off only adds delay. constraints/shift.sdc is unchanged, with the specification's 500 ps maximum and 0 minimum
input delay on scan_en.

The route stage's report shows the shift scenes before and after the repair::

    before eco: fast setup WNS 221.7 ps, hold WNS 4.3 ps
    before eco: shift_fast setup WNS 8745.0 ps, hold WNS -2.5 ps
    before eco: shift_typical setup WNS 8600.0 ps, hold WNS -3.6 ps
    after eco: slow setup WNS 15.2 ps, hold WNS 18.7 ps
    after eco: fast setup WNS 221.0 ps, hold WNS 7.6 ps
    after eco: shift_fast setup WNS 8744.9 ps, hold WNS 7.6 ps
    after eco: shift_typical setup WNS 8599.9 ps, hold WNS 14.5 ps

The repair added 942 hold buffers where run 27 added 939. Two of the three extra ones, a BUFx4 and a BUFx2, sit on
the scan_en branch above. The third pads scan_in[0], whose hold requirement in the models fell from 112.0 to 93.5 ps
at TT and from 90.4 to 76.5 ps at FF. Mode func ended as in run 27, and the final utilization stayed at 55%.

Results
-------

The margins layout was laid out with ``make finish LAYOUT_VARIANT=margins LAYOUT_NETLIST=build/margins/kvsched.v``,
where build/margins/kvsched.v is a copy of run 27's synthesized netlist. It started from run 27's databases up to
global routing, which the same netlist and scripts rebuild unchanged, so that only detailed routing, the repair and
the finishing ran again. Sign-off slack was read with
``signoff run signoff/kvsched.toml --only slack -D variant=margins --out build/margins/so``, and the models with
``make views LAYOUT_VARIANT=margins VIEWS_HOME=build/margins/views VIEWS_WORK=build/margins/views_work``. The scan_en
figures without a driver come from a session set up as the models' shift sessions (one corner, the final SPEF,
constraints/shift.sdc without set_driving_cell), with ``report_checks -path_delay min -through [get_ports scan_en]``.

=====================================================  ========================  ========================
Figure in ps, SS / TT / FF                             Run 27                    Margins layout
=====================================================  ========================  ========================
sign-off hold, mode shift                              11.7 / 4.2 / 3.4          21.8 / 13.8 / 7.1
sign-off hold of scan_en, mode shift                   11.7 / 4.2 / 3.4          38.7 / 30.3 / 25.9
sign-off hold, mode func                               21.8 / 13.8 / 7.1         21.8 / 13.8 / 7.1
sign-off setup, mode func                              16.5 / 151.3 / 221.9      16.5 / 151.4 / 221.9
sign-off setup of scan_en, mode shift                  8295.4 / 8592.6 / 8739.9  8295.4 / 8592.6 / 8739.9
hold of scan_en without a driver, models' sessions     1.3 / -3.6 / -2.8         29.5 / 24.5 / 21.3
worst hold, models' shift sessions                     1.3 / -3.6 / -2.8         19.8 / 14.5 / 7.6
hold check on scan_en in the shift models              167.4 / 127.8 / 102.1     138.5 / 100.6 / 79.0
setup check on scan_en in the shift models             951.8 / 712.0 / 595.9     951.8 / 712.0 / 595.9
=====================================================  ========================  ========================

Hold in mode shift now ends on the same paths as in mode func, scan inputs and port inputs inside the block, and
scan_en has 20 ps or more in hand at every corner with or without a driver. The slack check passed its 36 items and
the electrical check its 13 on the same layout. The clocks check was stopped after 15 minutes (it took 56 minutes in
run 27), and no other sign-off check was run on this layout. A second run of the route and finishing stages with the
committed scripts gave the same DEF, netlist and SPEF, byte for byte.

In two runs the route stage took 111 and 120 s against 65 s in run 27, and the repair 72 and 71 s against 25 s, with
other layout runs on the machine. Loading the second mode computes its port budgets over six scenes, and the repair
times six scenes in place of three.

Repair after the clock tree
---------------------------

flow/post_cts.tcl already repairs hold in shift: with mode func loaded, it lifts the case analysis on scan_en for a
second hold pass, which is sound because hold does not depend on the period. On run 27's tree this left every scene
of shift at 5.6 ps or more on placement wires with the driven ports. With the ports undriven, the scan_en branch
above stood at 1.7 ps at FF and 0.9 ps at TT, which the routed repair mends with the two buffers. These figures
come from run 27's tree database with both modes loaded as in flow/modes.tcl.

One trial loaded both modes through flow/modes.tcl in place of the lifted pass, from run 27's placement, and ran to
the final layout. It was not kept:

=========================================  =====================  ==========================
Flow figure                                Lifted pass (kept)     Both modes after the tree
=========================================  =====================  ==========================
hold buffers after the tree                5,795                  5,536
after the tree, setup SS, hold FF          -7.1 ps, 5.5 ps        -0.8 ps, 5.5 ps
final, setup SS, hold FF (func and shift)  15.2 ps, 7.6 ps        15.5 ps, 7.3 ps
time of the repair after the tree          114 s                  381 s
=========================================  =====================  ==========================

The final figures differ by a few tenths of a picosecond, while the repair after the tree took more than three
times as long (with other layout runs on the machine) and every later stage of the signed-off layout would change.
Sign-off was not run on the trial layout.
