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

The successor forward came after the outline was fixed, and the outline was kept. Synthesis grew from 7,239 to 7,641
um2 of standard cells (54,984 cells), and the gates behind the pipeline advance are clocked later, which costs about
2,100 more hold buffers than the first freeze's layout. The second freeze's layout was at 53.4% placed and 57.5%
final in run 31, above the floorplan check's band of 51% to 55%, which is read on the final DEF too
(runs/forwarding_closure.rst). Three changes to the layout after placement then cut its hold buffers from 9,104 to
1,639: the scan order by clock leaf below, the LVT hold buffers freed for repair from the tree on, and hold repairs
that pad only the ends below their margin, with global route's own repair left out. The final utilization fell to
54.7% on the same placement (runs/utilization.rst).

The third freeze, with the parking of successors and the early lane read, kept the outline again. Its first
synthesis was 293 um2 of standard cells above the second freeze's, 185 um2 of it in the station, and its first layout
ended at 56.5%. Finding a parked successor from its head's status instead of flags and multiplexers of its own, and
reading the port budgets again after the late gates so that the flow no longer repaired paths that met timing,
brought the final layout of run 51 to 54.9% (runs/release_1_1_closure.rst).

The fifth freeze, with the CAS register order, kept the outline too. Its first layout ended at 55.3%, with 1,906
hold buffers after the tree, about 900 of them in front of the response path's capture and skid registers, whose
gates the late-gate step had clocked later. With the late gates kept to the ingress and the bucket images, the
repair after the tree at high effort and giving back spare slack, and a late-gate margin of 40 ps, the final layout
of run 89 ended at 54.9% (runs/release_1_3.rst).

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
  advance of about 52 ps at FF (run 25). No macro input missed hold at that advance, and hold repair put no
  buffer in front of a macro.
- The clock gates on the wide staging registers are balanced against the free branches: their registers' mean
  arrivals differ by 2 ps at most.
- After the tree the constraints are read again, so that the port budgets count from the tree's mean register
  arrival at each corner, and setup is repaired at SS and hold at FF, in function and again with the scan enable
  free for shift.
- The tree's leaves drive at most 32 registers. Left to itself the builder clocked the third freeze's registers
  through eight levels, 40 ps later than the six of the second freeze, and moved every port budget by as much. With
  leaves of 32 it builds seven levels (runs/release_1_1_closure.rst).
- The late clock gates delay most of the gated registers, which are 7,538 of the 12,236, and so the mean arrival.
  The constraints are read once more after them, or the budgets would count from a reference register that the late
  gates moved, 47 ps past the mean in run 47.

scripts/clock_report.tcl measures the arrival at every register and macro clock pin. On the extracted layout of
run 25, the signed-off one:

=======  =========  =====  ===============  ===========  =====================
Corner   Group      Pins   Mean arrival ps  Skew ps      Advance of macros ps
=======  =========  =====  ===============  ===========  =====================
SS       registers  12008  219.6            18.1
SS       macros     28     131.7            23.3         87.9
FF       registers  12008  131.4            13.1
FF       macros     28     78.9             15.0         52.5
TT       registers  12008  162.9            14.2
TT       macros     28     97.7             17.7         65.2
=======  =========  =====  ===============  ===========  =====================

The gated registers' mean arrival lies within 2 ps of the free ones' at every corner (219.8 against 219.2 ps at SS).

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
