# kvsched

kvsched is the key-value operation scheduler of one port of a 2x200G SmartNIC's key-value offload. It takes one
request beat per cycle from the request parser on its west edge, hashes each key to one of 512 buckets, keeps the
operations of a bucket in order in a 56-entry reservation station, answers a get from a set still in flight on the
same key, sends table reads and writes to the DRAM-backed hash-table engine on its south edge, and returns every
answer to the response builder on its east edge. It is one flat block in ASAP7 at 800 MHz with 14 fakeregfile_64x64
register-file macros and about 51,000 cells.

![Layout](runs/layout.png)

The design is routed to GDS and has been through sign-off once. It is not signed off: one endpoint misses setup by
3.1 ps and the bench catches too few mutants. The RTL is not frozen.

## Targets and results

Layout and sign-off figures come from run 13, the first `make signoff`, on commit ef26e08 (runs/signoff_first.rst).
Bench figures come from the same run and from the bench at commit c1c0f63. Figures that rest on the register-file
macros use their typical-only view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput at the 1:1 get/set mix | 533 M ops/s | 533.33 M ops/s at an 84-cycle round trip | bench test=workload, run 13 |
| forwarded get, west to east | at most 9 cycles | 8 cycles | bench test=forward, run 13 |
| same-key successor selected the cycle after its head completes | table request at t + 4 | t + 4 | bench test=forward |
| instances | about 50,000 | 51,242 synthesized, 65,000 or so routed with scan, tree and hold buffers | run 13 |
| entry count | 48 to 64 | 56, full rate up to 84-cycle round trips | runs/entry_count.rst |
| setup at SS, 30 ps uncertainty, 5% OCV | 0 ps | -3.1 ps on 1 of 25,103 endpoints | run 13, sign-off slack |
| hold at SS, TT and FF, 10 ps uncertainty | 0 ps | met in both modes at every corner, 6.6 ps worst at FF | run 13, sign-off slack |
| select loop slack at freeze | 60 ps | 133 ps after the clock tree | runs/gate_enables.rst |
| slew, capacitance, fanout | Liberty and SDC | met | run 13, sign-off electrical |
| static IR drop, 2 mW a macro | 3% a rail | 1.56% VDD, 1.64% VSS at 120.2 mW of workload power | run 13, sign-off ir |
| DRC, LVS, routing | clean | clean (router 0, DRC and LVS pass) | run 13 |
| SLVT share | at most 28% | 2.7% synthesized, 6.1% routed | run 13 |
| utilization | 54% | 51.6% placed, 54.7% routed | run 13 |
| outline | 2:1, west to east | core 216.00 x 108.00 um, die 220.32 x 112.32 um | run 13 |
| scan | 16 chains, shifting end to end | 16 chains of 750 to 751, each shifted end to end on the routed netlist | run 13, make own-checks |
| coverage | 90% of lines and branches | 100% of lines, 99.6% of branches | run 13, sign-off coverage |
| mutants | 85% of 30, 70% of 20 in control | 63% (19 of 30), 75% (15 of 20) | run 13, sign-off mutants |
| kit update by ECO | no banned cell, every target | not started | |

## Closed and open

Closed:

- the specification, the interface manual, the floorplan chapter, the integration notes and the review table (doc/)
- two protocol models in Murphi (make model), with every counterexample kept as a case in tests/cases/
- the RTL at 56 entries and the self-checking testbench of eleven runs, passing in Verilator and in the four-state
  simulator
- constraints for the modes func and shift, synthesis, equivalence of the placed netlist with the RTL
- floorplan, pins, power grid, scan, placement, clock tree, routing, fill and GDS, and the first sign-off run

Open:

- setup at SS misses by 3.1 ps on one clock-gate enable fed from the response pins (signoff/pending)
- the bench catches 19 of 30 mutants, 26 needed; the survivors need directed cases (signoff/pending)
- same-key successors take no forwarded value: every operation linked behind another reads the table once woken.
  The plan copies a completing head's value into its successor's slot. The outcomes at the ports are the same under
  the engine's properties, but a chain on one key runs at one operation per round trip. This departs from the
  plan's wake and issue rule and is written down in the specification
- the sign-off record (runs/signoff.csv, signoff/pending) and the LEF and Liberty views of the block
- the RTL freeze, the fixed outline in flow/config.mk, and the kit update by ECO

## Use

The project needs the machine's `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), which gives their versions and which tool runs each step. The open tools are
Verilator, OpenROAD with OpenROAD-flow-scripts, KLayout and rumur.

| Command | Does |
|---|---|
| `make sim` | the bench's eleven runs in Verilator |
| `make sim-fourstate` | the same runs in the four-state simulator |
| `make model` | both Murphi models, each rule as planned and as fixed (outside CI) |
| `make synth` | synthesis to build/synth/kvsched.v with a cell report |
| `make layout-ci` | floorplan, scan, placement and the layout checks |
| `make layout-timing` | placed timing at SS, grouped by register |
| `make cts route finish` | clock tree, routing, fill and GDS |
| `make equivalence NETLIST=...` | equivalence of a netlist with the RTL |
| `make own-checks` | scan shift, four-state netlist runs, Vt mix, bench goals, floorplan and clock on the final layout |
| `make signoff` | everything above from a clean checkout, then the sign-off run |
| `bash .ci/run` | what CI runs on every landing |

build/ holds every result and is never committed.
