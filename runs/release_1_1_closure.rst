Closure of the third freeze, runs 43 to 50
==========================================

The RTL of release 1.1 hands an atomic head's word on in the cycle after its write response, through the early lane
read of the lane 0 value macro at the pin tag, and keeps returned words in the value buffer for successors that C
parks and resumes later. Every run below took four threads and the whole flow from the synthesized netlist to GDS
(``make synth gds``), in a build folder of its own, on the committed floorplan, pins and outline. Timing is the
flow's own final report at SS and, where the budgets were stale, the same layout timed again with the constraints
read fresh on the final database and SPEF (the way sign-off reads them), marked "fresh". Area is the final design
area, and the floorplan check's band ends at 55.0% (12,830 um2 of the 23,328 um2 core).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL and settings
     - Synthesis um2
     - Tree
     - Setup at SS ps
     - Hold buffers
     - Final um2
   * - 43
     - first RTL of the change (parked flag on the successor), flow of release 1.0
     - 11,144.1
     - 433 leaves, 8 levels, 238 to 248 ps
     - -42.2, TNS -2.03 ns
     - not read
     - 13,177 (56.5%)
   * - 44
     - RTL of release 1.0 rebuilt from commit 52eb181, for reference
     - 10,851.1
     - 540 leaves, 6 levels, 203 to 223 ps
     - +30.9, fresh +15.4
     - 923
     - 12,769 (54.7%)
   * - 45
     - run 43's RTL, leaves of at most 20 and at most 32 registers
     - 11,144.1
     - 704 and 450 leaves, 7 levels
     - -28.4 and +10.4
     - not read
     - 13,178 and 12,962
   * - 46
     - as run 45 at 32, up to four late-gate buffers
     - 11,144.1
     - 450 leaves, 7 levels
     - +20.7
     - 1,718
     - 13,075
   * - 47
     - parked head found from the status flops, returned word written after a park; settings of run 46
     - 10,939.0
     - 561 leaves, 7 levels, 201 to 214 ps
     - -27.0, fresh +2.3
     - 1,617
     - 13,062
   * - 48
     - run 47 without the early lane read, and run 47 with three late-gate buffers
     - 10,906.4 and 10,939.0
     - 7 levels
     - +23.3 and -29.6 (stale budgets)
     - 1,937 and 1,300
     - 12,929 and 13,076
   * - 49
     - run 47 with the budgets read again after the late gates, three buffers; also four buffers, and no early lane
       read
     - 10,939.0
     - 7 levels
     - +15.7, fresh +15.1; +7.2; +16.3
     - 1,609
     - 12,961 (55.6%); 12,988; 12,946
   * - 50
     - the station's late head events decided once, settings of run 49
     - 10,927.4
     - 7 levels
     - +15.8, fresh +15.1
     - 1,094
     - 12,945 (55.5%)
   * - 51
     - commit 140ecd1, the third freeze: the link sets has next and forward next from a register
     - 10,909.7
     - 7 levels
     - +16.4, fresh +11.4
     - 1,412
     - 12,801 (54.9%)

Tree
----

In run 43 the tree builder, left to fill its leaves, clocked the 12,236 registers through 433 leaves and eight
levels, 35 to 40 ps later than the six levels of release 1.0. The port budgets count from the registers' mean
arrival, so every input path lost that time, and the pin paths into the ingress clock gates failed:

::

    south_rsp_data[0] (in)                                        1009.4
    u_ingress.g_beat_slice[7].u_gate.u_cell/ENA (ICGx2_ASAP7_75t_L) 1398.0  required 1355.8  slack -42.2

Leaves of at most 32 registers (flow/config.mk) gave seven levels in every later run, and 201 to 214 ps in run 47.
At most 20 gave 704 leaves and no better tree.

Stale budgets
-------------

Run 47 read -27.0 ps in the flow, while the same database timed with fresh constraints read +2.3 ps. The flow reads
the constraints once after the tree, and the port budgets take a reference register near the mean arrival then.
The late-gate buffers that follow delay most of the gated registers, which are 7,538 of the 12,236, and the
reference register moved from the mean to 281 ps against a mean of 234 ps. The flow then repaired input paths that
did not fail, which cost area and, in the ECO, slack. flow/post_cts.tcl now reads the constraints again after the
late gates (run 49): the flow's figure came within 1 ps of the fresh one, and the final area fell by 101 um2 at the
same RTL.

Early lane read
---------------

The early lane read takes the response tag pins to the address of the lane 0 value macro. With stale budgets it
looked expensive (run 48: +23.3 ps and 12,929 um2 without it, against -27.0 ps and 13,062 um2 with it). With the
budgets read again, the layouts with and without it differ by 0.6 ps and 15 um2 (run 49), so it stays.

Utilization
-----------

Synthesis of run 43 was 293 um2 above release 1.0. A synthesis of the station alone at 64 entries put 185 um2 of it
there: the resume candidate's multiplexers of the predecessor and opcode (42 um2), the compares of the resume entry
and head in every entry (32 um2), the parked flag and its next state. Finding the parked successor from its head,
whose done state with forward next already marks it, removed the flags, the multiplexers and the compares, and the
station's lookup of a head's successor serves the resume as it serves a hand-over (runs 47 to 51): synthesis fell
from 11,144.1 to 10,909.7 um2, 59 um2 above release 1.0. The final layout of run 51 is at 54.9%, inside the band.

Link register and the ECO
-------------------------

The ECO of run 50 swapped 1,671 banned instances and ended at -51.9 ps. Its worst ends were the station's next
pointers, reached from the response pins through the P4 link, where the swaps put an inverter behind each of four
twins:

::

    south_rsp_data[0] (in)                                   939.7
    u_station.forward_next[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L) 1428.0  required 1399.4  slack -28.6 (fresh, ECO of run 49)

The link decides from the pins late in the cycle, and in release 1.0 it set has next and forward next of every entry
in that cycle. Run 51 registers the link and sets the two flags in the next cycle, with every reader of them taking
the register's entry into account in the cycle between, so the pins reach one register instead of 112 flags. The
next-pointer ends left the ECO's failing list, and the ECO swapped 1,349 instances.

The ECO's clock-driver step then broke paths of its own in round 3: it gave the clock buffers of two gates behind
the advance a delay cell of three or four stages (gate_skew17163 HB2xp67 to HB3xp67, gate_skew17246 to HB4xp67),
which delayed the stage registers behind them by about 50 ps. The estimate before routing held, and after routing
the paths out of those registers into the age matrix failed by 48.1 ps (219 ends):

::

    u_ingress.stage_bucket[4][0]$_SDFF_PP0_ (clock 330.6 ps)
    u_select.g_row[10].g_column[51].older$_SDFFE_PP0P_/D    1485.1  slack -48.1

With four rounds the fourth undid most of it (-5.9 ps, TNS -23.6 ps). flow/eco.tcl now leaves the delay cells of
three and four stages out of the clock drivers' sizes.

Run 52 ran the ECO three ways on run 51's layout, each in a variant of its own. Its own timing reads the budgets from
the reference register that it chose when it loaded the constraints. The figure "fresh" reads them again on the
final database and SPEF, as sign-off does.

===============================================  ==============  ==========  ==================================
ECO of run 51's layout                           Own timing, ps  Fresh, ps   Resized clock drivers
===============================================  ==============  ==========  ==================================
three rounds, delay cells of 3 and 4 left out     -10.2           -23.3       43 (eco_clock_sizes.txt)
four rounds, the same                             -9.9            not read    46
three rounds, budgets read again after every      -28.5 after     not read    79 in round 2
resize and at every round                         round 2
===============================================  ==============  ==========  ==================================

The ends that still fail are the enables of the ingress clock gates, from the response tag pins, whose path passes
three of the ECO's inverters behind swapped twins. A smaller leaf buffer delays its registers, and the resized leaves
move the registers' mean arrival, and with it every port budget, later: the budgets read again show what the own
timing hid, and the clock-driver step finds no size that helps the gates without moving the reference. Reading the
budgets again did not help and was not kept. The ECO of release 1.1 stays open with the first variant, which make
signoff builds (run 53).

Sign-off, run 53
----------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit c458ba0 (RTL 140ecd1) in an empty build
folder. The frozen layout equals run 51's byte for byte, and the ECO equals the first variant of run 52. Lines of
build/owncheck/signoff.log and signoff_eco.log:

::

    PASS  slack        36 of 36 items passed, 276 s
    PASS  mutants      2 of 2 items passed, 774 s
            note: survivor 17 (all): rtl/kvs_station.sv:503: u_station.has_next_now[52] stuck at 0 in '!has_next_now[e]', in the logic of u_station.tail_static_any
    SIGNOFF PASS kvsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    FAIL  slack        35 of 36 items passed, 302 s
            fail setup/func/SS: -0.020521 ns (at least 0), south_rsp_data[2] to u_ingress.g_beat_slice[7].u_gate.u_cell/ENA; 53 of 25482 endpoints miss, by 0.3382 ns in all
    FAIL  clocks       9 of 10 items passed, 1852 s
            fail port_skew/func/SS/clk_core: 0.072223 ns (at most 0.0625), u_ingress.g_beat_slice[7].slice_data[6]$_SDFF_PP0_/CLK at 0.3177, mean 0.2455; 267 of 7531 port registers over
    SIGNOFF FAIL kvsched_eco (not signed off): 27 passed; failed: slack, clocks; not applicable: antenna, rebuilt, levels, faults, record
    make signoff: FAIL (kvsched and kvsched_eco)

Every own check of both levels passed, the floorplan check of the frozen layout, the ECO's banned instances and its
clock-driver list among them.

=================================  ===========================  ===========================
Sign-off figure, run 53            kvsched                      kvsched_eco
=================================  ===========================  ===========================
setup, func, SS / TT / FF ps       +14.2 / +151.1 / +223.2      -20.5 / +124.4 / +197.8
setup, shift, SS / TT / FF ps      +8,764.2 / +8,901.1 /        +8,729.5 / +8,874.4 /
                                   +8,973.2                     +8,947.8
hold, both modes, SS / TT / FF ps  14.1 / 10.8 / 4.2            30.3 / 16.1 / 7.8
IR drop, VDD / VSS                 1.56% / 1.63%                1.56% / 1.63%
workload power                     121.3 mW                     122.2 mW
cells in the final layout          66,020                       69,321
SLVT share                         8.5%                         8.3%
=================================  ===========================  ===========================

The mutant that survives in all, the link register's entry in the tail check stuck at 0, cannot show at a port: the
bucket images of P1 to P3 are corrected on the edge of a link, so the operation in P4 in the next cycle names the
new tail and never reads the old one's entry. It is listed, and the term is redundant.

DRC draws
---------

In the main build, whose frozen layout equals run 53's, ``signoff run signoff/kvsched.toml --only drc --seed N --out
build/drc_seedN`` drew five more window sets (seeds 2 to 6), one at a time beside run 53. Every draw passed.
``$PYTHON_EXE scripts/drc_windows.py`` over run 53's draw and seeds 2 to 4, with ``--die 220.32 112.32``, counted 153
of the 276 windows checked at least once and 123 never checked, most of them along the north edge (y from 103.0 to
112.3 um) under and beside the macro row. Run 53's window files were then emptied by the release run in the same
build folder, and seeds 2 to 6 alone count 166 windows checked and 110 never. With the draw of run 54, the release run, which
drew the same default windows as run 53, and seeds 2 to 6, 180 windows were checked at least once and 96 never.

Release bars, run 54
--------------------

In the build of run 53, ``signoff run signoff/kvsched.toml --release`` compared the figures with the record of run
53:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kvsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The run used the default out folder build/signoff and emptied run 53's reports there; the figures above were read
before it. The ECO layout was drawn only in
run 53.

What was not run
----------------

Runs 43 to 52 were read from the flow's logs and the diagnostic timing named above. None of them went to sign-off.
The release bars were run on kvsched (run 54) and not on the ECO, which fails sign-off.
