Timing closure after the first sign-off
=======================================

Run 13 missed setup at SS by 3.1 ps on one endpoint, the enable of the stage-control clock gate u_ingress.u_middle_gate,
fed from south_rsp_data[0]. Runs 14 to 20 below closed it without an RTL change. Each started from the netlist of run
13 (the synthesis of RTL c1c0f63 is the same file as that of d6b4d7c, byte for byte) and, except where the table says
so, from the same floorplan and placement database. Runs 14 to 19 were trial variants in build/ and were not kept.
Run 20 is the default variant on the committed scripts.

The path
--------

The sign-off report of run 13 gives the cause::

    Startpoint: south_rsp_data[0] (input port clocked by clk_core)
    Endpoint: u_ingress.u_middle_gate.u_cell (rising clock gating-check end-point clocked by clk_core)
                                  0.6800    0.9171 ^ input external delay
                                            1.2790   data arrival time
         0.0397    1.3417 ^ clkbuf_leaf_0_clk_core/Y (BUFx16f_ASAP7_75t_L)
         0.0018    1.3435 ^ u_ingress.u_middle_gate.u_cell/CLK (ICGx2_ASAP7_75t_L)
                                            1.2759   data required time
                                           -0.0031   slack (VIOLATED)

The input budget counts from the registers' mean clock arrival (237 ps on this path), while the tree clocks the gate
at 93 ps, since its own delay and the branch behind it must fit before the registers. The tree builder reports the
same (CTS-0927: the clock reaches a clock gate 138.2 ps before its last register). The path from the pins through the
tag decode and the release select to the enable then has about 144 ps less than a path to a register. Fourteen gates
have enables that follow the advance or the release, and at the tree of run 13 all fourteen missed by up to 22.7 ps
after repair. The tree was built on ideal port budgets, before the constraints follow it, so options that let the
tree wait for late inputs saw nothing late.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change against run 13
     - After the tree, SS
     - Global route, SS
     - Final
     - Outcome
   * - 14
     - clock_tree_synthesis with -latency_for_inputs auto, and apart with -useful_skew 40
     - -20.8 ps, the same tree (latency 218.3 to 230.9 ps, skew 12.7 ps)
     - not run
     - not run
     - no effect, stopped
   * - 15
     - a BUFx4 in front of the clock pin of each clock gate whose enable missed, two rounds, ahead of repair
     - +19.5 ps
     - +21.6 ps
     - not run
     - rejected: 14 gates delayed, gated registers up to 282.8 ps against 227.6 ps for free ones, a skew of
       64.7 ps at SS beyond the tree's bound of 30 ps, with the beat and P1 registers at the west port among them
   * - 16
     - repair price of 20% of area for 1% of period from the tree on (tools/post_cts.tcl)
     - -14.3 ps
     - -5.0 ps, 2 endpoints, both at the middle gate
     - not run
     - kept
   * - 17
     - as 16, with a setup margin of 20 ps in every repair of the flow, those of placement included
     - -17.6 ps
     - -30.8 ps
     - not run
     - rejected: the margin spread the repair over paths that met, and the worst path lost
   * - 18
     - as 16, with one BUFx2 in front of the clock pin of each gate whose enable still missed after repair
     - -10.2 ps
     - +1.6 ps
     - not run
     - rejected: gated skew 35.7 ps at SS
   * - 19
     - as 16 on a placement timed at three corners, routed and finished
     - -19.3 ps
     - -9.5 ps
     - +2.2 ps setup SS, 3.3 ps hold FF in the flow; sign-off slack +7.4 ps setup SS, +3.9 ps hold FF
     - passes sign-off slack with little margin; the routed-database repair below was tried on its route
       and took the flow's setup at SS from 2.2 to 4.7 ps
   * - 20
     - as 16, then the routed-database repair after detailed routing (tools/route_eco.tcl)
     - -14.3 ps
     - -5.0 ps
     - before the repair +13.0 ps setup SS, 4.5 ps hold FF; after it +15.2 ps and 11.0 ps
     - kept: the default flow

The placement of run 19 was an accident of the trial: the floorplan script changed while the variant was between
placement and the tree, and the late flow then redid the floorplan and placement with its three corners. It is
recorded because run 19 is the one trial layout that went through the sign-off slack check.

The repair of run 20
--------------------

After detailed routing the router's repair works on extracted parasitics with the constraints as they follow the
tree. It aims at 15 ps of setup and 10 ps of hold beyond the constraints. In run 20 it found the middle gate's
enable 2.0 ps short of that aim, resized six cells and added one buffer on its path (setup 13.0 to 14.8 ps in its
own reading), then resized 1,529 cells and added 1,286 hold buffers for the hold aim (4.5 to 11.0 ps at FF). It
rerouted 4,093 nets, and the router's next passes ended with no violation. The clock tree was not changed: the
registers' skew at SS stays at 12.7 ps on placement estimates.

Barred cells and utilization
----------------------------

Run 21 was make signoff with SIGNOFF_ARGS=--record on a clean clone of commit 1131261, whose layout equals that of
run 20 (same floorplan, placement and final DEF). The sign-off verdict was SIGNOFF PASS with setup slack of 16.8 ps
at SS and hold slack of 10.1 ps at FF, but two of the project's own checks then failed on the final DEF:

::

    check_floorplan: MISS: utilization 55.2% is outside 54.0% -3.0/+1.0 points
    check_floorplan: MISS: chain 0 forks or stops after 0 flops (0 scan inputs follow)
    check_floorplan: MISS: 11900 of 12008 scan flops are on no chain

The chain trace follows only buffers and inverters, and the routed-database repair had made 2,813 of its hold
buffers of the delay cells HB1xp67 and HB2xp67, which the platform's don't-use list bars (the scan shift
simulation, which traces through any cell, still shifted all 16 chains end to end). A count of barred cells then
found 10,544 more in the final netlist: INVxp33, NOR2xp67, INVxp67 and NAND2xp67, put in by the flow's floorplan
step, which resizes cells before any step sets the don't-use list. Run 21's sign-off record is therefore not kept,
and the list is now set in the floorplan script and again before the routed-database repair.

.. list-table::
   :header-rows: 1

   * - Run
     - Change against run 20
     - After the tree, SS
     - Global route, SS
     - Final in the flow
     - Hold buffers, utilization
   * - 22
     - don't-use list set in the floorplan script and before the routed repair, hold margin 10 ps
     - -2.9 ps
     - -3.1 ps
     - before the repair +16.2 ps setup SS, 1.9 ps hold FF; after it +16.2 ps and 9.6 ps
     - 8,698, 55.3%
   * - 23
     - as 22 with a hold margin of 5 ps in the flow's repairs
     - -2.9 ps
     - -2.6 ps
     - before the repair +14.6 ps setup SS, 2.0 ps hold FF; after it +15.8 ps and 7.5 ps
     - 7,816, 54.9%

The fractional-drive cells have the footprints of their x1 twins, so barring them cost no area, and the tree's
timing improved (after the tree -2.9 ps against -14.3). They had also lent hold delay: without them the hold
repair added about 1,300 more buffers. Run 23's settings are the default from here on. Its sign-off slack check
(--only slack, -D variant=h5) read +17.0 ps of setup at SS and +4.2 ps of hold at FF in mode shift.

Port buffers
------------

Run 24 was make signoff with SIGNOFF_ARGS=--record on a clean clone of commit cb7a577, whose layout equals that of
run 23. Every sign-off check passed but one:

::

    FAIL  electrical   12 of 13 items passed, 398 s
            fail port_buffers: 2 ports meet logic with no buffer or pad between: south_rsp_data[4], south_rsp_data[5]
    SIGNOFF FAIL kvsched (not signed off): 27 passed; failed: electrical

The ports' loads, read from each stage's database, show where the buffers went:

::

    3_place: south_rsp_data[4] -> INVx5_ASAP7_75t_SL
    4_cts:   south_rsp_data[4] -> INVx8_ASAP7_75t_SL,NOR2x1_ASAP7_75t_SL

The repair after the tree rebuilt the tag decode and moved a NOR2 of it onto the two pin nets. Repair now keeps a
buffer on every port from the tree on (tools/post_cts.tcl). With that setting the layout of run 23 was rebuilt from
the tree: after the tree -7.1 ps, at global route -3.8 ps, before the routed repair +9.3 ps setup at SS and 4.3 ps
hold at FF, after it +15.2 ps and 7.6 ps, utilization 55.0%, and each of the two ports drives one inverter. The
sign-off checks electrical and slack then passed on it with +16.5 ps of setup and +3.4 ps of hold. Run 24's record
is not kept.
