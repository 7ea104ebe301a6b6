kvsched floorplan and clocking
==============================

This chapter of the specification gives the physical plan of kvsched: outline, macro row, pins, power grid, routing
layers, scan chains and the clock tree. The scripts in flow/ build it from queries on the netlist, so every figure
below follows from the sizes given here. Figures quoted from a run name it, as recorded in runs/.

Data flow
---------

Requests enter on the west edge and pass the pipeline from west to east. The station and select unit sit in the
centre of the logic band. Table requests leave south from the middle of the south edge, below the link and issue
logic, and table responses come in on the east third of the south edge, next to egress and close to the release
logic of the response fast path. Answers leave on the east edge. The 14 register-file macros stand in one row along
the north edge, out of the west-to-east flow, in data-flow order: the bucket table above the bucket stage, the header
and four key macros above the link stage, and the eight value macros over the east half, above the response and
egress logic.

Outline
-------

The core is a 2:1 rectangle, long from west to east, at 54% utilization, counting standard cells, taps and macros
over the core area. The outline is fixed in flow/config.mk since the RTL freeze, at the size that the floorplan
script derived from the synthesized netlist, adding what layout will add, each part from a count in the netlist. The
script still prints that derivation beside the fixed outline.

==========================  =============  ======================================================================
Part                        Run 13, um2    Derivation
==========================  =============  ======================================================================
standard cells              7,239.2        synthesized netlist
macros                      3,277.1        14 x 8.36 x 28 um
scan swap                   875.4          each flip-flop against its SDFH twin, 12,008 flip-flops
port buffers                265.7          one BUFx4 for each of 2,603 port bits
hold buffers                289.9          two BUFx2 for each of 1,988 macro inputs
clock tree                  157.7          one BUFx12f for every 20 flip-flops
timing repair               405.7          5% of the cells after scan
taps                        73.7           two end caps a row and one tap every 25 um
==========================  =============  ======================================================================

The sum, 12,584 um2, over 0.54 gives 23,304 um2. Rounded up to whole rows of 0.27 um and sites of 0.054 um, the core
of run 13 is 216.00 x 108.00 um (400 rows), and the die adds a margin of eight rows on every side, 220.32 x 112.32 um
(24,746 um2). The hold allowance was meant for the macro inputs. In the routed layouts the macros' clock advance
covered their hold and the hold buffers went in front of register data and scan inputs instead, about 540 um2 of
them, so the routed layout ends above the planned 53.9% (runs/clock_tree.rst).

The outline fixed at the first freeze stands for the fifth. Synthesis of the fifth freeze gives 7,721.2 um2 of
standard cells (55,591 cells), 482 um2 above the budget, and the gates behind the pipeline advance are clocked later
(Timing closure), which costs hold buffers on the paths out of their registers. The floorplan check's band of 51% to
55% is read on the final DEF too. These steps after placement keep the final layout inside it:

- the scan order by clock leaf (Scan);
- the LVT hold buffers, freed for repair from the tree on;
- hold repairs that pad only the ends below their margin, with global route's own repair left out;
- late clock gates for the ingress stages and the bucket images alone, with a margin of 40 ps;
- repair after the tree at high effort, which gives slack beyond its target back for area.

The frozen layout is at 53.9% placed and 54.9% final (run 92). The run records give the share of each step
(runs/utilization.rst, runs/release_1_3.rst).

Macro row
---------

The 14 macros (8.36 x 28 um, 208 signal pins on M4 along one 28 um edge, obstruction on M1 to M4) stand as seven
back-to-back pairs. The west macro of each pair is in R0 with its pins facing west, and the east one in MY with its
pins facing east, so each of the six channels between pairs takes two pin edges (416 nets) and each end channel one.

=====================  ===========================================================================================
Item                   Value
=====================  ===========================================================================================
pairs, west to east    bucket and header, key 0 and 1, key 2 and 3, value 0 and 1, 2 and 3, 4 and 5, 6 and 7
interior channel       10 um: 277 M3, 208 M5 and 156 M7 tracks, less the straps, for 416 nets
end channel            5 um
row width              14 x 8.36 + 6 x 10 + 2 x 5 = 187.04 um, centred in the core
row position           flush with the top of the core, its pins on M4 tracks (run 13: bottom at y = 82.128 um)
keep-outs              rows cut 2 um around each macro, soft placement blockages over the eight channels
=====================  ===========================================================================================

The soft blockages keep the placer from filling the channels with logic, which made the macro pins' nets overflow
at the channel mouths, while they still admit repair and hold buffers.

Pins
----

Pin order files in pins/, one for each edge, are generated by pins/generate.tcl from the port list and give one port
bit a line. The placer keeps that order along each edge.

=====  ===========  ==============================================================================================
Edge   Layer        Ports, in order
=====  ===========  ==============================================================================================
west   M4           from north to south: west_valid, west_ready, west_data[575] down to west_data[0], the order
                    of the parser's output
east   M4           from north to south: east_valid, east_ready, east_data[575] down to east_data[0]
south  M5           middle third, west to east: south_req_valid, south_req_ready, south_req_data[0] to [831];
                    east third: south_rsp_valid, south_rsp_ready, south_rsp_data[0] to [575]
north  M7 and M5    clk_core on M7 in the middle of the edge; rst_n, scan_en, scan_in and scan_out on M5 in the
                    channels between macro pairs
=====  ===========  ==============================================================================================

Power grid
----------

The block's supply pins VDD and VSS are on M9. Signals route on M2 to M7, and M8 and M9 carry power only.

=====  ==================  ===========  ========  ===================================================
Layer  Direction           Width um     Pitch um  Role
=====  ==================  ===========  ========  ===================================================
M1     horizontal          0.018        0.54      cell rails
M2     horizontal          0.018        0.54      follow-pins over the rails
M5     vertical            0.12         5.4       straps, and 2.16 um straps across every macro
M6     horizontal          0.288        5.4       straps
M7     vertical            0.544        10.8      mesh
M8     horizontal          1.6          10.8      mesh
M9     vertical            1.6          10.8      mesh and block supply pins
=====  ==================  ===========  ========  ===================================================

The M5 straps over each macro join its M4 supply rails, and the core's M6 straps join those. Vias from M6 to M7 and
from M8 to M9 use cut pitches of 0.078 and 0.114 um, because the default arrays break the kit's cut spacing. Static
IR drop is held to 3% a rail at the workload's power with 2 mW a macro. In a chip the drop of the grid above this
block adds to the block's own, so the integration notes give the share that the block takes.

Scan
----

Every flip-flop is swapped for its SDFH twin after the floorplan, and the chains are stitched by location after the
first global placement: 16 chains of nearly equal length, each from scan_in[i] to scan_out[i] on the north edge.
The core is cut into one strip a chain, west to east in the order of the chains' pins, and each chain runs south
through the west half of its strip and north through the east half. Once the clock tree is built the chains are
stitched again in the same strips and halves (flow/scan_order.tcl). A chain then takes the registers of one clock
leaf net together, and the leaves of a half in the order of their clock arrival at FF, latest first, so that a link
never runs from a register to one clocked later on another leaf. Links inside a leaf need no hold buffer, and the
order took the hold buffers in front of scan inputs from 5,814 to 182 (runs/utilization.rst). The second freeze's
layout has 12,160 flip-flops in chains of 760. The SDFH cells have only an inverted output, so each chain inverts
once a flip-flop. scan_en reaches the flip-flops and the clock gates' test pins through a buffer tree.

Clock
-----

clk_core is the only clock. Its tree starts at the pin in the middle of the north edge and drives every register and
both clock pins of every macro.

- The macros' clock pins are taken off the clock before the tree is built, so the tree builder balances the
  flip-flops and the clock gates alone, with its wire estimate on M5 and M6. After the tree they hang on a branch of
  their own from the clock port: a BUFx24 driver near the middle of the row feeds one BUFx16f in each of the eight
  channels, which clocks the pins facing that channel (flow/post_cts.tcl).
- The plan asks the macros to be clocked about 60 ps ahead of the flip-flops at FF (about 110 ps at SS), because
  each of the 1,988 macro inputs needs 50 ps of hold plus the 10% derate. Read paths from the macros gain that
  advance and write paths into them lose it, which leaves about 995 ps for a write path. The port is the earliest
  tap there is, and the branch's own delay, about 88 ps at FF for the 25 fF of each macro clock pin, leaves an
  advance of 56.3 ps at FF (run 92).
- The tree builder balances the gated branches against the free ones. The late gates (Timing closure) then delay
  the registers behind them, so that the gated registers' mean arrival is 24.2 ps after the free ones' at SS.
- After the tree the constraints are read again, so that the port budgets count from the tree's mean register
  arrival at each corner, and setup is repaired at SS and hold at FF, in function and again with the scan enable
  free for shift.
- The tree's leaves drive at most 32 registers. With the builder's own leaf size the tree had one level more and
  clocked every register about 40 ps later, which moves every port budget by as much (runs/release_1_1_closure.rst).
- The late clock gates delay gated registers, which are 7,538 of the 12,191, and so the mean arrival.
  The constraints are read once more after them, or the budgets would count from a reference register that the late
  gates moved, 47 ps past the mean in run 47.

scripts/clock_report.tcl measures the arrival at every register and macro clock pin. On the extracted frozen layout
of run 92:

=======  =========  =====  ===============  ===========  =====================
Corner   Group      Pins   Mean arrival ps  Skew ps      Advance of macros ps
=======  =========  =====  ===============  ===========  =====================
SS       free       4653   223.5            15.1
SS       gated      7538   247.7            81.2
SS       registers  12191  238.5            81.7
SS       macros     28     138.2            23.8         100.3
FF       registers  12191  137.9            48.1
FF       macros     28     81.6             14.8         56.3
TT       registers  12191  174.4            58.6
TT       macros     28     102.0            18.3         72.4
=======  =========  =====  ===============  ===========  =====================

Timing closure
--------------

The tree clocks each clock gate about 140 ps ahead of the registers behind it, since the gate's own delay and its
branch must fit before them. A gate whose enable follows the pipeline advance or the release of a full station is
fed from the south response pins, and its path has that much less than the 540 ps that the port budget leaves to a
register. These enables are the design's worst setup paths. Delaying every gate's clock costs the balance of the
tree: one buffer on each raised the gated registers' skew at SS to 36 ps, and two to 65 ps (runs/closure.rst). The
paths are closed by sizing, and only the gates whose enables still miss are clocked later:

- repair after the tree may spend up to 20% of cell area on 1% of period, against the router's default of 1.2%, and
  gives slack beyond its target back for area;
- after that repair, a gate of the ingress stages or the bucket images whose enable is still below 40 ps of slack
  gets one BUFx2 on its clock input for each 15 ps short, up to three, and the paths out of its registers keep over
  40 ps (runs/forwarding_closure.rst). The margin covers the kit update too, whose ECO delays a gate's clock only
  by new sizes of these buffers. The gates of the response path's skid and capture registers and of the south
  request register are left to sizing, because their wide registers take data from the pins and macros with little
  hold to spare (runs/release_1_3.rst);
- hold is repaired after the tree toward 5 ps beyond the constraints in both modes, padding only the ends below that
  margin, and global route's own repair is left out (runs/utilization.rst);
- after detailed routing, the routed database is repaired on extracted parasitics toward 15 ps of setup and 5 ps of
  hold beyond the constraints of both modes, the changed nets are rerouted, and the route stage saves the result.
  The database before the repair is kept beside it (5_2_route_before_eco.odb).

The settings of these steps that belong to the layout tool are described in tools/README.rst.

Routing
-------

Long buses that run more than about 40 um are kept on M6 and M7 where the router allows, because the kit update
raises the capacitance of M2 to M5 by 10%, and the frozen design keeps 40 ps of setup slack on paths that run long
on M2 to M5.
