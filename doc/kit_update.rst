kvsched kit update
==================

The kit update is taken by ECO on the signed-off layout. Yield learning bans the smallest drive of every 3- and
4-input AOI and OAI cell in all Vt flavors and the smallest SLVT buffers and inverters, and wire capacitance per unit
length rises by 10% on M2 to M5. ``make kit-update`` runs scripts/kit_update.py, which derives both changes from the
installed ASAP7 kit into build/kit. It reads the files that the platform's configuration names for the flow
(TECH_LEF, RCX_RULES, SET_RC_TCL and the Liberty templates of the setup corner), and it fails if the design's
settings in flow/config.mk name other ones. Nothing of the kit is copied into the project.

=================================  ==================================================================================
File in build/kit                  Contents
=================================  ==================================================================================
banned_cells.txt                   the banned cells of the wide reading below, one name a line
banned_cells_readings.txt          every cell that either reading bans, tagged with the readings that ban it, with
                                   its function, input count, drive, flavor and the reason
tech.lef                           the technology LEF, with the capacitance of M2 to M5 raised
rcx.rules                          the extraction rules, with every capacitance term of M2 to M5 raised
layer_rc.tcl                       the layer RC of the flow's estimates, with the capacitance of M2 to M5 raised
=================================  ==================================================================================

Banned cells
------------

The cells are read from the kit's Liberty at SS, in all four flavors that the kit installs (RVT, LVT, SLVT and SRAM,
named R, L, SL and SRAM in the cell names). The design itself uses LVT and SLVT.

A cell's function is taken from the function of its output pin, evaluated as a truth table over the input pins that
the Liberty lists. Only cells with one output and no sequential group are read. An AOI or OAI cell has three or four
input pins, and its output is the complement of a monotone function that depends on every input and is neither a
single AND nor a single OR. When each input belongs to exactly one of the minimal AND terms, the cell is an AOI, and
the sizes of those terms give its name (A1 A2 and B make AOI21). When each input belongs to exactly one of the
minimal OR terms, the cell is an OAI in the same way. The script fails if a cell named AOI or OAI reads otherwise.
Cells in which an input enters more than one term are called compound gates here. In this kit they are A2O1A1I,
O2A1O1I and MAJI. Buffers and inverters are the single-input cells whose function is A or !A.

The drive of a cell is the number after x in its name, with p as the decimal point, so xp33 is 0.33 and x5p33 is
5.33. Area cannot order the drives, because the xp33 and xp5 cells of one function have the same area. The Liberty
confirms the order instead. For every pair of drives of one function and flavor, the stronger one must have the
smaller output transition per unit load, taken as the slope between the two largest loads of each rise and fall
transition table and averaged over input slews and arcs. The script fails on any pair out of order, and none is.

The requirement can be read in two ways on five points. The wide reading bans more on each, and it is the list that
the ECO removes.

=====================================  =====================================  =====================================
Question                               Narrow reading                         Wide reading
=====================================  =====================================  =====================================
Which 3- and 4-input cells are AOI     the two-level gates (AOI21, AOI211,    these and the compound gates
and OAI cells                          AOI22, AOI31, OAI21, OAI211, OAI22,    A2O1A1I, O2A1O1I and MAJI
                                       OAI31)
Are xp33, xp5 and xp67 drives of the   yes, so only the least of them is      no, so every drive below one is
same function                          banned                                 banned, and with it the least drive
                                                                              of one or more
Smallest drive per flavor or over      over all flavors                       per flavor
all flavors
Is a hold buffer (HB1 to HB4) a        no                                     yes
buffer
Do the buffers and inverters include   no                                     yes (the kit has no clock buffer)
the clock inverters (CKINVDC)
=====================================  =====================================  =====================================

Every flavor has the same cells and drives, so the third point changes nothing in this kit. Every cell of the narrow
reading is also in the wide one, and the script fails otherwise.

===========  ======  ===================  ========================  ================
Function     Inputs  Narrow reading       Wide reading              Flavors
===========  ======  ===================  ========================  ================
AOI21        3       xp33                 xp33, xp5, x1             R, L, SL, SRAM
AOI211       4       xp5                  xp5, x1                   R, L, SL, SRAM
AOI22        4       xp33                 xp33, xp5, x1             R, L, SL, SRAM
AOI31        4       xp33                 xp33, xp67                R, L, SL, SRAM
OAI21        3       xp33                 xp33, xp5, x1             R, L, SL, SRAM
OAI211       4       xp5                  xp5                       R, L, SL, SRAM
OAI22        4       xp33                 xp33, xp5, x1             R, L, SL, SRAM
OAI31        4       xp33                 xp33, xp67                R, L, SL, SRAM
A2O1A1I      4                            xp33                      R, L, SL, SRAM
O2A1O1I      4                            xp33, xp5                 R, L, SL, SRAM
MAJI         3                            xp5                       R, L, SL, SRAM
BUF          1       x2                   x2                        SL
HB1 to HB4   1                            xp67                      SL
INV          1       xp33                 xp33, xp67, x1            SL
CKINVDC      1                            x5p33                     SL
cells                34                   101
===========  ======  ===================  ========================  ================

A cell's full name joins function, drive and flavor, for example AOI21xp33_ASAP7_75t_SL.

Banned cells in the frozen layout
---------------------------------

``make eco-banned`` counted the banned cells in the final netlist of the frozen layout of the second RTL freeze
(run 35, 6_final.v of the layout variant base), which is laid out again after placement with the scan chains ordered
by clock leaf and the LVT hold buffers free for repair. It holds 1,261 instances of 12 cells of the wide reading,
against 975 in the first freeze's layout of run 27 and 1,765 in the second freeze's layout before it was laid out
again. Of the narrow reading it holds only the 109 SLVT BUFx2. The frozen layout of the third freeze (runs 51 and 53) holds 1,349 banned
instances, which the ECO replaces, 517 of them by their twin and an inverter; the table below was not counted again
for it.

========================  =========  =========  ===============  =======================
Cell                      Run 35     Run 27     Narrow reading   Don't-use list bars it
========================  =========  =========  ===============  =======================
INVx1_ASAP7_75t_SL        548        484                         no
OAI22x1_ASAP7_75t_L       193        172                         no
AOI21x1_ASAP7_75t_L       120        73                          no
OAI21x1_ASAP7_75t_L       120        55                          no
BUFx2_ASAP7_75t_SL        109        52         banned           no
AOI21x1_ASAP7_75t_SL      80         27                          no
OAI21x1_ASAP7_75t_SL      68         87                          no
AOI211x1_ASAP7_75t_L      8          1                           no
OAI22x1_ASAP7_75t_SL      7          12                          no
AOI22x1_ASAP7_75t_SL      4          2                           no
AOI22x1_ASAP7_75t_L       3          3                           no
AOI211x1_ASAP7_75t_SL     1          7                           no
total                     1,261      975
========================  =========  =========  ===============  =======================

The design's don't-use list (DONT_USE_CELLS in flow/config.mk) bars every cell whose drive is written xp or x1p, except
the LVT hold buffers HB1xp67 to HB4xp67, which repair may take from the clock tree on. The kit update bans only their
SLVT twins, and the list still bars those. It therefore bars 78 of the 101 banned cells already, all those with a drive
below one, among them 33 of the 34 cells of the narrow reading. It bars none of the other 23: the x1 drives of AOI21,
AOI211, AOI22, OAI21 and OAI22 in every flavor, and BUFx2, INVx1 and CKINVDCx5p33 in SLVT. Every banned instance of the
frozen netlist is one of these 23, so the ECO has to replace all 1,261 of them, 604 of them AOI or OAI gates with no
allowed drive left.

Wire capacitance
----------------

Each file keeps every line, word and value as installed, apart from the capacitance of M2 to M5, which is multiplied
by 1.10 and written to six significant digits. Zero values stay zero. Only wires on M2 to M5 are changed, so a
table of M6 or above over M2 to M5 keeps its values.

The installed technology LEF (asap7_tech_1x_201209.lef) sets no CAPACITANCE CPERSQDIST and no EDGECAPACITANCE on
any layer. There is nothing in it to raise, and build/kit/tech.lef is an unchanged copy. The flow takes wire
capacitance for its estimates from the layer RC file and for extraction from the extraction rules, and both carry the
raised values.

In the extraction rules (rcx_patterns.rules) each row of an OVER, UNDER, DIAGUNDER or OVERUNDER table holds the
spacing, the coupling capacitance, the fringe capacitance and the resistance. Both capacitance columns are raised and
the spacing and resistance are kept. The RESOVER tables give resistance against the neighbours' spacing, hold no
capacitance and are kept as installed.

=====  ============  ===============  ============  ===============================================
Layer  Tables        Values raised    Zero values   First row of Metal N OVER 0 (coupling, fringe)
=====  ============  ===============  ============  ===============================================
M2     20            331              157           9.61991e-05, 8.84607e-06 to 0.000105819, 9.73068e-06
M3     25            416              192           9.68634e-05, 1.11794e-05 to 0.00010655, 1.22973e-05
M4     28            514              166           0.000112849, 9.87151e-06 to 0.000124134, 1.08587e-05
M5     29            546              158           0.000113306, 1.14609e-05 to 0.000124637, 1.2607e-05
=====  ============  ===============  ============  ===============================================

In the layer RC file (setRC.tcl) the -capacitance of set_layer_rc is raised for M2 to M5, in fF/um.

=====  ============  ============
Layer  Installed     Derived
=====  ============  ============
M2     1.84542E-01   2.02996E-01
M3     1.53955E-01   1.69351E-01
M4     1.89434E-01   2.08377E-01
M5     1.71593E-01   1.88752E-01
=====  ============  ============

The same file sets one averaged wire RC for signals and one for clocks (set_wire_rc). They belong to no layer and are
kept as installed, so an estimate from them before global routing does not see the rise. The ECO works on the routed
database, where the layer RC and the extraction rules apply.

Checks
------

=============================  ===========================================================  ==========================
Target                         Does                                                         Bad input
=============================  ===========================================================  ==========================
kit-update                     writes build/kit (about 11 s)
kit-update-check               compares each derived file with the installed one, word by   kit-update-check-bad
                               word, and passes only if the words differ in the
                               capacitance of M2 to M5 alone, each by 1.10 within a
                               relative 2e-5, and every nonzero one of them does. The
                               banned list must be non-empty, name each cell once, name
                               only cells of the Liberty at SS, TT and FF, and equal the
                               wide reading of the readings file (about 17 s)
eco-banned NETLIST=...         counts the instances of each banned cell in a flat netlist   eco-banned-bad
                               and marks the cells that the don't-use list bars. It prints
                               banned_instances: PASS only when there is none. NETLIST is
                               the synthesized netlist unless given
=============================  ===========================================================  ==========================

tests/cases/kit_update_bad holds small installed and derived files written for the check. The derived LEF raises
M3's area capacitance by 1.05 and M6's edge capacitance by 1.10, the rules keep one M2 fringe value and raise one M4
resistance, the layer RC raises M6 and the averaged signal wire, and the banned list names AOI21xp25, which the kit
lacks. kit-update-check-bad passes only if the check fails with exactly two faults in each of the three files and one
in the list. tests/cases/eco_banned_aoi.v holds an AOI21x1, an OAI21x1 and an SLVT INVxp33 among other cells, and
eco-banned-bad passes only if all three are counted.

All of these were run on the installed kit. kit-update-check passed, both bad inputs failed as planned, and
eco-banned failed on the final netlists of runs 27 and 35 with the counts above. The layouts and sign-off that use the
derived files are recorded in runs/eco_trial.rst, runs/eco_closure.rst and runs/eco_release_1_1.rst, whose run 59
signed off the ECO of release 1.1.
