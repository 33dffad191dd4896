022: crossings and structure of the placed cluster
==================================================

The sign-off configuration takes its layout from ``[vars]``, so the
crossings and structure checks were run on the placed cluster before any
final layout exists::

   signoff run signoff/cluster.toml -D layout=build/cluster/place/place.def --only crossings,structure

The first run failed both checks::

   fail constant_output: 38 constant outputs not listed: axi0_araddr[0], ...
   fail drivers: 2 nets with drivers that can fight: scan_out[16], scan_out[17]
   fail unlisted/func: 21 crossings with no [[crossing]] entry: scan_clk to _16713_ (clk), ...
   fail reset/rst_n: rst_n reaches u_chan0.sp_ready, which is no flip-flop, ... and 242 more
   fail other/rst_n: rst_n, axi0_arvalid, ...: matches no crossing that an earlier entry has not taken
   fail synchroniser/u_ring_head*core_want*: logic ahead of u_ring_head.u_round_sync.stage1
        joins u_ring_head.ring_state[0], u_ring_head.ring_state[1] and can glitch

The causes and fixes:

- The AXI outputs that the interface fixes (``araddr[5:0]``, ``arlen``,
  ``arsize``, ``arburst``) are constant by design and are now allowed.
- The scan stitch moved ``scan_out[16]`` and ``[17]`` onto new nets but
  left the old ones, named like the ports and driven from the tie cell
  through port buffers. The netlist written from the DEF then gave each
  port two drivers. The stitch now removes the old nets with their
  buffers and tie cells.
- The raw ``rst_n`` does not stop at the port gates. The gated readies
  and valids also feed the AXI ports' registers, the translation arbiter,
  the scratchpad handshake registers and each channel's ``sp_ready``, 245
  endpoints in all. The entry for the port outputs matched nothing,
  because an output is no crossing. It now names those registers, with
  the reason that the synchronized reset clears them within three cycles
  of the pin and holds them for two cycles after its release.
- The shift-mode reset entry matched nothing, since shift mode is not
  searched, and was removed. ``scan_in`` and ``scan_clk``, which the
  functional SDC cuts, and the request FIFO's read pointer got entries.

============================ ============== ==============
Check                        Before         After
============================ ============== ==============
structure                    5 of 7         7 of 7
crossings                    5 of 10        10 of 11
crossings in crossings.tsv   4,992          4,992
============================ ============== ==============

The one failure left is in the RTL: the ring head's round request is
decoded from two bits of ``ring_state`` in front of its synchronizer, so
it can glitch. A registered copy of the decode would mend it. It stays in
``signoff/pending``.

The same placement, on the netlist of the latest RTL (15,235 cells), met
setup with ideal clocks (WNS +9.2 ps, hold -9.1 ps). Not checked: the
crossings of a routed or clock-tree netlist, and the shift mode.
