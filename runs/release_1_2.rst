Release 1.2, runs 61 to 70
==========================

Release 1.2 changes the RTL of release 1.1 (140ecd1) for the liveness of the response path. With an engine that
presents nothing while south_rsp_ready is low, a chain of gets fed one a cycle kept the port closed for as long as it
was fed, and a successor parked behind a head of high index waited for thousands of cycles while a hot key's chain
parked at waiting responses, because the resume candidate was the parked head of lowest index. The bench's liveness
cases, which close its issues run and also run alone as test=liveness, show both on the RTL of 140ecd1 (test=liveness):

::

    CHECK FAIL cycle 3598 tag 0000102a: fed chain: the incr on another key was answered 3035 cycles after its beat one, the bound is 246
    CHECK FAIL cycle 3598: fed chain: south_rsp_ready low for 3010 cycles in a row up to cycle 3583 while a table request was outstanding, the bound is 36
    CHECK FAIL cycle 31120 tag 00001c1b: hot key: the get parked behind the CAS in entry 55 answered 27148 cycles after the CAS, the bound is 1400

The mend (95430a1, 8bf3a50) counts the closed cycles in which a table request is outstanding or a resume candidate
waits and opens the port after 32 of them, owes the next attempt to a candidate that waited through the count, and
chooses the resume candidate round robin from the head last attempted. On the mended RTL the liveness cases pass with
closed runs of 32 and 33 cycles, the incr answered in 90 cycles and the parked get 16 cycles after the CAS; every run
keeps its figures (mops 533.33, random_mops 481.14, fwd_get_cycles 8, chain_gets_per_cycle 1.00). The cases first
stood in a thirteenth run, which the sign-off's design check refused (bench/runs: 13 runs, at most 12, in the first
sign-off try of run 67), and now close the issues run.

Every layout run below took four threads in the main build folder, on the committed floorplan, pins and outline.
Setup is the flow's own final report at SS unless it names sign-off. Area is the final design area and the
floorplan check's utilization, whose band ends at 55.0%.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and flow
     - Synthesis um2
     - Setup at SS ps
     - Hold at FF ps
     - Final
   * - 61
     - 95430a1, the first mend, with a mask of 56 flops for the round-robin search
     - 10,946.8
     - +11.7
     - 5.0
     - 12,936 um2, 55.5%: floorplan check FAIL
   * - 62
     - 59444ce (RTL 140ecd1) rebuilt for reference
     - 10,909.7
     - +16.4
     - 5.1
     - 12,801 um2, 54.9%, as run 51
   * - 63
     - 8bf3a50, the search from a six-bit register of the last attempted head
     - 10,935.5
     - +16.2
     - 5.1
     - 12,856 um2, 55.1%: floorplan check FAIL
   * - 64
     - 335364b, run 63 with one tie cell for the constant inputs of each macro
     - 10,935.5
     - +6.0 (sign-off +10.2)
     - 5.2 (sign-off 3.5)
     - 12,804 um2, 54.9%: floorplan check PASS

Run 62 rebuilt release 1.1's frozen layout beside run 61 to see where the area went. Its clock tree stage added
237 um2 after placement, run 61's 370 um2. The difference is in the setup repair after the late clock gates, which
read -4.0 ps in run 62 and -29.7 ps in run 61, at the bucket macro's read address (from the hash seed register
through the adder chain) and at the capture register's kinds (from the response tag pins); neither path passes the
mended logic, which adds 25.8 um2 to synthesis. Run 63 took 11.3 um2 of synthesis back and still ended 0.1 point
above the band.

The floorplan gave every write-mask and read-enable pin of the 14 macros a tie cell of its own, 837 of the 66,168
cells of run 63, 36.6 um2. flow/tie_share.tcl now gives the constant inputs of one value on each macro one tie cell
(842 removed at the floorplan, 97 left), and run 64 ended inside the band.

In run 64 the routed repair of the route stage kept one round (+6.0 ps) and undid the second for too little gain. A
trial on its database before that repair, with rounds for any gain (run 65), kept two rounds and reached +8.7 ps for
2 um2; it was not taken into the flow, since the sign-off of run 64's layout reads +10.2 ps.

ECO, run 66
-----------

``make eco`` on run 64's frozen layout, in the main build, four threads. The banned instances were swapped (among
them 198 OAI22x1 and 204 OAI21x1 as twin and inverter, and 591 INVx1 of SLVT as INVx2) and the first round routed in
one router call at -30.6 ps in func at SS. The second round's first call, after the gate and clock-driver steps had
changed 74 and 6 clock cells and the repairs 3,131 nets, left 77 violations, and the two further calls that flow/eco.tcl
allows left 56 and 51:

::

    eco round 2: 77 router violations left, routing again
    eco round 2: 56 router violations left, routing again

All of them lay within about 10 um of (75, 50) um: shorts and spacings on M2 to M6 between nets of the station's
next-state logic (entry state and holding flags), beside the leaf clock buffer clkbuf_leaf_1_clk_core. The cell area
there is no higher than elsewhere in the frozen layout (55 to 65 um2 in each 10 x 10 um square of the core). The ECO
of release 1.1 met the same spot, near (79, 50) um, in its sixth round and closed it only at the third call.

A second try took up the wires of every net that the report named before each further call and routed them again
from new guides. Its first call left 77 violations on 71 nets and the second 149 on 117, so the change was not kept;
the try was stopped in its third call.

Sign-off of the frozen layout, run 67
-------------------------------------

``signoff run signoff/kvsched.toml --record`` in the main build, on run 64's layout, with the bench of e7c8d7a. A
first try ended FAIL at design (bench/runs: 13 runs, at most 12), when the liveness cases stood in a run of their
own. Lines of build/owncheck/signoff.log:

::

    PASS  slack        36 of 36 items passed, 575 s
    PASS  clocks       10 of 10 items passed, 3320 s
    PASS  drc          3 of 3 items passed, 1328 s
            note: the deck ran on 56 of the die's 276 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1411 s
            note: survivor 17 (all): rtl/kvs_station.sv:524: u_station.has_next_now[52] stuck at 0 in '!has_next_now[e]', in the logic of u_station.tail_static_any
            note: survivor 19 (all): rtl/kvs_station.sv:458: u_station.resume_last[1] stuck at 0 in '6'(e) > resume_last', in the logic of u_station.resume_after (Yosys's $gt, pin B, bit 1 of 6)
            note: survivor 91 (control): rtl/kvs_station.sv:660: u_csr.reset_second inverted in 'phase[e] <= 1'b0', in the logic of u_station.phase
            note: survivor 106 (control): rtl/kvs_station.sv:663: u_csr.reset_second inverted in 'length[e] <= '0', in the logic of u_station.length
    SIGNOFF PASS kvsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==================================  ==========================================
Figure, run 67                      kvsched
==================================  ==========================================
setup, func, SS / TT / FF ps        +10.2 / +145.5 / +212.7
setup, shift, SS / TT / FF ps       +8,352.1 / +8,665.2 / +8,809.1
hold, both modes, SS / TT / FF ps   16.7 / 10.5 / 3.5
port-register skew, func at SS      50.5 ps (62.5 ps allowed)
IR drop, VDD / VSS                  1.56% / 1.64%
workload power                      120.98 mW
synthesized cells                   55,587
coverage, lines / branches          100% (924) / 99.69% (321 of 322)
mutants, all / control              28 of 30 / 18 of 20
==================================  ==========================================

The own checks of the frozen layout (make own-checks) passed in the same build: 16 chains of 762 flops each shifted
end to end, no unknown output after reset on the synthesized and the final netlist, SLVT 4.9% of 65,557 standard
cells, no cell of the don't-use list, the bench goals, the floorplan check at 54.9% and the clock report.
make select-loop gave the pick 76.1 ps at SS and 20.9 ps over the 3,613 station registers, from
u_station.link_pending_forward to the state of entry 43.

The survivor 19 is new: the search start's bit 1 stuck at 0 changes which parked head is attempted next, which no
bench case showed. The issues run gained a case (079a166) that parks heads in entries 6 and 7, 2 and 3, and 54 and 55
so that the head last attempted has bit 1 set, and checks the order of the resumed answers at the east port; it fails
on that mutant (the order 6, 5, 7 against 6, 7, 5) and passes on the RTL.

ECO with padded legalization, run 68
------------------------------------

The cells that the ECO adds or resizes land beside frozen cells that abut, so where the frozen logic is dense their
pins crowd the tracks. flow/eco.tcl now gives every new and resized cell a free site on each side at each
legalization (8bc7030). ``make eco`` on run 64's frozen layout, in a build folder of its own that took run 64's
final files, the derived kit and the synthesized netlist, four threads:

=======  =====================================================  ===============  ===========  ======================
Round    Changes                                                Padded cells     func SS ps   Router
=======  =====================================================  ===============  ===========  ======================
before   1,339 banned instances replaced, 628 of them by twin   --               -4.8         --
         and inverter
1        repair of the frozen and the new cells                 2,027            -32.8        one call, clean
2        20 gates on their SLVT twins, 124 clock cells, 16      152              -8.3         one call, clean
         clock drivers
3        repair                                                 162              -0.5         one call, clean
4        2 gates, 6 clock cells                                 6                -0.6         one call, clean
5        repair                                                 3                +0.9         one call, clean
=======  =====================================================  ===============  ===========  ======================

Round 5 met setup and hold in every mode and corner, so the ECO stopped there, and the routed repair kept one round:
+3.9 ps in func at SS, hold 0.6 ps at FF in func (0.0 ps in shift at FF) in the ECO's own timing. The frozen
geometry check passed (14 macros, 2,605 pins and the outline as frozen). make eco-clock-sizes-renew wrote the 144
resized clock drivers into the [frozen] table of signoff/kvsched_eco.toml, and make eco-clock-sizes passed on it.

Sign-off of the ECO, run 69
---------------------------

In run 68's build folder: ``make views LAYOUT_VARIANT=eco`` (the ECO's hand-off views), ``signoff run
signoff/kvsched_eco.toml --record`` and ``make own-checks-eco`` beside it, with the bench of 079a166. Lines of
build/owncheck/signoff_eco.log:

::

    PASS  slack        36 of 36 items passed, 534 s
    PASS  frozen       7 of 7 items passed, 654 s
    PASS  mutants      2 of 2 items passed, 1387 s
            note: survivor 19 (all): rtl/kvs_station.sv:458: u_station.resume_last[1] stuck at 0 in '6'(e) > resume_last', in the logic of u_station.resume_after (Yosys's $gt, pin B, bit 1 of 6)
    SIGNOFF PASS kvsched_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ==========================================
Figure, run 69                      kvsched_eco
==================================  ==========================================
setup, func, SS / TT / FF ps        +7.9 / +141.0 / +211.0
setup, shift, SS / TT / FF ps       +8,340.4 / +8,661.3 / +8,810.3
hold, both modes, SS / TT / FF ps   9.5 / 4.6 / 0.6
port-register skew, func at SS      54.6 ps (62.5 ps allowed)
IR drop, VDD / VSS                  1.56% / 1.64%
workload power                      121.95 mW
==================================  ==========================================

Every own check of the ECO passed: the 144 resized clock drivers as listed, no instance of the 101 banned cells, the
frozen geometry, the 16 chains of 762 flops shifted end to end, no unknown output after reset, SLVT 5.3% of 66,190
standard cells, the bench goals and the clock report (registers within 80.5 ps at SS and 49.8 ps at FF, macros
64.9 ps early at FF). The floorplan check, which the ECO's own checks do not run, reads 55.1% on the ECO's final DEF,
above its band.

Mutant 19 survived again. The sign-off mutates one compare of the unrolled search, that of entry 2, so the mutant
shows only while entry 2 is parked after an attempt at entry 2 or 3, which the case of 079a166 never made. A further
round with heads in entries 2 and 5 parked after an attempt at entry 3 (d53c1f6) fails on a copy of the RTL with
that one compare mutated (the order 3, 2, 5 against 3, 5, 2) and passes on the RTL.

Run 70, ``signoff run signoff/kvsched.toml --only mutants --out`` a folder of its own, in run 67's build at d53c1f6,
drew the same mutants and caught 19 in the issues run: 29 of 30 in all, 18 of 20 in control.

::

    PASS  mutants      2 of 2 items passed, 342 s
            note: survivor 17 (all): rtl/kvs_station.sv:524: u_station.has_next_now[52] stuck at 0 in '!has_next_now[e]', in the logic of u_station.tail_static_any
            note: survivor 91 (control): rtl/kvs_station.sv:660: u_csr.reset_second inverted in 'phase[e] <= 1'b0', in the logic of u_station.phase
            note: survivor 106 (control): rtl/kvs_station.sv:663: u_csr.reset_second inverted in 'length[e] <= '0', in the logic of u_station.length
