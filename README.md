# kvsched

kvsched is the key-value operation scheduler of one port of a 2x200G SmartNIC's key-value offload. It takes one
request beat per cycle from the request parser on its west edge, hashes each key to one of 512 buckets, keeps the
operations of a bucket in order in a 56-entry reservation station, answers a get from a set still in flight on the
same key, hands the word of a completing operation to the next operation on its key, sends table reads and writes
to the DRAM-backed hash-table engine on its south edge, and returns every answer to the response builder on its east
edge. It is one flat block in ASAP7 at 800 MHz with 14 fakeregfile_64x64 register-file macros and about 55,000
cells, delivered as two layouts: the frozen design on the installed kit, and its re-closure by ECO for a kit update.

![Layout](runs/layout.png)

Release 1.0 is both layouts, each signed off: the frozen design, and its re-closure by ECO for the kit update. Run
39, `make signoff SIGNOFF_ARGS=--record` on a clean clone of commit 42d342e (RTL f27f7d7), rebuilt both layouts
from an empty build folder. It ended SIGNOFF PASS for kvsched with every own check passed, the floorplan check at
54.7% final utilization among them, and every own check of the ECO passed, with no banned instance left. The ECO's
sign-off in that run was killed by the machine's memory limit while a release run of kvsched ran beside it, and
then ran alone in the same build with `--record` and ended SIGNOFF PASS for kvsched_eco (29 passed): setup +1.7 ps
in func at SS, after the ECO gave the clock drivers of the late response-path ends new sizes (runs/signoff_release.rst,
runs/eco_closure.rst). With the release bars, in the build of run 39, `signoff run signoff/kvsched.toml --release`
(run 40) ended SIGNOFF PASS with 29 checks passed and the record within 2% on all 18 figures, and
`signoff run signoff/kvsched_eco.toml --release` (run 41, commit bb5304e) ended SIGNOFF PASS with 30 passed and the
record within 2% on all 18 figures. Run 42, `make signoff` on a clean clone of commit 050c023, rebuilt both layouts
byte for byte and ended `make signoff: PASS (kvsched and kvsched_eco)`.

## Targets and results

Every figure comes from run 39 on commit 42d342e unless the row names another source. Its frozen layout is that of
run 35 (commit 1bd3076), byte for byte. Figures that rest on the register-file macros use their typical-only view and
are estimates. Slack is the sign-off command's, on extracted
parasitics with 5% OCV and 30 ps (setup) or 10 ps (hold) of uncertainty.

| Target | Limit | Frozen design | ECO for the kit update |
|---|---|---|---|
| throughput at the 1:1 get/set mix | 533 M ops/s | 533.33 M ops/s at an 84-cycle round trip (bench test=workload) | 533.33 on the ECO netlist (own bench goals) |
| forwarded get, west to east | at most 9 cycles | 8 cycles (bench test=forward) | 8 on the ECO netlist |
| same-key successor selected the cycle after its head completes | t + 1 | get successor answers at t + 3, set or other key requests at t + 4; t + 2 behind an incr, decr or CAS head (bench test=forward) | same RTL |
| hot-key chain of gets | one a cycle | 1.00 answers a cycle (FIGURE chain_gets_per_cycle) | same RTL |
| instances | about 50,000 | 54,970 cells synthesized, 65,556 in the final layout | 68,262 in the final layout |
| entry count | 48 to 64 | 56, full rate up to 84-cycle round trips | same |
| setup at SS, 30 ps uncertainty, 5% OCV | 0 ps | func +18.2 ps (TT +155.6, FF +225.4); shift +8,768 ps at 10 ns | func +1.7 ps (TT +138.5, FF +210.8); shift +8,752 ps |
| hold at SS, TT and FF, 10 ps uncertainty | 0 ps | func 16.1, 9.9, 4.3 ps; shift 16.1, 9.9, 4.3 ps | func 27.5, 14.8, 8.3 ps; shift 27.5, 14.8, 8.3 ps |
| select loop | 60 ps of setup slack | 99.9 ps at SS (make select-loop, the layout's own extraction) | 72.9 ps at SS (make select-loop) |
| slew, capacitance, fanout, port buffers | Liberty and SDC | met | met |
| static IR drop, 2 mW a macro | 3% a rail | 1.56% VDD, 1.64% VSS at 120.8 mW of workload power | 1.56% VDD, 1.64% VSS at 121.6 mW |
| DRC, LVS, routing | clean | 0 router violations; DRC clean on the 56 of 276 windows of its draw, and on 184 over seven draws (92 never checked); LVS pass | 0 router violations; DRC clean on the 56 windows of its draw, and on 185 over seven draws; LVS pass |
| antenna | no violation | not judged: the kit has no antenna rules | not judged |
| banned cells of the kit update | none | 1,261 instances (the frozen design is built on the installed kit) | none (own check of the derived list) |
| macros, pins and outline | as frozen | core 216.00 x 108.00 um, die 220.32 x 112.32 um (24,746 um2), fixed at the first RTL freeze | equal to the frozen DEF (own check, sign-off frozen); the clock tree keeps its cells, places and sinks, 15 drivers resized |
| SLVT share | at most 28% | 7.5% of the final cells | 11.4% |
| utilization | 54% | 53.4% placed, 54.7% final (own floorplan check, band 51% to 55%) | 55.5% final (not checked by the own floorplan check) |
| clock | one tree, macros about 60 ps early at FF | registers within 81.9 ps at SS (48.8 ps at FF), the gates behind the advance clocked late on purpose; macros 47.9 ps early at FF (85.8 ps at SS) | 82.4 ps at SS, macros 48.8 ps early at FF |
| scan | 16 chains, shifting end to end | 16 chains of 760, ordered by clock leaf, each shifted end to end on the final netlist | the same 16 chains, shifted end to end |
| four-state outputs after reset | none unknown | none, on the synthesized and the final netlist | none on the final netlist |
| coverage | 90% of lines and branches | 100% of lines, 99.65% of branches | same RTL |
| mutants | 85% of 30, 70% of 20 in control | 100% (30 of 30), 95% (19 of 20; 18 of 20 in run 35, see Open) | same RTL |

## RTL freeze

The RTL is frozen again at commit f27f7d7, after the successor forward, which a review of the first sign-off found
missing against the requirements' wake-and-issue, atomic-unit and value-buffer rules (doc/design_review.rst, cases
18 to 22). The outline is the one fixed at the first freeze (commit c1c0f63) in flow/config.mk: die 220.32 x 112.32
um (24,746.34 um2), core 216.00 x 108.00 um (23,328.00 um2). The frozen layout is at 53.4% utilization placed and
54.7% final (run 35). The layout of run 32, on the same RTL and placement, ended at 57.5% final; the steps after
placement were changed to reach the floorplan check's band (runs/utilization.rst).

## Closed and open

Closed:

- the specification, the interface manual, the floorplan chapter, the integration notes, the hand-off views manual,
  the kit update chapter and the review table (doc/), with the same-key successor forward and its review
- two protocol models in Murphi (make model), the pipeline model extended with the successor forward, with every
  counterexample kept as a case in tests/cases/
- the RTL at 56 entries with the successor forward, and the self-checking testbench of twelve runs, passing in
  Verilator and in the four-state simulator with the same port traffic and figures
- constraints for the modes func and shift, synthesis, equivalence, floorplan, pins, power grid, scan with the
  chains ordered by clock leaf, placement, clock tree, routing with a repair on the routed database in both modes,
  fill, GDS and the hand-off views of both layouts (GDS, LEF, Liberty of func and shift at SS, TT and FF, netlist,
  SPEF, SDC, STIL)
- release 1.0, sign-off of both layouts: run 39 with every own check passed and its record in runs/signoff.csv, the
  release bars in runs 40 and 41, and make signoff passing both levels in one run from a clean clone (run 42,
  runs/signoff_release.rst); hold in shift meets the same 5 ps aim as func, and
  scan_en's input path meets hold at the block's boundary at a zero input delay, so integration owes nothing on it
  (runs/margins.rst)
- the frozen layout's final utilization, 54.7%, inside the floorplan check's band of 51% to 55% in the fixed
  outline (runs/utilization.rst)
- the kit update derived by script from the installed kit (make kit-update, doc/kit_update.rst), and the ECO stage
  on the frozen routed database with its own sign-off configuration and own checks (make eco, make signoff), with no
  banned instance left and setup met after the clock drivers of the late ends take new sizes (runs/eco_closure.rst)
- the select loop's margin: 99.9 ps at SS on the frozen layout and 72.9 ps on the ECO layout against 60 ps (make
  select-loop, a report on each layout's own extraction)

Open:

- the installed technology LEF sets no wire capacitance, so the kit update's derived LEF equals it, and the +10% on
  M2 to M5 reaches the tools through the extraction rules and the layer RC alone (doc/kit_update.rst)
- the ECO layout's final utilization is 55.5%, above the floorplan check's band of 51% to 55%, which the ECO's own
  checks do not run; the ECO adds 2,706 cells (2,060 of them buffers) in the fixed outline
- the ECO's sign-off configuration excepts the 15 clock drivers that the ECO resizes by name under its frozen
  table; an ECO that resizes another driver fails the frozen check until the list is renewed
- the successor of an incr, decr or CAS head is taken one cycle late (t + 2), because the head's answer needs lane
  0 of its slot; a returned word is held only in the capture register, not in the value buffer, so a chain that
  meets a refused table response reads the table from there (doc/spec.rst, Known weaknesses; doc/design_review.rst
  cases 20 and 21)
- DRC: the deck checks 56 of the 276 windows a draw. Run 39's draw and six more (seeds 2 to 7) were clean on 184
  windows of the frozen layout and 185 of the ECO layout; 92 and 91 windows, most of them under the macro row, were
  never checked (runs/signoff_release.rst)
- two control mutants, lost resets of an entry's phase and length bits: the length mutant survives, and in runs 38
  to 40 the sign-off command set the phase mutant aside by its rule and drew another, so it is neither caught nor
  counted (18 of 20 caught in run 35, 19 of 20 in run 39); make reset-proof (outside CI) ended undecided, so it
  fails (runs/signoff_rerun.rst)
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
| `make own-checks`, `make own-checks-eco` | the project's own checks of each layout |
| `make signoff` | everything above from a clean checkout for both layouts, with their views, sign-off and own checks; `SIGNOFF_ARGS=--record` renews runs/signoff.csv |
| `bash .ci/run` | what CI runs on every landing |

build/ holds every result and is never committed.
