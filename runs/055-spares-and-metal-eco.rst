055: spare groups in both bases and a metal-only ECO through them
===================================================================

Release 1.3 puts spare groups into release 1.2's routed databases at both
levels and makes two status bits (``STATUS[11]`` and ``EVT_INFO[14]``) by
metal alone through them. This run is the trial on the databases that make
rebuilds (release 1.2's layouts of run 054, byte for byte), from which the
goals were set, and the sign-off of the four release 1.3 configurations on
its results. ``make final-eco2-channel views-eco2-channel final-eco2-cluster
gds-eco2-cluster`` built it, ``make signoff-spares-channel
signoff-eco2-channel signoff-eco2-cluster signoff-spares-cluster
SIGNOFF_FLAGS=--record`` judged it, one sign-off at a time, and ``make
verify-eco2 flat-eco2 slvt-eco2 check-spares check-spares-eco2
check-spares-bad`` ran the own checks.

Spare stage
-----------

``flow/eco2/spares.tcl`` reads the routed level, finds where the groups go
by query (the channel's 4 by 4 grid over the cells, the top's two stripes,
gaps and ends from the placed partitions), takes the fill out, creates the
groups at their points and legalizes them with every start cell locked,
puts the fill back, ties every spare input, and routes the tie nets alone.
Both levels took under a minute each.

=================================== ================= =================
Figure                              Channel           Top
=================================== ================= =================
Groups (with flops)                 15 (15)           43 (23)
Spare cells                         225               605
Tie nets routed                     30                86
Farthest legalized spare from its   4.67 um           2.19 um
group's point
Start cells moved                   0                 0
Router markers                      0                 0
Farthest cell from a group (limit)  22.70 um (25)     37.01 um (40)
Spare area, share of the cells      28.9 um2, 0.53%   68.2 um2, 1.62%
Spare leakage at TT                 13.7 nW           33.8 nW
=================================== ================= =================

The farthest cells are ``rebuffer885`` in the channel (to group 12) and
``hold21775`` at the top (to group 36, in a gap). With group 7 taken out of
the channel's base, the spare check fails with 84 cells beyond 25 um (the
farthest at 26.63 um), as it must.

The first trial of the spare base's sign-off failed its frozen check:
``clock_tree: 30 changes: spare_g00_flop_0 (added), ...``. The check
counts each spare flop as a new clock-tree sink, although its clock pin is
on its group's tie-low net. Both spare configurations therefore except
``spare_g*_flop_*`` from the clock tree (the top's ``spare_g*`` from the
netlist as well), with that reason, and the trial then passed with 30 and 46
changes allowed.

Finding the patch
-----------------

The cone comparison (``flow/eco1/cones.py``) against each spare base's
netlist with its spares left out found exactly one changed point at each
level, of 10,775 in the channel and 10,987 at the top, and no new flop:

============================================= =============================================
Point                                         Change
============================================= =============================================
``u_regs.reg_rsp_rdata[11]`` (channel)        takes the event register's valid bit when
                                              ``STATUS`` is read
``u_reg_bus.rsp_data[14]`` (top)              takes the event queue's full state when
                                              ``EVT_INFO`` is read
============================================= =============================================

Three ways were tried before the one that stands.

* The channel's comparison first hung for over 20 minutes in the step that
  asks the solver for words of the cones, on a query that a new solver
  answers at once. The solver had answered 10,775 point proofs before. The
  comparison now takes ``--fresh-solver`` for that step (release 1.2's run
  keeps the old path, so its edits stay the same).
* Copying the cut cone and mapping it onto the spare kinds gave 6 gates in
  the channel (the whole read multiplexer of bit 11) and 19 at the top,
  where synthesis had rebuilt the response multiplexer another way; mapped
  onto the spare kinds the top's came to 41 gates, 18 of them OAI22, more
  than its 8 nearest groups hold.
* Looking for the new function as the point's old data net joined by one
  gate to a product of one or two of the cone's inputs found nothing at the
  top, because the term that selects ``EVT_INFO`` is not among the inputs of
  the rebuilt cone.

``flow/eco2/patch.py`` now proves in which way the old and new functions
differ (the new one contains the old at both levels, so the join is an OR),
takes every net of the base that the difference implies on the words, and
looks for the difference as a product of one to three of them, each found
product proved in the solver and each counterexample added to the words:

============ =========================================================== =======
Level        Patch                                                        Tries
============ =========================================================== =======
Channel      ``D = not _11930_ or (not _11857_ and not _09151_)``         16
Top          ``D = not _12734_ or (not _12754_ and not _04852_)``         15
============ =========================================================== =======

Synthesis mapped each onto the spare kinds alone (``tools/remap.tcl``) as a
NOR2, an INV and a NAND2, and ``flow/eco2/metal_eco.tcl`` took them from the
nearest group:

::

   eco: nor2 A=_09151_ B=_11857_ Y=eco2_n0 on spare_g12_nor2_1, 3.3 um from its logic
   eco: nand2 A=_11930_ B=eco2_n1 Y=eco2_d0 on spare_g12_nand2_1, 2.4 um from its logic
   eco: inv A=eco2_n0 Y=eco2_n1 on spare_g12_inv_1, 0.9 um from its logic
   eco: nor2 A=_04852_ B=_12754_ Y=eco2_n0 on spare_g21_nor2_1, 2.7 um from its logic
   eco: nand2 A=_12734_ B=eco2_n1 Y=eco2_d0 on spare_g21_nand2_1, 13.3 um from its logic

The top's first ECO joined the patch to the flop's data net itself, after
an inverter and two hold buffers, and its setup fell to -89.6 ps at SS on
``u_ring_head.u_req_fifo.rd_gray[1]`` to ``u_reg_bus.rsp_data[14]``: the
hold buffers' 95 ps and the patch's two gates in series, with a 67 ps slew
at the flop. The patch search now starts from the far end of the buffers
and inverters before the point, so the patch takes the place of the
inverter and both hold buffers, which stay in place unloaded. The base had
46.3 ps of hold at FF at that flop, of which the hold buffers gave about 24.

Results
-------

Nothing was added, removed, moved or resized at either level, and the
router left no marker.

==================================== ================== ================== ==================
Figure                               Channel, 1.2       Channel, spares    Channel, ECO
==================================== ================== ================== ==================
Setup slack at SS (flow)             +82.7 ps           +82.7 ps           +82.7 ps
Hold slack at FF (flow)              +9.5 ps            +9.5 ps            +9.5 ps
Clock insertion SS / FF              185.0 / 108.6 ps   185.0 / 108.6 ps   185.0 / 108.6 ps
Clock spread SS / FF                 22.1 / 15.5 ps     22.1 / 15.5 ps     22.1 / 15.5 ps
Nets rerouted (sign-off)                                41                 9
==================================== ================== ================== ==================

==================================== ================== ================== ==================
Figure                               Top, 1.2           Top, spares        Top, ECO
==================================== ================== ================== ==================
Setup slack at SS (flow, final)      +15.2 ps           +15.2 ps           +15.2 ps
Hold slack at FF (flow)              +13.0 ps           +13.0 ps           +13.0 ps
Top spread SS / FF (flow)            38.2 / 28.2 ps     38.2 / 28.2 ps     38.2 / 28.2 ps
Nets rerouted (sign-off)                                178                75
==================================== ================== ================== ==================

``channel_spares`` (29 passed), ``cluster_spares`` (30) and
``channel_eco2`` (29) gave SIGNOFF PASS on this build. ``channel_eco2``
first failed only its design check (13 bench runs against at most 12),
which the status-bit scenarios now avoid by running at the end of the
registers run. ``cluster_eco2``'s sign-off was still running when the
machine was replaced, and its verdict was lost with the build; run 056
gives it.

The own checks of release 1.3 (``verify-eco2``, ``flat-eco2``,
``slvt-eco2``, ``check-spares``, ``check-spares-eco2`` and
``check-spares-bad``) passed on this build. ``reports-eco2`` was not run.
