043: hand-off views of both levels and their read-back checks
==============================================================

``make views`` wrote the hand-off views of the signed-off layouts of runs 036
(channel) and 037 (cluster), ``make views-check`` read them back, and
``make views-selftest`` fed each check a broken copy. The stages that made
the layouts were held as they stood (``make -o`` on the final databases and
GDS), so no layout was rebuilt.

Timing views
------------

The first check of the channel's view at SS found the clock-to-output of
``ar_valid`` 30 ps short of the timer::

   CHECK FAIL arc ar_valid rise late clock-to-output view 392.2 ps, timer 421.9 ps, difference -29.7 ps

The view gives the wire between the pin and its driver as the output pin's
capacitance (7.86 fF for ``ar_valid``, whose buffer stands 50 um from the
pin), and its tables count it in the load. The check looked the tables up at
the 5 fF outside the pin alone. It now adds the pin's capacitance, as a timer
does, and the difference fell to 0.1 ps.

The cluster's earliest ``clk`` insertion read 148 ps apart, because the
timer's report stopped at the channels' clock pins while the view counts the
channels' own trees. The check now reads the latency with the blocks' trees
included. In shift mode the worst path to ``axi0_arvalid`` began at
``rst_n``, which the tester drives on ``scan_clk``, and came out 2.6 ns
later than the register's arc. The check now takes the worst path from a
register or a channel's clock pin.

Merging the modes lost ``clock : true`` on ``scan_clk``, which is a clock
in shift mode only, and the arc check then missed its setup and hold arcs::

   CHECK FAIL inputs with setup and hold arcs 717 of 718 scan_clk

A pin that is a clock in any mode is now a clock pin of the merged cell.

======================================== ================ ==============
Check, SS                                Before           After
======================================== ================ ==============
channel ``ar_valid`` clock-to-output     -29.7 ps         -0.1 ps
cluster earliest ``clk`` insertion       +148.3 ps        0.0 ps
cluster ``axi0_arvalid``, shift mode     -2,565.7 ps      +0.7 ps
cluster inputs with both arcs            717 of 718       717 of 717
======================================== ================ ==============

The views are written without derates, and the timer in the check runs
without them too. The first trial, with the flow's derated SDC, gave the
setup arcs with the derates and the output arcs without them (``sp_valid``
451.1 ps underated, 473.6 ps in the timer), so that a derated view could not
be checked within a few ps.

Abstract of the cluster
-----------------------

The abstract's obstructions start at y = -0.027 um, because the M7 straps
of the routed cluster do::

   NEW M7 544 + SHAPE STRIPE ( 1085120 -27 ) ( 1085120 158787 )

The check fails any shape beyond the outline, and the cluster is let pass it
by 0.027 um, which *Hand-off views* (Abstracts) tells the integrator. The
supply pins are the 22 M9 straps of each rail, taken from the layout in
place of the M8 and M2 shapes that the floorplan gave the supply ports.

Results
-------

Every check of the abstracts passed at both levels. Every Liberty check
passed at the three corners and both modes of both levels, 12 sessions, with
the worst difference 2.4 ps (``scan_out[17]`` early, cluster, SS). The
channel's view netlist was proved equal to its RTL reference. Each check
failed on its broken input in ``make views-selftest``: a pin moved from M5 to
M4, one M9 strap of VDD left out, the cluster's abstract without its
0.027 um allowance, the SS views checked as FF at both levels, and one AND2
of the channel made an OR2.

The cluster's view netlist could not be proved. Against the RTL reference
the checker asked for a reset, and against a copy of the synthesized
netlist it stopped on its rule for several clocks (``clk`` and
``ring_clk``), which the job written by the equivalence front end cannot
turn off. ``make views-check`` therefore ends on that step. The netlists
with supply pins were not checked, and the scan DEF was not read back by
another tool.
