kvsched integration notes
=========================

kvsched is one hardened block, instantiated once for each port of the NIC. It has one clock, one reset and no
asynchronous input in function. This note gives what the chip needs to place, connect, time and test it. The ports
and their behaviour are defined in the kvsched interface manual.

The block comes in two layouts with the same outline, pins and macros. A chip built on the installed kit takes the
frozen layout, which make builds from the frozen RTL. A chip built on the updated kit of the kit update manual must
take the ECO layout, because the frozen layout holds cells that the update bans. In run 92, one make signoff on a
clean checkout, the sign-off command passed the frozen layout and the ECO layout built from it. Every figure in these
notes comes from that run, and the last section gives the sign-off figures of both.

Neighbours and pins
-------------------

=====================  ========  ==========================================================================
Neighbour              Edge      Ports
=====================  ========  ==========================================================================
request parser         west      west_valid, west_data[575:0], west_ready
response builder       east      east_valid, east_data[575:0], east_ready
hash-table engine      south     south_req_* in the middle third, south_rsp_* in the east third
clock, reset, scan     north     clk_core in the middle, rst_n, scan_en, scan_in[15:0], scan_out[15:0]
=====================  ========  ==========================================================================

The pin order files in pins/ give the exact order on each edge, one port bit a line. The west edge follows the
parser's output order, west_valid and west_ready at the north end and west_data[575] down to west_data[0]. The
neighbours should place their pins in the same order to keep the buses straight.

Timing budgets
--------------

Every budget counts from the mean clock arrival at the block's registers. Inputs are driven by BUFx4_ASAP7_75t_L
and outputs see 10 fF in the block's sign-off.

============================  =================  ================================================================
Ports                         External delay     Time left inside the block at 800 MHz
============================  =================  ================================================================
west_*, east_*                560 ps             660 ps
south_*                       680 ps             540 ps, used by the response fast path from south_rsp_valid and
                                                 south_rsp_data[7:0]
rst_n, scan_en, scan_*        500 ps             720 ps
============================  =================  ================================================================

All outputs come from registers. rst_n, scan_en and scan_in reach their registers and clock gates through buffers
alone. The other inputs pass logic before registers or clock-gate enables, in the terms of the specification:

========================  ===========================================================================================
Input                     Logic between the pin and registers or clock-gate enables
========================  ===========================================================================================
west_valid                the acceptance of a beat, into the west_ready flop, the valid flops of the skid entry and
                          the beat register, and the gate enables of both
west_data                 none into the skid entry, a two-input multiplexer into the beat register
east_ready                the load of the east answer register, into its gate enable, east_valid and the turn flop.
                          Through the taking of the answers of P6 and of the capture register, also the pipeline
                          advance (the stage gate enables that it opens, the reservation of an entry, the direct
                          south request) and the leave of the capture register (its loads, those of the response
                          skid entry, the hand-over to a successor).
south_req_ready           the load of the south request register, into its gate enable, south_req_valid, the south
                          requests counter event, and the station state (issued or ready) of the entry whose
                          request loads or cannot load
south_rsp_valid,          the response fast path (release, wake, retry, completion, allocation of a released entry,
south_rsp_data[7:0]       the header and lane 0 read addresses)
south_rsp_data[575:64]    none into the response skid entry, a multiplexer into the capture register
========================  ===========================================================================================

A clock-gate enable is timed against the gate's own clock, which the tree sets ahead of the registers, so it has less
of the 660 ps or 540 ps than a register input. The Liberty timing models of the hand-off views give the setup of each
input.

The block's own clock report gives the clock's arrival at the registers after the clk_core pin, the spread of that
arrival (skew) and the advance of the macros' clock over the registers' mean. The frozen and the ECO columns
are those of run 92, each from the report on the layout's final database and SPEF.

=================================  ==========  ==========  ==========  ==========  ==========  ==========
Clock (run 92)                     Frozen SS   Frozen TT   Frozen FF   ECO SS      ECO TT      ECO FF
=================================  ==========  ==========  ==========  ==========  ==========  ==========
registers, mean arrival            238.5 ps    174.4 ps    137.9 ps    239.9 ps    175.4 ps    138.6 ps
registers, skew                    81.7 ps     58.6 ps     48.1 ps     82.7 ps     58.3 ps     48.2 ps
registers without a gate, skew     15.1 ps     12.9 ps     14.1 ps     15.5 ps     13.3 ps     14.5 ps
macros, mean arrival               138.2 ps    102.0 ps    81.6 ps     138.2 ps    102.0 ps    81.6 ps
advance of the macros              100.3 ps    72.4 ps     56.3 ps     101.7 ps    73.3 ps     57.0 ps
=================================  ==========  ==========  ==========  ==========  ==========  ==========

Most of the skew is planned. The clock gates of the ingress stages and the bucket images whose enables are late
are clocked later by up to three buffers, so the registers behind them take the clock after the rest. On the frozen
layout sign-off reads a skew of 57.5 ps at SS among the 7,529 port registers of mode func, against the limit of
62.5 ps, and 57.5 ps among the 12,191 port registers of mode shift, against its limit of 500 ps.

The ECO layout keeps the clock tree of the frozen layout as it is, with the masters, places and sinks of its 682
buffers and 59 clock gates, because the ECO met setup and hold without a new size or flavour of any clock cell.
Under the derived extraction rules its mean arrival at the registers is at most 1.4 ps later than on the frozen
layout, that of the macros is unchanged, and its skew is at most 1.0 ps larger, and at most 0.4 ps larger among the
registers without a gate. Sign-off reads a skew of 57.6 ps at SS at the ECO's port registers in mode func, against
the limit of 62.5 ps.

Reset
-----

rst_n is active low and synchronous to clk_core. The block registers it and spreads it through two more stages. The
ready and valid outputs go low two cycles after rst_n is sampled low, and every other register resets a cycle
later. After rst_n is sampled high the block drains the engine for 512 cycles, accepting and dropping every table
response and sending no table request, and then raises west_ready. The interface manual gives the timeline edge by
edge.

Hash-table engine
-----------------

The block relies on five properties of the engine, which the chip must hold: it serves this block's keys to no other
requester, a write stores unless it answers error, it answers every request exactly once, it answers a request only
after it has taken it, and it presents each response within 512 cycles of its request, not counting cycles in which
south_rsp_ready is low. A duplicate answer to a tag that has a new owner cannot be detected.

Power
-----

The supply pins VDD and VSS are on M9, on a 10.8 um pitch across the block. M8 and M9 inside the block carry power
only. The block is held to a static drop of 3% a rail at its workload's power, fed from its M9 pins. The chip's
grid above the block adds its own drop, so the chip's budget for the path to the block's pins is the chip's limit
less the block's measured drop, which sign-off reports with the workload's power, at 2 mW for each macro, fed over
the block's 60 pin shapes of each rail. The last section gives the drop and power of both layouts in run 92. The
sign-off's grid check passed on both.

Scan
----

Scan shift runs at 100 MHz with scan_en high. Each of the 16 chains runs from scan_in[i] to scan_out[i]. In the
frozen layout of run 92 chain 0 holds 761 flip-flops and each of the other fifteen 762, 12,191 in all. The chains are
ordered by clock leaf, the registers of one leaf together. Every scan flip-flop inverts, so the value at scan_out[i]
is the bit shifted in as many cycles earlier as the chain holds flip-flops, inverted when a chain's length is odd.
Chain 0 therefore inverts the data, and the other fifteen pass it uninverted. The ECO layout of run 92 has the same
chains, cell for cell. scripts/scan_shift.py writes each chain's length and inversion from the final netlist
(build/owncheck/base/scan/chains.txt). make views writes the chains for a test tool as an IEEE 1450 STIL file
(kvsched.stil in build/views, and in build/views_eco for the ECO layout), with every flip-flop in shift order, the
inversions, and the shift cycle with its test setup.

Hand-off views
--------------

make views writes the hand-off views of the frozen layout into build/views: GDS, an abstract LEF, Liberty timing
models of modes func and shift at SS, TT and FF, the routed netlist, SPEF, the constraints of mode func and the
scan definition file. make signoff builds them after the GDS, and after the ECO it writes the same files for the ECO
layout into build/views_eco. The hand-off views manual gives each file, how it is made and the figures of the
timing models. Five points concern the chip:

- The 14 register-file macros are empty cells in the GDS, since the kit has no layout for them. A chip GDS merge
  must allow empty cells of that name or supply their layout.
- The LEF blocks M1 to M8 over the whole outline and has VDD and VSS on the block's M9 straps (1.6 um wide on a
  10.8 um pitch). The chip's M9 grid must meet those straps.
- The timing models already contain the block's 5% OCV and the 10% derate of the macros. A chip that derates the
  kvsched instance again counts them twice.
- The func models (library names kvsched_SS, kvsched_TT, kvsched_FF) hold scan_en low, so they carry no check on
  it. The shift models (kvsched_shift_SS, kvsched_shift_TT, kvsched_shift_FF) time the same cell at the 10 ns shift
  clock, and a chip flow loads them in its shift scenarios. The 68 ignored input bits (south_rsp_data[63:8],
  west_data[543:532]) reach no register and have no check.
- Both layouts meet hold on scan_en at the boundary with a zero input delay and an ideal driver, so a chip that
  meets the specification's minimum input delay of 0 on scan_en owes nothing more on it with either layout. The
  frozen shift models of run 92 carry a hold check on scan_en of 149.6, 111.7 and 90.7 ps at SS, TT and FF from
  the clock edge at the pin, and the ECO shift models of run 92 carry checks of 150.0, 111.9 and 90.8 ps. At that
  input delay the shift sessions did not read the hold slack on scan_en, which is at least their worst hold, 20.0,
  11.8 and 5.2 ps on the frozen layout and 20.4, 11.8 and 5.4 ps on the ECO layout. Sign-off, with a BUFx4
  driving scan_en, read 59.2, 36.4 and 25.1 ps on the frozen layout and 61.4, 37.7 and 25.7 ps on the ECO layout.

Sign-off results
----------------

The frozen layout and the ECO layout of run 92 were judged by the sign-off command at the same limits, with
extracted parasitics and 5% OCV, the ECO under the derived technology LEF and extraction rules. The slack is the
worst of each mode and corner.

==========================  ==========  ==========  ==========  ==========  ==========  ==========
Slack (run 92)              Frozen SS   Frozen TT   Frozen FF   ECO SS      ECO TT      ECO FF
==========================  ==========  ==========  ==========  ==========  ==========  ==========
setup, mode func            35.7 ps     169.9 ps    236.0 ps    4.2 ps      144.8 ps    213.8 ps
setup, mode shift           8460.9 ps   8723.8 ps   8854.8 ps   8448.4 ps   8716.3 ps   8849.6 ps
hold, mode func             18.9 ps     11.2 ps     4.0 ps      20.4 ps     11.5 ps     4.6 ps
hold, mode shift            18.9 ps     11.2 ps     4.0 ps      20.4 ps     11.5 ps     4.6 ps
==========================  ==========  ==========  ==========  ==========  ==========  ==========

The frozen layout passes every check that applies and is signed off (SIGNOFF PASS, 28 passed). Its worst setup slack
is 35.7 ps in mode func at SS, at u_csr.counted[6] on the path from south_rsp_data[1], and its worst hold slack is
4.0 ps at FF. The block's own checks passed on it.

The ECO layout is signed off too (SIGNOFF PASS, 29 passed). Its worst setup slack is 4.2 ps in mode func at SS, at
the gate enable of u_ingress.u_p1_gate on the response fast path from south_rsp_data[2], and its worst hold slack is
4.6 ps at FF. The ECO ends with a repair of the routed database, which resizes cells and swaps like pins on late
paths and changes no clock cell. Among its checks is the check that its frozen parts are unchanged, which finds no
change to the ports, pins, pin order, outline, logic or clock tree. The block's own checks passed on it, and no cell
that the kit update bans remains in it.

===========================  ===================  ===================
Figure (run 92)              Frozen               ECO
===========================  ===================  ===================
static IR drop, VDD          1.56% (10.9 mV)      1.56% (10.9 mV)
static IR drop, VSS          1.63% (11.4 mV)      1.63% (11.4 mV)
workload power               120.9 mW             121.5 mW
verdict                      SIGNOFF PASS         SIGNOFF PASS
===========================  ===================  ===================

The drop and power are estimates, because the power of the register-file macros rests on their typical-only model
and an assumed figure. The drop is that of the block alone, fed at its M9 pins.
