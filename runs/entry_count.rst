Entry count
===========

The architecture's estimate was about 58,000 instances at 64 entries, over the specification's 50,000. The RTL
already narrows the staging (a value beat rides behind its beat one in the same stage registers), and synthesis
gave:

=======  =========  ===========================================
Entries  Instances  Source
=======  =========  ===========================================
64       53,676     synthesis of the complete RTL, 64 entries
48       46,451     the same RTL at 48 entries
56       49,873     run 3, commit 827bde3
=======  =========  ===========================================

An entry costs about 450 instances, so 56 entries come nearest 50,000. Full rate then holds for table round trips
up to 1.5 x 56 = 84 cycles. The bench's workload at an 84-cycle round trip gave FIGURE mops 533.33, and the forwarded
get FIGURE fwd_get_cycles 8.

Run 3 placed that netlist: a core of 213.84 x 106.92 um at 51.7%, 16 chains of 734 to 735 flip-flops, a route
estimate with 60 tracks of overflow (3 gcells in the macro row), and setup at -197.3 ps with -296.4 ns TNS. Grouped
by register, the worst endpoints were:

::

    register                        endpoints  worst ps   total ps
    u_csr.counter[*][*]                   377    -197.3   -36530.0
    u_station.state[*][*]                 168    -196.2   -28723.1
    u_response.capture_value[*]           512    -172.3   -74287.9
    u_ingress.stage_tag[*][*]             192    -153.3   -17161.2
    u_ingress.p1_data[*]                  512    -141.0   -56204.8
    u_csr.seed[*]                         270    -138.7   -22037.3

Nearly all start at south_rsp_valid and run through the pipeline's stall into a multiplexer on every bit of the
stage registers, which were not behind clock gates. A stall that can wait for a release from the pins reaches some
thousand registers. The fix taken next puts the wide stage registers behind clock gates, computes the release
condition from flops and the pin tag alone, and counts events a cycle later.
