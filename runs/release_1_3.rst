Release 1.3, runs 71 to 93
==========================

Release 1.3 changes the RTL of release 1.2 (8bf3a50) for the order in which CAS operations take the four CAS
registers. A CAS successor short of registers was parked, and an attempt that found the registers short held back
CAS table reads only until the next CAS successor was taken, which need not be the one that found them short. The
select then gave the remaining registers to later CAS table reads, so one parked CAS could lose at every one of its
turns. The bench's CAS order case, in the issues run, shows it on the RTL of 8bf3a50:

::

    CHECK FAIL cycle 43930 tag 000066f9: CAS order: a CAS accepted in cycle 33323 sent its table read in cycle 33999, before the CAS successor accepted in cycle 33317, which waited for a CAS register from its head's answer in cycle 33699 and sent its first table request in cycle 34232
    CHECK FAIL cycle 43930: CAS order: 529 table requests of CAS operations were sent before that of a CAS successor accepted before them and waiting for a CAS register

The mend (adf4f55) parks no CAS successor. C takes one at its head's hand-over only while two registers are free and
no CAS in its read phase is ready and loaded, and wakes it otherwise, so that it reads the table. Every CAS that
waits for a register then waits in the station in its read phase, where the select picks the oldest eligible entry.
The flag that held back CAS table reads is gone. On the mended RTL every bench run passes with the figures of release
1.2 (mops 533.33, random_mops 481.14, fwd_get_cycles 8, chain_gets_per_cycle 1.00, fed_chain_incr_cycles 90,
fed_chain_closed_cycles 32, hot_key_closed_cycles 33), except hot_key_successor_wait, which fell from 91 to 80
cycles. In the CAS order case the longest wait for a register was 4,740 cycles and the longest answer 5,102 cycles
after the head's answer, against the stated bound of 12,656 cycles for that case's engine. The same traffic
accepted 111 CAS operations in its 8,000 cycles on the mended RTL and 135 on 8bf3a50, because a CAS successor that
reads the table holds its register through a second round trip.

Every layout run below took four threads, on the committed floorplan, pins and outline, and repeats exactly: run 78
rebuilt run 71's layout from the tree on and ended at the same 12,911 um2. Setup and hold are the flow's own, after
the routed repair, at SS and FF. Area is the flow's final design area, and the floorplan check's band ends at 55.0%.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow on adf4f55
     - Hold buffers after the tree
     - Setup at SS ps
     - Hold at FF ps
     - Final
   * - 71
     - the committed flow of release 1.2
     - 1,906
     - +15.9
     - 5.1
     - 12,911 um2, 55.3%: floorplan check FAIL
   * - 72
     - run 71 with a repair price of 10% of area for 1% of period
     - 251
     - +16.0
     - 5.0
     - 12,942 um2
   * - 73
     - run 71 with the late gates ahead of the setup repair
     - 2,643
     - +15.6
     - 5.1
     - 12,928 um2
   * - 74
     - run 71 with the tie cells shared again ahead of the repair after the tree
     - 318
     - +15.5
     - 5.0
     - 12,920 um2
   * - 75
     - run 71 with the tie cells shared again after the repairs of the tree stage
     - 1,906
     - +16.1
     - 4.9
     - 12,912 um2
   * - 76
     - run 71 with a late-gate margin of 20 ps
     - 1,901
     - +16.2
     - 5.1
     - 12,949 um2
   * - 77
     - run 71 with the setup repair changing cells of failing paths alone
     - 2,727
     - -174.6
     - 5.1
     - 12,930 um2
   * - 78
     - run 71 again from the tree on
     - 1,906
     - +15.9
     - 5.1
     - 12,911 um2, as run 71
   * - 79
     - late gates of the ingress and the bucket images alone
     - 1,035
     - +15.5
     - 5.0
     - 12,841 um2, 55.05%: floorplan check FAIL
   * - 80
     - run 79, with the other gates clocked later only by their miss
     - 1,242
     - +16.0
     - 4.8
     - 12,847 um2
   * - 81
     - run 79 with slack beyond the target given back for area
     - 1,064
     - +17.2
     - 5.0
     - 12,834 um2, 55.02%: floorplan check FAIL
   * - 82
     - run 81 with up to four late-gate buffers
     - 1,406
     - +14.3
     - 4.8
     - 12,895 um2
   * - 83
     - run 81 with a routed repair margin of 10 ps
     - 1,064
     - +17.2
     - 5.0
     - 12,834 um2, as run 81
   * - 84
     - run 81 with the repair after the tree at high effort
     - 1,178
     - +25.2
     - 5.0
     - 12,814 um2, 54.9%: floorplan check PASS
   * - 85
     - run 81 with sizing limited to twice a cell's area
     - 1,073
     - +14.9
     - 4.8
     - 12,875 um2
   * - 86
     - run 84's settings as committed (3bc19f5, 2c46c4e), in the main build
     - 1,178
     - +25.2
     - 5.0
     - 12,814 um2, as run 84
   * - 89
     - run 86 with a late-gate margin of 40 ps (eeaf98b)
     - 1,037
     - +26.5
     - 4.9
     - 12,809 um2, 54.9%: floorplan check PASS

Run 71's repair after the tree left 1,906 hold buffers, where run 64 of release 1.2 had left 1,165. Their loads
showed where they went: 989 stood in front of register data pins of the response path (202 in run 64), and 625 in
front of the beat register. The late-gate step had clocked the capture gate later by three buffers (its enable at
-12.8 ps), the skid gate by one (+18.7 ps) and the south request gate by three (-9.3 ps):

::

    late clock gate: u_issue.u_request_gate.u_cell enable slack -9.3 ps, 3 clock buffers
    late clock gate: u_response.u_capture_gate.u_cell enable slack -12.8 ps, 3 clock buffers
    late clock gate: u_response.u_skid_gate.u_cell enable slack 18.7 ps, 1 clock buffers

The skid and capture registers take 512 value bits from the south response pins and the value macros, with little
hold to spare, so every buffer on their gates' clock put hold buffers in front of most of those bits. These gates are
not behind the pipeline advance, which the late-gate step was written for, and since 3bc19f5 it clocks only the
gates of the ingress stages and the bucket images later. Run 79 then left 1,035 hold buffers, 79 of them in front of
the response path. Giving back spare slack at the repair after the tree and running it at high effort (2c46c4e) took
the final layout to 12,814 um2 and 54.9% in run 84, with more setup slack than before.

The tie-cell sharing of release 1.2 does not last: placement's resize step and the setup repairs give each constant
input of the macros its own tie cell again (RSZ-9912, "Tie cells held too many pins or too much wire: added 842"),
so the final layouts of runs 64 and 71 both held 923 tie cells, and run 64's 54.9% did not come from the sharing.
Sharing the ties again in the tree stage (runs 74 and 75) was undone in the same way.

ECO, runs 87 to 89
------------------

``make kit-update eco`` on run 84's layout (run 87) did not close. Its six rounds routed at -26.4, -7.8, -13.8, -9.4,
-13.5 and -15.5 ps in func at SS, and the routed repair kept one round at -9.6 ps. The worst end was the enable of a
beat-register gate, on the path from south_rsp_data[1], where the swaps of banned cells had put three inverters
(eco_inverter_763, 764 and 766):

::

    u_ingress.g_beat_slice[3].u_gate.u_cell/ENA (ICGx2_ASAP7_75t_SL) 1310.61 1320.26   -9.65 (VIOLATED)

The same end had +25.2 ps in the frozen layout, so at the late-gate margin of 25 ps the frozen flow had given this
gate no clock buffer. The ECO delays a late gate's clock only by new sizes of those buffers, and each round's clock
step found nothing to size there:

::

    eco round 6 clock sizes: u_ingress.g_beat_slice[3].u_gate.u_cell/ENA from -13.2 ps, clkbuf_leaf_7_clk_core BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_L

The ECO's repair at high effort (48e8ce3) gave the same rounds on that layout (run 88, stopped after its fifth
round).
With the late-gate margin at 40 ps (eeaf98b), every gate of the ingress and the bucket images whose enable had less
than 40 ps took at least one buffer, this gate one, and the frozen layout ended at 12,809 um2 and +26.5 ps (run 89).
Its ECO routed at -1.8 ps in the first round and +7.5 ps in the second, met setup and hold in every mode and corner
(hold 5.4 ps at FF) and stopped there, without resizing a clock driver, so the [frozen] exceptions of
signoff/kvsched_eco.toml are now empty (make eco-clock-sizes-renew).

Sign-off, runs 90 and 91
------------------------

Run 90 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of eeaf98b, with an empty build folder and the
locked limits beside it. It synthesized the fifth freeze, built the frozen layout, its GDS and views, the kit
update, the ECO and its views, and its frozen and ECO layouts equal those of run 89 (the same final DEFs and
views). The frozen layout passed, and the ECO missed by 0.3 ps at one end, so the target ended FAIL. Lines of
build/owncheck/signoff.log and signoff_eco.log:

::

    PASS  mutants      2 of 2 items passed, 1127 s
            note: survivor 17 (all): rtl/kvs_station.sv:528: u_station.has_next_now[52] stuck at 0 in '!has_next_now[e]', in the logic of u_station.tail_static_any
            note: survivor 91 (control): rtl/kvs_station.sv:664: u_csr.reset_second inverted in 'phase[e] <= 1'b0', in the logic of u_station.phase
            note: survivor 106 (control): rtl/kvs_station.sv:667: u_csr.reset_second inverted in 'length[e] <= '0', in the logic of u_station.length
    PASS  clocks       10 of 10 items passed, 2318 s
    SIGNOFF PASS kvsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    FAIL  slack        35 of 36 items passed, 422 s
            fail setup/func/SS: -0.000318 ns (at least 0), south_rsp_data[1] to u_ingress.u_p1_gate.u_cell/ENA; 1 of 25506 endpoints miss, by 0.000318 ns in all
    SIGNOFF FAIL kvsched_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

The ECO's own timing had read +7.5 ps in func at SS after its second round, and its routed repair, which aimed at
3 ps, changed nothing. Sign-off read that end 7.8 ps below the ECO's own timing, so the
routed repair now aims at 12 ps (aba5d42). Every own check of both layouts passed in run 90.

Run 91 is ``make signoff-eco SIGNOFF_ECO_ARGS=--record`` in run 90's build after aba5d42, followed by the ECO's
views. The ECO's rounds were those of run 90, and the routed repair kept two rounds, +11.6 and +12.6 ps in the ECO's
own timing. Sign-off passed, and every own check of the ECO passed (no clock driver resized, no banned instance,
the frozen geometry, 16 chains shifted end to end, no unknown output, SLVT 5.9% of 66,027 cells, the bench goals and
the clock report):

::

    PASS  slack        36 of 36 items passed, 402 s
    SIGNOFF PASS kvsched_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==================================  ==========================================  ==========================================
Figure                              kvsched, run 90                             kvsched_eco, run 91
==================================  ==========================================  ==========================================
setup, func, SS / TT / FF ps        +35.7 / +169.9 / +236.0                     +4.2 / +144.8 / +213.8
setup, shift, SS / TT / FF ps       +8,460.9 / +8,723.8 / +8,854.8              +8,448.4 / +8,716.3 / +8,849.6
hold, both modes, SS / TT / FF ps   18.9 / 11.2 / 4.0                           20.4 / 11.5 / 4.6
port-register skew, func at SS      57.5 ps (62.5 ps allowed)                   57.6 ps
IR drop, VDD / VSS                  1.56% / 1.63%                               1.56% / 1.63%
workload power                      120.9 mW                                    121.5 mW
coverage, lines / branches          99.78% (916 of 918) / 99.37% (316 of 318)   same
mutants, all / control              29 of 30 / 18 of 20                         29 of 30 / 18 of 20
==================================  ==========================================  ==========================================

Coverage fell from 100% of lines: the set of resume_owed (rtl/kvs_response.sv) is no longer reached, since the
bench's cases that made a resume candidate wait through the port count had a parked CAS among them. The frozen
layout was not signed off again after aba5d42, which changes only the ECO, so runs 90 and 91 together are not one
make signoff that passed both levels; runs 92 and 93 below are.

Sign-off, runs 92 and 93
------------------------

Run 92 is ``make signoff SIGNOFF_ARGS=--record`` on a clean clone of f235778, which changes only documents after
aba5d42, with an empty build folder and the locked limits beside it. It took 1 h 38 min. It synthesized the fifth
freeze, built the frozen layout, its GDS and views, the kit update, the ECO and its views, and ended:

::

    SIGNOFF PASS kvsched: 28 passed
    SIGNOFF PASS kvsched_eco: 29 passed
    make signoff: PASS (kvsched and kvsched_eco)

Every own check of both layouts passed. Its final DEFs have the SHA-256 of runs 90 (frozen, 83d16339...) and 91
(ECO, 07abba73...), and its sign-off figures, clock reports and views check lines equal theirs; runs/signoff.csv was
written again without a change. The ECO closes in two rounds. The views took 59 s (frozen) and 65 s (ECO). After the
run, make select-loop read the pick at 138.2 ps and the bound at 36.7 ps on the frozen layout
(u_station.link_pending_tail[5] to u_station.state[50][1]), and 113.7 ps and 18.0 ps on the ECO layout
(u_station.link_pending_tail[0] to u_station.state[49][1]); the floorplan check on the ECO's final DEF read 55.1%,
outside its band. The build of run 92 was lost with its machine, so its logs are not in this record beyond these
lines.

Run 93 is the same command on a clean clone of 28c0a90, on a second build machine, which changes only documents
after f235778. It took 56 min (synthesis 9.6 s wall) and ended with both levels passed and every own check passed.
Lines of build/owncheck/signoff.log and signoff_eco.log and of the target's log:

::

    PASS  slack        36 of 36 items passed, 249 s
    PASS  mutants      2 of 2 items passed, 738 s
            note: survivor 17 (all): rtl/kvs_station.sv:528: u_station.has_next_now[52] stuck at 0 in '!has_next_now[e]', in the logic of u_station.tail_static_any
            note: control: set aside by rule, without proof, and redrawn: 91. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 106 (control): rtl/kvs_station.sv:667: u_csr.reset_second inverted in 'length[e] <= '0', in the logic of u_station.length
    SIGNOFF PASS kvsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    PASS  slack        36 of 36 items passed, 210 s
    PASS  frozen       6 of 6 items passed, 334 s
    SIGNOFF PASS kvsched_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    eco_clock_sizes: PASS (0 resized drivers, all listed in [frozen] except and no others)
    eco_frozen_geometry: PASS (die ( 0 0 ) ( 220320 112320 ), 1184 rows, 2605 pins, 14 macros as frozen; 400731 and 400997 components)
    vt_mix: PASS (SLVT 5.7% of 65113 standard cells, at most 28%)
    vt_mix: PASS (SLVT 5.9% of 66027 standard cells, at most 28%)
    make signoff: PASS (kvsched and kvsched_eco)

Its final DEFs have the same SHA-256 as run 92's (83d16339e17631f5... frozen, 07abba734cf28cf6... ECO), and
runs/signoff.csv was written again without a change, so every recorded figure equals run 92's. The views took 35 s
(frozen) and 50 s (ECO). make select-loop on both layouts and the floorplan check on the ECO's final DEF gave the
figures of run 92 again (138.2 and 36.7 ps, 113.7 and 18.0 ps, 55.1%).

Only the mutant check differs. Run 93's control draw set mutant 91 (the lost reset of an entry's phase bits) aside
by the sign-off command's own rule, without proof, and drew another in its place, which the bench caught: 95% (19 of
20) in control against 90% (18 of 20) in run 92, and 96.7% (29 of 30) of all in both. Mutant 91 is not killed by any
test; it stays a listed weakness with 17 and 106.
