First placement
===============

Runs 1 and 2 took the first complete RTL at 64 entries through synthesis, the floorplan, scan swap and stitch, and
detailed placement. Run 1 read a netlist of the RTL as it stood before its first commit, run 2 the RTL of af270be.

Run 1 gave 53,577 instances at synthesis and 64,051 placed, a core of 218.70 x 109.35 um at 51.5% utilization, 16
chains of 772 to 773 flip-flops and a route estimate with 117 tracks of overflow, 8 gcells of them at the west pin
edges of key memory 2 and value memory 0. The layout checks passed: no unconstrained endpoint, no constraint that
matches nothing, every macro legal, every supply connected, and the floorplan check.

Setup missed by far. The worst paths all started at the south response pins:

::

    south_rsp_data -> u_response.capture_value    -194.9 ps   512 endpoints
    south_rsp_data -> u_station.state             -193.1 ps
    south_rsp_data -> u_csr.counter               -186.6 ps
    south_rsp_valid -> u_station.state            -175.8 ps
    south_rsp_data -> u_select.g_row              -161.8 ps   2,014 endpoints
    u_value_memory_0 read -> 64-bit add -> u_value_memory_0 write   -114.6 ps

The response fast path fed far more than the release and wake logic, and the atomic's add sat between a macro read
and a macro write in one cycle. The RTL then registered the atomic operands and result and woke a waiting entry by
comparing its predecessor with the pin tag, in place of reading the completing entry's next pointer.

Run 2 placed af270be and gave -232.1 ps. It also showed that the layout stages were not redone for a new netlist,
because the flow takes its copy under make's -o. The make include now removes every later database when the
netlist or the constraints change in content.
