# kvsched

kvsched is the key-value operation scheduler of one port of a 2x200G SmartNIC's key-value offload. It takes one
request beat per cycle from the request parser on its west edge, hashes each key to one of 512 buckets, keeps the
operations of a bucket in order in a 56-entry reservation station, answers a get from a set still in flight on the
same key, hands the word of a completing operation to the next operation on its key, sends table reads and writes
to the DRAM-backed hash-table engine on its south edge, and returns every answer to the response builder on its east
edge. It is one flat block in ASAP7 at 800 MHz with 14 fakeregfile_64x64 register-file macros and about 55,000
cells, delivered as two layouts: the frozen design on the installed kit, and its re-closure by ECO for a kit update.

![Layout](runs/layout.png)

Release 1.1 changes the RTL after the second sign-off for two requirements that release 1.0 did not meet: the
successor of an incr, decr or CAS head is now taken in the cycle after the head's write response, as behind a get or
set, and returned words are kept in the value buffer, so a successor that cannot take its head's word at the
hand-over (a table response waiting, the CAS registers full) takes it later from the head's slot instead of reading
the table. The specification, the interface manual, the review (doc/design_review.rst, cases 23 to 31), the pipeline
model and the bench changed first; the RTL is frozen a third time at commit 140ecd1.

Both layouts of release 1.1 are signed off. Run 59, `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit
469d4a5, rebuilt both from an empty build folder and ended SIGNOFF PASS for kvsched (28 passed) and for kvsched_eco
(29 passed), with every own check of both layouts passed. The ECO's worst setup end is +0.9 ps in func at SS; run 56
had missed it by 2.1 ps. The ECO now ends with a repair on the routed database that sizes cells and swaps like pins
on the late paths, reroutes only what it changes and takes back a round that loses, with no clock cell changed
(runs/eco_release_1_1.rst). With the release bars, in the build of run 59, `signoff run --release` ended SIGNOFF
PASS for kvsched (29 passed) and kvsched_eco (30 passed), each with its record 18 of 18 (run 60).

Release 1.0 is commit 52eb181 and builds from its own checkout; runs/signoff_release.rst records its sign-off.

## Targets and results

Every figure comes from run 59, `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit 469d4a5 (RTL
140ecd1), unless the row names another source. Its frozen layout equals runs 51, 53 and 56 byte for byte, and its
figures of the frozen design equal run 56's. Figures that rest on the register-file macros use their typical-only
view and are estimates. Slack is the sign-off command's, on extracted parasitics with 5% OCV and 30 ps (setup) or
10 ps (hold) of uncertainty.

| Target | Limit | Frozen design | ECO for the kit update |
|---|---|---|---|
| throughput at the 1:1 get/set mix | 533 M ops/s | 533.33 M ops/s at an 84-cycle round trip (bench test=workload) | 533.33 on the ECO netlist (own bench goals) |
| forwarded get, west to east | at most 9 cycles | 8 cycles (bench test=forward) | 8 on the ECO netlist |
| same-key successor selected the cycle after its head completes | t + 1 | behind every head type (get, set, incr, decr, CAS swapped and not): a get successor's answer at t + 3, an incr, decr or CAS successor's write at t + 8 (bench test=forward) | same RTL |
| hot-key chain of gets | one a cycle | 1.00 answers a cycle (FIGURE chain_gets_per_cycle) | same RTL |
| instances | about 50,000 | 55,494 cells synthesized, 66,020 in the final layout | 67,456 in the final layout |
| entry count | 48 to 64 | 56, full rate up to 84-cycle round trips | same |
| setup at SS, 30 ps uncertainty, 5% OCV | 0 ps | func +14.2 ps (TT +151.1, FF +223.2); shift +8,764 ps at 10 ns | func +0.9 ps (TT +136.3, FF +207.1); shift +8,751 ps at 10 ns |
| hold at SS, TT and FF, 10 ps uncertainty | 0 ps | func 14.1, 10.8, 4.2 ps; shift 14.1, 10.8, 4.2 ps | func 16.6, 8.3, 1.3 ps; shift 16.6, 8.3, 1.3 ps |
| select loop | 60 ps of setup slack | the pick 108.2 ps at SS; 20.3 ps over every station register, set by paths outside the loop (make select-loop on run 51's layout) | not measured |
| slew, capacitance, fanout, port buffers | Liberty and SDC | met; port-register skew 52.5 ps at SS against 62.5 ps | met; port-register skew 56.1 ps at SS (72.2 ps in run 53) |
| static IR drop, 2 mW a macro | 3% a rail | 1.56% VDD, 1.63% VSS at 121.3 mW of workload power | 1.56% VDD, 1.63% VSS at 122.7 mW |
| DRC, LVS, routing | clean | 0 router violations; DRC clean on the 56 of 276 windows of its draw, and on 221 over 22 draws (seeds 2 to 22 beside it; 55 never checked); LVS pass | 0 router violations; DRC clean on the 56 windows of its draw, and on 185 over seven draws (seeds 2 to 7 in runs 58 and 60, on the same layout; 91 never checked); LVS pass |
| antenna | no violation | not judged: the kit has no antenna rules | not judged |
| banned cells of the kit update | none | 1,349 instances, which the ECO swaps (the frozen design is built on the installed kit) | none (own check of the derived list) |
| macros, pins and outline | as frozen | core 216.00 x 108.00 um, die 220.32 x 112.32 um (24,746 um2), fixed at the first RTL freeze | equal to the frozen DEF (own check); the clock tree keeps its cells, places and sinks, 292 clock cells resized or given their SLVT twins, and listed |
| SLVT share | at most 28% | 8.5% of the final cells | 9.6% |
| utilization | 54% | 53.8% placed, 54.9% final (own floorplan check, band 51% to 55%) | 55.5% final (not checked by the own floorplan check) |
| clock | one tree, macros about 60 ps early at FF | registers within 73.2 ps at SS (40.9 ps at FF), the gates behind the advance clocked late on purpose; macros 59.1 ps early at FF (106.1 ps at SS) | registers within 86.5 ps at SS (59.1 ps at FF), the late gates' registers earlier and their gates later; macros 61.2 ps early at FF (107.9 ps at SS); own clock check passed |
| scan | 16 chains, shifting end to end | 16 chains of 761 to 762, ordered by clock leaf, each shifted end to end on the final netlist | the same 16 chains, shifted end to end |
| four-state outputs after reset | none unknown | none, on the synthesized and the final netlist | none on the final netlist |
| coverage | 90% of lines and branches | 100% of lines (899), 99.68% of branches (307 of 308) | same RTL |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 95% (19 of 20 in control); one control mutant set aside by the sign-off's rule in run 59; survivors listed under Open | same RTL |

## RTL freeze

The RTL is frozen a third time at commit 140ecd1, after the atomic hand-over in the cycle after the write response
and the returned words in the value buffer (doc/design_review.rst, cases 20, 21 and 23 to 31). The second freeze was
commit f27f7d7, the first c1c0f63. The outline is the one fixed at the first freeze in flow/config.mk: die 220.32 x
112.32 um (24,746.34 um2), core 216.00 x 108.00 um (23,328.00 um2). The frozen layout is at 53.8% utilization placed
and 54.9% final (runs 51, 53 and 56). The first layout of the third freeze ended at 56.5% and -42.2 ps; the station's
parking was made smaller and the flow's budgets read again to reach the band (runs/release_1_1_closure.rst).

## Closed and open

Closed:

- the specification, the interface manual, the floorplan chapter, the integration notes, the hand-off views manual,
  the kit update chapter and the review table (doc/), with the atomic hand-over, the parked successors and their
  review
- two protocol models in Murphi (make model), the pipeline model extended with the early lane read, the returned
  words, parking and resume, with every counterexample kept as a case in tests/cases/ and in the bench
- the RTL at 56 entries, and the self-checking testbench of twelve runs, with the successor of every head type at
  its exact cycle at the ports, chains that meet waiting table responses, a CAS successor with the CAS registers
  full and a value beat against a returned word
- constraints for the modes func and shift, synthesis, equivalence, floorplan, pins, power grid, scan with the
  chains ordered by clock leaf, placement, clock tree, routing with a repair on the routed database in both modes,
  fill, GDS and the hand-off views of both layouts (GDS, LEF, Liberty of func and shift at SS, TT and FF, netlist,
  SPEF, SDC, STIL)
- release 1.1, sign-off of both layouts: run 59 from a clean clone of 469d4a5 with every own check passed and its
  record in runs/signoff.csv, and the release bars of both levels in run 60 (SIGNOFF PASS, record 18 of 18 each);
  the frozen layout is that of runs 51, 53 and 56 byte for byte
- the ECO's setup: +0.9 ps in func at SS in run 59, from -2.1 ps at one end in run 56 and -20.5 ps at 53 ends in run
  53. A repair on the routed database after the ECO's six rounds sizes cells and swaps like pins on the late paths,
  reroutes only what it changes and takes back a losing round; it changes no clock cell, and the ECO fails where it
  would (runs/eco_release_1_1.rst, run 58)
- the ECO's port-register skew: 56.1 ps at SS in run 56 against 62.5 ps (72.2 ps in run 53), with the clock
  gates whose enables miss on their SLVT twins and faster trees of their own, and every clock driver's size held to a
  bound of 53 ps from the mean in the ECO's own measure (runs/eco_release_1_1.rst)
- the ECO's clock-cell list: the [frozen] table of the ECO's sign-off configuration lists exactly the 292 clock cells
  that the ECO changes, written by make eco-clock-sizes-renew from the ECO's own list, and make eco-clock-sizes fails
  with the names when the two differ (seen to fail on tests/cases/eco_clock_sizes_*.txt)
- the hand-off views manual and the integration notes carry run 56's figures of both layouts (timing models, clock
  report, scan chains, sign-off slack, drop and power); the views sessions' own hold slack on scan_en was not read,
  and the manuals give the sessions' worst hold as its lower bound
- DRC draws: 22 of the frozen layout and seven of the final ECO layout, all clean, checked 221 and 185 of the 276
  windows at least once (runs/eco_release_1_1.rst)

Open:

- the ECO's setup margin is 0.9 ps at its worst end in func at SS (run 59). Every input's budget counts from the
  register nearest the mean clock arrival, so a change to the ECO's clock that moves the mean moves those ends by a
  few picoseconds; the ECO therefore holds its clock after the sixth round
- the select loop: the pick keeps 108.2 ps at SS, but make select-loop's lower bound over every station register is
  20.3 ps, set by the link register's path into the resume candidate, which lies outside the loop
- an incr or decr head whose write response meets a busy value read port, or waits in the skid entry, answers one
  cycle later, and its successor with it; a successor of a head that missed and that C cannot take reads the table
  (doc/spec.rst, Known weaknesses)
- the installed technology LEF sets no wire capacitance, so the kit update's derived LEF equals it, and the +10% on
  M2 to M5 reaches the tools through the extraction rules and the layer RC alone (doc/kit_update.rst)
- the ECO's hold margin at FF is 1.3 ps (run 59), against 4.2 ps in the frozen layout, since its hold repair pads
  only the ends that miss; and its sixth route closed only at the third call of the router, at a spot near (79, 50)
  um that the ECO's cells crowd (runs/eco_release_1_1.rst)
- the ECO layout's final utilization is 55.5%, above the floorplan check's band of 51% to 55%, which the ECO's
  own checks do not run
- DRC: the deck checks 56 of the 276 windows a draw. The 22 draws of the frozen layout (run 59's and seeds 2 to 22)
  were all clean and checked 221 windows at least once; 55 were never checked, 47 of them in the three top rows under
  and beside the macro row. The seven draws of the final ECO layout (run 59's and seeds 2 to 7) were all clean and
  checked 185 windows, 91 never, 55 of them in the three top rows; the draw of seed 8 ended in error when the disk
  filled and is not counted (runs/eco_release_1_1.rst)
- mutants: two survive in run 59 and three in runs 53 and 56. In control, lost resets of an entry's phase and length
  bits, which no port can show (make reset-proof, outside CI, ended undecided, so it fails; runs/signoff_rerun.rst);
  run 59's sign-off set the phase-bit mutant (91) aside by its rule, without proof, as one that changes only scan
  mode, and drew another, so it stays listed here. Of all,
  the link register's entry stuck at 0 in the tail check (has_next_now of entry 52). The bucket images of P1 to P3 are
  corrected on the edge of a link, so the operation that P4 checks in the next cycle names the new tail and never
  reads that entry; no bench case was found that shows it, and the term is listed here as redundant
- two sign-off runs side by side ran out of the machine's 47 GB in runs 32 and 39; the sign-off runs one at a time
- the commit messages of 707fcc4 and 6647e37 misstate a figure; runs/ gives the right ones

## Use

The project needs the machine's `signoff` command, which is its sign-off, and the tools named in
[tools/README.rst](tools/README.rst), which gives their versions and which tool runs each step. The open tools are
Verilator, OpenROAD with OpenROAD-flow-scripts, KLayout and rumur.

| Command | Does |
|---|---|
| `make sim` | the bench's twelve runs in Verilator |
| `make sim-fourstate` | the same runs in the four-state simulator |
| `make model` | both Murphi models, each rule as planned and as fixed (outside CI) |
| `make reset-proof` | proofs that the two surviving lost resets show at no port (outside CI; undecided, so it fails) |
| `make synth` | synthesis to build/synth/kvsched.v with a cell report |
| `make layout-ci` | floorplan, scan, placement and the layout checks |
| `make layout-timing` | placed timing at SS, grouped by register |
| `make cts route finish` | clock tree, routing, fill and GDS |
| `make equivalence NETLIST=...` | equivalence of a netlist with the RTL |
| `make select-loop` | the select loop's setup slack on the final layout (`LAYOUT_VARIANT=eco` for the ECO), a report |
| `make views` | the hand-off views of the frozen layout in build/views, with their check |
| `make kit-update` | the kit update derived from the installed kit into build/kit, and `make kit-update-check` its check |
| `make eco` | the ECO of the kit update on the frozen layout, as the layout variant eco |
| `make eco-clock-sizes-renew` | the clock exceptions of the ECO's sign-off configuration, written from the ECO's own list after a change of the ECO |
| `make own-checks`, `make own-checks-eco` | the project's own checks of each layout |
| `make signoff` | everything above from a clean checkout for both layouts, with their views, sign-off and own checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `bash .ci/run` | what CI runs on every landing |

build/ holds every result and is never committed.
