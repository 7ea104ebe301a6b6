# kvsched

kvsched is the key-value operation scheduler of one port of a 2x200G SmartNIC's key-value offload. It takes one
request beat per cycle from the request parser on its west edge, hashes each key to one of 512 buckets, keeps the
operations of a bucket in order in a 56-entry reservation station, answers a get from a set still in flight on the
same key, hands the word of a completing operation to the next operation on its key, sends table reads and writes
to the DRAM-backed hash-table engine on its south edge, and returns every answer to the response builder on its east
edge. It is one flat block in ASAP7 at 800 MHz with 14 fakeregfile_64x64 register-file macros and about 55,000
cells, delivered as two layouts: the frozen design on the installed kit, and its re-closure by ECO for a kit update.

![Layout](runs/layout.png)

Release 1.2 changes the RTL of release 1.1 for the liveness of the response path. A chain of gets fed one a cycle
could hold south_rsp_ready low for as long as it was fed, so an engine that presents nothing while the port is
closed never answered another key's request; and the resume candidate was the parked head of lowest index, so a
successor parked behind a head of high index could wait for thousands of cycles beside a hot key. The block now
opens the response port after 32 closed cycles while a table request is outstanding or a parked successor waits,
and chooses the resume candidate round robin from the head last attempted (doc/spec.rst, Parked successors). While
a table request is outstanding, south_rsp_ready is low for at most 36 cycles in a row, and a waiting successor is
attempted within 2,800 cycles, east backpressure aside (interface manual, Throughput and latency). The RTL is frozen
a fourth time at commit 8bf3a50.

Both layouts of release 1.2 are signed off. Run 67, `signoff run signoff/kvsched.toml --record` in the build folder
that made the frozen layout from the committed files (RTL 8bf3a50), ended SIGNOFF PASS for kvsched (28 passed), and
every own check of the frozen layout passed. The kit-update ECO of that layout first left router violations in a
spot of dense station logic near (75, 50) um (run 66); with its new and resized cells legalized one site apart it
routed every round cleanly (run 68), and run 69, `signoff run signoff/kvsched_eco.toml --record` with every own check
of the ECO, ended SIGNOFF PASS for kvsched_eco (29 passed), setup +7.9 ps in func at SS. The two levels were signed
off in two build folders, each made from committed files; `make signoff` on a clean clone of the final commit, which
rebuilds both, was not run (runs/release_1_2.rst).

Release 1.1 is commit 59444ce (RTL 140ecd1); both of its layouts were signed off in run 59 and it builds from its own
checkout (runs/eco_release_1_1.rst). Release 1.0 is commit 52eb181 (runs/signoff_release.rst).

## Targets and results

The frozen design's figures come from run 67 (commit e7c8d7a, on the layout that 335364b builds) and the ECO's
from run 69 (commit 079a166 with the ECO flow of 8bc7030), both SIGNOFF PASS, and from the own checks of the same
builds, unless the row names another source. Figures that rest on the register-file macros use their typical-only
view and are estimates.
Slack is the sign-off command's, on extracted parasitics with 5% OCV and 30 ps (setup) or 10 ps (hold) of
uncertainty.

| Target | Limit | Frozen design | ECO for the kit update |
|---|---|---|---|
| throughput at the 1:1 get/set mix | 533 M ops/s | 533.33 M ops/s at an 84-cycle round trip (bench test=workload) | 533.33 on the ECO netlist (own bench goals) |
| forwarded get, west to east | at most 9 cycles | 8 cycles (bench test=forward) | 8 on the ECO netlist |
| same-key successor selected the cycle after its head completes | t + 1 | behind every head type (get, set, incr, decr, CAS swapped and not): a get successor's answer at t + 3, an incr, decr or CAS successor's write at t + 8 (bench test=forward) | same RTL |
| hot-key chain of gets | one a cycle | 1.00 answers a cycle where no other table request is outstanding (FIGURE chain_gets_per_cycle) | same RTL |
| response port while a table request is outstanding | every request answered | south_rsp_ready low for at most 36 cycles in a row; 32 and 33 in the bench's liveness cases, where an incr beside a fed chain answers in 90 cycles (FIGURE fed_chain_incr_cycles) | same RTL; on RTL 140ecd1, 3,010 cycles in the same case |
| parked successor | taken later, bounded | attempted within 56 attempts and 2,800 cycles; 91 cycles at most in the hot-key case, where a get parked behind entry 55 answers 16 cycles after its CAS head | same RTL; on RTL 140ecd1, 27,148 cycles |
| instances | about 50,000 | 55,587 cells synthesized, 65,557 standard cells in the final layout | 66,190 standard cells in the final layout |
| entry count | 48 to 64 | 56, full rate up to 84-cycle round trips | same |
| setup at SS, 30 ps uncertainty, 5% OCV | 0 ps | func +10.2 ps (TT +145.5, FF +212.7); shift +8,352 ps at 10 ns | func +7.9 ps (TT +141.0, FF +211.0); shift +8,340 ps at 10 ns |
| hold at SS, TT and FF, 10 ps uncertainty | 0 ps | func 16.7, 10.5, 3.5 ps; shift 16.7, 10.5, 3.5 ps | func 9.5, 4.6, 0.6 ps; shift 9.5, 4.6, 0.6 ps |
| select loop | 60 ps of setup slack | the pick 76.1 ps at SS; 20.9 ps over every station register, set by the link register's path into an entry's state, outside the loop (make select-loop) | not measured |
| slew, capacitance, fanout, port buffers | Liberty and SDC | met; port-register skew 50.5 ps at SS in func against 62.5 ps | met; port-register skew 54.6 ps at SS in func |
| static IR drop, 2 mW a macro | 3% a rail | 1.56% VDD, 1.64% VSS at 121.0 mW of workload power | 1.56% VDD, 1.64% VSS at 122.0 mW |
| DRC, LVS, routing | clean | 0 router violations; DRC clean on the 56 of 276 windows of its draw; LVS pass | 0 router violations; DRC clean on the 56 windows of its draw; LVS pass |
| antenna | no violation | not judged: the kit has no antenna rules | not judged |
| banned cells of the kit update | none | present in the frozen design, which is built on the installed kit; the ECO replaced 1,339 | none (own check of the derived list) |
| macros, pins and outline | as frozen | core 216.00 x 108.00 um, die 220.32 x 112.32 um (24,746 um2), fixed at the first RTL freeze | equal to the frozen DEF (own check); the clock tree keeps its cells, places and sinks, 144 clock drivers resized or given their SLVT twins, and listed |
| SLVT share | at most 28% | 4.9% of the final standard cells | 5.3% |
| utilization | 54% | 53.9% placed, 54.9% final (own floorplan check, band 51% to 55%) | 55.1% final (the floorplan check's reading; not among the ECO's own checks) |
| clock | one tree, macros about 60 ps early at FF | registers within 79.9 ps at SS (43.6 ps at FF), the gates behind the advance clocked late on purpose; macros 63.8 ps early at FF (110.5 ps at SS) | registers within 80.5 ps at SS (49.8 ps at FF); macros 64.9 ps early at FF (111.5 ps at SS); own clock check passed |
| scan | 16 chains, shifting end to end | 16 chains of 762, ordered by clock leaf, each shifted end to end on the final netlist | the same 16 chains, shifted end to end |
| four-state outputs after reset | none unknown | none, on the synthesized and the final netlist | none on the final netlist |
| coverage | 90% of lines and branches | 100% of lines (924), 99.69% of branches (321 of 322) | same RTL |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 90% (18 of 20 in control) in run 70, after the resume-order round of d53c1f6 (93.3% in run 67); survivors listed under Open | 93.3% and 90% in run 69, before that round |

## RTL freeze

The RTL is frozen a fourth time at commit 8bf3a50, after the port count and the round-robin resume (doc/design_review.rst,
cases 32 and 33). The third freeze was commit 140ecd1, the second f27f7d7, the first c1c0f63. The outline is the
one fixed at the first freeze in flow/config.mk: die 220.32 x 112.32 um (24,746.34 um2), core 216.00 x 108.00 um
(23,328.00 um2). The frozen layout of release 1.2 is at 53.9% utilization placed and 54.9% final (run 64, the layout
that run 67 signed off). Its first layouts ended at 55.5% and 55.1%, above the band, until the constant inputs of
each macro shared one tie cell (runs/release_1_2.rst).

## Closed and open

Closed:

- the specification, the interface manual, the floorplan chapter, the integration notes, the hand-off views manual,
  the kit update chapter and the review table (doc/), with the response port's count, the round-robin resume and
  their bounds, and the interface manual's input paths, west_ready, counters 5, 6 and 10, outstanding requests and
  order within a bucket given once each
- two protocol models in Murphi (make model), the pipeline model extended with the early lane read, the returned
  words, parking and resume, with every counterexample kept as a case in tests/cases/ and in the bench
- the RTL at 56 entries, and the self-checking testbench of twelve runs, with the successor of every head type at
  its exact cycle at the ports, chains that meet waiting table responses, a CAS successor with the CAS registers
  full, a value beat against a returned word, and in the issues run the liveness cases (a chain of gets fed one a
  cycle beside an incr with an engine that counts its latency only in open cycles, and a parked successor of entry
  55 beside a hot key) and the order of resumes among parked heads; the liveness cases fail on RTL 140ecd1
- constraints for the modes func and shift, synthesis, equivalence, floorplan, pins, power grid, scan with the
  chains ordered by clock leaf, placement, clock tree, routing with a repair on the routed database in both modes,
  fill, GDS and the hand-off views of both layouts (GDS, LEF, Liberty of func and shift at SS, TT and FF, netlist,
  SPEF, SDC, STIL); the views manual and the integration notes carry run 67's frozen figures and release 1.1's ECO
  figures (run 59), and the ECO's views of run 69 are not yet read into them (listed under Open)
- release 1.2, sign-off of both layouts: run 67 (kvsched) and run 69 (kvsched_eco), every own check passed, their
  record in runs/signoff.csv; the ECO's [frozen] table lists its 144 clock drivers, written by make
  eco-clock-sizes-renew
- the ECO's routing on the new frozen layout: new and resized cells are legalized one site apart, and every round
  routed in one call (run 68); no ECO script or patch of release 1.1 became unneeded, the kit update still runs
  flow/eco.tcl
- release 1.1, sign-off of both layouts of RTL 140ecd1 in runs 59 and 60 (runs/eco_release_1_1.rst)

Open:

- the two levels of release 1.2 were signed off in two build folders (runs 67 and 69), each made from committed
  files; `make signoff` on a clean clone, which rebuilds both in one folder, was not run for release 1.2
- the hand-off views manual and the integration notes give release 1.1's ECO figures (run 59); the views of
  release 1.2's ECO, made in run 69's build, have not been read into them
- the ECO's hold margin is 0.6 ps at FF (run 69), since its hold repair pads only the ends that miss, and its setup
  margin 7.9 ps; the ECO layout's utilization is 55.1%, above the floorplan check's band, which the ECO's own checks
  do not run
- the select loop: the pick keeps 76.1 ps at SS, but make select-loop's lower bound over every station register is
  20.9 ps, set by the link register's path into an entry's state, which lies outside the loop
- an incr or decr head whose write response meets a busy value read port, or waits in the skid entry, answers one
  cycle later, and its successor with it; a successor of a head that missed and that C cannot take reads the table;
  a chain that another operation waits on stops at least every 32 closed cycles, and a parked CAS that finds fewer
  than two free CAS registers waits for another round of attempts (doc/spec.rst, Known weaknesses)
- the installed technology LEF sets no wire capacitance, so the kit update's derived LEF equals it, and the +10% on
  M2 to M5 reaches the tools through the extraction rules and the layer RC alone (doc/kit_update.rst)
- DRC: the deck checks 56 of the 276 windows a draw, and each layout of release 1.2 was drawn once (the draws of
  runs 67 and 69); the other windows were not checked
- mutants: run 70 left three, run 67 four. In control, lost resets of an entry's phase and length bits (91, 106), which no port can
  show (make reset-proof, outside CI, ended undecided, so it fails; runs/signoff_rerun.rst). Of all, the link
  register's entry stuck at 0 in the tail check (17, has_next_now of entry 52), whose term is listed as redundant
  since the bucket images of P1 to P3 are corrected on the edge of a link; and bit 1 of the resume search's last
  attempted head stuck at 0 in entry 2's compare (19), which survived runs 67 and 69; the issues run's resume-order
  case gained a round (d53c1f6) that fails on a copy of the RTL with that compare mutated, and run 70 caught it
  (runs/release_1_2.rst)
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
