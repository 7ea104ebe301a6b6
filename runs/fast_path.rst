Response fast path
==================

Run 3 missed setup by 197 ps because the south response pins reached some thousand registers through the pipeline's
stall. The specification's plan lets south_rsp_valid and south_rsp_data[7:0] reach only the release and wake logic
within 540 ps. Five steps brought the placed worst slack within the 62 ps that the RTL freeze allows (5% of the
period). Each was judged on the placed database at SS with the same constraints.

.. list-table::
   :header-rows: 1
   :widths: 5 65 10 10 10

   * - Step
     - Change
     - Cells
     - WNS ps
     - TNS ns
   * - 1
     - stage registers, bucket images and seed behind clock gates; P1 data chosen by beat type; counter events registered; response outcomes prepared per entry from flops
     - 50,040
     - -116.1
     - -18.6
   * - 2
     - one reduction over the entries per status, with the status selected last
     - 50,610
     - -158.3
     - -39.0
   * - 3
     - completion and tag registered for the wake; capture and skid load on every transfer (run 4, 707fcc4)
     - 50,889
     - -82.3
     - -18.0
   * - 4
     - a get holds P4 for a cycle when its set answers in that cycle; response kind stored for all four statuses
     - 51,058
     - -63.8
     - -17.7
   * - 5
     - predecessor-to-tag compare registered per entry (run 5, 21791bd)
     - 50,873
     - -44.2
     - -1.17

Step 2 was worse, because it exposed a path from the tag decode through a reduction over all entries into the wake
and the state. Steps 3 to 5 removed that path rather than undoing step 2. Steps 1, 2 and 4 were not committed alone.

After step 5 the select loop, from any station or select flop through the pick to the state update, has 106 ps of
setup slack. The commit message of 707fcc4 gives 121 ps for it, measured only from the station's state flops. On the
netlist of step 4 the loop through the registered wake tag had 54 ps, below the 60 ps that the architecture asks,
and step 5 mended that.

What still fails at run 5 is one cause: an OR over the 56 entries selected by the pin tag, built from small OR4 and
OR5 cells, about 400 ps from the pins.

::

    register                        endpoints  worst ps   total ps
    u_response.capture_kinds                7     -44.2     -142
    u_station.wake_valid                    1     -39.8      -40
    u_station.has_next                     39     -31.5     -807
    u_issue.cas_busy                        1     -30.9      -31
    u_response.skid_kinds                   5     -27.4      -69
    u_csr.counted                           2     -22.1      -37

The bench runs workload (FIGURE mops 533.33), random, forward (FIGURE fwd_get_cycles 8), review, issues, reset and
config passed before step 1 and after steps 3 and 5. The runs backpressure (both seeds) and errors failed before and
after alike, on a fault that the timing steps did not touch.
