Sign-off of the second RTL freeze
=================================

Run 32 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 1171035 (RTL f27f7d7), with an empty
build folder and four layout threads. It built the frozen layout, its views, the kit update, the ECO and the ECO's
views, then ran the sign-off of kvsched and of kvsched_eco in turn beside the own checks of both. The frozen
databases equal those of run 31 and the ECO's those of the scratch build of the same commit, byte for byte
(6_final.def, 6_final.v and 6_final.spef), so the layouts are reproducible.

The frozen level
----------------

The sign-off ended SIGNOFF PASS for kvsched, with every check passed or not applicable (frozen, antenna, rebuilt,
levels and faults have nothing to judge, and record wrote its figures to runs/signoff.csv).

=======  ======  ==============  ============
Mode     Corner  Setup ps        Hold ps
=======  ======  ==============  ============
func     SS      +22.7           +24.2
func     TT      +153.1          +12.9
func     FF      +227.2          +5.7
shift    SS      +8,375.7        +24.2
shift    TT      +8,655.1        +12.9
shift    FF      +8,801.3        +5.7
=======  ======  ==============  ============

Shift hold now equals func hold at every corner, against 3.4 ps at FF in shift in run 27, because the repair on the
routed database times both modes (runs/margins.rst). IR drop was 1.56% on VDD and 1.64% on VSS (10.9 and 11.5 mV),
at 122.4 mW of workload power with 2 mW for each macro. DRC was clean on the 56 windows of its draw, with 49,181 markers in 13 stock rules that are not judged. LVS
passed, the router left no violation, and the bench figures were 533.33 M ops/s, 8 cycles for the forwarded get,
481.83 M ops/s for random keys and 1.00 answers a cycle for a hot-key chain. Mutants were killed 30 of 30, 18 of 20
in control logic, with the two lost resets of an entry's phase and length bits surviving as before.

The own checks passed except the floorplan check, which reads 57.5% final utilization against its band of 51% to
55% (53.4% on the placed DEF):

::

    scan-shift         PASS    562 s  scan_shift: PASS (16 chains of 760 to 760 flops, 12160 of 12160 scan flops, each shifted end to end)
    fourstate-netlist  PASS     23 s  fourstate: PASS
    fourstate-final    PASS     37 s  fourstate: PASS
    vt-mix             PASS      2 s  vt_mix: PASS (SLVT 13.9% of 72459 standard cells, at most 28%)
    banned-cells       PASS      1 s  banned_cells: PASS (no cell of the don't-use list)
    bench-goals        PASS      1 s  bench_goals: PASS (2 goals)
    floorplan-final    FAIL      6 s  check_floorplan: FAIL (1 misses)
    clock-final        PASS     25 s  clock_report: PASS

The select loop, from the station and select flops through the pick to the state and read-stage flops, keeps
118.2 ps of setup slack at SS on the final layout with its own extraction (a report from the start and end
registers, not a project script), against the 60 ps that the architecture asks.

The ECO level
-------------

The ECO stage rebuilt 665 AOI and OAI gates and swapped 1,100 other banned instances, 1,765 in all, and the ECO's
own checks then found no banned instance. The sign-off of kvsched_eco, with the derived technology LEF and
extraction rules, ended SIGNOFF OPEN (28 passed, slack open, antenna, rebuilt, levels, faults and record not applicable). Its frozen check passed on all six kept items (ports, pins, pin order,
outline, logic and clock tree), and every other check passed or had nothing to judge, except slack, whose setup
miss in func at SS is the open item of signoff/pending::

    fail setup/func/SS: -0.030547 ns (at least 0), south_rsp_data[1] to u_station.forward_next[46]$_SDFF_PP0_/D; 105 of 25444 endpoints miss, by 1.188 ns in all

=======  ======  ==============  ============
Mode     Corner  Setup ps        Hold ps
=======  ======  ==============  ============
func     SS      -30.5           +26.7
func     TT      +111.5          +13.8
func     FF      +191.3          +6.5
shift    SS      +8,366.7        +26.7
shift    TT      +8,648.3        +13.8
shift    FF      +8,796.6        +6.5
=======  ======  ==============  ============

Against the frozen level, setup at SS fell by 53.2 ps and hold at FF rose by 0.8 ps. IR drop was 1.56% on VDD and
1.64% on VSS. DRC was clean on its draw and LVS passed. The own checks of the ECO all passed:

::

    eco-banned         PASS      1 s  banned_instances: PASS (no instance of the 101 banned cells)
    eco-frozen-geometry PASS      5 s  eco_frozen_geometry: PASS (die ( 0 0 ) ( 220320 112320 ), 1184 rows, 2605 pins, 14 macros as frozen; 387602 and 384054 components)
    scan-shift         PASS    512 s  scan_shift: PASS (16 chains of 760 to 760 flops, 12160 of 12160 scan flops, each shifted end to end)
    fourstate-final    PASS     26 s  fourstate: PASS
    vt-mix             PASS      2 s  vt_mix: PASS (SLVT 14.4% of 74081 standard cells, at most 28%)
    banned-cells       PASS      1 s  banned_cells: PASS (no cell of the don't-use list)
    bench-goals        PASS      1 s  bench_goals: PASS (2 goals)
    clock-final        PASS     36 s  clock_report: PASS

make signoff ended FAIL for both reasons, the ECO's setup miss and the frozen layout's utilization.

DRC coverage
------------

The deck checks 56 of the die's 276 windows a run, drawn by its seed. The DRC check was run again alone on the GDS of
each layout (the same GDS, built in a scratch build of the same commit) with further seeds
(``signoff run signoff/NAME.toml --only drc --seed N``), and scripts/drc_windows.py counted the distinct windows.

=============================  ===========================  ===========================
Draw                           Frozen: result, distinct     ECO: result, distinct
=============================  ===========================  ===========================
run 32, default seed           clean, 56                    clean, 56
seed 2                         clean, 95                    clean, 95
seed 3                         clean, 130                   clean, 129
seed 4                         clean, 155                   clean, 154
seed 5                         clean, 167                   clean, 167
seed 6                         clean, 179                   clean, 178
=============================  ===========================  ===========================

Every window drawn was clean on both layouts, besides the markers of the 13 or 14 stock rules (46,194 to 50,688 a
draw). The deck's windows divide the die into 23 columns of 9.58 um and 12 rows of 9.36 um. ``scripts/drc_windows.py
... --die 220.32 112.32`` places each window file in that grid and lists the windows that no draw checked. Of the 179
distinct window files of the frozen layout, two fall in one cell, so the list below counts 178 windows checked and 98
never checked (177 and 99 on the ECO layout), and may name one window that a draw did check. Most of the windows never
checked lie in rows 9 to 11, under the macro row. More draws were not run for lack of time.

=====  ================  ===========================================================================
Row    y um              Columns never checked, frozen layout (ECO layout where it differs)
=====  ================  ===========================================================================
0        0.0 to   9.4    0, 6, 8, 9, 10, 13, 21 (ECO: 0, 6, 8, 9, 10, 13, 17, 21)
1        9.4 to  18.7    0, 5, 22
2       18.7 to  28.1    0, 21, 22
3       28.1 to  37.4    21, 22
4       37.4 to  46.8    0, 12, 13, 17, 22
5       46.8 to  56.2    0, 4, 11, 16, 22
6       56.2 to  65.5    1, 4, 13, 17 (ECO: 4, 13, 17)
7       65.5 to  74.9    6, 17, 21
8       74.9 to  84.2    0, 2, 3, 11, 14, 16, 17, 21 (ECO: 0, 2, 3, 5, 11, 14, 16, 17, 21)
9       84.2 to  93.6    0, 2, 3, 5, 6, 8, 10, 11, 12, 13, 14, 16, 17, 18, 19, 20, 21, 22
10      93.6 to 103.0    0, 1, 2, 3, 5, 6, 8, 10, 11, 12, 14, 15, 16, 17, 18, 19, 20, 21, 22
11     103.0 to 112.3    0, 1, 2, 3, 5, 6, 7, 8, 9, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22
=====  ================  ===========================================================================

Release bars
------------

With the record of run 32 committed (commit 3c21eca), the sign-off was run with ``--release`` in the same clean clone
and build, on both levels side by side. The machine ran out of memory and killed both runs (exit 137) after about
seven minutes. Run 33 then ran ``signoff run signoff/kvsched.toml --release`` alone and ended SIGNOFF PASS (29 checks passed, record within 2% on all 18 figures, 36 minutes). The
ECO level was not run again with ``--release``: its setup miss is open, and the release bars allow nothing open.
