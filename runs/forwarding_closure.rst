Timing closure of the successor forward
=======================================

The successor forward (RTL 3aa9c12 and later) was laid out on the fixed outline of the first RTL freeze, die
220.32 x 112.32 um, with the floorplan, pins, grid and tree scripts unchanged. Runs 28 to 31 were laid out in a
scratch build of their commit, four threads, and were not kept as databases. Slack is setup at SS with 30 ps
uncertainty and 5% OCV in the flow's own timing: placement estimates with ideal clocks at placement, propagated
clocks on placement estimates after the tree, and extracted wires after routing.

=====  ===========================  ===========  ==========  ==========  ===========  ========================
Run    RTL and flow                 Cells        Placed      Tree        Routed       Final utilization
=====  ===========================  ===========  ==========  ==========  ===========  ========================
28     3aa9c12, flow of f34a80a     54,034       -129.8 ps   -44.1 ps    not run      53.1% placed
29     56ced3a, flow of 991f827     55,421       not read    -17.2 ps    -11.7 ps     56.9%
30     56ced3a, flow of 7d6d060     55,421       not read    +23.5 ps    +26.1 ps     58.5%
31     f27f7d7, flow of 7d6d060     54,984       not read    not read    +28.1 ps     53.4% placed, 57.5%
=====  ===========================  ===========  ==========  ==========  ===========  ========================

Run 28
------

The first layout of the forward missed by 130 ps placed, against 42 ps for the signed-off RTL on the same flow.
Every path from the response pins was 45 to 80 ps slower than in run 27, the sign-off run of the first freeze,
measured on both placed databases to the same endpoints::

    endpoint               run 27, placed   run 28, placed
    u_station.has_next          -47.4 ps        -90.4 ps
    u_issue.cas_busy            -44.7 ps        -98.2 ps
    u_csr.counted               -37.7 ps        -87.6 ps
    u_response.south_rsp_ready  +254.9 ps       -83.7 ps
    u_station.state             +3.0 ps         -78.5 ps

Two causes were read from the paths. The fast path had two new outcomes selected by the pin tag for every entry
and status (the wake of a head without a forward successor and the forward flag), so each decoded tag line drove
about 12% more gates, and the flag reached the south_rsp_ready flop from the pins. Second, the east port's choice
used the capture register's answer, which reached the 576 select lines of the east register from east_ready.
After the tree only the clock-gate enables behind the pipeline advance missed, by up to 44 ps
(u_ingress.u_p1_gate, from south_rsp_data[1]), because the tree clocks each gate 146 ps ahead of its registers.

Run 29
------

Commit 56ced3a removed both pin selections (the successor side keeps a takes-forward flag, and the capture register
reads the forward flag from the station one cycle after the transfer), made the east port's choice wait on flops,
and gave the beat register a clock gate for every 72 bits and P1 to P5 one for every 64 bits instead of one for each
half. Each gate's branch is smaller, so the gate is clocked about 40 ps later. After the tree the worst slack was
-17.2 ps, all of it on gate enables, and the repair on the routed database took it to -11.7 ps::

    register                                  endpoints  worst ps
    u_ingress.g_beat_slice[*].u_gate                  7     -11.7
    u_ingress.u_middle_gate                           1      -8.0
    u_ingress.g_p1_slice[*].u_gate                    1      -1.0

The beat register's gates were clocked at 132 ps against 240 ps at the registers. Paths out of the registers behind
the failing gates had 430 ps (beat register), 49 ps (P1) and 89 ps (stage controls) of setup slack.

Run 30
------

Commit 7d6d060 clocks a gate later where its enable still misses after the repair at the tree: one BUFx2 on the
gate's clock input for every 15 ps short of a 25 ps margin, up to three. It delayed 51 gates, and the tree's worst
slack became +23.5 ps, and +26.1 ps after routing and the repair on the routed database, with no failing endpoint in
either mode. Hold after that repair was 7.2 ps at FF in func and 8.4 ps in shift.

The delay costs hold. Hold repair at the tree added 8,506 buffers against 5,795 in run 27, because the inputs of the
delayed registers (the west pins, the skid entry and the scan chains through them) now arrive early against a later
clock. Final utilization rose from 56.9% in run 29 to 58.5%, above the floorplan check's band of 51% to 55%.

Run 31
------

Commit f27f7d7 gave the response port back its full rate while a chain head waits: the pin tag now selects the
entry's forward next for the south_rsp_ready flop, one bit an entry, instead of closing the port after every
response while any head with a forward successor is outstanding. The layout of that RTL on the same flow is the
layout of the second RTL freeze. It met setup at SS by 28.1 ps after the repair on the routed database, with hold
at 5.9 ps at FF in both modes, 51 gates clocked later and 7,945 hold buffers. The floorplan check passes on the
placed DEF at 53.4% and misses on the final one at 57.5%.

What was not run on these layouts: the sign-off command, DRC and LVS, the views and the own checks other than the
floorplan check.
