001: channel size against the micro-TLB depth
=============================================

The channel was synthesized at 8, 16 and 32 micro-TLB entries from the RTL
of commit 8b87bfd (``make synth-channel-sweep``), at the slow corner with
LVT, RVT and SLVT cells, every register kept by name and scan flops barred.

============== ========== ================ ========== ======
UTLB_ENTRIES   Cells      Cell area (um2)  Registers  SLVT
============== ========== ================ ========== ======
8              20,647     3,495                       0.5%
16             21,922     3,748            8,388      0.4%
32             24,361     4,261                       0.4%
============== ========== ================ ========== ======

Each entry adds about 150 cells. The count at 32 entries, the most the
specification accepts, is still 1,639 cells short of the planned 26,000, so
32 entries bring the channel nearest to the plan. The RTL's default stays
at 16 until its owner changes it, and the placements below were run at 16.

Registers are 38% of the cells (8,388 of 21,922), a larger share than the
plan's estimate of 0.14 um2 a cell assumed. The mean cell is 0.171 um2,
so the channel's area is close to the plan although its count is lower.

An earlier build of the same RTL during its development gave 20,860,
22,145 and 24,546 cells, with the same slope.
