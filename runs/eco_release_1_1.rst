ECO of release 1.1, runs 55 to 57
=================================

Run 53 left the ECO of the third freeze at -20.5 ps of setup in func at SS (53 ends) and a port-register skew of
72.2 ps against 62.5 ps (runs/release_1_1_closure.rst). Run 55 took the ECO again on the same frozen layout, byte for
byte that of runs 51 and 53, in a build folder of its own, one layout variant at a time, each with four threads.

Cause
-----

The failing ends were the enables of the ingress clock gates. Their paths start at the response tag pins, whose
budget counts from the register nearest the mean clock arrival, and end a setup time before the gate's clock. The kit
update slows them by about 45 ps: three of the banned AOI and OAI gates on the worst path become a twin and an
inverter, and the wires of M2 to M5 gain 10% of capacitance. The frozen flow already clocks these gates late through
three delay buffers, and the registers behind a gate take the clock about 110 ps after it, through the gate and two
or three buffers of its own tree. The registers behind the beat-register gates stood 52.5 ps after the mean in the
frozen layout (run 53). A later gate clock therefore gives the enable time only until those registers break the
62.5 ps that sign-off allows a port register, and run 53's ECO went past that (72.2 ps).

Timing the ECO's final database and SPEF again with the constraints read fresh and the slow corner alone, as
sign-off reads them, gave a further cause: the ECO kept the reference register that the constraints chose on the
frozen layout, which read about 10 ps early once the derived wires and the clock changes had moved the mean. The
ECO's own figure (-10.2 ps in run 53) was therefore about 10 ps better than the layout.

Changes
-------

Each change below is in flow/eco.tcl or the defaults of the ECO's make include, and each was judged on its own
variant before the next.

- Clock gates and their trees. Before the clock drivers are sized, a gate whose enable misses takes its SLVT twin of
  the same drive (ICGx2_ASAP7_75t_SL), whose enable setup at SS is about 10 ps shorter and whose clock-to-output is
  about 4 ps shorter, and each buffer of its own tree takes the allowed size and flavour that clocks the latest
  register behind it earliest. In variant g this moved the latest register of 27 gates 8 to 31 ps earlier.
- Port-register skew. A clock driver's new size must keep every register behind it within a bound of the mean
  arrival, measured in the ECO at SS as sign-off measures it.
- Budgets read again. The constraints of mode func are read again after the derived extraction, after each clock
  step and after each routing round.
- Hold without padding. The hold repair pads only the ends that miss (margin just under zero). With padding, each
  round added 1,000 to 1,300 hold buffers, and the setup of the next route moved by up to 28 ps.
- Chains of delay buffers. Once the driver of a gate's clock pin has its size, the driver before it takes its turn
  where it feeds that branch alone, so that each of a gate's three delay buffers can take a size.
- Rounds. Six rounds of repair and routing, each on the extracted wires of the one before.

Variants
--------

"Own" is the ECO stage's last timing. "Fresh" times the final database and SPEF again with the constraints read
fresh and the slow corner alone. "Sign-off" is ``signoff run signoff/kvsched_eco.toml -D variant=NAME --only slack``
(and ``--only clocks`` where named) with an out folder of its own.

.. list-table::
   :header-rows: 1

   * - Variant
     - Settings
     - Own, ps
     - Fresh, ps
     - Sign-off
     - Latest gate register after the mean (fresh)
   * - g
     - gates and trees, bound 56 ps, budgets as first read, padding, three rounds
     - -16.1, TNS -51
     - -25.8, TNS -414
     - not run
     - 53.9 ps
   * - g5
     - g with five rounds
     - -2.1
     - -11.8, TNS -308
     - not run
     - 53.9 ps
   * - h
     - g with the budgets read again, four rounds
     - -17.7, TNS -140
     - -16.9, TNS -120
     - not run
     - 50.1 ps
   * - i
     - h without padding
     - -10.0, TNS -56
     - -11.6, TNS -76
     - not run
     - 53.2 ps
   * - j
     - h with chains, bound 58 ps
     - -11.8, TNS -112
     - not read
     - not run
     - not read
   * - k
     - i with chains, bound 58 ps
     - -13.7, hold TNS -2.4
     - -12.2, TNS -68
     - not run
     - 61.7 ps
   * - m
     - k with bound 53 ps
     - -5.5, TNS -13
     - -6.0, TNS -17
     - -4.1 ps, 2 ends
     - 54.3 ps
   * - l, n, p
     - m with clock hold floors of -40, -10 and -5 ps
     - -13.2, -13.2, -8.4
     - -12.1 (l)
     - not run
     - 50.9 ps (l)
   * - r
     - m with bound 55 ps
     - -15.8
     - not read
     - not run
     - not read
   * - s
     - m with a setup margin of 20 ps
     - -6.8, TNS -25
     - not read
     - not run
     - not read
   * - q
     - m with five rounds
     - -4.8, TNS -10
     - -5.3, TNS -12
     - -2.7 ps, 2 ends; port-register skew 56.3 ps (pass)
     - 54.4 ps
   * - t, w
     - q with the hold test of the last section from round 2 and from round 4
     - -13.2, -9.4
     - not read
     - not run
     - not read
   * - v
     - q with the hold test from round 5
     - -3.2, TNS -3.7
     - not read
     - -2.5 ps, 1 end
     - not read
   * - y
     - v with six rounds; the configuration of flow/eco.tcl
     - -2.9, TNS -4.0
     - not read
     - -2.1 ps, 1 end; frozen check passed with 292 exceptions
     - not read
   * - f
     - y with the router called again where it leaves violations; flow/eco.tcl as committed
     - -2.9, TNS -4.0; round 6 routed clean at the third call
     - not read
     - -2.1 ps, 1 end; routing check passed
     - not read
   * - f2
     - f with the clock slew judged at TT alone in the last two rounds
     - round 5 -1.3; round 6 -4.8, TNS -50.3
     - not read
     - not run
     - not read
   * - z
     - y with the clock slew judged at TT alone
     - round 5 -3.4, TNS -10.5; round 6 stopped
     - not read
     - not run
     - not read

The variants differ by a few picoseconds at the end, and small changes early take the ECO onto another course: a
bound of 55 ps in place of 53 ps ended 10 ps worse (r). Two effects explain most of the spread. Every gate clocked
later moves its registers, and with them the mean arrival from which every input's budget counts, so lower hold
floors, which let the step delay more gates, ended worse (l, n, p, t, w). Each round's route also moves the ends it
rerouted by about 2 to 10 ps, and padding made that worse by adding 1,000 to 1,300 buffers a round (h against i).

In variant z, the clock slew judged at TT alone, as sign-off judges it, let the step slow the leaf of the last end
(u_ingress.stage_valid[3]; BUFx5 in place of BUFx8, +8.6 ps at that end, 67.5 ps of slew at SS), but its sixth
round's route stopped with 90 violations where the ECO's cells crowd the tracks near (79, 50) um, and the extraction
refused the shorts. Variant y's sixth route had left one cut-spacing violation at the same spot. flow/eco.tcl now
calls the router again where it leaves violations, up to three calls, and fails the stage beyond that. In variant
f the sixth route left one violation twice and closed at the third call. With the slew judged at TT in the last two
rounds alone (f2), the fifth round ended at -1.3 ps and the sixth at -4.8 ps (TNS -50.3 ps), so that was not kept.

Run 55 also read the last repair's reach on variant v's final database: setup repair by sizes alone, with the
budgets read fresh, took it from -3.2 to -0.1 ps with 56 cells resized, before any reroute. In the ECO that repair is
followed by the reroute of the cells it resized, which moves the ends again.

DRC of the frozen layout
------------------------

Beside run 55, ``signoff run signoff/kvsched.toml --only drc --seed N`` drew ten more window sets (seeds 7 to 16) on
the frozen layout, which equals run 53's byte for byte, one at a time. Every draw passed. With the draw of run 53 and
seeds 2 to 6, ``$PYTHON_EXE scripts/drc_windows.py`` with ``--die 220.32 112.32`` counts 211 of the 276 windows
checked at least once and 65 never. 50 of the 65 lie in the three top rows (y from 84.2 to 112.3 um), under and
beside the macro row; the others are 4 in the bottom row and 11 scattered.

Sign-off, run 56
----------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean clone of commit 178b63b (RTL 140ecd1) in an empty build folder.
The frozen layout equals that of runs 51 and 53 byte for byte, and the ECO repeated variant f round for round (-37.5,
-17.9, -7.2, -5.5, -3.2 and -2.9 ps in its own timing). Lines of build/owncheck/signoff.log and signoff_eco.log:

::

    SIGNOFF PASS kvsched: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    OPEN  slack        35 of 36 items passed, 249 s
            fail setup/func/SS: -0.002145 ns (at least 0), south_rsp_data[1] to u_ingress.stage_valid[3]$_SDFFE_PP0P_/D;
            1 of 25482 endpoints miss, by 0.002145 ns in all [open: ...]
    PASS  clocks       10 of 10 items passed, 1250 s
    SIGNOFF OPEN kvsched_eco (not signed off): 28 passed; open: slack; not applicable: antenna, rebuilt, levels, faults, record
    make signoff: FAIL (kvsched and kvsched_eco)

Every own check of the frozen layout passed. Of the ECO's, the barred-cell check failed on the 51 ICGx2_ASAP7_75t_SL
instances that the ECO places on purpose (``banned_cells: FAIL (51 cells of 1 barred kinds)``), and the others passed.
Commit 7f1a020 lets that check allow the cell, and ``make own-checks-eco`` in the same build at that commit passed
every own check of the ECO (run 57).

=================================  ===========================  ===========================
Sign-off figure, run 56            kvsched                      kvsched_eco
=================================  ===========================  ===========================
setup, func, SS / TT / FF ps       +14.2 / +151.1 / +223.2      -2.1 / +135.4 / +206.6
setup, shift, SS / TT / FF ps      +8,764.2 / +8,901.1 /        +8,747.9 / +8,885.4 /
                                   +8,973.2                     +8,956.6
hold, both modes, SS / TT / FF ps  14.1 / 10.8 / 4.2            16.6 / 8.3 / 1.2
port-register skew at SS           52.5 ps                      56.1 ps
IR drop, VDD / VSS                 1.56% / 1.63%                1.56% / 1.63%
workload power                     121.3 mW                     122.7 mW
cells in the final layout          66,020                       67,456
utilization, final                 54.9%                        55.5%
SLVT share                         8.5%                         9.6%
router violations, DRC, LVS        0, clean (56 windows), pass  0, clean (56 windows), pass
=================================  ===========================  ===========================

The ECO's one failing end, u_ingress.stage_valid[3], starts at south_rsp_data[1], whose budget counts from
u_ingress.g_stage[5].g_slice[0].slice_data[2], the register nearest the mean, and passes five inverters of swapped
twins on cells that are all SLVT already. Its capture leaf, clkbuf_leaf_155_clk_core (BUFx8, 27 registers), is the
driver that run 55 found could meet it with BUFx5, at 67.5 ps of slew at SS.

runs/layout_eco.png is the ECO's final layout, drawn by flow/picture.tcl from the final DEF of run 56's ECO (equal
byte for byte to variant f's) and reduced to 16 colours, as the rule of runs/layout.png draws the frozen one.

Run 57
------

In the build of run 56, pulled to commit 7f1a020, ``make own-checks-eco`` passed every own check of the ECO, the
barred-cell check among them (``banned_cells: PASS``, with ICGx2_ASAP7_75t_SL allowed), and
``signoff run signoff/kvsched.toml --release --out build/signoff_release`` compared the frozen level with the record
of run 56:

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kvsched: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ECO level was not run with the release bars, since its open setup item fails them.

Beside run 57, ``signoff run signoff/kvsched_eco.toml --only drc --seed N`` drew four more window sets (seeds 2 to 5)
on the ECO layout of run 56. Every draw passed. With run 56's own draw they checked 165 of the 276 windows at least
once and 111 never.
