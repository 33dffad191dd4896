015: detailed route and repair on the routed wires
==================================================

Detailed routing of the channel ended with no markers and no antenna
violations (the kit's LEF states no antenna rules). The first final stage
then read 46.7 ps of clock spread at the slow corner and -20.5 ps of hold,
with a mean clock latency of 130 ps against 210 ps before routing. A net
report showed why: the extraction had not reached the timer, which saw
0 fF on every wire, so each clock buffer drove only pin loads. The
stages now write the extracted SPEF and read it back.

Timed on the extracted wires, the routed channel met every target before
any repair. The tree was balanced on estimated clock wires, so the repair
stage evens it out again on the routed ones and then repairs setup and
hold with the same margins as the tree stage, routing each changed net
again.

=================================== ============== ============== ==============
Figure                              global route   routed         after repair
                                    (estimate)     (extracted)    (extracted)
=================================== ============== ============== ==============
Worst setup slack, slow             +126.2 ps      +131.0 ps      +130.0 ps
Worst hold slack, both corners      +8.1 ps        +2.1 ps        +7.4 ps
Clock spread at registers, slow     28.0 ps        28.3 ps        25.1 ps
Clock spread at registers, fast     16.3 ps        16.4 ps        16.4 ps
Mean clock latency, slow            210 ps         197 ps         197 ps
Cells                               30,509         30,509         31,331
Router markers                      n/a            0              0
=================================== ============== ============== ==============

The repair added 822 hold buffers to lift the ends that had less than the
5 ps margin, and routed them with no marker left. The hold figure after
repair is that of the functional mode, with ``scan_en`` held at 0. With
``scan_en`` timed as an input, as the flow repairs it, it reads +10.0 ps.
