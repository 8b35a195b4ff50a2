.. ============================================================================
.. place_stub.rst  Placement runs on the development core
.. ============================================================================

=============================================
Run place-stub: channel blockages and runtime
=============================================

Before the RTL of the core was complete, the flow was brought up on a
development core of about 12,000 cells that held the eleven macros under
their final instance names. Two of its runs changed the flow.

Channel density limit
---------------------

The floorplan put a partial placement blockage (``create_blockage
-max_density 55``) over each of the eight channels, to keep routing room
between the facing banks. Global placement honoured it as a density limit,
but detailed placement treated the regions as hard, and every cell that
belonged in a channel was left unplaced::

    [INFO DPL-0034] Detailed placement failed on the following 1417 instances:
    [ERROR DPL-0036] Detailed placement failed.

The failed cells were the tie cells of the banks' constant pins and the
capture flops, all of which must sit at the bank pins. The blockages were
removed. The channels hold their cells at the global density target
(0.60), and the check of the read paths covers what the limit was meant to
protect.

Routability-driven placement
----------------------------

With ``-timing_driven -routability_driven`` the global placer ran 1,182
routability iterations, and the stage took 22 minutes for 14,000 cells.
Timing-driven placement alone finished in 33 seconds of placement time
with the same legal result, so routability mode is left off until global
routing shows congestion.

============================== ========== ==========
Setting                        Stage time Unplaced
============================== ========== ==========
channel blockages, both modes  22 min     1,636
no blockages, timing-driven    15 min     0
============================== ========== ==========

Most of the remaining time was setup repair of paths that exist only in the
development core.
