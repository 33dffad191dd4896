035: flat timing and clock skew over both levels
================================================

The channel's final netlist and SPEF of run 019 were read into each of the
eight channel copies of the cluster, first with the placed top of run 033
(ideal top clocks, top wires estimated from the DEF) and then with the
routed cluster of run 034. Each run timed one mode at one corner, with
``make flat-timing`` and ``make flat-skew``.

Bring-up
--------

In shift mode the first runs stopped at the first gated flop::

   FAIL no clock arrival at u_chan0/u_queue.desc[100]$_DFF_P_/CLK (early INF, late -INF)

The kit's clock gates give their falling clock arc the condition
``(ENA) + (!ENA * SE)``, and with ``SE`` held at 1 OpenSTA then drops the
rising arc, so no flop behind a gate is clocked. The runs now read copies
of the sequential cells' Liberty without that condition, as sign-off does.

On the placed top the clock mux drives 3,929 pins on one net, and the
channel roots took its slew::

   46105.99    0.00    0.00 ^ u_chan3/clkbuf_0_clk/A (BUFx12f_ASAP7_75t_L)
   17.42 1346.18 2486.84 2486.84 ^ u_chan3/clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)

At that stage the core clock now also starts at each channel root, with
the 48 ps slew of the channel's own port driver, and the top's flops are
ideal at the channels' mean insertion delay (162.1 ps at SS, 97.6 ps at FF).

With the top's tree built, one search through all 7,024 channel pins had
not ended after 12 minutes, where it took seconds on the placed top, and
it was stopped. The worst paths across
the boundary are now found from the slack at the buffer behind each pin,
which takes 20 s, and only the three worst are traced.

The placement was rebuilt while the first runs read it, and the netlist no
longer matched the estimated wires. The annotation check stopped the run,
and the netlist is now written from the same DEF as the wires. Estimating
with the constraints read left the ideal clock nets without wires
(``FAIL 20 nets with loads have no wires (at most 0), first clk ring_clk``),
so every clock is propagated for the estimate.

Results
-------

Figures in ps. The placed top's figures are estimates.

====================== ============ ============ ============ ============
Figure                 Placed, SS   Placed, FF   Routed, SS   Routed, FF
====================== ============ ============ ============ ============
func setup WNS         -9.9         +159.5       +12.9        +240.0
func hold WNS          +17.8        +2.8         +28.9        +5.5
func setup across pins +31.0        +369.8       +80.7        +333.6
func hold across pins  +140.9       +61.5        +54.2        +18.0
shift hold WNS         +17.8        +2.8         -916.4       -518.3
Skew, both levels      not run      not run      77.9         45.7
Skew in a channel      20.8         15.4         20.8         15.5
Skew in the top        not run      not run      51.2         38.8
Between levels         not run      not run      17.9         7.0
====================== ============ ============ ============ ============

The placed top missed setup only on ``u_translation.ports_up`` to
``iommu_inv_done``, a path of the top alone, which the routed top meets.
The worst routed crossings in func mode at SS::

   crossing setup into channels: +80.7 ps chan_rst_n[3]$_DFF_P_/QN -> u_chan3/u_translate.fault_va[7]$_SDFFE_PP0P_/D (top to u_chan3)
   crossing setup out of channels: +94.5 ps u_chan0/u_regs.reg_rsp_valid$_SDFF_PP0_/QN -> u_reg_bus.back_beat[15]$_DFF_P_/D (u_chan0 to top)
   crossing hold into channels: +54.2 ps sp0_ready -> u_chan0/u_staging.u_output.has_room$_SDFF_PP0_/D (top to u_chan0)

The clock reaches the channel roots 335.9 to 365.8 ps after the ``clk``
pin at SS, and each channel's tree adds 148.5 to 171.0 ps. The latest flop
is the top's ``u_reg_bus.out_beat[1]`` at 562.6 ps, against 484.7 ps for
the earliest, in channel 2.

In shift mode ``scan_clk`` reaches the ring-domain flops about 930 ps
before the core tree's latest flop at SS, and all hold misses lie on the
ring head's paths from ring flops to core flops::

   u_ring_head.u_req_fifo.wr_gray[1]$_DFFE_PP_ -> u_ring_head.u_req_fifo.u_wr_sync.stage1[1]$_DFF_P_  -916.4
   u_ring_head.u_req_fifo.storage[57]$_DFFE_PP_ -> u_reg_bus.req_high[1]$_DFFE_PP_                   -913.2

The ``sp*_ready`` inputs also miss hold into the channels in shift mode,
by up to 50.9 ps at SS. Both shift-mode misses belong to the top's tree
and are left to its next layout.

Bad inputs
----------

``make flat-bad`` failed each check as it must: channel 5 given the SPEF
of its first net alone (31,878 nets with loads and no wires), and the
channel's leaf clock buffer ``clkbuf_leaf_17_clk`` shrunk to BUFx2, which
put 82.2 ps of skew within each channel against 40 ps.

Not checked
-----------

The typical corner was not timed, nor crosstalk. The SRAMs and clock gates
are left out of the skew. A run on the first clock tree of the top was
made, but that tree was rebuilt before the route and its figures are not
kept. The top's scan-clock balance that followed run 034 has not been
timed flat yet.
