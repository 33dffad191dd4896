051: hold at its causes at the top, with delay cells
=====================================================

Run 050's grid moved the top's placement, and with the closure flow of
run 046 the top's routed repair then left shift-mode hold at -3.8 ps at
FF, on ``iommu_rsp_valid`` into ``u_translation.word_data``. The top also
held 17,949 hold buffers, 6,000 more than its aim allows. This run found
three causes in the flow and changed each, judging every change at the
tree stage, at global route and on the routed layout, with sign-off's
``slack``, ``clocks``, ``electrical`` and ``ir`` checks on the last.

Delay cells
-----------

The platform's list bars the kit's delay cells (HB1xp67 to HB4xp67) with
its other narrow cells, because they crowd the pins. Freed for hold
repair at the top alone, they routed in detail with no marker, under
both AXI ports too, and took the top from 46,442 to 37,294 placed cells
on run 047's grid. Their delay grows about 2.7 times from FF to SS,
against about 1.7 times for a buffer, so on a path whose setup at SS and
hold at FF are both tight they cost more setup for the same hold. With
them, sign-off read shift-mode hold at -7.8 ps at FF on the same IOMMU
paths, and setup at +10.3 ps.

Port references read before the wires
--------------------------------------

Each port budget counts from the register nearest the clock's mean
arrival, which the constraints pick as they are read. The flow read them
before the stage's wires were estimated or extracted, so its reference
was a register of arbitrary arrival: on the routed layout the flow timed
the IOMMU inputs from a gated event-queue flop at 490 ps, 63 ps after the
capturing register, where sign-off picked ``u_translation.word_data[75]``.
The flow then saw the IOMMU inputs' setup at +4.7 ps where sign-off read
+23.8 ps, and its hold repair gave up 8 ps short for want of setup
(*Log excerpts*, 051). Each stage now reads its constraints again once its wires
are known.

The scan clock's core branch
----------------------------

The shift-mode hold report showed where the time went::

   0.322    0.322 ^ scan_clk (in)
  27.607  472.452 ^ u_core_clock_mux.u_mux/Y (AO22x2_ASAP7_75t_R)

The 545 um from the ``scan_clk`` pin to the core clock mux was a string
of INVx1 and INVx2 that repair had laid about 76 um apart, 472 ps at FF.
Every input and output keeps its budget in shift mode, counted from the
mean arrival of ``scan_clk``, and a tenth of the shared insertion comes
off its hold, because the reference and the capturing register share no
path in the timer. The branch is now a chain of BUFx12f at most 70 um
apart on M6 and M7, and the ring branch a copy of it up and down the west
channel, with the balancing chain of BUFx4f after it.

=========================================== ============== ==============
Figure, tree stage estimates                Run 047        This flow
=========================================== ============== ==============
Shift insertion of the top's flops, SS      1,159 to       694 to
                                            1,180 ps       714 ps
Shift insertion of the top's flops, FF      654 to 674 ps  422 to 462 ps
Balancing chain before the ring mux         49 cells       15 cells
Ring offset before the chain, SS / FF       748 / 424 ps   228 / 143 ps
=========================================== ============== ==============

Results
-------

================================= =============== =============== ===============
Top level                         Run 047         Delay cells     This flow
================================= =============== =============== ===============
Placed standard cells             46,442          37,294          34,146
Hold cells                        17,949          10,063          7,125
Hold cells on shift paths         78              111             82
Setup, sign-off (func SS)         not read        +10.3 ps        +17.6 ps
Hold, sign-off (worst)            not read        -7.8 ps         +11.5 ps
                                                  (shift FF)      (shift FF)
Drop, sign-off                    2.02% (VSS)     not read        1.14%
================================= =============== =============== ===============

The last column is the layout before the ring branch was copied, whose
flat skew read 38.2 / 34.0 ps in func mode and 41.4 / 55.3 ps in shift
mode at SS / FF for the top's own spread, and 11.4 ps between the two
levels' means at SS. Run 052 gives the figures of the flow as committed.
