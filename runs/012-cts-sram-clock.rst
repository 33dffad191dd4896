012: clock tree and the SRAMs' clock
====================================

The first clock tree took the SRAMs off ``clk`` before it was built and
then hung each SRAM's clock pin on the ungated leaf net that passes
closest to it. Measured at the registers, with the midpoint of early and
late arrival, the slow corner read 62.8 ps of spread with the SRAMs and
44.6 ps without them, against the channel's 40 ps.

The timing report of the latest flops showed the cause. The leaf that
took the west staging SRAM is a BUFx4f with 16 flops of ``u_cursor.left2``
on it. The SRAM's 25 fF clock pin raised its load to 37 fF and its slew to
124 ps, and those flops arrived 236 to 239 ps after the edge, against a
mean of 207 ps. The SRAMs themselves came 44 and 53 ps after the mean.

Each SRAM now gets a clock buffer of its own, placed 4 um in front of its
clock pin and fed from the net that feeds the nearest ungated leaf buffer,
one level up the tree. A BUFx4f there still left the SRAMs 27 to 35 ps
late, and a BUFx12f brought them within 15 ps. The first version of the
leaf search also took a ``scan_en`` buffer for a clock leaf, because it
only looked for loads on scan flops, and left one SRAM unclocked, which
the stage's unconstrained-endpoint check stopped (138 endpoints). It now
counts only loads on clock pins.

=================================== =========== =========== ===========
Figure (slow corner)                SRAM on     BUFx4f      BUFx12f
                                    a leaf      per SRAM    per SRAM
=================================== =========== =========== ===========
Spread at the registers             44.6 ps     17.9 ps     18.5 ps
SRAMs against the registers' mean   +44, +53    +27, +35    +7 to +15
Worst setup slack                   +100 ps     n/a         +95 ps
Worst hold slack, both corners      +6.7 ps     n/a         +6.8 ps
Hold buffers                        3,433       3,121       2,963
=================================== =========== =========== ===========

Of the 2,963 hold buffers, 1,513 drive an SI pin directly and most of the
787 chained ones end at one too. These are the shift hops from one QN to
the next SI, which miss hold by about 5 ps at the fast corner because
launch and capture lie on different leaves, with 10 ps of uncertainty and
the derates on the unshared part of the tree. The shift mode's hold
checks are the same, so the buffers stay.

These figures rest on estimated wires. Runs 013 and 015 give the ones of
the committed flow.
