.. ============================================================================
.. eco_routed_repair.rst  Timing repair on the routed database
.. ============================================================================

=====================================
Run eco-routed-repair: first ECO pass
=====================================

``flow/eco.tcl`` reads the routed database, extracts it with OpenRCX and
the platform's rules (one process corner, read for slow, fast and typical),
repairs slew, setup and hold (hold margin 0.05 ns) on those parasitics,
legalizes only the new and resized cells, removes the wires of every net
whose pins changed, and routes again.

With placement parasitics after the clock tree the design had met setup
(-0.015 ns) and hold (+0.100 ns). The extracted routed database read worse,
and the repair brought both back.

=================== ============ ===========
Figure              Extracted    After ECO
=================== ============ ===========
Worst setup (ns)    -0.15        +0.002
Worst hold (ns)     -0.27        +0.051
=================== ============ ===========

The repair inserted 145 buffers for slew and capacitance, resized 7 cells
for setup and added 105 hold buffers, mostly on scan data pins: 259 new or
resized cells and 515 nets to route again.

The first version used ``global_route -start_incremental`` and
``-end_incremental``. Its detailed route stopped with DRT-1010 on 56 wires
of untouched SRAM pin nets. The stage now runs a full global route with the
routing stage's adjustments, and the detailed router clears and reroutes the
nets that it names in DRT-1010 messages.

In the run of ``make eco`` that was not enough. Each attempt named only the
nets of the router's first windows, and the fourth attempt still stopped::

    detail_route: wires of 53 nets cleared after DRT-1010
    detail_route: wires of 46 nets cleared after DRT-1010
    detail_route: wires of 39 nets cleared after DRT-1010
    detail_route: wires of 35 nets cleared after DRT-1010
    Error: eco.tcl, 121 detail_route: DRT-1010 after 4 attempts

Every net named so far ends on an SRAM pin, so ``flow/detail_route.tcl``
now clears the wires of all nets on SRAM pins at the first DRT-1010. That
version has not been run yet, and no ECO database, filled database, final
database or GDS of the routed chip exists.
