Clock-gate enables
==================

The routed layout of runs 8 and 9 missed setup at SS by 50 ps, all of it on nine clock-gate enables reached from the
south response pins. The clock tree balances each gated branch by clocking its gate early, by the depth of the tree
behind it, up to 175 ps ahead of the registers that the port budgets count from. A path from the pins to a gate
enable then has about 380 ps instead of 540. Three causes stood behind the misses: the outcome of a response was
chosen by a 6-bit decode of the pin tag with a large fanout feeding OR trees over all 56 entries, about 280 ps of
decode alone; the seed, P6, skid, south request and P2 bucket image gates waited for the stall although they need no
release; and the wide gates were large, so their branches were deep.

Each step was judged after the clock tree and its repair (tree), with placement timing beside it.

.. list-table::
   :header-rows: 1
   :widths: 6 12 52 10 10 10 10

   * - Step
     - Commit
     - Change
     - Cells
     - Placed WNS ps
     - Tree WNS ps
     - Tree TNS ps
   * - base
     - 21791bd
     - runs 8 and 9
     - 50,873
     - -69.8
     - -77.7
     - -708
   * - 1
     - 3f758f5
     - the low three tag bits pick within groups of eight entries, and the high bits, decoded with the status, pick
       last
     - 50,865
     - -66.8
     - -20.6
     - -75
   * - 2
     - with step 3
     - the advance takes the pin terms last, and five gates leave the advance
     - 50,920
     - -56.5
     - -53.1
     - -114
   * - 3
     - 0df3cae
     - the beat register, P1 and P2 to P5 each get two gates, so each branch is shallower
     - 50,666
     - -42.3
     - -14.5
     - -93
   * - 4
     - trial
     - the transfer folded into the tag decode, the reset into the advance's static term, the atomic result
       registered
     - 50,554
     - -26.0
     - -26.0
     - -205
   * - 5
     - 1ffde4f
     - step 4 on top of the four CAS registers of 1177575
     - 51,242
     - -87.0
     - -0.2
     - -0.2

Step 2 alone was worse, because the P2 to P6 gate was then clocked 175 ps early, and it went into one commit with
step 3. Steps 4 and 5 are the same change measured without and with the four CAS registers, so the gain of step 5
cannot be credited to the change alone. Tree results moved by about 15 ps from run to run on equal RTL. At step 5
the placed misses are on plain flip-flops (stage_valid, cas_busy, counted, has_next), which the repair at the tree
clears.

Gate-enable slack after the tree at step 5, in ps: P1 5.8 and 4.5, beat 1.4 and 0.1, stage control 1.8, P2 to P5
lower halves 3.6 to 3.8, P2, P4 and P5 upper halves 13.7, 8.5 and 8.6, P3 upper half -2.6 (the one miss), bucket
advance 5.4, south request 71.5, P6 103.5, skid 291.8, seed 339.8, bucket hold 497.4. The select loop, from the
station and select flops to the state and read-stage flops, kept 164 ps placed and 133 ps at the tree.

All ten bench runs passed at step 5, with FIGURE mops 533.33 and FIGURE fwd_get_cycles 8.
