002: first placement of the channel
===================================

The first floorplan and placement ran on the channel RTL as it stood
before commit 5ec9d7e added the staging unit to the repository, to bring
the stages up. Three faults were found and fixed.

Edge rails lost their vias. With the die equal to the core, the grid
generator removed the M2 to M5 vias of the outer rails at the die's edges.

The core now sits inside the die by 0.54 um in x and 2.16 um in y. The
2.16 um is the least common multiple of the row height and the M4 pitch,
so the macros stay flush with the core's south edge and their pins stay
on the M4 tracks. A first margin of 0.54 um in y put the west staging SRAM
below the core, whose edge the router had moved onto the row grid.

The SRAMs' M4 supply stripes were not on the grid. A macro grid with its
own M5 and M6 straps left every one of the 560 stripes apart from the
rest, and the place stage's grid checks failed::

   CHECK FAIL grid_VDD
   CHECK FAIL grid_VSS

The SRAM grid now only connects M4 to the core grid's M5 straps, which run
over the SRAMs. Both nets then passed the check.

The layout picture could not be drawn with OpenROAD's ``save_image``,
which writes no file on this machine with or without the GUI::

   [WARNING GUI-0078] Failed to write image: build/channel/place/place.png

Pictures are drawn with KLayout from the DEF instead. The router's own
lines for these faults are kept with the log excerpts in ``tools/``.

============================ ========== ==========
Figure                       Before     After
============================ ========== ==========
Grid check, VDD and VSS      fail       pass
Worst setup slack (ns)       +0.107     +0.107
Worst hold slack (ns)        -0.008     -0.008
SLVT                         0.3%       0.3%
============================ ========== ==========
