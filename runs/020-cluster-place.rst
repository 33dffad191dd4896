020: cluster placement on the channel's own abstract
====================================================

The channel's first views (``build/channel/views/``, written from its
placed database at 32 micro-TLB entries) replaced the rough abstract of
run 010. The channel is 123.066 by 135.27 um, so the strip grew to
1,092.528 by 159.27 um (6.9 to 1), with 22 bump columns and 66 bumps. The
top's netlist is that of ``make synth-cluster`` (16,410 cells). Timing
into the channels now uses the channel's slow view, which has no clock
tree yet, so every figure is an estimate.

The first run routed top wires straight across channel 0 on M2. The
congestion report showed rows of horizontal overflow at y = 77, 89.5 and
110 um from x = 11.4 to 136 um, each gcell with a capacity of 35 tracks,
as if the channel's M1 to M6 obstructions were not there::

   bbox = (11.4000, 110.0100) - (11.9700, 110.5800) on Layer -
   net388  9690 110010 136800 110580 M2

The place stage now puts routing obstructions on M2 to M6 over every
channel before the global route. The next run left no wire over a
channel, only the gcells that straddle a channel's north or south edge.

The last run also bounds ``node_id`` to one ring cycle, since it is tied
and read only on ``ring_clk``. Its paths to the ring node had missed the
core-cycle bound by up to 37 ps.

=========================== =============== =============== ===============
Figure                      No obstructions Obstructions    node_id bound
=========================== =============== =============== ===============
Setup WNS, ideal clocks     -126.2 ps       -82.4 ps        -145.0 ps
Setup TNS                   -359.8 ps       -1,125.6 ps     -1,078.3 ps
Hold WNS, ideal clocks      -9.1 ps         -9.0 ps         -9.1 ps
Top cells, placed           26,234          25,051          25,619
SLVT share                  1.0%            0.8%            1.2%
Overflowing gcell edges     1,266           305             495
Tightest gcell              141% (285, 156) 144% (290, 149) 145% (286, 151)
=========================== =============== =============== ===============

The placement changes from run to run with the constraints, so the worst
path moves too. In the last run it is the synchronized core reset,
``u_core_reset.u_sync.stage2`` to ``u_translation.ports_up`` (-145 ps),
which leaves the clock root at the middle of the south edge and reaches
the translation arbiter at the west end of the north channel in the same
cycle. The next worst go from the same register to
``u_axi1.chan_rd_valid[0]`` (-80 ps) and from ``u_events.count`` to
``u_reg_bus.rsp_data`` (-70 ps). A registered copy of the core reset for
each region of the strip, as each channel already gets, would take the
first two off the cycle.

Congestion (review item DR10). The south channel had no overflowing gcell
edge in any of the three runs, with both read-data buses, both request
chains and the AXI ports at their pins. Of the 495 edges left in the last
run, 298 are gcells across the north or south edges of channels 1 to 3,
where pins are reached, 124 lie in the north channel above channels 2 and
3, and 3 in the vertical channels. All are horizontal. The north channel
carries the translation chain, the register bus and the event chain past
that point, so it is the one to watch when the channel's pins move.

The placed strip passes every target of ``make check-cluster``: pins on
their edges, each AXI port centred under its four channels (276.2 and
816.4 um against 276.1 and 816.4), every routing channel 12.0 um wide,
and the top's chains 16 and 17 with 2,788 and 2,789 flops.

Not checked: clock trees, timing with a routed channel's views, routing
beyond the first global route, and the drop on the grid.
