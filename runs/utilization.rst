Final utilization of the second freeze's layout
===============================================

The layout of the second freeze (run 31, signed off in run 32) ended at 57.5% utilization against the floorplan
check's band of 51% to 55%, at 53.4% placed. The outline stays fixed, so the cells that layout adds after placement
were read by kind in the final DEF of run 32 (standard cells and taps, fill left out, over the core of 23,328 um2):

==================  =======  =========  ===========
Kind                Cells    um2        Utilization
==================  =======  =========  ===========
flip-flops, gates   12,219   4,448.7    19.07%
logic               42,252   4,005.0    17.17%
macros              14       3,277.1    14.05%
hold buffers        9,104    747.1      3.20%
repair buffers      4,400    378.5      1.62%
port buffers        2,295    176.8      0.76%
rebuilt logic       1,559    159.8      0.68%
clock tree          630      117.3      0.50%
taps                3,528    102.9      0.44%
==================  =======  =========  ===========

The hold buffers were the cause. 5,814 of them stood in front of scan inputs, 2,619 in front of register data pins
and the rest in front of ports and macros. The chains were stitched by location before the tree, and on every one
of the 5,503 links between two registers of one clock leaf net hold was met without a buffer, while 3,744 of the
6,617 links between leaves needed one or more. The tree stage and the global route stage also padded ends that
already met the 5 ps margin.

Runs
----

Each variant below ran from the placed database of run 31 in a scratch build, four threads, through the tree,
routing, the routed repair and the final report. Every change of a row is kept in the rows under it. Slack is the
flow's own at the final report, setup at SS and hold at FF in func.

========  ===============================================  ============  ===========  ========  ==========
Variant   Change                                           Hold buffers  Utilization  Setup SS  Hold FF
========  ===============================================  ============  ===========  ========  ==========
run 31    geometric chains, stitched after placement       9,104         57.50%       +28.1     5.9
order     chains stitched again after the tree, one        5,423         56.43%       +22.7     10.0
          clock leaf at a time (flow/scan_order.tcl)
order2    hold repairs of the tree stage and after         4,230         56.02%       +24.7     5.9
          routing pad only the ends below the margin
order3    LVT hold buffers HB1xp67 to HB4xp67 freed        3,076         55.09%       +29.9     6.4
          from the tree on
order5    the leaves of a half strip in order of their     2,892         55.04%       +29.6     6.9
          arrival at FF, latest first
order10   global route's own repair skipped                1,639         54.73%       +30.9     5.1
========  ===============================================  ============  ===========  ========  ==========

In the variant order, 936 of the 12,160 links ran between leaves. The hold misses at the tree fell from 1,279 scan
inputs to 181, and the tree stage added 3,513 hold buffers where run 31 added 7,945. The routed repair then found
one end at 1.2 ps (scan_en at a stage register in shift at FF) and padded 824 buffers to bring every end to 10 ps.
With padding only the misses (order2), the tree stage added 2,886.

The platform bars every fractional drive, the hold buffers among them. At FF an HB1xp67 gives 9.8 ps in 0.058 um2,
an HB4xp67 28.6 ps in 0.102 um2, and a BUFx2 11.0 ps in 0.073 um2. With the LVT ones free from the tree on
(order3), the tree stage added 2,076 cells for hold, and the repair also took HB1xp67 for 487 port buffers and 806
repair buffers where the timing allowed it. The kit update bans the SLVT hold buffers, not the LVT ones. The tree
builder kept to the BUF cells.

In order5 the hold buffers in front of scan inputs fell to 316. The global route stage of the same run then padded
1,489 buffers for 429 ends that missed hold by up to 7.9 ps on global-route estimates, and its setup repair
changed no cell. With that repair skipped (order10), the routed repair on extracted wires met the same margin with
231 hold buffers.

Not kept:

========  ===============================================  ===========  ========
Variant   Change over order3                               Utilization  Setup SS
========  ===============================================  ===========  ========
order4    leaves by arrival within bands of 27 um          55.31%       +36.9
order6    order5 with a price of 10% of area for 1% of     55.21%       +37.1
          period, in place of 20%
order7    the same with 5%                                 55.09%       +28.1
order8    order5 with late clock gates below 15 ps         55.02%       +27.2
          in place of 25 ps
order9    the same below 20 ps                             55.11%       +27.6
order11   order5 with global route's hold repair padding   54.78%       +28.6
          only the misses
========  ===============================================  ===========  ========

The price of area and the later clock gates moved the area by less than the spread between runs (about 40 um2).
Two more variants of order10 aimed for more setup slack, to leave the ECO of the kit update more room: a setup
margin of 40 ps in the routed repair (order12, +36.7 ps routed) and of 20 ps in the tree stage's repair (order13,
+26.6 ps). Neither was kept, since the ECO on order12 ended 4.5 ps worse than on order10 in its own timing.

Of the 1,329 hold buffers left in front of register data pins in order10, most stand on paths from the west and
south ports into registers clocked after the mean arrival: the beat registers behind the late clock gates and the
response value registers behind their own gates. The specification gives those ports a minimum input delay of 0 ps
at the mean arrival, so that hold is the block's own.

Sign-off of order10
-------------------

``signoff run signoff/kvsched.toml --only slack,electrical -D variant=order10`` read setup at SS +18.2 ps
(south_rsp_data[1] to u_station.forward_next[14]) and hold 4.3 ps, and passed both checks. The flow read +30.9 ps
on the same layout. ``make own-checks`` on it passed the floorplan check at 54.7% once the check followed the
chains through hold buffers (it had stopped at the first HB1xp67 of each chain), and scan shift through all 16
chains, the four-state run, the Vt mix (SLVT 7.5%), the clock report and the banned-cell check passed.
