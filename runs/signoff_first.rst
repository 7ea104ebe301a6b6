First sign-off
==============

Run 13 is the first `make signoff` of kvsched: synthesis, placement, the clock tree, routing, fill and GDS of the
default variant with 6 threads, then the whole sign-off run and the project's own checks. The layout is that of
commit ef26e08 (RTL of d6b4d7c, 51,242 cells synthesized). The sign-off run read rtl/ for its function checks while
the bucket-image change of c1c0f63 was being made in kvs_bucket, so its bench, coverage and mutant figures rest on
that file as changed. The change rewrites two functions whose old and new forms a SAT proof found equal, and the rtl
check passed the routed netlist against the RTL as read.

Layout
------

===============================  =======================================================================
Figure                           Run 13
===============================  =======================================================================
core, die                        216.00 x 108.00 um, 220.32 x 112.32 um (24,746 um2)
utilization at placement         51.6%
scan                             12,008 flip-flops in 16 chains of 750 to 751
hold buffers after the tree      5,693, none in front of a macro input
setup at SS, flow's final        -5.7 ps WNS, -7.2 ps TNS
hold, flow's final               16.2 ps at SS, 3.6 ps at FF, 8.0 ps at TT
clock at the registers           221.1 ps at SS, 130.8 at FF, 163.3 at TT, skew 15.7, 15.3, 14.9 ps
macro clock advance              86.0 ps at SS, 50.5 at FF, 63.4 at TT
===============================  =======================================================================

Sign-off
--------

::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    FAIL  structure    5 of 6 items passed
            fail unread_input: 68 unread inputs not listed under [[allow]] what = "unread_input"
    PASS  bench        13 of 13 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  corners      11 of 11 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.003121 ns (at least 0), south_rsp_data[0] to u_ingress.u_middle_gate.u_cell/ENA;
            1 of 25103 endpoints miss, by 0.003121 ns in all
    PASS  gatesim      20 of 20 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
            note: 47328 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  ir           2 of 2 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 63.333 % (at least 85), 19 of 30 caught (1 others proved equivalent)
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for kvsched: run once with --record, and commit it
    SIGNOFF FAIL kvsched (not signed off): 25 passed; failed: mutants, structure, slack, record

The run took 61 minutes, most of it in the timing audits of mode func and mode shift at SS. Its figures include
setup slack at SS, TT and FF of -3.1, 141.3 and 216.6 ps in func, hold slack of 20.2, 11.1 and 6.6 ps in both
modes, 100% of lines and 99.6% of branches covered, 65,724 placed cells at 54.7% utilization, 617,665 um of signal
wire (none on M8 or M9), and 120.2 mW of power, 90.5 mW of it in the macros.

The 68 unread inputs are the reserved header bits that the interface manual tells the block to ignore (bits 31 to 20
of a request beat's control word, bits 63 to 8 of a table response). They are now listed under [[allow]] with that
reason. The IR drop is 1.56% on VDD and 1.64% on VSS, fed over the 60 pin shapes of each rail on M9, at the bench
workload's activity with 2 mW a macro. The macros' power rests on their typical view and the 2 mW estimate. The
record has no row yet, because this was the first whole run.

The setup miss is one clock-gate enable. The clock tree clocks the stage-control gate early, and the path from the
response pins through the tag decode to its enable keeps one level too many. The mutant survivors sit in the
station's response outcome logic, bit 14 of the hash input, the age matrix and the bucket image correction; the
bench has no directed case that reaches them.

Own checks
----------

make signoff then ran the project's own checks on the routed layout of run 13:

::

    scan-shift         PASS    299 s  scan_shift: PASS (16 chains of 750 to 751 flops, 12008 of 12008 scan flops,
                                      each shifted end to end)
    fourstate-netlist  PASS      7 s  fourstate: PASS
    fourstate-final    PASS     10 s  fourstate: PASS
    vt-mix             PASS      1 s  vt_mix: PASS (SLVT 6.1% of 65724 standard cells, at most 28%)
    bench-goals        PASS      0 s  bench_goals: PASS (2 goals)
    floorplan-final    PASS      5 s  check_floorplan: PASS
    clock-final        PASS     18 s  clock_report: PASS
    OWN CHECKS PASS
    make signoff: FAIL

make signoff fails because the sign-off verdict is not SIGNOFF PASS.
