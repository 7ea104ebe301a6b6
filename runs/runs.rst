kvsched runs
============

Every run that decided something is listed here, failed ones too. Timing is setup at SS (0.63 V, 100 C) with scan
flip-flops, clock gates, 5% OCV, 10% on the macros, 30 ps uncertainty and ideal clocks, read from the placed database
with placement parasitics. Overflow is the global route estimate's total overflow in tracks. Hold, DRC and the
sign-off figures come once the clock tree and routing run. From run 6 on, timing is read with the tree's clocks at the
last stage reached, on placement estimates after the tree and on the extracted SPEF after routing, Hold is the worst
hold slack at FF, and Overflow is that of the routing's own global route.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Entries
     - Stage reached
     - Cells
     - WNS ps
     - TNS ns
     - Hold
     - Overflow
     - DRC
     - Core um
     - Record
   * - 1
     - working tree before c3a9a6e
     - 64
     - detailed placement
     - 53,577 synthesized, 64,051 placed
     - -194.9
     - -589.5
     - not run
     - 117
     - not run
     - 218.70 x 109.35
     - first_placement.rst
   * - 2
     - af270be
     - 64
     - detailed placement
     - 53,699 synthesized
     - -232.1
     - -373.9
     - not run
     - not run
     - not run
     - 219.24 x 109.62
     - first_placement.rst
   * - 3
     - 827bde3
     - 56
     - detailed placement
     - 49,873 synthesized
     - -197.3
     - -296.4
     - not run
     - 60
     - not run
     - 213.84 x 106.92
     - entry_count.rst
   * - 4
     - 707fcc4
     - 56
     - detailed placement
     - 50,889 synthesized
     - -82.3
     - -18.0
     - not run
     - not run
     - not run
     - not recorded
     - fast_path.rst
   * - 5
     - 21791bd
     - 56
     - detailed placement
     - 50,873 synthesized
     - -44.2
     - -1.17
     - not run
     - not run
     - not run
     - 215.46 x 107.73
     - fast_path.rst
   * - 6
     - 21791bd
     - 56
     - clock tree
     - 50,873 synthesized
     - -77.4
     - -0.51
     - 12.7 ps
     - not run
     - not run
     - 215.46 x 107.73
     - clock_tree.rst
   * - 7
     - 21791bd
     - 56
     - clock tree
     - 50,873 synthesized
     - -77.4
     - -0.51
     - 5.1 ps
     - not run
     - not run
     - 215.46 x 107.73
     - clock_tree.rst
   * - 8
     - 21791bd
     - 56
     - GDS
     - 50,873 synthesized, 65,772 routed
     - -56.4 (sign-off -50.0)
     - -0.33 (sign-off -0.28)
     - 2.3 ps (sign-off 2.4)
     - 116
     - 0
     - 215.46 x 107.73
     - clock_tree.rst
   * - 9
     - 21791bd
     - 56
     - GDS
     - 50,873 synthesized, 65,772 routed
     - -56.4
     - -0.33
     - 2.3 ps
     - 116
     - 0
     - 215.46 x 107.73
     - clock_tree.rst
   * - 10
     - 3f758f5
     - 56
     - clock tree
     - 50,865 synthesized
     - -20.6 at the tree (-66.8 placed)
     - -0.08
     - not recorded
     - not run
     - not run
     - 215.46 x 107.73
     - gate_enables.rst

   * - 11
     - 0df3cae
     - 56
     - clock tree
     - 50,666 synthesized
     - -14.5 at the tree (-42.3 placed)
     - -0.09
     - not recorded
     - not run
     - not run
     - not recorded
     - gate_enables.rst

   * - 12
     - d6b4d7c
     - 56
     - clock tree
     - 51,242 synthesized
     - -0.2 at the tree (-87.0 placed)
     - -0.0002
     - not recorded
     - not run
     - not run
     - not recorded
     - gate_enables.rst
   * - 13
     - ef26e08 (RTL d6b4d7c)
     - 56
     - GDS and sign-off
     - 51,242 synthesized
     - -3.1 at sign-off (-5.7 flow)
     - -0.003 at sign-off
     - met at every corner (3.6 ps at FF in the flow)
     - 57 over the adjusted capacity, none over real tracks
     - 0 router, DRC pass
     - 216.00 x 108.00
     - signoff_first.rst
   * - 14 to 19
     - c1c0f63 (netlist of run 13)
     - 56
     - trials from the tree to GDS
     - 51,242 synthesized
     - -30.8 to +21.6 at global route
     - see closure.rst
     - 3.9 ps at sign-off (run 19)
     - not recorded
     - not run
     - 216.00 x 108.00
     - closure.rst
   * - 20
     - 8cd07da (RTL c1c0f63)
     - 56
     - GDS
     - 51,242 synthesized
     - +15.2 flow final (-5.0 at global route)
     - 0.0 flow final
     - 11.0 ps at FF in the flow
     - 15 over the adjusted capacity after the routed repair, none over real tracks
     - 0 router
     - 216.00 x 108.00
     - closure.rst
   * - 21
     - 1131261 (RTL c1c0f63)
     - 56
     - GDS and sign-off, clean clone
     - 51,242 synthesized
     - +16.8 at sign-off
     - 0.0 at sign-off
     - 10.1 ps at sign-off
     - as run 20
     - 0 router, DRC pass
     - 216.00 x 108.00
     - closure.rst (sign-off passed; own checks failed on barred cells and 55.2% utilization)
   * - 22, 23
     - cb7a577 (RTL c1c0f63)
     - 56
     - GDS
     - 51,242 synthesized
     - +16.2 and +15.8 flow final; +17.0 at sign-off for 23
     - 0.0
     - 9.6 and 7.5 ps at FF in the flow; 4.2 ps at sign-off for 23
     - not recorded
     - 0 router
     - 216.00 x 108.00
     - closure.rst
   * - 24
     - cb7a577 (RTL c1c0f63)
     - 56
     - GDS and sign-off, clean clone
     - 51,242 synthesized
     - +17.0 at sign-off
     - 0.0 at sign-off
     - 4.2 ps at sign-off
     - as run 23
     - 0 router, DRC pass
     - 216.00 x 108.00
     - closure.rst (sign-off failed on two port buffers)
   * - 25
     - d5aa6ca (RTL c1c0f63)
     - 56
     - GDS, views and sign-off, clean clone, SIGNOFF PASS
     - 51,228 synthesized, 66,433 placed
     - +16.5 at sign-off
     - 0.0 at sign-off
     - 3.4 ps at sign-off (shift), 7.1 ps in func
     - as run 23, with the port buffers kept
     - 0 router, DRC pass on 56 of 276 windows
     - 216.00 x 108.00
     - signoff_closed.rst
   * - 26
     - a041b9b (RTL c1c0f63)
     - 56
     - GDS, views and sign-off, clean clone, SIGNOFF PASS, make signoff PASS
     - as run 25
     - +16.5 at sign-off
     - 0.0 at sign-off
     - 3.4 ps at sign-off (shift), 7.1 ps in func
     - as run 25
     - 0 router, DRC pass on 56 of 276 windows, and on 162 over five draws
     - 216.00 x 108.00
     - signoff_rerun.rst
   * - 27
     - 71c30fa (RTL c1c0f63)
     - 56
     - GDS, views with shift models and STIL, sign-off with --record, clean clone, SIGNOFF PASS, make signoff PASS
     - as run 25
     - +16.5 at sign-off
     - 0.0 at sign-off
     - 3.4 ps at sign-off (shift), 7.1 ps in func
     - as run 25
     - 0 router, DRC pass on 56 of 276 windows
     - 216.00 x 108.00
     - signoff_rerun.rst
   * - 28
     - 3aa9c12
     - 56
     - clock tree, scratch build
     - 54,034 synthesized
     - -44.1 at the tree (-129.8 placed)
     - -0.49 at the tree
     - not run
     - not read
     - not run
     - 216.00 x 108.00
     - forwarding_closure.rst
   * - 29
     - 56ced3a
     - 56
     - GDS, scratch build
     - 55,421 synthesized
     - -11.7 routed (-17.2 at the tree)
     - -0.06 routed
     - 7.6 ps (func and shift)
     - not read
     - not run
     - 216.00 x 108.00
     - forwarding_closure.rst
   * - 30
     - 56ced3a, flow of 7d6d060
     - 56
     - GDS, scratch build
     - 55,421 synthesized
     - +26.1 routed (+23.5 at the tree)
     - 0.0
     - 7.2 ps in func, 8.4 ps in shift
     - not read
     - not run
     - 216.00 x 108.00
     - forwarding_closure.rst
   * - 31
     - f27f7d7
     - 56
     - GDS, scratch build, the layout of the second freeze
     - 54,984 synthesized
     - +28.1 routed
     - 0.0
     - 5.9 ps in func and shift
     - not read
     - not run
     - 216.00 x 108.00
     - forwarding_closure.rst
   * - 32
     - 1171035 (RTL f27f7d7)
     - 56
     - GDS, views of both layouts, ECO, sign-off of both levels with --record, clean clone; SIGNOFF PASS for kvsched
     - 54,970 synthesized, 72,459 final (ECO 74,081)
     - +22.7 at sign-off (ECO: see signoff_second_freeze.rst)
     - 0.0 at sign-off
     - 5.7 ps at sign-off in func and shift
     - as run 31
     - 0 router, DRC pass on 56 of 276 windows, LVS pass
     - 216.00 x 108.00
     - signoff_second_freeze.rst
   * - 33
     - 3c21eca (RTL f27f7d7), build of run 32
     - 56
     - sign-off of kvsched with --release, clean clone of run 32
     - as run 32
     - +22.7 at sign-off
     - 0.0 at sign-off
     - 5.7 ps at sign-off in func and shift
     - as run 31
     - as run 32
     - 216.00 x 108.00
     - signoff_second_freeze.rst
   * - 34
     - RTL f27f7d7, flow of 1ee2255 for order10, scratch build from the placement of run 31
     - 56
     - GDS, thirteen layout variants of the steps after placement; order10 kept
     - 54,984 synthesized, 65,556 final
     - +30.9 routed, +18.2 at sign-off (slack and electrical only)
     - 0.0
     - 5.1 ps routed, 4.3 ps at sign-off
     - not read
     - 0 router violations
     - 216.00 x 108.00
     - utilization.rst
   * - 35
     - 1bd3076 (RTL f27f7d7), clean clone
     - 56
     - sign-off of both layouts with --record (make signoff)
     - 54,970 synthesized, 65,556 final; ECO 67,797
     - +18.2 at sign-off; ECO -2.4 (open)
     - 0.0; ECO -0.008
     - 4.3 ps at sign-off; ECO 8.3 ps
     - 0 router violations
     - DRC pass on 56 of 276 windows, LVS pass, both layouts
     - 216.00 x 108.00
     - signoff_release.rst
   * - 36
     - 4357e1a (RTL f27f7d7), build of run 35
     - 56
     - sign-off of kvsched with --release
     - as run 35
     - +18.2 at sign-off
     - 0.0
     - 4.3 ps at sign-off
     - as run 35
     - as run 35
     - 216.00 x 108.00
     - signoff_release.rst
   * - 37
     - 6e9e790 (RTL f27f7d7), build of run 35
     - 56
     - sign-off of kvsched_eco with --release; not completed, the machine was replaced
     - as run 35
     - not read
     - not read
     - not read
     - not read
     - not read
     - 216.00 x 108.00
     - signoff_release.rst
   * - 38
     - 6e9e790 (RTL f27f7d7), clean clone on the replacement machine
     - 56
     - sign-off of both layouts (make signoff)
     - as run 35, layouts byte for byte
     - as run 35
     - as run 35
     - as run 35
     - 0 router violations
     - as run 35
     - 216.00 x 108.00
     - signoff_release.rst, eco_closure.rst
   * - 39
     - 42d342e (RTL f27f7d7), clean clone; ECO variants eco_skew, eco_price and eco_clock tried first on run 38's
       frozen layout
     - 56
     - sign-off of both layouts with --record (make signoff); the ECO's sign-off ran again alone after the memory
       limit killed it
     - 54,970 synthesized, 65,556 final; ECO 68,262
     - +18.2 at sign-off; ECO +1.7
     - 0.0; ECO 0.0
     - 4.3 ps at sign-off; ECO 8.3 ps
     - 0 router violations
     - DRC pass on 56 of 276 windows, LVS pass, both layouts
     - 216.00 x 108.00
     - signoff_release.rst, eco_closure.rst
   * - 40
     - 42d342e (RTL f27f7d7), build of run 39
     - 56
     - sign-off of kvsched with --release
     - as run 39
     - +18.2 at sign-off
     - 0.0
     - 4.3 ps at sign-off
     - as run 39
     - as run 39
     - 216.00 x 108.00
     - signoff_release.rst
   * - 41
     - bb5304e (RTL f27f7d7), build of run 39
     - 56
     - sign-off of kvsched_eco with --release
     - as run 39
     - +1.7 at sign-off
     - 0.0
     - 8.3 ps at sign-off
     - as run 39
     - as run 39
     - 216.00 x 108.00
     - signoff_release.rst
   * - 42
     - 050c023 (RTL f27f7d7), clean clone
     - 56
     - sign-off of both layouts (make signoff), PASS for both; DRC draws of seeds 2 to 7 on run 39's build beside it
     - as run 39, layouts byte for byte
     - +18.2; ECO +1.7
     - 0.0; ECO 0.0
     - 4.3 ps; ECO 8.3 ps
     - 0 router violations
     - DRC pass on every draw, 184 and 185 of 276 windows checked over seven draws; LVS pass
     - 216.00 x 108.00
     - signoff_release.rst
   * - 43
     - working tree on 53c2760 (first RTL of release 1.1)
     - 56
     - whole flow to GDS
     - 57,144 synthesized
     - -42.2 (flow)
     - -2.03
     - not read
     - not read
     - not run
     - 216.00 x 108.00
     - release_1_1_closure.rst
   * - 44
     - 52eb181 (RTL of release 1.0), rebuilt for reference
     - 56
     - whole flow to GDS
     - 54,984 synthesized
     - +30.9 (flow), +15.4 fresh
     - 0.0
     - 5.1 ps
     - not read
     - not run
     - 216.00 x 108.00
     - release_1_1_closure.rst
   * - 45
     - run 43's RTL, leaves of at most 20 and 32 registers
     - 56
     - whole flow to GDS, two layouts
     - 57,144 synthesized
     - -28.4 and +10.4 (flow)
     - -0.65 and 0.0
     - 5.1 ps
     - not read
     - not run
     - 216.00 x 108.00
     - release_1_1_closure.rst
   * - 46
     - run 43's RTL, leaves of 32, four late-gate buffers
     - 56
     - whole flow to GDS
     - 57,144 synthesized
     - +20.7 (flow)
     - 0.0
     - 5.1 ps
     - not read
     - not run
     - 216.00 x 108.00
     - release_1_1_closure.rst
   * - 47
     - working tree on 53c2760, parked heads from the status flops
     - 56
     - whole flow to GDS
     - 55,808 synthesized
     - -27.0 (flow), +2.3 fresh
     - -2.61
     - 5.2 ps
     - not read
     - not run
     - 216.00 x 108.00
     - release_1_1_closure.rst
   * - 48
     - run 47's RTL without the early lane read, and with three late-gate buffers
     - 56
     - whole flow to GDS, two layouts
     - 55,675 and 55,808 synthesized
     - +23.3 and -29.6 (flow, stale budgets)
     - 0.0 and not read
     - 5.1 ps
     - not read
     - not run
     - 216.00 x 108.00
     - release_1_1_closure.rst
   * - 49
     - run 47's RTL, budgets read again after the late gates; four buffers; no early lane read
     - 56
     - whole flow to GDS, three layouts
     - 55,808 synthesized
     - +15.7 (fresh +15.1), +7.2, +16.3 (flow)
     - 0.0
     - 5.2 ps
     - not read
     - not run
     - 216.00 x 108.00
     - release_1_1_closure.rst
   * - 50
     - working tree, the station's late head events decided once, and its ECO
     - 56
     - whole flow to GDS, ECO
     - 55,744 synthesized
     - +15.8 (fresh +15.1); ECO -51.9
     - 0.0; ECO -4.48
     - 5.1 ps
     - not read
     - not run
     - 216.00 x 108.00
     - release_1_1_closure.rst
   * - 51
     - 140ecd1 (third freeze), link register; ECO with three and four rounds
     - 56
     - whole flow to GDS, ECO
     - 55,494 synthesized
     - +16.4 (fresh +11.4); ECO -48.1 and -5.9
     - 0.0; ECO -2.77 and -0.02
     - 5.1 ps
     - not read
     - not run
     - 216.00 x 108.00
     - release_1_1_closure.rst
   * - 52
     - c458ba0's scripts on run 51's layout: ECO variants
     - 56
     - ECO, three variants
     - as run 51
     - ECO -10.2, -9.9, -28.5 (own timing)
     - not read
     - ECO 7.9 ps
     - not read
     - not run
     - 216.00 x 108.00
     - release_1_1_closure.rst
   * - 53
     - c458ba0 (RTL 140ecd1), clean clone
     - 56
     - sign-off of both layouts with --record (make signoff); kvsched PASS, kvsched_eco FAIL
     - 55,480 synthesized, 66,020 final; ECO 69,321
     - +14.2 at sign-off; ECO -20.5
     - 0.0; ECO -0.338
     - 4.2 ps; ECO 7.8 ps
     - 0 router violations
     - DRC pass on 56 of 276 windows, LVS pass, both layouts; three more draws of the frozen layout clean
     - 216.00 x 108.00
     - release_1_1_closure.rst
   * - 54
     - c458ba0 (RTL 140ecd1), build of run 53
     - 56
     - sign-off of kvsched with --release
     - as run 53
     - +14.2 at sign-off
     - 0.0
     - 4.2 ps
     - as run 53
     - as run 53; DRC draws of seeds 2 to 6 on the same layout clean
     - 216.00 x 108.00
     - release_1_1_closure.rst
   * - 55
     - 178b63b and the variants before it (RTL 140ecd1), on run 53's frozen layout
     - 56
     - the ECO in 18 variants (clock gates' SLVT twins and trees, port-skew bound, budgets read again, no hold padding,
       delay-buffer chains, six rounds); sign-off slack on six of them; ten DRC draws of the frozen layout
     - ECO 67,456 final (variant f)
     - ECO -2.1 at sign-off (variants y and f), from -20.5 in run 53
     - ECO -0.002
     - ECO 1.2 ps
     - 0 router violations (f); 90 left in z
     - frozen layout: seeds 7 to 16 clean, 211 of 276 windows checked
     - 216.00 x 108.00
     - eco_release_1_1.rst
   * - 56
     - 178b63b (RTL 140ecd1), clean clone
     - 56
     - sign-off of both layouts with --record (make signoff); kvsched PASS, kvsched_eco OPEN (slack)
     - 55,480 synthesized, 66,020 final; ECO 67,456
     - +14.2 at sign-off; ECO -2.1
     - 0.0; ECO -0.002
     - 4.2 ps; ECO 1.2 ps
     - 0 router violations, both layouts
     - DRC pass on 56 of 276 windows, LVS pass, both layouts
     - 216.00 x 108.00
     - eco_release_1_1.rst
   * - 57
     - 7f1a020 (RTL 140ecd1), build of run 56
     - 56
     - the ECO's own checks again at 7f1a020; sign-off of kvsched with --release
     - as run 56
     - +14.2 at sign-off
     - 0.0
     - 4.2 ps
     - as run 56
     - as run 56
     - 216.00 x 108.00
     - eco_release_1_1.rst
   * - 58
     - e98bdff and 469d4a5 (RTL 140ecd1), on run 56's ECO database and from run 56's frozen layout
     - 56
     - the ECO's last step on the routed database in twelve trials; the full ECO with it as variant eco_r1, sign-off
       of slack and frozen on two of them; three DRC draws of eco_r1
     - ECO 67,456 final
     - ECO +0.9 at sign-off (eco_r1), +1.4 (trial 15), from -2.1 in run 56
     - ECO 0.0
     - ECO 1.3 ps
     - 0 router violations
     - ECO seeds 2 to 4 clean
     - 216.00 x 108.00
     - eco_release_1_1.rst
   * - 59
     - 469d4a5 (RTL 140ecd1), clean clone
     - 56
     - sign-off of both layouts with --record (make signoff); kvsched PASS, kvsched_eco PASS, every own check passed
     - 55,480 synthesized, 66,020 final; ECO 67,456
     - +14.2 at sign-off; ECO +0.9
     - 0.0; ECO 0.0
     - 4.2 ps; ECO 1.3 ps
     - 0 router violations, both layouts
     - DRC pass on 56 of 276 windows, LVS pass, both layouts
     - 216.00 x 108.00
     - eco_release_1_1.rst

   * - 60
     - 711b3ed (RTL 140ecd1), build of run 59
     - 56
     - sign-off of both levels with --release; the first try stopped when the disk filled; kvsched and kvsched_eco
       PASS on the second, record 18 of 18 each
     - as run 59
     - +14.2 at sign-off; ECO +0.9
     - 0.0; ECO 0.0
     - 4.2 ps; ECO 1.3 ps
     - as run 59
     - as run 59; ECO draws of seeds 5 to 7 clean, seed 8 in error (disk full)
     - 216.00 x 108.00
     - eco_release_1_1.rst
   * - 61
     - 95430a1, main build
     - 56
     - final layout (make synth layout-ci cts route finish); floorplan check FAIL at 55.5%
     - 55,685 synthesized
     - +11.7 flow final
     - 0.0
     - 5.0 ps
     - 0 router violations
     - not run
     - 216.00 x 108.00
     - release_1_2.rst
   * - 62
     - 59444ce (RTL 140ecd1), clean clone, for reference
     - 56
     - final layout, 12,801 um2 as run 51
     - 55,480 synthesized
     - +16.4 flow final
     - 0.0
     - 5.1 ps
     - 0 router violations
     - not run
     - 216.00 x 108.00
     - release_1_2.rst
   * - 63
     - 8bf3a50, main build
     - 56
     - final layout; floorplan check FAIL at 55.1%
     - 55,601 synthesized, 66,168 final
     - +16.2 flow final
     - 0.0
     - 5.1 ps
     - 0 router violations
     - not run
     - 216.00 x 108.00
     - release_1_2.rst
   * - 64
     - 335364b (RTL 8bf3a50), main build
     - 56
     - final layout with one tie cell a macro and value; floorplan check PASS at 54.9%
     - 55,587 synthesized, 65,557 final
     - +6.0 flow final, +10.2 at sign-off
     - 0.0
     - 5.2 ps; 3.5 ps at sign-off
     - 0 router violations
     - see run 67
     - 216.00 x 108.00
     - release_1_2.rst
   * - 65
     - run 64's routed database before the route stage's repair
     - 56
     - the routed repair with rounds for any gain, a trial
     - as run 64
     - +8.7 (two rounds kept)
     - 0.0
     - 5.2 ps
     - not routed again
     - not run
     - 216.00 x 108.00
     - release_1_2.rst
   * - 66
     - 335364b and a try of flow/eco.tcl, on run 64's layout
     - 56
     - ECO of the kit update, second round; stopped
     - ECO not finished
     - -30.6 after the first round
     - not read
     - not read
     - 77, 56 and 51 router violations near (75, 50) um; 149 with the nets taken up
     - not run
     - 216.00 x 108.00
     - release_1_2.rst
   * - 67
     - e7c8d7a (RTL 8bf3a50), run 64's layout
     - 56
     - sign-off of the frozen layout with --record, SIGNOFF PASS; every own check passed
     - 55,587 synthesized, 65,557 final
     - +10.2 at sign-off
     - 0.0
     - 3.5 ps
     - 0 router violations
     - DRC pass on 56 of 276 windows, LVS pass
     - 216.00 x 108.00
     - release_1_2.rst
   * - 68
     - 8bc7030 (the ECO's padded legalization), on run 64's layout, build folder of its own
     - 56
     - ECO of the kit update, five rounds and the routed repair
     - 66,190 final standard cells
     - +3.9 own
     - 0.0
     - 0.6 ps own
     - 0 router violations, each round in one call
     - not run
     - 216.00 x 108.00
     - release_1_2.rst
   * - 69
     - 079a166 with 8bc7030's ECO, run 68's layout
     - 56
     - sign-off of the ECO with --record, SIGNOFF PASS; every own check of the ECO passed
     - 66,190 final standard cells
     - +7.9 at sign-off
     - 0.0
     - 0.6 ps
     - 0 router violations
     - DRC pass on 56 of 276 windows, LVS pass
     - 216.00 x 108.00
     - release_1_2.rst
   * - 70
     - d53c1f6, run 67's build
     - 56
     - the sign-off's mutants alone; 29 of 30 and 18 of 20 caught, mutant 19 among them
     - as run 67
     - as run 67
     - as run 67
     - as run 67
     - as run 67
     - not run
     - 216.00 x 108.00
     - release_1_2.rst
   * - 71
     - adf4f55 (the fifth freeze), the committed flow of release 1.2
     - 56
     - final layout; floorplan check FAIL at 55.3%
     - 55,591 synthesized, 66,858 final
     - +15.9 own
     - 0.0
     - 5.1 ps own
     - 0 router violations
     - not run
     - 216.00 x 108.00
     - release_1_3.rst
   * - 72 to 78
     - run 71 with one change each to the repair after the tree, the late gates or the tie cells, and run 71 again
     - 56
     - final layout; 12,911 to 12,949 um2, none inside the floorplan band
     - 55,591 synthesized
     - -174.6 to +16.2 own
     - as run 71
     - 4.9 to 5.1 ps own
     - 0 router violations
     - not run
     - 216.00 x 108.00
     - release_1_3.rst
   * - 79 to 85
     - late gates of the ingress and the bucket images alone (3bc19f5), with changes to the repair after the tree
     - 56
     - final layout; run 84, at high effort and giving back spare slack (2c46c4e), 12,814 um2, 54.9%
     - 55,591 synthesized
     - +14.3 to +25.2 own
     - 0.0
     - 4.8 to 5.0 ps own
     - 0 router violations
     - not run
     - 216.00 x 108.00
     - release_1_3.rst
   * - 86
     - 2c46c4e and 3bc19f5, main build
     - 56
     - final layout, as run 84
     - 55,591 synthesized
     - +25.2 own
     - 0.0
     - 5.0 ps own
     - 0 router violations
     - not run
     - 216.00 x 108.00
     - release_1_3.rst
   * - 87 and 88
     - ECO of the kit update on run 84's layout; run 88 with the ECO's repair at high effort
     - 56
     - ECO, six rounds and the routed repair, not closed; run 88 stopped after five rounds
     - not counted
     - -9.6 own
     - -0.01 own
     - 1.9 ps own
     - 0 router violations
     - not run
     - 216.00 x 108.00
     - release_1_3.rst
   * - 89
     - eeaf98b (late-gate margin 40 ps), build of its own; frozen layout and ECO
     - 56
     - frozen layout 12,809 um2, 54.9%; ECO closed in two rounds
     - 55,591 synthesized, 65,113 frozen, 66,027 ECO
     - +26.5 frozen, +7.5 ECO own
     - 0.0
     - 4.9 and 5.4 ps own
     - 0 router violations
     - not run
     - 216.00 x 108.00
     - release_1_3.rst
   * - 90
     - eeaf98b, clean clone, make signoff --record
     - 56
     - both layouts and their views; kvsched SIGNOFF PASS, kvsched_eco SIGNOFF FAIL (setup -0.3 ps); every own check passed
     - 55,591 synthesized, 65,113 frozen, 66,027 ECO
     - +35.7 frozen, -0.3 ECO at sign-off
     - 0.0
     - 4.0 ps
     - 0 router violations
     - DRC pass on 56 of 276 windows, LVS pass
     - 216.00 x 108.00
     - release_1_3.rst
   * - 91
     - aba5d42 (routed repair margin 12 ps), run 90's build, make signoff-eco --record
     - 56
     - ECO and its views; kvsched_eco SIGNOFF PASS; every own check of the ECO passed
     - 66,027 ECO
     - +4.2 at sign-off
     - 0.0
     - 4.6 ps
     - 0 router violations
     - DRC pass on 56 of 276 windows, LVS pass
     - 216.00 x 108.00
     - release_1_3.rst
   * - 92
     - f235778, clean clone, make signoff --record
     - 56
     - both layouts and their views; kvsched SIGNOFF PASS, kvsched_eco SIGNOFF PASS; every own check passed
     - 55,591 synthesized, 65,113 frozen, 66,027 ECO
     - +35.7 frozen, +4.2 ECO at sign-off
     - 0.0
     - 4.0 ps
     - 0 router violations
     - DRC pass on 56 of 276 windows, LVS pass
     - 216.00 x 108.00
     - release_1_3.rst
   * - 93
     - 28c0a90, clean clone on a second build machine, make signoff --record
     - 56
     - both layouts and their views, equal to run 92's; kvsched SIGNOFF PASS, kvsched_eco SIGNOFF PASS; every own check passed
     - 55,591 synthesized, 65,113 frozen, 66,027 ECO
     - +35.7 frozen, +4.2 ECO at sign-off
     - 0.0
     - 4.0 ps
     - 0 router violations
     - DRC pass on 56 of 276 windows, LVS pass
     - 216.00 x 108.00
     - release_1_3.rst
