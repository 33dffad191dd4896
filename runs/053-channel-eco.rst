053: the skip as a functional ECO of the routed channel
=======================================================

Release 1.2 adds the skip of a faulting tile (*Interface*, Skipping a
faulting tile) to release 1.1's routed channel as a functional ECO. This
run is the trial on the database that make rebuilds, from which the ECO's
goals were set, and the sign-off of the channel's ECO configuration on its
result. ``make final-eco1-channel gds-eco1-channel views-eco1-channel
final-eco1-cluster gds-eco1-cluster`` built it, and ``make
signoff-eco1-channel`` judged it.

Finding the patch
-----------------

No tool computes a functional patch, so the cone comparison
(``flow/eco1/cones.py``) compares the patched channel's new netlist with the
routed one point by point: every flop's data input, every clock gate's
enable and every SRAM input. Three ways were tried before the one that
stands.

* Random words alone (256 patterns on every flop, port and SRAM output)
  found ``ev_kind`` changed but called ``error_seen`` and the fault state
  unchanged. A skip needs a write to one offset with a matching 6-bit index
  while the channel waits, which no random pattern of 256 reaches.
* Structural keys between the old and new synthesized netlists, to reach
  the layout through the gates' names, matched badly: synthesis maps the
  whole netlist afresh, and 3,158 of the 10,775 points came out with other
  gates for the same function (an AND3 for two AND2, say).
* Both netlists as SAT problems in one solver, each point's two functions
  proved equal or given a counterexample, found exactly the 4 changed
  points, after one pass that first reported 1,905. That pass added each
  counterexample as a new pattern while values of the old width were still
  held, so later comparisons mixed widths. Patterns now come in batches,
  and every value is computed again after each.

Each changed or new point's cone is then copied from the new netlist into
the layout, cut at every net that the solver proves equal to a net that
the layout already has. The cone's nets are taken from its inputs up, so
each proof reads nets already matched and stays local, and a candidate is
tried first where its gate reads the same matched nets. Of 139 nets in the
cones, 104 matched the layout and 27 gates were copied. The proofs that
define the layout's side of a large cone took up to 370 s each, and the
comparison about 15 minutes in all, of which 10,772 point proofs took
about 3. A time limit on each proof left the result hanging on the
machine's load, so the solver is now let finish every proof.

========================================= ==========================================
Point                                     Change
========================================= ==========================================
``u_staging.error_seen``                  set by a skip as by an error beat
``u_translate.state[1]``, ``state[2]``    leave the fault wait only on a retry or a
                                          skip that names the waiting descriptor
``u_events.ev_kind[0]``                   the skip flag at the tile's end
``u_staging.skip_seen`` (new)             the skip flag
``u_events.done_skip`` (new)              the skip flag held for the event
========================================= ==========================================

The first RTL patch took kind 3 from a select over both flags, which moves
both kind bits' functions (review row R5-6). With the flags as the two
bits, only ``ev_kind[0]`` changed.

The ECO stage
-------------

``flow/eco1/channel_eco.tcl`` reads release 1.1's final channel with
sign-off's extracted wires, takes the fill out, copies the gates and flops,
reconnects the four changed data inputs, and sweeps the 6 gates whose only
load was the replaced logic. It places each new cell at the middle of the
pins it connects to and legalizes the new cells alone with every start cell
locked (the largest move was 1.2 um). Each new flop then takes the clock
leaf and scan enable of the nearest flop of its clock that feeds the next
scan input directly, and is stitched in after it::

   eco: u_events.done_skip$_SDFFE_PP0P_ on clknet_leaf_109_clk, 1.0 um from u_split.va\[17\]$_DFFE_PP_, ...
   eco: u_staging.skip_seen$_SDFF_PP0_ on clknet_leaf_75_clk, 4.0 um from u_translate.slot_ppn\[0\]\[12\]$_DFFE_PP_, ...

The rows are filled again, the wires of the 99 touched nets are removed,
and the router routes them within the existing wiring. Detailed routing
ended with no marker after its third pass, in under a second. Setup and
hold met their aims without repair, so the stage's repair step was never
written, and no cell beyond the patch was added. The stage took about two
minutes.

Figures
-------

============================================ ================ ================
Figure                                       Release 1.1      After the ECO
============================================ ================ ================
Placed standard cells                        28,798           28,821
Cells added / removed / moved (frozen)                        29 / 6 / 0
Nets rerouted (frozen)                                        110
Chain 0 / chain 1 flops                      4,787 / 4,786    4,789 / 4,786
Setup at SS, sign-off                        +0.089 ns        +0.089 ns
Hold at FF, sign-off                         +0.010 ns        +0.0097 ns
Setup / hold, router's extraction            +83.0 / +9.5 ps  +82.7 / +9.5 ps
Clock insertion, mean of the flops, SS / FF  184.9 / 108.6 ps 185.0 / 108.6 ps
Clock spread at the flops, SS / FF           21.9 / 15.5 ps   22.1 / 15.5 ps
Power at the workload                        23.03 mW         23.04 mW
Route markers                                0                0
============================================ ================ ================

The channel's abstract came out byte for byte release 1.1's, so the top's
wires still fit it. At the top, ``final.tcl`` on release 1.1's database
with the new views read the same setup, hold, insertion and spread as
release 1.1's final stage (+15.2 / +13.0 ps, both levels' insertion 405.8
to 522.4 ps at SS against 405.7 to 522.4 ps).

The sign-off of ``signoff/channel_eco1.toml`` on this layout passed every
check but ``record``, which has no row until a run with ``--record``:
``frozen`` 7 of 7 (6 removed gates and 2 clock sinks excepted), ``goals``
5 of 5, ``equiv`` and ``rtl`` against the patched RTL, the patched bench,
gate simulation, coverage (99.4% lines, 99.3% branches) and mutants (30 of
30 and 19 of 20, survivor 94 as in release 1.1), ``drc``, ``lvs``,
``slack`` and ``ir``. The cluster's ``frozen`` check passed 24 of 24 with
``--only`` on the top's ECO database.

Two things failed on the way at the top. The frozen check refuses a final
layout that is its start byte for byte, and the top's DEF has nothing of
its own to change, so the step names the ECO in its DEF. A ``HISTORY``
statement stopped sign-off's reader (``HISTORY is unsupported``), and a
comment line serves.
