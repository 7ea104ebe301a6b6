Sign-off for release 1.0
========================

Runs 35 to 42 signed off the layouts of the second RTL freeze (RTL f27f7d7) after the steps after placement were
changed (runs/utilization.rst) and the ECO gained its clock-driver step (runs/eco_closure.rst). Each ran on a clean
clone of the commit named, with an empty build folder linked under /var/cache, four layout threads and the lock
copied beside the clone.

=====  ========  ===============================================  ========================================
Run    Commit    Command                                          Verdict
=====  ========  ===============================================  ========================================
35     1bd3076   ``make signoff SIGNOFF_ARGS=--record``           kvsched SIGNOFF PASS (28 passed); ECO
                                                                  SIGNOFF OPEN on slack (-2.4 ps)
36     4357e1a   ``signoff run signoff/kvsched.toml --release``   SIGNOFF PASS (29 passed, record within
                 in the build of run 35                           2% on 18 of 18 figures)
37     6e9e790   ``signoff run signoff/kvsched_eco.toml           not completed: the machine was replaced
                 --release`` in the build of run 35               during the run, and its log was lost
38     6e9e790   ``make signoff`` on the replacement machine      kvsched SIGNOFF PASS (28 passed); ECO
                                                                  SIGNOFF OPEN on slack (-2.4 ps), as in
                                                                  run 35
39     42d342e   ``make signoff SIGNOFF_ARGS=--record``           kvsched SIGNOFF PASS (28 passed); ECO
                                                                  killed at the memory limit, then alone:
                                                                  SIGNOFF PASS (29 passed)
40     42d342e   ``signoff run signoff/kvsched.toml --release``   SIGNOFF PASS (29 passed, record within
                 in the build of run 39, beside the ECO's         2% on 18 of 18 figures)
                 sign-off
41     bb5304e   ``signoff run signoff/kvsched_eco.toml           SIGNOFF PASS (30 passed, record within
                 --release`` in the build of run 39               2% on 18 of 18 figures)
42     050c023   ``make signoff`` on a clean clone                kvsched SIGNOFF PASS (29 passed); ECO
                                                                  SIGNOFF PASS (30 passed); make signoff:
                                                                  PASS
=====  ========  ===============================================  ========================================

Run 38 rebuilt both layouts on a new machine with the same figures as run 35 in every sign-off figure of both
levels, among them setup +18.2 ps and hold 4.3 ps for kvsched and setup -2.4 ps for the ECO, 65,556 and 67,797
cells, 120.8 and 121.5 mW. The mutant draw differed: 19 of 20 control mutants were caught in run 38 against 18 of
20 in run 35 (one mutant was set aside by the command's rule and redrawn), and the one survivor was again the lost
reset of an entry's length bits.

Run 39
------

Run 39 was ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of commit 42d342e, whose ECO stage gives the clock
drivers of the late ends new sizes (runs/eco_closure.rst). Its frozen layout equals that of runs 35 and 38 byte for
byte (6_final.def, 6_final.v and 6_final.spef), and its ECO layout equals the scratch variant eco_clock of the same
commit. The build took 8 minutes to both sets of views, and every own check of both layouts passed:

::

    vt-mix             PASS      1 s  vt_mix: PASS (SLVT 7.5% of 65556 standard cells, at most 28%)
    floorplan-final    PASS      2 s  check_floorplan: PASS
    clock-final        PASS      9 s  clock_report: PASS
    OWN CHECKS PASS
    eco-banned         PASS      1 s  banned_instances: PASS (no instance of the 101 banned cells)
    eco-frozen-geometry PASS      2 s  eco_frozen_geometry: PASS (die ( 0 0 ) ( 220320 112320 ), 1184 rows, 2605 pins, 14 macros as frozen; 402728 and 399313 components)
    scan-shift         PASS    148 s  scan_shift: PASS (16 chains of 760 to 760 flops, 12160 of 12160 scan flops, each shifted end to end)
    vt-mix             PASS      0 s  vt_mix: PASS (SLVT 11.4% of 68262 standard cells, at most 28%)
    clock-final        PASS     10 s  clock_report: PASS
    OWN CHECKS PASS

The sign-off of kvsched ended ``SIGNOFF PASS kvsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` with the figures of run 35. While the sign-off of kvsched_eco ran, the release run of kvsched (run 40)
was started beside it, and the machine's memory limit killed the ECO's sign-off (17 GB) during its timing checks, with
no verdict written; the record of the ECO level was therefore not written either. Two sign-off runs side by side
need more than the machine's 47 GB once the mutant builds start, as in run 32. The sign-off of kvsched_eco then ran
alone in the same build with ``--record``; the clone moved to commit 0f66a04 during that run, which adds only the
select-loop report (scripts/select_loop.tcl) and its make target, and no input of either layout.

The sign-off of kvsched_eco ended ``SIGNOFF PASS kvsched_eco: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record`` in 30 minutes, with the 16 figures of the ECO level written to runs/signoff.csv (commit bb5304e).
Its frozen check passed all seven items, the clock tree's with the note that the exceptions allow the 15 resized
drivers; the ECO added 2,706 cells, resized 4,463, moved 831 and rerouted 12,083 nets against the frozen layout.
IR drop was 1.56% on VDD and 1.64% on VSS at 121.6 mW, DRC was clean on the 56 windows of its draw (50,318 markers
in the stock rules), LVS passed, and the clocks check passed with a clock slew of 36.4 ps, against 25.4 ps on the
frozen layout, where the smaller leaf buffers drive their registers. The ECO layout has 68,262 cells, 55.5% final
utilization and 11.4% SLVT cells.

Slack in ps, sign-off of run 39:

=======  ======  ===========  ==========  ===========  ==========
Mode     Corner  Frozen       Frozen      ECO setup    ECO hold
                 setup        hold
=======  ======  ===========  ==========  ===========  ==========
func     SS      +18.2        16.1        +1.7         27.5
func     TT      +155.6       9.9         +138.5       14.8
func     FF      +225.4       4.3         +210.8       8.3
shift    SS      +8,768.2     16.1        +8,751.7     27.5
shift    TT      +8,905.6     9.9         +8,888.5     14.8
shift    FF      +8,975.4     4.3         +8,960.8     8.3
=======  ======  ===========  ==========  ===========  ==========

The select loop, from registers of the station and select unit to others of them, keeps 99.9 ps of setup slack at SS
in the frozen layout and 72.9 ps in the ECO layout, against the 60 ps that the architecture asks (``make select-loop``
and ``make select-loop LAYOUT_VARIANT=eco`` in the build of run 39, on each layout's own extraction; a report, not a
sign-off figure).

Release bars
------------

Run 40 ran ``signoff run signoff/kvsched.toml --release`` in the build of run 39 and ended ``SIGNOFF PASS kvsched: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`` in 33 minutes, with the record within 2% on all 18
figures. Run 41 ran ``signoff run signoff/kvsched_eco.toml --release`` in the same build once the ECO's record was
committed (commit bb5304e), alone, and ended ``SIGNOFF PASS kvsched_eco: 30 passed; not applicable: antenna,
rebuilt, levels, faults`` in 23 minutes, with the record within 2% on all 18 figures. Both levels of release 1.0
are therefore signed off with the release bars.

The mutant draw of runs 38 to 40 caught 30 of 30 mutants and 19 of 20 in control logic. The lost reset of an entry's
phase bits was set aside by the command's rule without proof and redrawn, so it was neither caught nor counted, and
the lost reset of an entry's length bits survived, as in every run since run 27.

Run 42
------

Run 42 was ``make signoff`` on a clean clone of commit 050c023, with nothing else on the machine but the last DRC
draws. Both layouts equal those of run 39 byte for byte (6_final.def of base and eco), every own check of both passed,
and the sign-off ran each level in turn and compared it with the record of runs/signoff.csv. The run took 71 minutes
and ended::

    signoff: SIGNOFF PASS kvsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults (log build/owncheck/signoff.log)
    signoff_eco: SIGNOFF PASS kvsched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults (log build/owncheck/signoff_eco.log)
    make signoff: PASS (kvsched and kvsched_eco)

DRC draws
---------

The sign-off's deck runs on 56 of the die's 276 windows a draw. In the build of run 39, ``signoff run
signoff/LEVEL.toml --only drc --seed N --out build/drc_seed/LEVEL_N`` drew six more on each layout (seeds 2 to 7),
one at a time beside the CI run and run 42. Every draw passed, with 47,752 to 50,471 markers in the 13 or 14 stock
rules that are not judged. ``$PYTHON_EXE scripts/drc_windows.py`` over the draw of run 39 and the six seeds, with
``--die 220.32 112.32``, counts the windows checked at least once:

=============  =======================  =======================
Draws          Frozen layout            ECO layout
=============  =======================  =======================
run 39         56                       56
seeds 2, 3     126                      127
seeds 4, 5     164                      163
seeds 6, 7     184                      185
=============  =======================  =======================

Two window files fell in one grid cell on each layout, so the script may list one window as never checked that a
draw did check. 92 windows of the frozen layout and 91 of the ECO layout were never checked, most of them in rows 9
to 11, under the macro row, where the draws seldom fall. Seed 8 was stopped to leave the machine to run 42.

=====  ================  ===========================================================================
Row    y um              Columns never checked, frozen layout (ECO layout where it differs)
=====  ================  ===========================================================================
0        0.0 to   9.4    0, 8, 9, 10, 13, 21
1        9.4 to  18.7    0, 22
2       18.7 to  28.1    21, 22
3       28.1 to  37.4    21, 22
4       37.4 to  46.8    0, 12, 13, 17, 22
5       46.8 to  56.2    0, 4, 16, 22
6       56.2 to  65.5    4, 13, 17
7       65.5 to  74.9    17
8       74.9 to  84.2    0, 1, 2, 3, 11, 14, 17, 21
9       84.2 to  93.6    0, 2, 3, 5, 6, 7, 8, 10, 11, 12, 13, 14, 16, 17, 18, 19, 20, 21, 22
10      93.6 to 103.0    0, 1, 2, 3, 5, 6, 7, 8, 10, 11, 12, 14, 15, 16, 17, 18, 19, 20, 21, 22
                         (ECO: the same without 7)
11     103.0 to 112.3    0, 1, 2, 3, 5, 6, 7, 8, 9, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 22
=====  ================  ===========================================================================

The check lines of run 41, from its log (the figures line is cut at 118 characters)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 50 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 61 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  bench        15 of 15 items passed, 93 s
    PASS  macros       7 of 7 items passed, 119 s
    PASS  design       14 of 14 items passed, 150 s
    PASS  equiv        6 of 6 items passed, 169 s
    PASS  parasitics   3 of 3 items passed, 177 s
    PASS  crossings    4 of 4 items passed, 179 s
    PASS  electrical   13 of 13 items passed, 180 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  corners      14 of 14 items passed, 196 s
    PASS  frozen       7 of 7 items passed, 263 s
    PASS  coverage     3 of 3 items passed, 272 s
    PASS  gatesim      24 of 24 items passed, 345 s
    PASS  lvs          7 of 7 items passed, 387 s
    PASS  power        3 of 3 items passed, 433 s
    PASS  routing      6 of 6 items passed, 471 s
    PASS  drc          3 of 3 items passed, 555 s
    PASS  ir           2 of 2 items passed, 582 s
    PASS  mutants      2 of 2 items passed, 610 s
    PASS  rtl          7 of 7 items passed, 805 s
    PASS  exceptions   3 of 3 items passed, 1338 s
    PASS  constrained  19 of 19 items passed, 1338 s
    PASS  clocks       10 of 10 items passed, 1338 s
    PASS  sdc          20 of 20 items passed, 1340 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_mops=533.33 bench_random_mops=481.83 bench_fwd_get_cycles=8 bench_chain_gets_per_cycle=1 synth_cells=54
    SIGNOFF PASS kvsched_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
