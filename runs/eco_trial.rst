ECO trial of the kit update
===========================

The ECO stage (``make eco``, flow/eco.tcl) was tried on the layout of run 27, before the RTL changes that
followed it. Its final DEF was copied to build/eco_try and named by ``ECO_FROZEN``, and a copy of build/kit
from ``make kit-update`` by ``ECO_KIT``: the wide reading of the banned cells (101 cells) and the extraction rules
and layer RC with 10% more capacitance on M2 to M5. The technology LEF sets no capacitance, so its derived copy
equals the installed one. Each run took four threads and wrote a layout variant of its own.

::

    make eco ECO_FROZEN=$PWD/build/eco_try ECO_KIT=build/eco_try/kit ECO_VARIANT=eco_twin

=====================================  ==========
Step                                   Wall time
=====================================  ==========
flow/eco.tcl, three rounds             171 s
final report and extraction            18 s
GDS merge                              22 s
geometry check                         5 s
=====================================  ==========

Banned instances
----------------

The final netlist of run 27 holds 975 instances of 12 banned cells. Where the list leaves a larger drive of the
same function in the same flavour, the cell takes it. The list bans every drive of AOI21, AOI211, AOI22, OAI21 and
OAI22 in both flavours, so each of those 439 gates became its twin with an inverter behind it, both checked
against the banned cell's Liberty function at every input pattern.

==========================  =========  ===================================================================
Banned cell                 Instances  Replacement
==========================  =========  ===================================================================
INVx1_ASAP7_75t_SL          484        INVx2_ASAP7_75t_SL
OAI22x1_ASAP7_75t_L         172        OA22x2_ASAP7_75t_L and INVx1_ASAP7_75t_L
OAI21x1_ASAP7_75t_SL        87         OA21x2_ASAP7_75t_SL and INVx2_ASAP7_75t_SL
AOI21x1_ASAP7_75t_L         73         AO21x1_ASAP7_75t_L and INVx1_ASAP7_75t_L
OAI21x1_ASAP7_75t_L         55         OA21x2_ASAP7_75t_L and INVx1_ASAP7_75t_L
BUFx2_ASAP7_75t_SL          52         BUFx3_ASAP7_75t_SL
AOI21x1_ASAP7_75t_SL        27         AO21x1_ASAP7_75t_SL and INVx2_ASAP7_75t_SL
OAI22x1_ASAP7_75t_SL        12         OA22x2_ASAP7_75t_SL and INVx2_ASAP7_75t_SL
AOI211x1_ASAP7_75t_SL       7          AO211x2_ASAP7_75t_SL and INVx2_ASAP7_75t_SL
AOI22x1_ASAP7_75t_L         3          AO22x1_ASAP7_75t_L and INVx1_ASAP7_75t_L
AOI22x1_ASAP7_75t_SL        2          AO22x1_ASAP7_75t_SL and INVx2_ASAP7_75t_SL
AOI211x1_ASAP7_75t_L        1          AO211x2_ASAP7_75t_L and INVx1_ASAP7_75t_L
==========================  =========  ===================================================================

Slack
-----

Slack in ps from the stage's own reports, on extracted wires. Shift is read as the frozen flow's routed-database
repair reads it, without the ports' driving cells. The first column extracts the frozen layout with the installed
rules, the second with the derived ones, before any change.

=========  ======  =============  ===============  =============  ==========  ==========
Mode       Corner  Frozen rules   Derived, before  After the ECO  Hold,       Hold,
                   setup          setup            setup          before      after
=========  ======  =============  ===============  =============  ==========  ==========
func       SS      12.9           10.1             -27.5          22.2        22.5
func       TT      148.5          146.9            121.0          14.0        14.0
func       FF      219.9          218.6            198.1          7.7         7.4
shift      SS      8307.2         8295.6           8295.4         1.5         21.5
shift      TT      8599.9         8591.8           8591.5         -3.4        14.0
shift      FF      8744.9         8738.3           8738.0         -2.4        7.4
=========  ======  =============  ===============  =============  ==========  ==========

The derived capacitance costs 2.8 ps of setup at SS on the frozen layout, and the rebuilt gates cost 37 ps more.
The 19 endpoints that miss are clock-gate enables of the ingress staging registers and ingress valid flops,
reached from the response tag pins through the response fast path. They were the latest paths of the frozen layout
too (10.1 ps on u_ingress.u_middle_gate before the ECO, -27.5 ps after). Two rebuilt gates lie on the worst path,
each a twin of about 25 ps and an inverter of 6 to 9 ps where the AOI or OAI gate stood.

Hold in shift at TT and FF was below zero before the ECO only with the ports undriven. The layout of run 27 was
built before the frozen flow's routed-database repair timed shift that way.

Repairs
-------

=============================  ==========================================================================
Step                           Change
=============================  ==========================================================================
banned cells                   536 resized, 439 rebuilt with their twin and 439 inverters
setup, rounds 1 to 3           31 frozen cells resized, 102 of the ECO's own cells resized, 158 cells
                               added (buffers and inverter pairs on the ECO's own nets)
hold, rounds 1 to 3            186 BUFx2_ASAP7_75t_L (148, 34, 4), mostly on scan paths of mode shift
routing                        3,231, 151 and 29 nets changed in rounds 1 to 3, 0 router violations left
total                          987 cells resized, 783 cells added (295 buffers), none removed
=============================  ==========================================================================

No frozen cell that kept its master moved. Macros, pins and outline equal the frozen DEF's (eco-frozen-geometry).
The detailed router never stopped with DRT-1231, so the workaround of destroying the wires of the nets it names was
not needed.

Trials of the repair
--------------------

Each trial ran the whole stage on the same inputs. Setup is func at SS after routing in the stage's timing.

=================================================================================  ==========
Trial                                                                              Setup
=================================================================================  ==========
twins and inverters, frozen cells never locked in repair, no cell moves            -26.2
NOR of ANDs or NAND of ORs for every rebuilt gate, same repair                     -22.2
twin or NOR/NAND by the gate's latest input, frozen cells locked in every repair   -18.3
as the last, with pin swaps, gate clones and rebuilt logic allowed                 -18.3
as the last, setup margin 25 ps instead of 10 (406 more buffers in round 1)        -15.2
twin or NOR/NAND by latest input, first setup repair with frozen cells free        -13.3
twins and inverters, first setup repair with frozen cells free (the stage)         -27.5
narrow reading of the banned list (52 BUFx2_ASAP7_75t_SL only)                     +9.2
=================================================================================  ==========

Locked frozen cells are neither moved nor resized by the repair, and once free to be resized they gained 5 ps. The
repair then stops with RSZ-9933 (further steps gained less than they cost) and RSZ-0062. A NOR of ANDs or a NAND
of ORs keeps a single input one gate from the output, and on the worst paths it was 14 ps quicker than the twin.
The sign-off's frozen logic check takes it for new logic, though (below), so the stage keeps the twin.

Sign-off and own checks
-----------------------

Sign-off ran with its own output folders under build/eco_try, on the trial's inputs by
``-D frozen=build/eco_try -D kit=build/eco_try/kit``. The stage as committed (variant eco_twin) ran with
``--only frozen,slack``. The full run took the variant of the last but one trial (twins or NOR/NAND gates by
latest input), whose netlist differs only in those rebuilt gates and their repair.

=========================================  ===========  ========================================================
Check                                      Variant      Result
=========================================  ===========  ========================================================
frozen (ports, pins, pin order, outline,   eco_twin     PASS, 6 of 6
logic, clock tree)
slack                                      eco_twin     FAIL: setup in func at SS -21.8 ps, 15 endpoints, TNS
                                                        -209.6 ps; hold in both modes at every corner met
frozen                                     mixed        FAIL: logic, 8,068 changes behind the NOR and NAND gates
slack                                      mixed        FAIL: setup in func at SS -9.6 ps, 8 endpoints
equiv                                      mixed        PASS, the final netlist proved equal to the synthesized
lock, design, size, placement, structure,  mixed        PASS
grid, bench, macros, parasitics,
electrical, crossings, corners, coverage,
lvs, power
gatesim                                    mixed        FAIL: test=forward and test=reset of the working tree's
                                                        bench, which tests successor forwarding, on the netlists
                                                        of run 27's RTL
rtl, mutants, routing, antenna, ir, drc,   mixed        not finished when this record was written
clocks, sdc, constrained, exceptions,
goals, faults, record
=========================================  ===========  ========================================================

The own checks ran on eco_twin (``make own-checks-eco ECO_VARIANT=eco_twin``):

=====================  ======  ==================================================================================
Own check              Result  Figure
=====================  ======  ==================================================================================
eco-banned             PASS    no instance of the 101 banned cells
eco-frozen-geometry    PASS    die, 1,184 rows, 2,605 pins and 14 macros as frozen
scan-shift             PASS    16 chains of 750 to 751 flops, each shifted end to end (247 s)
fourstate-final        FAIL    the working tree's bench, as for gatesim; PASS with the bench of run 27
vt-mix                 PASS    SLVT 11.4% of 67,216 standard cells
banned-cells           PASS    no cell of the layout's don't-use list
bench-goals            FAIL    follows fourstate-final; PASS on the runs with the bench of run 27 (533.33 M ops/s,
                               forwarded get 8 cycles)
clock-final            PASS    skew 18.2 ps at the registers at SS, macros 53.0 ps early at FF
=====================  ======  ==================================================================================

Open
----

- Setup in func at SS misses by 21.8 ps in sign-off (27.5 ps in the stage's timing). The 439 rebuilt AOI and
  OAI gates are the cause, and sizes and buffers with the frozen cells in place did not recover them.
- The full sign-off run of the committed stage, and the checks of the mixed variant that had not finished, are
  still to be run.
- The wide reading bans every drive of the five AOI and OAI functions that the frozen netlist uses, so no cell of
  the same function is left, and each gate must be rebuilt. The narrow reading bans 52 instances of the frozen
  netlist, and the stage then closes with 9.2 ps of setup at SS.
- The four-state runs of own-checks-eco and the sign-off's gatesim take the bench of the working tree, which
  tests the successor forwarding that the layout of run 27 predates. With the bench of run 27 (the committed tb/) the final netlist passes
  test=reset, test=workload (533.33 M ops/s) and test=forward (8 cycles), and bench-goals passes on those figures.
