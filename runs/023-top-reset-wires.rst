023: reset copies by region and a narrower north channel
=========================================================

Run 020 left two faults in the top's RTL. The synchronized core reset
drove every top flop from one register at the clock root, and its paths to
the translation arbiter at the west end and to the AXI port registers
missed by up to 145 ps at placement::

   u_core_reset.u_sync.stage2 -> u_translation.ports_up   -145.0 ps
   u_core_reset.u_sync.stage2 -> u_axi1.chan_rd_valid[0]   -80.0 ps

The north channel also carried 394 wires just east of channel 0 against
about 328 usable tracks (*Design review*, S1).

Reset
-----

The synchronizer now feeds one register for each region: one for the west
units (ring head core side, register bus head, event queue, the
translation arbiter's head and the BIST control), one for each AXI port and
one for each channel, as before. The stages of every north-channel chain
and the request stages of each AXI port take the copy of the channel that
they sit beside. Every copy is one register deep, so the top and the
channels leave reset on the same edge, and no unit exchanges a transfer
with a unit that is still in reset.

A copy lags the pin by three cycles, so a two-cycle pulse ends before it
reaches the units. The AXI and IOMMU ports therefore keep a wait flag, set
by the raw ``rst_n`` and cleared once their own copy has fallen, as the
scratchpad ports already did. The raw ``rst_n`` still forces every valid
and ready low at the port gates. The ports now open four cycles after
``rst_n`` rises, within the six that *Interface* allows. The ring head's
reset round is unchanged and runs on the west copy.

North channel
-------------

The broadcast word carries one 36-bit page field for either a response or
an invalidation, with a valid bit for each. An invalidation taken in the
same cycle as a response follows it one cycle later, and responses taken
while it waits queue behind it in the same skid register, so
``iommu_rsp_ready`` never falls. ``iommu_inv_ready`` stays low while that
register is full, and the settle count grows by the cycle of delay. The
event word drops VA[5:0]. Register accesses cross in two beats each way,
which adds two core cycles to every channel access. The BIST fail flags
are loaded into three flops at each stage while the run is high and
shifted west after it, one bit a cycle, which adds 33 cycles to a BIST run
(1,641 cycles from the last tile to ``bist_done`` in the ``bist`` run,
against 1,607).

Wires that pass each point of the north channel, counted from the RTL just
east of channel c's stages (scan counts the ends of the channels further
east, with ``test_mode`` and ``scan_en``):

================================= ====== =====
Path                              Before After
================================= ====== =====
Translation request chain         41     41
Broadcast word                    80     43
``inv_done`` chain                1      1
Register bus out                  47     24
Register bus back                 34     18
Event grant                       4      4
Event word chain                  61     55
Event pending flags               7-c    7-c
BIST run, idle and done           3      3
BIST fail flags                   3(7-c) 1
Scan and test controls            30-4c  30-4c
Ring output                       65     65
================================= ====== =====

= ======= ======
c Before  After
= ======= ======
0 394     292
1 386     287
2 378     282
3 370     277
4 362     272
5 354     267
6 346     262
= ======= ======

Every point is now below the 328 usable tracks, and the widest holds 292.

Results
-------

Lint with all warnings on gives none. The testbench, built with Verilator
under ``build/top_rtl/``, passes all eleven runs with seed 1 before and
after, and six of them with seed 2 after. The register and fault runs are
longer because every channel access now takes about one more ring cycle.

============== ====== ======
Run (cycles)   Before After
============== ====== ======
workload       13,209 13,358
single         4,384  4,375
pairs          4,236  4,303
short_rows     4,375  4,497
faults         12,453 12,782
read_error     1,792  1,958
backpressure   7,156  7,138
core_reset     7,318  7,476
ring_reset     4,614  4,794
registers      17,021 18,637
bist           4,249  4,362
============== ====== ======

The workload still gives ``port0_beat_pct`` and ``port1_beat_pct`` of
100.00, and ``single`` 4.000 cycles per line. The four-state reset check of
the cluster's RTL passes.

``tests/top/broadcast_tb.sv`` drives the arbiter alone. Every channel sees
a response and an invalidation taken together in that order, one cycle
apart, and forty responses behind a delayed invalidation keep their order
while ``inv_ready`` stays low. A copy that sends both in the same cycle
fails it. ``tests/top/reset_tb.sv`` drives the cluster. The copies rise together
three cycles after ``rst_n``, no port opens before them, an invalidation
waiting at the port is taken five cycles after ``rst_n`` rises, a ring
reset stops the ring head's core side and leaves the core ports open, and a
stuck SRAM cell in channel 0, 3, 5 or 7 is reported at its own macro's bit::

   reset: core reset of 2 cycles: copies out of reset 3 cycles and ports open 4 cycles after rst_n rose
   reset: BIST done after 1624 cycles with failed macros 020000

Synthesis of the top, with the channels as black boxes:

============================== ======== ========
Figure                         Before   After
============================== ======== ========
Cells                          15,235   14,917
Registers                      5,577    5,163
Area (um2)                     2,448.6  2,361.1
SLVT share                     0.4%     0.7%
Worst slack, fan-out wires     -114.9   -55.5 ps
============================== ======== ========

The synthesis estimate of the layout now puts the latest path from the
``rst_n`` pin to ``u_chan5/sp_ready``, the scratchpad ready gate, at 64 ps
over the pin's 2,222 ps bound, where it was met with 8 ps to spare before.
The gate is unchanged, but synthesis now drives the pin's loads through
fewer cells, and the estimate counts wires before any buffering. Placement
will show whether the path holds.

Not checked: placement, so neither the reset paths nor the north channel's
congestion have been measured on a layout. The top's chains are shorter by
414 flops and must be stitched again. The plan's Top level, Resets and
Strip sections still describe the earlier broadcast word, reset depths,
register bus and BIST chain.
