011: scan shift, reset and BIST simulations of the placed channel
=================================================================

The project's own netlist simulations ran for the first time, on the placed
channel at 32 micro-TLB entries (``build/channel/place/place.v``, 26,208
cells) and on the cluster RTL, with ``make -k verify``, and then on the
channel after its clock tree. They took 22 seconds
together, each simulation a second or two.

The scan trace and the shift agree. Both chains are as long as the stitch
stated, every flop is on a chain, and every scan flop's ``SE`` is on
``scan_en`` through the repair's tree of buffers and inverters::

   PASS scan chain 0: 4787 flops from scan_in[0] to scan_out[0], as stated, 4787 inversions (inverting)
   PASS scan chain 1: 4786 flops from scan_in[1] to scan_out[1], as stated, 4786 inversions (not inverting)
   PASS scan chain 0: 4787 cycles from scan_in[0] to scan_out[0], inversion 1, 14425 bits shifted

The first trace stopped after 2,041 flops of chain 0 and found none of the
flops on ``scan_en``. The repair had inserted a ``CKINVDCx20`` cell in the
chain and inverter pairs in the enable tree, which the trace did not yet
follow. It now takes every inverter and counts the inversions.

The cluster RTL gives every control output a known value after reset. The
channel netlist gives every one but ``scan_out``::

   FAIL xprop scan_out: unknown in 200 of 200 samples, now xx

Chain 0 ends on ``u_translate.u_utlb.g_entry[13].vpn[22]`` and chain 1 on
``u_staging.u_output.g_entry[4].store_strb[29]``, both flops without a
reset, so each ``scan_out`` holds X in functional mode until the first
shift. The stitch moves only a synchronizer's first stage away from a
chain's end. Moving a flop with a synchronous reset to the end of each
chain would fix it. The miss stands in ``signoff/pending``.

The memory BIST of the netlist ends after 1,540 cycles with no fail on the
good SRAM models, and names the right macro for a cell stuck at 1 in each
of the three (001, 010 and 100).

==================================== =========== ==================================
Check                                Result      Figure
==================================== =========== ==================================
Scan trace and shift, channel        pass        4,787 and 4,786 flops
Control outputs, cluster RTL         pass        20 of 20 known
Control outputs, channel netlist     fail        10 of 11 known, ``scan_out`` X
Memory BIST, channel netlist         pass        1,540 cycles, 4 cases
Cut and swapped scan connections     fail, as    chain 0 broken after 2,393 flops;
                                     they must   chains ending on each other's output
Reset of ``bist_done`` removed       fail, as    ``bist_done`` X in 200 samples
                                     it must
Stuck cell judged as good            fail, as    fail 010 against 000
                                     it must
==================================== =========== ==================================

The channel's netlist after the clock tree (``build/channel/cts/cts.v``,
147 cell types) gave the same results in every check. Its tree buffers
did not let a bit pass two flops of a chain in one edge, although the
simulation has no delays.

The cluster's first placed netlist (from the placement on a rough channel
abstract, run 010), with the channel's clock-tree netlist in each copy,
shifts all 18 chains and passes its BIST with good SRAMs and flags a stuck
cell in channel 5. Its control outputs are known after reset but for the
16 channel chains' ``scan_out``, the same miss as the channel's::

   FAIL xprop scan_out: unknown in 200 of 200 samples, now 10xxxxxxxxxxxxxxxx

==================================== =========== ==================================
Check on the cluster netlist         Result      Figure
==================================== =========== ==================================
Scan trace and shift                 pass        18 chains, 5,577 top flops
Control outputs                      fail        19 of 20 known, ``scan_out[15:0]`` X
Memory BIST                          pass        1,590 cycles, fail 0 and 1
==================================== =========== ==================================

The trace also showed that both of the top's chains hold ring-domain flops
(the ring head's FIFO storage among them) and that the top has no lockup
latch, where the plan keeps chain 16 to the core domain and puts a lockup
latch in chain 17. The checks do not judge clock domains, and a simulation
without delays cannot show the missing latch.

Not run: the checks on routed netlists of either level.
