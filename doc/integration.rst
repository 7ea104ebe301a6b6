kvsched integration notes
=========================

kvsched is one hardened block, instantiated once for each port of the NIC. It has one clock, one reset and no
asynchronous input in function. This note gives what the chip needs to place, connect, time and test it. The ports
and their behaviour are defined in the kvsched interface manual.

The block comes in two layouts with the same outline, pins, macros and scan chains. A chip built on the installed
kit takes the frozen layout, which make builds from the frozen RTL. A chip built on the updated kit of the kit
update manual must take the ECO layout, because the frozen layout holds cells that the update bans. The ECO layout
of run 32 is not signed off. Its sign-off timing reads -118.0 ps of setup at SS in mode func (2,502 endpoints
below zero, worst at u_station.forward_next[46] from south_rsp_data[1]) and hold of -31.0, -23.8 and -22.6 ps at SS,
TT and FF in both modes, against -19.0 ps of setup that sign-off read on the earlier ECO layout of the ECO closure
record. The ECO stage's own timing read -206.3 ps of setup at SS. The sign-off command had not given its verdict on
the ECO layout when this note was written.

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

All outputs come from registers. All inputs but south_rsp_valid and south_rsp_data[7:0] reach registers through
buffers alone. The block's own clock report of run 32 gives the clock's arrival at the registers after the clk_core
pin, the spread of that arrival (skew) and the advance of the macros' clock over the registers' mean.

=================================  ==========  ==========  ==========  ==========  ==========  ==========
Clock (run 32)                     Frozen SS   Frozen TT   Frozen FF   ECO SS      ECO TT      ECO FF
=================================  ==========  ==========  ==========  ==========  ==========  ==========
registers, mean arrival            239.0 ps    176.2 ps    141.0 ps    298.9 ps    219.2 ps    173.9 ps
registers, skew                    70.7 ps     51.8 ps     41.4 ps     234.5 ps    168.2 ps    129.8 ps
registers without a gate, skew     11.0 ps     9.7 ps      10.1 ps     11.3 ps     9.6 ps      9.9 ps
macros, mean arrival               133.4 ps    98.9 ps     79.7 ps     133.5 ps    98.9 ps     79.7 ps
advance of the macros              105.5 ps    77.4 ps     61.3 ps     165.3 ps    120.2 ps    94.1 ps
=================================  ==========  ==========  ==========  ==========  ==========  ==========

Most of the skew is planned. The clock gates whose enables are late are clocked later by up to three buffers, so
the registers behind them take the clock after the rest. The ECO adds more of these buffers, which widens the
spread. The ECO's figures come from the same clock report run on the ECO's final database and SPEF.

Reset
-----

rst_n is active low and synchronous to clk_core. The block registers it and spreads it through two more stages. The
ready and valid outputs go low two cycles after rst_n is sampled low, and every other register resets a cycle
later. After rst_n is sampled high the block drains the engine for 512 cycles, accepting and dropping every table
response and sending no table request, and then raises west_ready. The interface manual gives the timeline edge by
edge.

Hash-table engine
-----------------

The block relies on four properties of the engine, which the chip must hold: it serves this block's keys to no other
requester, a write stores unless it answers error, it answers every request exactly once, and it presents each
response within 512 cycles of its request, not counting cycles in which south_rsp_ready is low. A duplicate answer
to a tag that has a new owner cannot be detected.

Power
-----

The supply pins VDD and VSS are on M9, on a 10.8 um pitch across the block. M8 and M9 inside the block carry power
only. The block is held to a static drop of 3% a rail at its workload's power, fed from its M9 pins. The chip's
grid above the block adds its own drop, so the chip's budget for the path to the block's pins is the chip's limit
less the block's measured drop, which sign-off reports with the workload's power, at 2 mW for each macro, fed over
the block's 60 pin shapes of each rail. No drop or power figure of run 32 can be given for either layout. The
frozen layout's sign-off run ended without reporting its ir and power items, and the ECO's sign-off had not reached
them when this note was written. The sign-off's grid check passed on both layouts.

Scan
----

Scan shift runs at 100 MHz with scan_en high. Each of the 16 chains runs from scan_in[i] to scan_out[i] and holds
760 flip-flops, 12,160 in all, in both layouts of run 32. Every scan flip-flop inverts, so the value at scan_out[i]
is the bit shifted in 760 cycles earlier, inverted when a chain's length is odd. Every chain here is even, so the
data comes out uninverted. scripts/scan_shift.py writes each chain's length and inversion from the final netlist
(build/owncheck/base/scan/chains.txt). make views writes the chains for a test tool as an IEEE 1450 STIL file
(kvsched.stil in build/views, and in build/views_eco for the ECO layout), with every flip-flop in shift order, the
inversions, and the shift cycle with its test setup. The two files list the same chains, cell for cell.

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
- The frozen layout pads scan_en's input path so that the block's boundary meets hold at a zero input delay with an
  ideal driver, so a chip that meets the specification's minimum input delay of 0 on scan_en owes nothing more on
  it. The frozen shift models of run 32 carry a hold check on scan_en of 165.2, 125.8 and 100.4 ps at SS, TT and FF
  from the clock edge at the pin, and their sessions read 16.6, 7.9 and 7.0 ps of hold slack on scan_en at that
  input delay. The ECO layout misses this: its checks are 286.7, 197.3 and 142.8 ps, and its sessions read -25.3 ps
  at SS, -6.8 ps at TT and +6.8 ps at FF (sign-off, with a BUFx4 driver, read -11.4, +2.3 and +13.5 ps). A chip
  that takes the ECO layout of run 32 must meet the ECO models' check on scan_en with its own driver's delay.
