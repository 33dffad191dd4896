018: scan outputs known after reset
===================================

The four-state check of the control outputs after reset (run 011) found
both ``scan_out`` pins of the channel unknown, because each chain ended on
a flop without a reset (``u_translate.u_utlb.g_entry[13].vpn[22]`` and a
``store_strb`` bit of the output queue). Until the first shift, each
``scan_out`` held an X in functional mode.

The stitch now moves the flop with a synchronous reset that lies nearest
the end of each chain to its end. Synthesis names such registers
``$_SDFF_`` or ``$_SDFFE_``, where the reset wins over the enable. The
chains now end on ``u_translate.rsp_valid`` and on
``u_staging.u_output.g_entry[0].store_strb[29]``, both reset to 0. With no
such flop in a chain the stitch stops, as it did when the pattern was
made to match nothing.

On the routed netlist the own checks gave::

   PASS xprop scan_out: known in all 200 samples, now 11
   SCAN PASS tdma_channel

================================== ============= =============
Figure                             before        after
================================== ============= =============
``scan_out`` after reset           X             known
Scan shift through both chains     pass          pass
Worst setup slack, placement       +0.101 ns     +0.106 ns
Worst setup slack, final           +0.130 ns     +0.111 ns
Worst hold slack, final            +0.007 ns     +0.009 ns
Clock skew at registers, slow      25.1 ps       20.8 ps
Cells, final                       31,331        31,401
================================== ============= =============

The move changes the chain order at two places, and so the placement that
follows it. The slack moved by 19 ps on the same latest path, in the span
splitter, which is within what a new placement draws.
