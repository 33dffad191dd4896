008: channel placement at 32 entries
====================================

The channel was built through placement and equivalence with
``UTLB_ENTRIES=32`` (``make ci-flow UTLB_ENTRIES=32``) on the RTL of run
004, to show what the depth recommended by run 001 costs.

=================================== ============== ==============
Figure                              16 entries     32 entries
=================================== ============== ==============
Synthesized cells                   21,922         24,361
Cells after repair                  23,540         26,208
Core width (um)                     114.75         121.99
Scan flops                          8,388          9,573
Utilization after placement         59.2%          59.6%
Worst setup slack (ns)              +0.108         +0.102
Worst hold slack (ns)               -0.008         -0.008
SLVT                                0.4%           0.3%
Equivalence with the RTL            proved         proved
=================================== ============== ==============

The deeper micro-TLB adds 7.2 um of width and no late path: the latest
paths are still in the span splitter (``u_split.va[12]`` to
``u_split.va[46]``, 102 ps to spare), followed by the cursor step
(``u_cursor.last2`` to ``u_cursor.row_va[47]``, 114 ps). At 32 entries the
placed channel holds 26,208 cells, within 1% of the planned 26,000.

The RTL's default then moved to 32 entries, and the flow stopped passing
the parameter unless it is given on the command line. The default build
(run 010 in the table) gave the same figures as this run.
