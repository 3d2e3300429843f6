Routed pass
===========

The frozen RTL (85b835a) was built again from synthesis at both levels
with the flow of commits e8d723b to 0ddd768.
The slice was routed to GDS, its hand-off views were written, and
``signoff run`` ran on it in full.
The top was placed and given its tree on views written from the slice's
built tree (``make views-rf_slice RF_VIEW_STAGE=4_cts``), because the
routed slice did not exist yet, and its detailed route was started beside
the slice's.

Constraint faults found on the way
----------------------------------

The scan replacement at the floorplan rebuilds each flop under its own
name, which drops every exception that named the flop's pins.
At the top, the crossing exceptions were left with their start clock only,
so from the floorplan on the flow timed every core path as a 1,250 ps
maximum delay without clock latency and checked no hold on it.
The written floorplan constraints showed it::

    set_max_delay -ignore_clock_latency\
        -from [get_clocks {clk}] 1250.0000
    set_false_path -hold\
        -from [get_clocks {clk}]

A trial tree on those constraints repaired against -1,083 ps on
``u_slice0/scan_en``, where the maximum delay had overridden the scan
enable's multicycle path, and found no hold violation.
The replacement now removes such open-ended exceptions and reads the
constraints again, and the written constraints keep their endpoints.
The slice has no exception of this kind and was not affected.

With hold checks back, the top's hold repair after the tree strung about
200 buffers on ``scan_en`` and gave up at -20,083 ps on
``safety_record[7]$_SDFFE_PN0P_/SE``.
``scan_en``'s delays count from ``clk``, and the flow's multicycle path,
scaled by the 5 ns safety period, asked 20 ns of hold at the safety
registers.
The flow's constraints now declare ``scan_en`` to the safety registers a
false path, which sign-off does not see, since it holds ``scan_en``
constant in both modes.

The top's scan ports now follow their chains: each chain's input sits on the
west edge beside the lower half of its band, and its output beside the upper
half.

Slice
-----

Placement, tree and global route repeated the first pass exactly: 1,028
hold buffers after the tree (RSZ-0064 at -37 ps), 698 after global
routing, no overflow.
Detailed routing ran at eight threads, alone for its first three passes,
and took 4 h 02 min, most of it in those passes::

    pass 0   25,311 violations   42 min
    pass 1    6,033              75 min
    pass 2    4,907              60 min
    pass 3      253              39 min
    pass 4        3              10 min
    pass 7        0

The first passes' violations lie mostly on M2 (end-of-line keep-out) and
M3 (metal spacing), so the routing of the next pass should start with
more room on M2 and M3.
