037: the cluster's sign-off and its shift clock
===============================================

The routed top of run 034 was taken through the sign-off command's timing
and layout groups, then mended, and the whole sign-off was run on the
mended layout.

Timing and layout on run 034's layout
-------------------------------------

::

   FAIL  slack        33 of 36 items passed
         fail hold/shift/SS: -0.91814 ns (at least 0), u_ring_head.u_req_fifo.wr_gray[1]$_DFFE_PP_/QN to u_ring_head.u_req_fifo.u_wr_sync.stage1[1]$_DFF_P_/D; 477 of 13547 endpoints miss
   FAIL  clocks       11 of 13 items passed
         fail port_skew/shift/SS/scan_clk: 0.82817 ns (at most 0.5), u_ring_reset.u_sync.stage1$_DFF_P_/CLK at 0.2716, mean 1.1
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[16], scan_in[17]
   FAIL  constrained  18 of 19 items passed
         fail crossings/func: clk to ring_clk: no bound on the paths to u_ring_reset.u_sync.stage1$_DFF_P_/SI

Placement, grid, routing, power, the drop and the functional mode's
setup and hold passed.

The shift-mode misses have one cause. ``scan_clk`` enters at the west
edge, beside the ring clock mux, and reaches the core clock mux at the
middle of the strip over 545 um of wire. With both trees behind it, the
ring tree's flops were clocked at 0.27 ns and the core tree's at 1.1 ns
(SS), so every path from the ring tree into the core tree missed hold,
and the ring registers on port paths stood 0.83 ns from the mean.

The other two were of the chains. The stitch had joined ``scan_in[16]``
and ``[17]`` to their first flops after the ports were buffered, and
chain 17 begins with ring flops, which the functional constraints timed
from ``clk``. The stitch now gives each chain input a buffer at its port,
and ``scan_in[17]`` is timed from ``ring_clk``.

Balancing the shift clock
-------------------------

A new stage between the clock tree and the global route balances the two
branches of ``scan_clk``. Three ways were tried:

============================================ ============ ============= ================
Way                                          Shift hold   Shift offset  Functional skew
                                             (SS)         SS / FF       at top flops
============================================ ============ ============= ================
None (run 034)                               -918 ps      826 / 491 ps  17.6 ps
Tree builder on the ``scan_clk`` net         -149 ps      (tree)        77.9 ps
Chain of 12 HB4 delay cells                  -277 ps      -66 / +55 ps  17.6 ps
Chain of 55 LVT BUFx4f, both modes repaired  -31 ps       -4 / +19 ps   17.6 ps
============================================ ============ ============= ================

The tree builder, given the ``scan_clk`` net, also clustered the
functional trees' leaves again. The HB4 cells' delay falls from SS to FF
by a larger factor than the core branch's, so a chain that met at SS left
FF 100 ps apart. The chain of the core tree's own LVT buffer meets at
both corners. The stage then repairs hold in both modes at once, with
the functional and shift constraints loaded as two modes of one session,
so that no hold buffer costs the functional mode its setup.

The first balanced layout also showed the placer's port buffer
``input242`` on the bottom row under AXI port 0, whose rail the grid
cannot reach there (run 033)::

   FAIL  ir           1 of 2 items passed
         fail drop/VSS: 2.1227 % (at most 1.9), 14.9 mV at input242 (276.777, 0)

The placer now keeps off the bottom row under each AXI port's pins.

The first whole sign-off
------------------------

The whole sign-off of the balanced layout (``make signoff-cluster``)
failed four checks::

   FAIL  crossings    10 of 11 items passed
         fail other/scan_clk: scan_clk: matches no crossing that an earlier entry has not taken
   FAIL  slack        33 of 36 items passed
         fail hold/shift/SS: -0.031402 ns (at least 0), sp5_ready to u_chan5/sp_ready; 7 of 13547 endpoints miss
         fail hold/shift/FF: -0.02201 ns (at least 0), sp5_ready to u_chan5/sp_ready; 25 of 13547 endpoints miss
   FAIL  lvs          1 of 3 items passed
         fail gds/cells: 1 cells differ between the GDS and the database: tdma_channel is not drawn as in its library
   FAIL  drc          2 of 11 items passed
         fail gds/cells: 1 cells differ between the GDS and the database: tdma_channel is not drawn as in its library
         fail rule/M2.A.1: 7593 of 'Min. area of M2 : 504nm2' at (250.34, 140.60) in tdma_cluster ...

- The kit-cell clock mux under ``test_mode`` leaves ``scan_clk`` with no
  crossing at all, so its entry in the configuration was removed.
- The GDS merge had copied the channel's shapes into the strip's cells of
  the same names without the channel's instances, so the channel's cell
  lost its vias and cells, which also gave the DRC markers inside the
  channels. The merge now reads the channel's GDS whole into its cell,
  after the strip's own vias are renamed, and the kit's drawings over the
  cells of the same name. The channel's cell in the strip then differs
  from the channel's own GDS on no layer.
- The last shift-mode misses were left by the repair after routing, which
  timed the functional mode alone. It now runs with both modes loaded.

The second whole run passed every check but one::

   FAIL  slack        35 of 36 items passed
         fail hold/shift/FF: -0.001061 ns (at least 0), sp0_ready to u_chan0/sp_ready; 1 of 13547 endpoints miss

The router's repair had left that input at +5.6 ps, its margin, which
sign-off's own extraction read 6.7 ps worse. The routed repair now keeps
10 ps of hold in hand.

The whole sign-off
------------------

The third whole run, with ``--record``, on the layout whose routed repair
keeps 10 ps of hold in hand, passed every check::

   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   figures: ... power_mw=201.32 period_ns=1.111 setup_slack_ns=0.014135 hold_slack_ns=0.003772 timed_endpoints=32150 ...
   SIGNOFF PASS cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================== =========== =========== =========== =========== ===========
Figure                              Run 034     Tree on     First whole Second      Third whole
                                    layout      scan_clk    run         whole run   run
=================================== =========== =========== =========== =========== ===========
Setup slack, SS                     +7.1 ps     +8.5 ps     +10.6 ps    +13.0 ps    +14.1 ps
Hold slack, shift                   -918 ps     -149 ps     -31.4 ps    -1.1 ps     +3.8 ps
Endpoints missing hold, shift SS    477         59          7           0           0
Drop, VDD                           1.47%       1.60%       1.82%       1.82%       1.82%
Drop, VSS                           1.75%       2.12%       1.89%       1.89%       1.89%
DRC rules failed                    not run     not run     8           0           0
LVS                                 not run     not run     fail        pass        pass
Top cells                           43,294      43,410      50,382      50,420      50,457
=================================== =========== =========== =========== =========== ===========

Flat skew over both levels, from the project's own script on the final
netlists and parasitics of both levels, in ps. The same flat timing meets
setup and hold in shift mode at SS (+11.2 ps hold) and FF (+0.8 ps) and
in functional mode at SS (+11.2 ps) and FF (+9.2 ps), so the flat
timing row of run 035 leaves the pending list.

=============== ============= =========== ============ ===========
Mode and corner Both levels   In the top  In a channel Between
                (limit 100)   (share 40)  (share 40)   (share 20)
=============== ============= =========== ============ ===========
func SS         71.8          62.7        20.8         8.9
func FF         40.1          38.0        15.5         3.4
shift SS        77.3          77.3        20.8         5.3
=============== ============= =========== ============ ===========

The skew over both levels meets the 100 ps at every corner and in both
modes, and in shift mode it fell from 929.9 ps (run 035) to 77.3 ps at
SS and 47.8 ps at FF. The drop on VSS stands at 1.89%, within 0.01% of
the top's share, at port 1's read-data register in the south channel
(``u_axi1.rd_data[217]`` at x = 840 um, y = 5.4 um), where the port's
registers and their hold buffers are densest. The
top's own share of 40 ps is not met at SS. The late flops are those of
the register bus and the event queue at the west end, where the clock's
branch runs past the crowded north channel: the tree met 17.6 ps on
estimated wires and reached 64.7 ps on its global routes, and evening it
out there and after routing gained little.

Not run: the scan shift simulation of the new chain order and the
four-state reset check on the final netlist (``make verify``).
