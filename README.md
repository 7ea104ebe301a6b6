# kvsched

kvsched is the key-value operation scheduler of one port of a 2x200G SmartNIC's key-value offload. It takes one
request beat per cycle from the request parser on its west edge, hashes each key to one of 512 buckets, keeps the
operations of a bucket in order in a 56-entry reservation station, answers a get from a set still in flight on the
same key, hands the word of a completing operation to the next operation on its key, sends table reads and writes
to the DRAM-backed hash-table engine on its south edge, and returns every answer to the response builder on its east
edge. It is one flat block in ASAP7 at 800 MHz with 14 fakeregfile_64x64 register-file macros and about 55,000
cells, delivered as two layouts: the frozen design on the installed kit, and its re-closure by ECO for a kit update.

![Layout](runs/layout.png)

The frozen design is signed off; its re-closure by ECO is not. Run 32, `make signoff SIGNOFF_ARGS=--record` on a
clean clone of commit 1171035 (RTL f27f7d7), ended SIGNOFF PASS for kvsched with every check of the sign-off command
passed or not applicable, and every own check passed but the floorplan check, whose final utilization of 57.5% is
above its band of 51% to 55% after the successor forward grew the logic inside the fixed outline. The ECO of the kit
update ended SIGNOFF OPEN: setup in func at SS misses by 30.5 ps, behind the AOI and OAI gates that the kit
update bans in every drive, and every own check of the ECO passed, with no banned instance left
(runs/signoff_second_freeze.rst, runs/eco_closure.rst). Release 1.0 is not reached. Run 33,
`signoff run signoff/kvsched.toml --release` in the clean clone of run 32 after its record was committed (commit
3c21eca), ended SIGNOFF PASS with the release bars for kvsched (29 checks passed, record within 2% on all 18 figures, 36 minutes). The release run of the ECO level
cannot pass while its setup miss is open, and it was not repeated after a first try of both levels side by side ran
out of memory (runs/signoff_second_freeze.rst).

## Targets and results

Every figure comes from run 32 on commit 1171035 unless the row names another source. The frozen layout of run 32
is the layout of run 31, database for database, and its ECO the one recorded in runs/eco_closure.rst. Figures that
rest on the register-file macros use their typical-only view and are estimates. Slack is the sign-off command's, on
extracted parasitics with 5% OCV and 30 ps (setup) or 10 ps (hold) of uncertainty.

| Target | Limit | Frozen design | ECO for the kit update |
|---|---|---|---|
| throughput at the 1:1 get/set mix | 533 M ops/s | 533.33 M ops/s at an 84-cycle round trip (bench test=workload) | 533.33 on the ECO netlist (own bench goals) |
| forwarded get, west to east | at most 9 cycles | 8 cycles (bench test=forward) | 8 on the ECO netlist |
| same-key successor selected the cycle after its head completes | t + 1 | get successor answers at t + 3, set or other key requests at t + 4; t + 2 behind an incr, decr or CAS head (bench test=forward) | same RTL |
| hot-key chain of gets | one a cycle | 1.00 answers a cycle (FIGURE chain_gets_per_cycle) | same RTL |
| instances | about 50,000 | 54,970 cells synthesized, 72,459 in the final layout | 74,081 in the final layout |
| entry count | 48 to 64 | 56, full rate up to 84-cycle round trips | same |
| setup at SS, 30 ps uncertainty, 5% OCV | 0 ps | func +22.7 ps (TT +153.1, FF +227.2); shift +8,376 ps at 10 ns | func -30.5 ps at SS, open (TT +111.5, FF +191.3); shift +8,367 ps |
| hold at SS, TT and FF, 10 ps uncertainty | 0 ps | func 24.2, 12.9, 5.7 ps; shift 24.2, 12.9, 5.7 ps | func 26.7, 13.8, 6.5 ps; shift 26.7, 13.8, 6.5 ps |
| select loop | 60 ps of setup slack | 118.2 ps at SS (own report on the final layout) | not measured |
| slew, capacitance, fanout, port buffers | Liberty and SDC | met | met |
| static IR drop, 2 mW a macro | 3% a rail | 1.56% VDD, 1.64% VSS at 122.4 mW of workload power | 1.56% VDD, 1.64% VSS at 123.2 mW |
| DRC, LVS, routing | clean | 0 router violations; DRC clean on the 56 of 276 windows of its draw, and on 178 over six draws; LVS pass | 0 router violations; DRC clean on the 56 windows of its draw, and on 177 over six draws; LVS pass |
| antenna | no violation | not judged: the kit has no antenna rules | not judged |
| banned cells of the kit update | none | 1,765 instances (the frozen design is built on the installed kit) | none (own check of the derived list) |
| macros, pins and outline | as frozen | core 216.00 x 108.00 um, die 220.32 x 112.32 um (24,746 um2), fixed at the first RTL freeze | equal to the frozen DEF (own check, sign-off frozen) |
| SLVT share | at most 28% | 13.9% of the final cells | 14.4% |
| utilization | 54% | 53.4% placed, 57.5% final (own floorplan check misses, band 51% to 55%) | not checked |
| clock | one tree, macros about 60 ps early at FF | registers within 70.7 ps at SS (41.4 ps at FF), the gates behind the advance clocked late on purpose; macros 61.3 ps early at FF | 70.5 ps, macros 61.8 ps early at FF |
| scan | 16 chains, shifting end to end | 16 chains of 760, each shifted end to end on the final netlist | the same 16 chains, shifted end to end |
| four-state outputs after reset | none unknown | none, on the synthesized and the final netlist | none on the final netlist |
| coverage | 90% of lines and branches | 100% of lines, 99.65% of branches | same RTL |
| mutants | 85% of 30, 70% of 20 in control | 100% (30 of 30), 90% (18 of 20) | same RTL |

## RTL freeze

The RTL is frozen again at commit f27f7d7, after the successor forward, which a review of the first sign-off found
missing against the requirements' wake-and-issue, atomic-unit and value-buffer rules (doc/design_review.rst, cases
18 to 22). The outline is the one fixed at the first freeze (commit c1c0f63) in flow/config.mk: die 220.32 x 112.32
um (24,746.34 um2), core 216.00 x 108.00 um (23,328.00 um2). The frozen layout is at 53.4% utilization placed and
57.5% final (runs 31 and 32).

## Closed and open

Closed:

- the specification, the interface manual, the floorplan chapter, the integration notes, the hand-off views manual,
  the kit update chapter and the review table (doc/), with the same-key successor forward and its review
- two protocol models in Murphi (make model), the pipeline model extended with the successor forward, with every
  counterexample kept as a case in tests/cases/
- the RTL at 56 entries with the successor forward, and the self-checking testbench of twelve runs, passing in
  Verilator and in the four-state simulator with the same port traffic and figures
- constraints for the modes func and shift, synthesis, equivalence, floorplan, pins, power grid, scan, placement,
  clock tree, routing with a repair on the routed database in both modes, fill, GDS and the hand-off views of both
  layouts (GDS, LEF, Liberty of func and shift at SS, TT and FF, netlist, SPEF, SDC, STIL)
- sign-off of the frozen design (run 32) and its record in runs/signoff.csv; hold in shift now meets the same
  5 ps aim as func, and scan_en's input path meets hold at the block's boundary at a zero input delay, so
  integration owes nothing on it (runs/margins.rst)
- the kit update derived by script from the installed kit (make kit-update, doc/kit_update.rst), and the ECO stage
  on the frozen routed database with its own sign-off configuration and own checks (make eco, make signoff)

Open:

- the ECO misses setup in func at SS by 30.5 ps (signoff/pending). The wide reading of the banned list, which
  the requirement asks for, leaves no drive of AOI21, AOI211, AOI22, OAI21 and OAI22, and their 665 replacements
  (twin and inverter) lie on the response pins' paths into the station's next pointers and the clock-gate enables.
  Three attempts missed (runs/eco_closure.rst). The ECO's database is handed off as it is, not signed off
- release 1.0 (see above)
- the installed technology LEF sets no wire capacitance, so the kit update's derived LEF equals it, and the +10% on
  M2 to M5 reaches the tools through the extraction rules and the layer RC alone (doc/kit_update.rst)
- the frozen layout's final utilization, 57.5%, is above the floorplan check's band of 51% to 55%, so make signoff
  ends FAIL on that own check (signoff/pending). The outline is kept as the requirements fix it at the RTL freeze
- the successor of an incr, decr or CAS head is taken one cycle late (t + 2), because the head's answer needs lane
  0 of its slot; a returned word is held only in the capture register, not in the value buffer, so a chain that
  meets a refused table response reads the table from there (doc/spec.rst, Known weaknesses; doc/design_review.rst
  cases 20 and 21)
- DRC: the deck checks 56 of the 276 windows a draw. Six draws on each layout (run 32 and seeds 2 to 6 run alone) were clean
  on 178 windows of the frozen layout and 177 of the ECO, and the other 98 and 99, most of them under the macro row,
  were never checked; runs/signoff_second_freeze.rst lists them
- two control mutants survive, lost resets of an entry's phase and length bits; make reset-proof (outside CI)
  ended undecided, so it fails (runs/signoff_rerun.rst)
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
| `make views` | the hand-off views of the frozen layout in build/views, with their check |
| `make kit-update` | the kit update derived from the installed kit into build/kit, and `make kit-update-check` its check |
| `make eco` | the ECO of the kit update on the frozen layout, as the layout variant eco |
| `make own-checks`, `make own-checks-eco` | the project's own checks of each layout |
| `make signoff` | everything above from a clean checkout for both layouts, with their views, sign-off and own checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `bash .ci/run` | what CI runs on every landing |

build/ holds every result and is never committed.
