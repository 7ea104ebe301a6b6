# kvsched

kvsched is the key-value operation scheduler of one port of a 2x200G SmartNIC's key-value offload. It takes one
request beat per cycle from the request parser on its west edge, hashes each key to one of 512 buckets, keeps the
operations of a bucket in order in a 56-entry reservation station, answers a get from a set still in flight on the
same key, hands the word of a completing operation to the next operation on its key, sends table reads and writes
to the DRAM-backed hash-table engine on its south edge, and returns every answer to the response builder on its east
edge. It is one flat block in ASAP7 at 800 MHz with 14 fakeregfile_64x64 register-file macros and about 55,000
cells, delivered as two layouts: the frozen design on the installed kit, and its re-closure by ECO for a kit update.

![Layout](runs/layout.png)

Release 1.3 is the RTL frozen a fifth time at commit adf4f55. A CAS successor is never parked: C takes it at its
head's hand-over while two of the four CAS registers are free and no CAS waits for its table read, and otherwise it
reads the table, so every CAS that waits for a CAS register waits in the station and is picked oldest first
(specification, Forwarding, and Wake and select). A CAS that waits for a register is picked before every CAS accepted
after it, within 13 holding times of a CAS register (interface manual, Throughput and latency).

Both layouts of release 1.3 are signed off. Run 92, `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit
f235778, built the frozen layout, its views, the kit update, the ECO and its views from the committed files and gave
SIGNOFF PASS for kvsched (28 passed) and for kvsched_eco (29 passed), with every own check of both layouts passed.
Run 93, the same command on a clean clone of 28c0a90 on a second build machine, gave both SIGNOFF PASS again with
every own check passed, with final DEFs of the same SHA-256 as run 92's and the same recorded figures; only its
mutant draw differs (see mutants below). Later commits change documents and run records only. The figures are in
runs/signoff.csv and runs/release_1_3.rst.

Release 1.2 is commit 0e80219 (RTL 8bf3a50); its layouts were signed off in runs 67 and 69, in two build folders
(runs/release_1_2.rst). Release 1.1 is commit 59444ce (RTL 140ecd1); both of its layouts were signed off in run 59
and it builds from its own checkout (runs/eco_release_1_1.rst). Release 1.0 is commit 52eb181
(runs/signoff_release.rst).

## Targets and results

The figures of both layouts come from run 92, `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit
f235778, from its sign-off reports and the own checks that it ran, unless the row names another source. Figures that
rest on the register-file macros use their typical-only view and are estimates. Slack is the sign-off command's, on
extracted parasitics with 5% OCV and 30 ps (setup) or 10 ps (hold) of uncertainty.

| Target | Limit | Frozen design | ECO for the kit update |
|---|---|---|---|
| throughput at the 1:1 get/set mix | 533 M ops/s | 533.33 M ops/s at an 84-cycle round trip (bench test=workload) | 533.33 on the ECO netlist (own bench goals) |
| forwarded get, west to east | at most 9 cycles | 8 cycles (bench test=forward) | 8 on the ECO netlist |
| same-key successor selected the cycle after its head completes | t + 1 | behind every head type (get, set, incr, decr, CAS swapped and not): a get successor's answer at t + 3, an incr, decr or CAS successor's write at t + 8 (bench test=forward) | same RTL |
| hot-key chain of gets | one a cycle | 1.00 answers a cycle where no other table request is outstanding (FIGURE chain_gets_per_cycle) | same RTL |
| response port while a table request is outstanding | every request answered | south_rsp_ready low for at most 36 cycles in a row; 32 and 33 in the bench's liveness cases, where an incr beside a fed chain answers in 90 cycles (FIGURE fed_chain_incr_cycles) | same RTL |
| parked successor (get, incr or decr) | taken later, bounded | attempted within 56 attempts and 2,800 cycles; 80 cycles at most in the hot-key case, where a get parked behind entry 55 answers 9 cycles after its CAS head (FIGURE hot_key_successor_wait) | same RTL |
| CAS that waits for a CAS register | picked before every later CAS, bounded | picked before every CAS accepted after it, within 13 holding times of a register; in the bench's CAS order case 79 of 111 CAS waited, the longest 4,740 cycles, and the latest CAS successor answered 5,102 cycles after its head, against 12,656 cycles for that engine (FIGURE cas_successor_wait) | same RTL |
| instances | about 50,000 | 55,591 cells synthesized, 65,113 standard cells in the final layout | 66,027 standard cells in the final layout |
| entry count | 48 to 64 | 56, full rate up to 84-cycle round trips | same |
| setup at SS, 30 ps uncertainty, 5% OCV | 0 ps | func +35.7 ps (TT +169.9, FF +236.0); shift +8,461 ps at 10 ns | func +4.2 ps (TT +144.8, FF +213.8); shift +8,448 ps at 10 ns |
| hold at SS, TT and FF, 10 ps uncertainty | 0 ps | func 18.9, 11.2, 4.0 ps; shift 18.9, 11.2, 4.0 ps | func 20.4, 11.5, 4.6 ps; shift 20.4, 11.5, 4.6 ps |
| select loop | 60 ps of setup slack | the pick 138.2 ps at SS; 36.7 ps over every station register, set by the link register's path into an entry's state, outside the loop (make select-loop on run 92's layout) | the pick 113.7 ps at SS; 18.0 ps over every station register, from the link register into an entry's state (make select-loop on run 92's ECO layout) |
| slew, capacitance, fanout, port buffers | Liberty and SDC | met; port-register skew 57.5 ps at SS in func against 62.5 ps | met; port-register skew 57.6 ps at SS in func |
| static IR drop, 2 mW a macro | 3% a rail | 1.56% VDD, 1.63% VSS at 120.9 mW of workload power | 1.56% VDD, 1.63% VSS at 121.5 mW |
| DRC, LVS, routing | clean | 0 router violations; DRC clean on the 56 of 276 windows of its draw; LVS pass | 0 router violations; DRC clean on the 56 windows of its draw; LVS pass |
| antenna | no violation | not judged: the kit has no antenna rules | not judged |
| banned cells of the kit update | none | present in the frozen design, which is built on the installed kit; the ECO replaced 1,617, 914 of them by their twin and an inverter | none (own check of the derived list) |
| macros, pins and outline | as frozen | core 216.00 x 108.00 um, die 220.32 x 112.32 um (24,746 um2), fixed at the first RTL freeze | equal to the frozen DEF (own check); the clock tree keeps its cells, places and sinks, and no clock driver is resized |
| SLVT share | at most 28% | 5.7% of the final standard cells | 5.9% |
| utilization | 54% | 53.9% placed, 54.9% final (own floorplan check, band 51% to 55%) | 55.1% final (the floorplan check's reading on run 92's ECO layout; not among the ECO's own checks) |
| clock | one tree, macros about 60 ps early at FF | registers within 81.7 ps at SS (48.1 ps at FF), the gates behind the advance clocked late on purpose; macros 56.3 ps early at FF (100.3 ps at SS) | registers within 82.7 ps at SS (48.2 ps at FF); macros 57.0 ps early at FF (101.7 ps at SS); own clock check passed |
| scan | 16 chains, shifting end to end | 16 chains of 761 to 762, ordered by clock leaf, each shifted end to end on the final netlist | the same 16 chains, shifted end to end |
| four-state outputs after reset | none unknown | none, on the synthesized and the final netlist | none on the final netlist |
| coverage | 90% of lines and branches | 99.78% of lines (916 of 918), 99.37% of branches (316 of 318); the bench no longer reaches a resume candidate made owed by the port count, and reaches no idle step of the capture register (listed under Open) | same RTL |
| mutants | 85% of 30, 70% of 20 in control | 96.7% (29 of 30), 90% (18 of 20 in control); survivors listed under Open; run 93: 96.7% and 95% (19 of 20), its draw setting survivor 91 aside by the command's own rule | 96.7% and 90%, the same survivors; run 93: 96.7% and 95% |

## RTL freeze

The RTL is frozen a fifth time at commit adf4f55, after the CAS register order (design review, case 34).
The fourth freeze was commit 8bf3a50, the third 140ecd1, the second f27f7d7, the first c1c0f63. The outline is the
one fixed at the first freeze in flow/config.mk: die 220.32 x 112.32 um (24,746.34 um2), core 216.00 x 108.00 um
(23,328.00 um2). The frozen layout of release 1.3 is at 53.9% utilization placed and 54.9% final (run 92).

## Closed and open

Closed:

- the specification, the interface manual, the floorplan chapter, the integration notes, the hand-off views manual,
  the kit update chapter and the review table (doc/), with the CAS register order and its bound, the response
  port's count, the round-robin resume and their bounds given once each; the floorplan chapter, the views manual and the
  integration notes carry the figures of both layouts of run 92
- two protocol models in Murphi (make model), the pipeline model with the early lane read, the returned words,
  parking, resume and the CAS register order (switch CAS_ORDER), with every counterexample kept as a case in
  tests/cases/ and in the bench
- the RTL at 56 entries, and the self-checking testbench of twelve runs, with the successor of every head type at
  its exact cycle at the ports, chains that meet waiting table responses, a CAS successor with the CAS registers
  full, a value beat against a returned word, and in the issues run the liveness cases, the order of resumes among
  parked heads and the CAS order case (CAS successors of many keys beside CAS traffic that holds the registers, with
  the order of register claims and each successor's bound checked); the liveness cases fail on RTL 140ecd1 and the
  CAS order case on RTL 8bf3a50
- constraints for the modes func and shift, synthesis, equivalence, floorplan, pins, power grid, scan with the
  chains ordered by clock leaf, placement, clock tree with late gates behind the pipeline advance, routing with a
  repair on the routed database in both modes, fill, GDS and the hand-off views of both layouts (GDS, LEF, Liberty of
  func and shift at SS, TT and FF, netlist, SPEF, SDC, STIL)
- release 1.3, sign-off of both layouts by one `make signoff SIGNOFF_ARGS=--record` on a clean clone of f235778
  (run 92): SIGNOFF PASS for kvsched (28 passed) and kvsched_eco (29 passed) and every own check of both layouts;
  repeated by run 93 on a clean clone of 28c0a90 with the same layouts and verdicts; the record is in
  runs/signoff.csv; the ECO resizes no clock driver, so the [frozen] exceptions of kvsched_eco are empty (make
  eco-clock-sizes-renew)
- the kit update's ECO on the frozen layout closes in two rounds (run 92); no ECO script or patch became unneeded,
  and the kit update still runs flow/eco.tcl
- release 1.2 (runs 67 and 69) and release 1.1 (runs 59 and 60), signed off on their own commits
  (runs/release_1_2.rst, runs/eco_release_1_1.rst)

Open:

- coverage: the bench does not reach a resume candidate made owed by the port count (rtl/kvs_response.sv, the set of resume_owed), nor an idle step of the capture register (99.78% of lines, 99.37% of branches in run 92)
- the ECO's setup margin is 4.2 ps and its hold margin 4.6 ps at FF (run 92)
- the ECO layout's utilization is 55.1% (the floorplan check on run 92's ECO layout), above the floorplan check's
  band, which the ECO's own checks do not run
- the select loop: the pick keeps 138.2 ps at SS in the frozen layout and 113.7 ps in the ECO's, but make
  select-loop's lower bound over every station register is 36.7 ps and 18.0 ps, below the 60 ps, set by the link
  register's paths into an entry's state, which lie outside the loop (on both layouts of run 92)
- a CAS successor that C cannot take reads the table, so it takes a second round trip and holds its CAS register
  through both; CAS-only traffic in the bench's CAS order case accepts 111 operations in 8,000 cycles. The station's flag of a waiting CAS counts only entries that are ready, so in the cycle in which a
  CAS is woken C can still take a CAS successor, and C wakes a CAS successor even in the cycle in which the waiting
  CAS is picked with two registers still free (specification, Known weaknesses)
- an incr or decr head whose write response meets a busy value read port, or waits in the skid entry, answers one
  cycle later, and its successor with it; a successor of a head that missed and that C cannot take reads the table;
  a chain that another operation waits on stops at least every 32 closed cycles (specification, Known weaknesses)
- the tie cells that the floorplan shares among each macro's constant inputs are split again by the resize step and
  the setup repairs, so the final layouts keep 923 tie cells (runs/release_1_3.rst)
- the installed technology LEF sets no wire capacitance, so the kit update's derived LEF equals it, and the +10% on
  M2 to M5 reaches the tools through the extraction rules and the layer RC alone (kit update chapter)
- DRC: the deck checks 56 of the 276 windows a draw; each layout of release 1.3 was drawn in run 92 and again in
  run 93, whose windows were not compared with run 92's; windows outside those draws were not checked
- mutants: run 92 left three (run 93 set 91 aside by the sign-off command's rule, without proof, and drew a mutant that the bench caught, so 91 stands as a weakness): in control, lost resets of an entry's phase and length bits (91, 106), which no port can show (make reset-proof, outside CI, ended undecided, so it fails; runs/signoff_rerun.rst), and of all the link register's entry stuck at 0 in the tail check (17, has_next_now of entry 52), whose term is listed as redundant
- make model takes about 45 minutes at four threads, and its increment run came within 15 s of its 300 s limit on a
  loaded machine; it stays outside CI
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
