kvsched design review
=====================

The plan was read against the requirements before design work began, once for ordinary operation, once for limits,
errors and mode changes, and once for the budgets. A second reading of the plan added cases 15 to 17. The successor
forward, added after the first sign-off, was read against the requirements and the changed specification alone,
with concrete cases worked cycle by cycle, and added cases 18 to 22. Each row gives
the failing case, its severity, the change made to the design, and the test or run that covers it. Bench runs are
named by their plusargs (test=review and so on), model runs by the model, and layout runs by their record in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A tail completes between the tail check and the link, so its successor links behind a released entry and is
       never woken. With the station full the operation can take the released entry and link to itself.
     - high
     - P4 rechecks the tail in every cycle against the status flops and that cycle's completion. A completed tail
       makes the operation a new chain head. A set with a forwarding reader is held until the read.
     - pipeline model; test=review, completions swept over the P3 and P4 cycles, with and without a full station
   * - 2
     - The third get of a same-key chain reads the released slot of its predecessor.
     - high
     - No operation reads another entry's slot after that entry is released. A successor reads the table once it is
       woken, and a forwarded get reads the slot of a live set, which is held until the read ends.
     - test=review, get get get, get get incr, set get get; the pipeline model checks the plan's forward copies,
       which the design does not build
   * - 3
     - Forwarded gets overtake earlier answers on the same key, so answers leave out of order.
     - high
     - Effects on one key follow arrival order and the order of answers is free. Each answer carries its tag and
       flow, and the interface gives the outcome of every pair of operations on one key.
     - testbench scoreboard, which matches answers by tag against the reference model; test=review, get set get
   * - 4
     - Capturing the response tag adds a cycle to every entry's hold, which gives 527.8 M ops/s at a 96-cycle round
       trip.
     - high
     - The response fast path takes valid, tag and status from the pins to release and wake in the handshake cycle.
       The new owner writes the memories only from P5.
     - test=workload, bench_mops; placed and signed-off timing of the fast path in mode func at SS
   * - 5
     - A successor reads its slot before the returned value is written, because a value beat holds the write port.
     - medium
     - The specification gives the write-port priority and every read that can follow a write to the same word
       within two cycles, with its bypass or interlock.
     - test=review, a value beat in the completion cycle; pipeline model
   * - 6
     - A 2-bit reset epoch wraps after four resets, and an epoch flop without reset makes every tag unknown.
     - high
     - The epoch is removed and every flop is reset. After a reset the block drops every south response for a drain
       window of W cycles and sends no request.
     - test=reset, mid-traffic with late responses and repeated resets; the four-state simulation; message model
   * - 7
     - A set fails at the engine after a get has forwarded its value, and a later get reads the old word.
     - high
     - An error is retried up to the retry limit and counted. After the limit the operation answers with the error
       and its same-key successors go to the engine. The forwarded get is a listed weakness.
     - test=errors, single errors and errors beyond the limit; message model
   * - 8
     - A missing or extra value beat shifts the framing.
     - medium
     - Both beats carry a beat type that ingress checks against the opcode.
     - test=review, missing and extra value beats followed by good traffic
   * - 9
     - The key length is in neither the hash nor the compare, so "ab" and "ab" with a zero byte match.
     - high
     - The hash covers the key and its 6-bit length, and the length is kept and compared with the key.
     - test=review, keys that differ only in length
   * - 10
     - Macro pin channels of 6 um take fewer vertical tracks than the 416 nets of two pin edges.
     - medium
     - Interior channels of about 10 um and end channels of about 5 um.
     - first placement and global route, with the congestion of the macro row read (runs/)
   * - 11
     - A 50 ps clock advance at SS is about 28 ps at FF, which misses macro hold.
     - medium
     - The advance is specified at FF, about 60 ps. Write paths into the macros are budgeted at about 995 ps.
     - hold at FF on the macro inputs after the clock tree; sign-off slack
   * - 12
     - The cell estimate leaves out the skid and staging registers.
     - medium
     - The estimate is recounted, outputs hold their register by clock-gate enables, the value beat rides behind its
       header, and the entry count is set from the first synthesis.
     - cell count of the first synthesis and the entry count chosen from it (runs/)
   * - 13
     - A configuration barrier that waits only for the station misses operations in the pipeline.
     - medium
     - The barrier waits until P0 to P4 and the station are empty.
     - test=review, a seed write directly behind operations on one key
   * - 14
     - A duplicate response after its tag has a new owner cannot be told from a real one.
     - medium
     - The engine is assumed to answer each request exactly once. A duplicate to a released tag is dropped and
       counted, and one to a reused tag is a listed weakness.
     - test=review, a duplicate response to a released tag; message model
   * - 15
     - Forwarding to an atomic copies only a 64-bit lane of the set's value, so the get behind the atomic, and the
       atomic's table write, lose the other 448 bits.
     - high
     - An atomic never takes a forwarded value. It reads its whole word from the table, changes only lane 0, and
       writes the whole word back. The pipeline model shows the failure of the lane copy and the rule that mends it.
     - test=issues, set, mismatching CAS, get on one key, and incr and decr alike; pipeline model
   * - 16
     - The response fast path releases an entry on an error response, so a get in P4 becomes a new head and the
       entry can be reserved while its set must be retried.
     - high
     - The status bits come from the pins into the fast path, and an error blocks release, wake and the P4
       completion check in that cycle.
     - test=issues, an error response swept against a same-key get in P4; pipeline model; fast-path timing
   * - 17
     - A stream of forwarded gets holds the key and value read ports every cycle, so the set they read from is
       woken but never issued.
     - medium
     - A selected station entry has priority over the pipeline on the key, header and value read ports, and the
       pipeline stalls for that cycle.
     - test=issues, gets every cycle behind a woken set, with a bound on its issue; pipeline model, where the
       pipeline's priority deadlocks
   * - 18
     - A get in P4 links behind a successor that the capture register took, in the cycle that successor's answer
       leaves C. C finds no successor, frees the entry, and the get is never woken. If a later operation takes the
       freed entry behind the get, the bucket waits on itself.
     - high
     - The tail check treats a completion in C like one of the fast path: a tail that C completes in this cycle is
       not live, so the get becomes a new chain head. The specification's tail rule names both.
     - bench case of a get in P4 against a completion in C (forward runs); pipeline model with the successor
       forward
   * - 19
     - A successor that C does not take at the hand-over is woken there and selected one cycle late, so its table
       request comes in t + 5.
     - medium
     - Every condition that stops a hand-over is contention for a resource (a refused table response, the pipeline
       holding an atomic's value beat, or the CAS registers). Without contention every successor of a get or set
       head is taken in t + 1. A successor of a head that completes in C is woken in its head's completion cycle and
       selected in the next. The specification lists the conditions.
     - bench case of the successor's cycle at the ports without contention
   * - 20
     - Behind an incr, decr or CAS write head, the successor is taken two cycles after the head's response transfer,
       because the head's answer needs lane 0 of its slot, which C reads in its first cycle.
     - medium
     - None. Moving the answer of incr and decr into a register would limit every atomic, not only CAS, to the four
       registers between its read and its answer. The delay is listed as a known weakness and given at the ports
       in the interface manual.
     - bench case of a get behind an incr, answer at t + 4
   * - 21
     - A returned word is held only in the capture register, so a chain that meets a refused table response at a
       hand-over sends the rest of its successors to the engine, one round trip each.
     - medium
     - None. Keeping the word in the value buffer would add a write of every forwarded hit and a station path that
       answers east from a slot. The targets hold without it. The fall-back reads the same word from the table, and
       it is listed as a known weakness, with the departure from the requirements' value buffer rule.
     - bench case of a chain with table responses waiting
   * - 22
     - The sizes and counters in the specification were stale after the change (33-bit entries, 12 counters, no
       stated entry count).
     - low
     - The specification states ENTRIES = 56, 35-bit entries and 13 counters.
     - document
