kvsched interface
=================

kvsched takes key-value requests from the request parser on its west edge, one beat per cycle, keeps operations on one
key in arrival order, sends table reads and writes to the hash-table engine on its south edge, and returns one answer
for every request to the response builder on its east edge. This manual gives everything that can be seen at the
ports and in the configuration registers. The internal design is in the kvsched specification.

Every port is synchronous to clk_core. A transfer takes place at a rising edge of clk_core at which both valid and
ready of a port are high. Cycle n is the clock period that ends with rising edge n, so a transfer "in cycle n" is
sampled at edge n.

Ports
-----

============================  =====  =====  =====  ==========================================================
Port                          Dir    Width  Edge   Description
============================  =====  =====  =====  ==========================================================
clk_core                      in     1      north  Core clock, 800 MHz in function, 100 MHz in scan shift
rst_n                         in     1      north  Reset, active low, synchronous to clk_core
scan_en                       in     1      north  Scan shift enable, 0 in function
scan_in                       in     16     north  Scan chain inputs
scan_out                      out    16     north  Scan chain outputs
west_valid                    in     1      west   Request beat valid
west_data                     in     576    west   Request beat
west_ready                    out    1      west   Request beat accepted when high with west_valid
east_valid                    out    1      east   Answer valid
east_data                     out    576    east   Answer
east_ready                    in     1      east   Answer taken when high with east_valid
south_req_valid               out    1      south  Table request valid
south_req_data                out    832    south  Table request
south_req_ready               in     1      south  Table request taken when high with south_req_valid
south_rsp_valid               in     1      south  Table response valid
south_rsp_data                in     576    south  Table response
south_rsp_ready               out    1      south  Table response accepted when high with south_rsp_valid
============================  =====  =====  =====  ==========================================================

All four interfaces follow the same handshake. A source that raises valid keeps valid high and its data unchanged
until the transfer. A sink may raise or lower ready in any cycle, independent of valid. kvsched drives west_ready,
east_valid, east_data, south_req_valid, south_req_data and south_rsp_ready directly from registers, and holds its own
outputs stable until they are taken. The parser, the response builder and the engine may hold their side for any
number of cycles. No data is lost or duplicated under backpressure on any port.

Request beats
-------------

A request is one beat (get, configuration write of the enables, counter read) or two beats (set, incr, decr, CAS,
seed write). Beat one carries the header and the key. The value beat follows it as the next beat accepted on the
west port, after any gap. Bits 575 to 512 of every beat hold a 64-bit control word whose beat type and opaque tag are
at the same positions in both kinds of beat.

================  ===============================================================================
west_data bits    Beat one
================  ===============================================================================
575:512           Header
511:256           Ignored
255:0             Key, byte i in bits 8i+7 to 8i
================  ===============================================================================

================  ===============================================================================
west_data bits    Value beat
================  ===============================================================================
575:512           Trailer
511:0             Value (set), operands (incr, decr, CAS) or seed (seed write)
================  ===============================================================================

====================  =========  ================================================================================
Header bits           Field      Meaning
====================  =========  ================================================================================
1:0                   type       Beat type: 1 beat one, 2 value beat. 0 and 3 are invalid.
5:2                   opcode     Operation, see the opcode table
11:6                  length     Key length in bytes, 1 to 32
19:12                 flow       Flow number, returned with the answer
31:20                 reserved   Ignored
63:32                 tag        Opaque tag, returned with the answer
====================  =========  ================================================================================

The trailer has the same layout. Only its type (2) and its tag, which must equal the tag of beat one, are read.

Key bytes at and above the key length are ignored and taken as zero. Two keys are the same key when their lengths
are equal and their first length bytes are equal. Keys that differ only in length, such as "ab" and "ab" followed by
a zero byte, are different keys.

==========  =============  =====  ======================================================================
Opcode      Operation      Beats  Value beat contents
==========  =============  =====  ======================================================================
0           get            1
1           set            2      value[511:0], the word to store
2           incr           2      value[63:0], the delta
3           decr           2      value[63:0], the delta
4           CAS            2      value[63:0], the compare operand, value[127:64], the swap operand
8           seed write     2      value[269:0], the new hash seed
9           enables write  1      key[1:0], the new enables
10          counter read   1      key[3:0], the counter index
5 to 7,     reserved       1      answered with status bad request
11 to 15
==========  =============  =====  ======================================================================

Operation
---------

The table maps each key to a 512-bit word. The first 64 bits of the word (bits 63 to 0) are lane 0, which the atomic
operations read and change. The other 448 bits are never changed by an atomic operation.

=========  ========================================================================================================
Operation  Effect on the word W of the key, and answer
=========  ========================================================================================================
get        No change. Answers hit with W, or miss with zeros when the key is absent.
set        W becomes the value. Answers stored with zeros.
incr       W[63:0] becomes W[63:0] + delta modulo 2^64. Answers stored with the new W[63:0] in bits 63 to 0 and
           zeros above. Answers miss with zeros, and changes nothing, when the key is absent.
decr       W[63:0] becomes W[63:0] - delta, or 0 when delta exceeds W[63:0]. Answers as incr.
CAS        When W[63:0] equals the compare operand, W[63:0] becomes the swap operand and the answer is stored with the
           old W[63:0]. Otherwise W is unchanged and the answer is not swapped with the current W[63:0]. Bits above 63
           of the answer are zero. Answers miss with zeros, and changes nothing, when the key is absent.
=========  ========================================================================================================

Answers
-------

Every request whose beat one has a valid beat type gets exactly one answer, except the cases listed under Framing.

================  ===============================================================================
east_data bits    Answer
================  ===============================================================================
575:512           Answer header
511:0             Value, zero where the tables above give no value
================  ===============================================================================

====================  =========  ================================================================================
Answer header bits    Field      Meaning
====================  =========  ================================================================================
1:0                   type       3
5:2                   opcode     Opcode of the request
9:6                   status     See the status table
19:12                 flow       Flow number of the request
63:32                 tag        Opaque tag of the request
11:10, 31:20          zero
====================  =========  ================================================================================

======  ===============  ==================================================================================
Status  Name             Meaning
======  ===============  ==================================================================================
0       hit              Get found the key. Counter read answered.
1       miss             The key is absent (get, incr, decr, CAS)
2       stored           Set, incr, decr or swapping CAS took effect. Configuration write done.
3       not swapped      CAS compare operand differed from W[63:0]
4       engine error     The engine answered error on every attempt (see Errors and retry)
5       framing error    The value beat was missing or carried another tag
6       bad request      Reserved opcode, or a key length of 0 or above 32
======  ===============  ==================================================================================

Answers leave in any order. Each answer carries its request's opaque tag and flow, which the response builder uses
to match it. A forwarded get can leave before the answer of the set it read from.

Table requests and responses
----------------------------

kvsched sends one table request for each engine access. Each carries a station tag, the index of the station entry
that owns the operation (0 to ENTRIES - 1, where ENTRIES is the entry count of the specification, 56).

====================  =======================================================================================
south_req_data bits   Field
====================  =======================================================================================
5:0                   Station tag
7:6                   Command: 0 read, 1 write (2 and 3 are not sent)
13:8                  Key length in bytes
63:14                 Zero
319:64                Key, byte i in bits 64 + 8i + 7 to 64 + 8i, zero at and above the length
831:320               Value to write, zero for a read
====================  =======================================================================================

====================  =======================================================================================
south_rsp_data bits   Field
====================  =======================================================================================
5:0                   Station tag of the request answered
7:6                   Status: 0 hit (read found the key), 1 miss (read found no key), 2 stored (write done),
                      3 error (nothing was done)
63:8                  Ignored
575:64                Value read, valid with status hit
====================  =======================================================================================

The engine may answer requests in any order. kvsched relies on these properties of the engine, which the
integration must hold.

- The engine serves this block's keys to no other requester.
- A write stores its value unless it answers error. A read returns the value of the last write that stored to that
  key, or miss. An error changes nothing.
- The engine answers every request exactly once.
- The engine answers a request only after it has taken it.
- The engine presents the response to a request within W = 512 cycles of the request's transfer, not counting
  cycles in which south_rsp_ready is low.

A table request is outstanding from the first cycle in which south_req_valid presents it until its response is
transferred. A response whose station tag does not belong to an outstanding request is accepted, dropped and counted
in dropped responses. A dropped response counts in dropped responses alone, whatever its status. A second answer to a
request whose entry has already been given to a new operation cannot be told from a real answer to that operation.
This is a known weakness, and the third engine property above excludes it.

Errors and retry
----------------

A response with status error is counted in south errors, and the same table request is sent again from its entry.
At most three retries follow the first attempt of each table request, so an incr, decr or CAS, which reads and then
writes, has up to four attempts for its read and four for its write. A status that does not fit the request (stored
to a read, hit or miss to a write) is taken as error. When the fourth attempt also answers error, the operation is answered with engine
error and counted in engine errors. The table is then unchanged by that operation, and later operations on the same
key read the table. When the retry enable is 0, the first error is
answered at once with engine error.

A get that was forwarded from a set before that set failed on all four attempts has already answered with the set's
value, while the table keeps the older word. This is a known weakness.

Framing
-------

The beat type decides how a beat is taken, so a lost or extra value beat does not shift the framing.

- A beat one of a two-beat operation followed by a beat of type 1: the operation is answered with framing error, and
  the type 1 beat is taken as a new beat one.
- A beat one of a two-beat operation followed by a value beat whose tag differs: the operation is answered with
  framing error, and the value beat is consumed.
- A value beat where a beat one is expected, or a beat of type 0 or 3 anywhere: the beat is dropped without an
  answer. A two-beat operation that was waiting for its value beat is answered with framing error.
- Every case above is counted in framing errors.

Each request with a reserved opcode, or a get, set, incr, decr or CAS with a key length of 0 or above 32 (a bad key
length), is answered with bad request and counted in bad requests. A reserved opcode is taken as a one-beat request.
A set, incr, decr or CAS with a bad key length whose value beat is missing or carries another tag is answered with
framing error instead, and counts in bad requests and in framing errors.

Configuration registers
-----------------------

=============  =====  =================================  ===============================================================
Register       Bits   Reset value                        Access
=============  =====  =================================  ===============================================================
seed           270    bit i is bit (i mod 32) of         seed write, from value[269:0]
                      32'h9E3779B9
enables        2      2'b11                              enables write, from key[1:0]. Bit 0 forwarding, bit 1 retry.
counters       16x32  0                                  counter read, index in key[3:0]. Counters wrap at 2^32.
=============  =====  =================================  ===============================================================

=====  ====================  =====================================================================================
Index  Counter               Counts
=====  ====================  =====================================================================================
0      requests              beats one accepted with a valid beat type
1      gets                  gets accepted
2      sets                  sets accepted
3      atomics               incr, decr and CAS accepted
4      forwarded gets        gets answered from the value of a set at the tail of their bucket's chain, without an
                             engine access
5      south requests        table requests presented on the south port, retries included, counted whether or not
                             they have been transferred
6      south errors          table responses with status error
7      engine errors         operations answered with engine error
8      framing errors        framing cases, as listed under Framing
9      dropped responses     table responses dropped (unknown tag, or during the drain window)
10     bad requests          requests with a reserved opcode or a bad key length
11     configuration writes  seed writes and enables writes done
12     forwarded successors  gets, incr, decr and CAS that took the word of the operation ahead of them on their key
                             instead of reading the table
13-15  unused                read as 0
=====  ====================  =====================================================================================

A counter read is answered with hit and the counter in value[31:0]. A request counts in counters 0 to 3 and 10 when
its beat one is accepted. Events counted in other counters happen while operations are in flight, so a counter read
under traffic gives a value between the counts at its own acceptance and at its answer. At rest every counter is
exact.

With forwarding disabled (enables bit 0 at 0), no operation takes a value from the station. Every get, incr, decr
and CAS then reads the table, in arrival order with the other operations on its key.

A seed write or an enables write is a barrier. It waits until every earlier request has completed its last engine
access, takes effect, and is answered with stored. Every later request is hashed and executed with the new settings.
The seed maps keys to buckets and does not change the outcome of any operation.

Hash
----

The bucket of a key is a seeded Toeplitz hash of its key and length. The hash input is the 262-bit vector
in[261:0] = {length[5:0], key[255:0]}, with the key bytes at and above the length set to zero. The 9-bit bucket is the
exclusive OR of seed[i + 8 : i] over every i from 0 to 261 for which in[i] is 1. The 512 buckets only decide which
operations serialize, so the hash is seen at the ports through timing alone.

Order on one key and one resource
---------------------------------

Operations on one key take effect in the order in which their beats one were accepted on the west port. Each
operation sees exactly the word that the earlier operations on its key left, as if they had run one at a time in
that order, with the two exceptions named under Errors and retry. The order of answers is free, and the table
request of an operation is never sent before those of earlier operations on its key.

For two requests A and B on the same key, A accepted first:

============  ============  ==========================================================================================
A             B             Outcome
============  ============  ==========================================================================================
set           get           B answers hit with A's value, from the station or from the table
get           set           A answers with the word before B. B stores.
set           set           The word is B's value once both are answered stored
get           get           Both answer the same word
set           incr, decr,   B computes on A's value, all 512 bits of which stay in the word except lane 0
              CAS
incr, decr,   get           B answers the word after A, all 512 bits
CAS
incr, decr,   incr, decr,   B computes on A's result
CAS           CAS
any           seed or       The write waits until A has completed. A runs under the old settings.
              enables
              write
seed or       any           B runs under the new settings
enables
write
============  ============  ==========================================================================================

Requests on different keys that fall in one bucket serialize in arrival order: the later one's table request is sent
after every table response of the earlier one has been transferred. Their outcomes do not depend on each other, and
the order of their answers is free. Requests on keys in different buckets are independent in every respect. Counter
reads are not ordered against other requests, except that a counter read accepted at rest gives the exact count.

Throughput and latency
----------------------

kvsched accepts one beat per cycle, so one get per cycle, or one two-beat operation every two cycles. It holds
west_ready low while the station has no free entry, while an answer waits for east_ready, for a cycle in which a
station issue takes a memory read port that the pipeline needs, and while a configuration write waits for earlier
operations. With the 56 entries of the specification, the
1:1 get/set mix runs at 2/3 operation per cycle (533.3 M operations per second at 800 MHz) while every table round
trip is at most 84 cycles and outstanding operations are in different buckets. Each entry is held for exactly one
round trip, so the limit is 1.5 round-trip cycles an entry (96 cycles at 64 entries, 72 at 48). A round trip is counted from the cycle of the request transfer to the cycle of
the response transfer, both included.

A forwarded get answers without an engine access. A get is forwarded when forwarding is enabled and the latest
operation still in the station on its bucket (the tail of the bucket's chain) is a set of the same key. Without
contention (east_ready high, no other answer waiting) its answer is transferred at most 9 cycles after its beat one,
that is, in cycle c + 9 or earlier when its beat one was transferred in cycle c.

An operation that arrives while an earlier operation on its bucket is still in the station waits behind it, and is
its successor. A head completes in the cycle of its response transfer, and its successor is selected in the next
cycle. A successor on the same key that is a get, incr, decr or CAS takes the word that its head's completion
leaves (the value of a set, the word a get read, or miss, the result word of an incr, decr or CAS, or the word a CAS
compared against) instead of reading the table, when forwarding is enabled. A get successor then answers without a
table request. An incr, decr or CAS successor computes on the whole 512-bit word, lane 0 in bits 63 to 0 and the
other 448 bits unchanged, and writes its result word to the table. A set successor, a successor on another key and,
while forwarding is disabled, every successor read or write the table. A head answered with engine error leaves no
word, and its successor reads the table.

With east_ready high, t is the cycle in which the head's response is transferred. For a CAS head that does not swap,
which completes after its compare, t is two cycles before the first cycle in which east_valid is high with the
head's answer, as it is for every other head. Such a head completes in cycle t + 1, so a successor that reads the
table is selected in t + 2 and sends its request one cycle later than behind other heads.

=================================================  ==========================================================
Successor, behind a get, set, incr, decr or CAS    First cycle seen at the ports
=================================================  ==========================================================
get taking the head's word                         east_valid high with its answer in cycle t + 3
incr, decr or CAS taking the head's word           south_req_valid high with its write in cycle t + 8
set, successor on another key, a same-key          south_req_valid high with its request in cycle t + 4, or t + 5
successor while forwarding is disabled, or the     behind a CAS that does not swap
successor of a head answered with engine error
same-key successor that is not taken and reads     south_req_valid high with its table read in cycle t + 5 at
the table while forwarding is enabled (after a     the earliest
miss, or a CAS)
=================================================  ==========================================================

A chain of gets on one key answers one a cycle behind its head, each answer one cycle after the one before, while
east_ready is high. The figures assume that the south port is free, that no older ready entry waits, and that no
other answer, table response or value memory access waits. A get, incr or decr successor that cannot take its head's
word at once, because a table response waits or because its value beat is not yet written, takes the word later
without a table request, and the chain goes on from it. The successor of a head that missed reads the table instead,
which answers miss again, so its outcome is the same. While a chain hands a word along, south_rsp_ready stays low,
and it is low in the cycle after any response to the head of a chain, error responses included. While a table request
is outstanding, south_rsp_ready is low for at most 36 cycles in a row, not counting cycles in which east_valid is
high and east_ready low: after 32 cycles with south_rsp_ready low while a table request is outstanding or a successor
waits to take a word later, the block stops the chain at its next hand-over and raises south_rsp_ready for at least
one cycle. An engine that presents nothing while south_rsp_ready is low therefore still gets an open cycle at least
once in every 37. A chain of gets answers one a cycle for as long as no other table request is outstanding and no
successor waits to take a word later. While a successor waits to take a word later, south_rsp_ready is high in the
two cycles after each attempt to take it, and from then on low until the next attempt once a response has been
transferred, or while none is presented, so that responses and such successors take turns. The block attempts each
waiting successor in turn, at least once in every 50 cycles while one waits, so a successor is attempted within 2,800
cycles of the cycle in which it could not take its head's word, not counting cycles in which east_valid is high and
east_ready low. An attempt takes it unless its value beat has not yet been accepted, and it then waits for its next
turn.

A CAS successor never waits to take a word later. It takes its head's word at the hand-over, in the cycles of the
table above, when an incr in its place would take it, two of the specification's four CAS registers are free, and no
other CAS is ready in the station for its table read. Otherwise it reads the table, and its outcome is the same.
Every CAS that waits for a CAS register is picked for its table read before every CAS accepted after it, and no CAS
successor is taken while it waits. A CAS that reads the table holds its register from its pick for the table read to
its answer, a holding time that spans its two table round trips and its compute. A CAS that waits for a register is
picked within 13 of the longest holding times after it becomes ready, plus one cycle for each pick of an older entry,
while no older CAS has its table read retried. Besides it, the station holds at most 55 operations, and four of them
hold the registers, so at most 51 older CAS wait without one, and the four registers serve those 51 and it, 52 picks,
in ceil(52 / 4) = 13 holding times. The bound does not grow with the traffic accepted after the CAS.

Reset
-----

rst_n is sampled by a register at the pin and spread through two register stages. Let edge R be the first rising
edge of clk_core at which rst_n is sampled low.

- After edge R + 2, west_ready, south_rsp_ready, east_valid and south_req_valid are low, so no port takes a transfer
  at edge R + 3 or later while the reset lasts.
- At edge R + 3 every other register takes its reset value. Requests in flight are lost without an answer, those
  waiting in a chain and those whose word is being handed along it included. The configuration registers and
  counters take their reset values.

Let edge E be the first rising edge at which rst_n is sampled high after the reset.

- Registers leave reset at edge E + 3.
- After edge E + 3, south_rsp_ready is high. For a drain window of W = 512 cycles the engine may still answer
  requests sent before the reset. Every response transferred at edges E + 4 to E + 3 + W is accepted, dropped and
  counted in dropped responses, and south_req_valid stays low.
- After edge E + 3 + W, west_ready is high. The first request can be transferred at edge E + 4 + W.

The reset resets all of kvsched, which has one clock domain. No register is left without a reset.

Scan
----

In scan shift (scan_en high) every register of the design is in one of 16 chains from scan_in[i] to scan_out[i], at
100 MHz. Each scan flip-flop inverts, so scan_out[i] gives the bit shifted into scan_in[i] as many cycles earlier as
chain i has flip-flops, inverted when that count is odd. The chain lengths are in the integration notes. In function
scan_en is low and scan_out carries no information.
