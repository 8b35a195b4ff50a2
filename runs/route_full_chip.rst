.. ============================================================================
.. route_full_chip.rst  Global and detailed route of the full chip
.. ============================================================================

======================================
Run route-full-chip: first routed chip
======================================

``flow/route.tcl`` was run on the full chip after the clock tree (32,000
logic cells, 7,962 flops, eleven SRAMs, 3.764 mm die), with signals on
Metal2 to Metal5, clocks on Metal4 and Metal5, tracks at 0.48 um in x and
0.42 um in y, and global-route adjustments of 0.65, 0.50, 0.15 and 0.15 on
Metal2 to Metal5. The detailed router ran on eight threads.

Global routing took 1 minute 9 seconds and left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          619392        121385           19.60%             0 /  0 /  0
    Metal3         1142553        189135           16.55%             0 /  0 /  0
    Metal4         1522854        167486           11.00%             0 /  0 /  0
    Metal5         1955882        127855            6.54%             0 /  0 /  0
    Total          5240681        605861           11.56%             0 /  0 /  0

Antenna repair after global routing inserted 942 diodes and 266 jumpers,
and left none by the global route's estimate. With global-route parasitics
the worst setup slack read -1.33 ns and hold -0.35 ns, against -0.015 and
+0.100 after the clock tree.

Detailed routing took 16 minutes 43 seconds (2 hours of CPU) and 4.6 GB.
Its violations fell from 2,678 after the first pass to none::

    Total wire length on LAYER Metal2 = 944912 um.
    Total wire length on LAYER Metal3 = 1345378 um.
    Total wire length on LAYER Metal4 = 1191743 um.
    Total wire length on LAYER Metal5 = 913335 um.
    Total number of vias = 360448.
    [INFO ANT-0002] Found 27 net violations.
    [INFO ANT-0001] Found 33 pin violations.

Two faults stopped the first attempts at the detailed router: the
``-bottom_routing_layer`` option is gone from this OpenROAD (DRT-0509), and
each pad port has a second pin for the strip between its bond pad and the
pad cell, which the router refuses (DRT-0302). The stage now moves that
strip into the bond pad's pin before routing.

The stage now follows the first pass with rounds of ``repair_antennas``
and detailed routing. In the run of ``make route`` (eight threads, 45
minutes in all) the violating nets went from 20 to 1 to none in two rounds,
and the router ended each round without violations.

A later detailed route on a routed database stopped in its first iteration
on wires of SRAM pin nets that the router itself had written::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2537.76, 2764.09)
        end=(2539.68, 2749.32), layer Metal2 on net net18510

The same nets passed when routed from nothing, and a full global route
ahead of the detailed route did not help. ``flow/detail_route.tcl`` now
captures the router's messages, removes the wires of every net named in a
DRT-1010 message, and routes again (up to four attempts).
