013: port buffers
=================

Sign-off's electrical check requires a buffer at every switching port, so
that no port meets logic directly. The placed channel had none, and the
``rd_data`` inputs went straight to the input register.

The buffers were first added at the start of the clock tree stage and
legalized where they stood, at their pins. The 255 pins above the queue
SRAM have no rows below them, so their buffers were pushed into the rows
just east of the SRAM's north-east corner. The global route then ended
with 9 tracks over on 9 gcell edges, with the tightest area at (39.9,
127.7) to (42.2, 130.0) um at 108% of what detailed routing can fill.

The buffers are now added in placement, after the chains are stitched
and before the timing-driven global placement, which puts them between
the pins and their logic.

================================= ================== ==================
Figure                            buffered after     buffered in
                                  placement          placement
================================= ================== ==================
Cells after placement             26,208             26,979
Worst setup slack, placement      +0.102 ns          +0.101 ns
Worst hold slack, placement       -0.008 ns          +0.021 ns
Global route, after repair        9 tracks over,     3 tracks over,
                                  108% at worst      105% at worst
Worst setup slack, global route   +115 ps            +126 ps
================================= ================== ==================

The hold slack of placement rose because the buffers delay the
``rd_data`` inputs, which had the worst hold paths.
