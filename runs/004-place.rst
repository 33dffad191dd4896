004: channel placement at 16 entries
====================================

``make ci-flow views-channel congestion-channel`` on the channel RTL of
commit 8b87bfd, with UTLB_ENTRIES at 16. Timing is at the slow corner with
5% OCV, 33 ps of setup uncertainty and ideal clocks, on placement
parasitics. The SRAMs have typical timing only, so the figures are
estimates.

=================================== =================================
Figure                              Value
=================================== =================================
Core                                114.75 x 130.95 um
Synthesized cells                   21,922, 3,748 um2
Cells after repair                  23,540
Utilization (cells, taps, SRAMs)    59.2%
Worst setup slack                   +0.108 ns
TNS                                 0
Worst hold slack                    -0.008 ns, no hold repair yet
SLVT                                0.4%
Scan chains                         2 x 4,194 flops
``scan_en`` tree                    592 buffers, 8 levels, fan-out 24
Global route                        2 gcell edges 2 tracks over
Equivalence with the RTL            proved
=================================== =================================

The three latest paths::

   u_split.va[12] -> u_split.va[46]           slack 108.153 ps, 31 cells
   u_split.va[12] -> u_split.va[47]           slack 108.661 ps
   u_translate.head[1] -> u_translate.translated[2]   slack 113.014 ps

The span splitter's path is a chain of OR2 and NOR2 gates over the upper
address bits. It meets the clock with a tenth of the period to spare, and
the repair used SLVT cells on it. If later stages take that margin, the
chain in ``tdma_ch_span_split`` is the place to shorten.

The congestion report names the control and register pins at the north
edge beside the queue SRAM, where they turn east over the SRAM's corner.
