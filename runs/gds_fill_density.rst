.. ============================================================================
.. gds_fill_density.rst  GDS stream, seal ring and fill densities
.. ============================================================================

=========================================
Run gds-fill-density: fill for the kit
=========================================

``flow/gds.py`` streams the final DEF with KLayout, the LEFs named by full
path and the cells' GDS taken from the kit (the bond pad from the platform).
It copies any pin shape that lacks drawn metal onto the drawing layer, adds
the kit's seal ring with its own ``sealring.py``, and then fills every layer
in its own script.

The kit's ``filler.py`` with ``-rd no_activ`` was tried first on a 3.6 mm
development die and had not finished after 16 minutes at 17.7 GB, so it was
stopped. Its Metal and Activ rules were taken over into ``gds.py``, which
fills with ``Cell.fill_region`` and treats each SRAM as one solid keep-out
instead of flattening it. A first Activ fill shared 20 um tiles with GatPoly
fill and reached only 32.85% Activ, under the 35% minimum. GatPoly needs no
fill (16.9% from the cells against 15%), so Activ now takes the whole free
area with 5 um squares, and 2 um squares in what is left.

The densities below were read from the GDS of the placed full chip with
fillers (3.764 mm die, no signal wiring yet), with each SRAM master
flattened once and counted for each of its instances.

========== ========= ====================== ===============
Layer      Density   Outside the SRAMs      Global limits
========== ========= ====================== ===============
Activ      38.29%    28.72%                 35 to 55%
GatPoly    16.93%    10.98%                 at least 15%
Metal1     37.55%    26.70%                 35 to 60%
Metal2     42.02%    30.81%                 35 to 60%
Metal3     44.74%    32.58%                 35 to 60%
Metal4     47.45%    33.56%                 35 to 60%
Metal5     36.77%    36.77%                 35 to 60%
TopMetal1  38.84%    38.84%                 25 to 70%
TopMetal2  36.57%    36.57%                 25 to 70%
========== ========= ====================== ===============

The stream, seal ring and fill took 6 minutes. The kit's density deck
(``run_drc.py --density_only``) was also started on the development GDS,
and stayed in rule AFil.g2 (800 um windows) for 35 minutes, so it was
stopped. The windowed rules (AFil.g2 and g3, and the local metal rules)
remain unchecked, as do the routed chip's densities.

Middle-band windows
===================

The whole run signoff-recorded (``signoff_recorded.rst``) found five 800 um
windows under 25% of Metal2 and two under 25% of Metal3, all over the
routed middle band and the frame banks beside it. Flow commit 3cc0e4e
placed the small squares 0.6 um apart. A trial GDS of the eco-reorder
database with the small squares of Metal2 and Metal3 0.44 um apart (0.42 in
the rules, still 0.45 um from metal) was measured by the fill area that
falls in each window. The estimate adds that gain to the layer area that
the kit's deck reported, so it rests on two databases whose wiring differs
a little, and the kit's deck has not been run on the new fill.

======= ======================= ========= ============ ========== ==========
Layer   Window (um)             Deck (%)  Fill gain    Needed     Estimate
======= ======================= ========= ============ ========== ==========
Metal2  1200-2000, 800-1600     24.31     13,877 um2   4,426      26.5%
Metal2  1200-2000, 1200-2000    24.00     14,329 um2   6,376      26.2%
Metal2  1600-2400, 400-1200     23.36     15,092 um2   10,498     25.7%
Metal2  1600-2400, 800-1600     21.18     16,212 um2   24,474     23.7%
Metal2  1600-2400, 1200-2000    21.24     16,733 um2   24,081     23.9%
Metal3  1600-2400, 800-1600     22.85     10,278 um2   13,732     24.5%
Metal3  1600-2400, 1200-2000    22.96     11,107 um2   13,039     24.7%
======= ======================= ========= ============ ========== ==========

Three of the seven windows would then meet the rule. A second trial that
also placed the 3.5 um squares of both layers 1.0 um apart gained only a
further 1,400 to 1,700 um2 in the worst windows, so those stay as they
were. The four windows left need fill of another shape in the routed
band, where gaps narrower than 1.9 um take no 1.0 um square.

Tiles in the core
=================

The windows that stay short lie over the routed middle band, where the free
area comes in strips between wires. A square covers at most half of a free
area (a 1.0 um square on a 1.44 um pitch, a 3.5 um square on 5.0 um), and
no square fits a strip under 1.9 um. On the trial GDS above, the worst
Metal2 window (1600-2400, 800-1600) held 12.28% drawn Metal2 and 11.42%
fill, while 39.1% of the window lay 0.45 um clear of metal and was at least
1.0 um wide.

Flow commit e72adfb therefore fills Metal2 and Metal3 inside the core rows
with tiles cut from that free area: the area 0.45 um clear of metal is
opened by 1.0 um (the filler's minimum width), cut on a grid into tiles of
up to 3.0 um on Metal2 and 2.0 um on Metal3, 0.6 um apart, and any piece
narrower than 1.0 um is dropped again. Outside the core rows, over the pad
ring, the squares stay: the pads' own Metal3 brings the east-edge windows
near the 75% maximum of MnFil.k, and tiles there reached 74.6%.

The table gives the densities of a trial GDS of the eco-reorder database
with the tiles, measured by area over every 800 um window on a 400 um step,
with each window clipped to the die as the kit's deck does, and the SRAMs'
own metal counted. The same measure read 23.70% of Metal2 and 24.40% of
Metal3 in the worst window of the GDS that signoff-reorder judged, where
the kit's deck read 23.704% and 24.404% (``signoff_eco_reorder.rst``).

========== ============== ============== ===================
Layer      Die            Fill           Windows
========== ============== ============== ===================
Metal2     45.18%         27.56%         none under 27% or over 70%
Metal3     50.08%         19.01%         none under 27% or over 70%
========== ============== ============== ===================

The GDS stage took about 12 minutes at 4 processes, with 334,099 Metal2
tiles and 519,369 Metal3 tiles.

The kit's density deck (``density.drc``, one thread, as sign-off calls it)
then ran alone on that trial GDS, with the same chip area (14,167,696 um2)
and window origin as sign-off's run. It ended after 14,481 s with no
marker in any rule, M2Fil.h and M3Fil.h among them. The tiles have not yet
been through a sign-off run.
