059: channel budgets measured, and wires with via resistance
=============================================================

Release 2.0 derives every channel port budget from the top's side of the
path. This run measured that side on release 1.3's routed layouts (run 056's
build) with ``make flat-budgets SPEED_GRADE=900mhz``, which reads both levels
flat at SS and takes, for each channel pin of the eight copies, the arrival
after the channel's mean clock arrival (inputs) or the period left after the
required time (outputs). One run took 4.5 minutes.

Budgets
-------

The estimates of release 1.x (200 ps on the north edge and for the request
pins, 260 ps for the read data) were far below what the top spends. The flat
paths closed anyway, because the channel's own side of each was short. The
measured figures, rounded up to 10 ps, are the new budgets (*Plan*, Release
2.0, Port budgets of the channel)::

   port           direction  outside_ps  pin
   ar_ready       in         613.7       u_chan7/ar_ready
   ar_valid       out        672.7       u_chan6/ar_valid
   bist_run       in         251.9       u_chan2/bist_run
   rd_tag         in         751.2       u_chan0/rd_tag[1]
   sp_ready       in         594.3       u_chan0/sp_ready
   sp_strb        out        662.9       u_chan4/sp_strb[6]
   tr_req_valid   out        686.7       u_chan2/tr_req_valid

``sp_ready`` spends 445 ps outside the cluster and 149 ps in the top, close to
the 157 ps that the plan's review took for it. At 1.0 GHz the scratchpad
budgets lose the external delay's 45 ps, and every other budget is the same
at both grades.

A second run with the pin's flat setup slack added to the report had not
ended after 25 minutes (the slack was read pin by pin) and was stopped. The
script reads only arrivals and required times.

Via resistance
--------------

Run 057 traced the top's late clock readings to via cuts that the flow's
extraction takes as 0 ohm. Three attempts gave the router's extraction of
release 1.3's routed channel a cut resistance: the kit's RC script
(``set_layer_rc -via``), ``setResistance`` on each cut layer in the
database, and a run-time copy of the technology LEF with ``RESISTANCE`` on
each cut layer. All three wrote a SPEF equal to the one without, to the
byte, with 10,209,373 ohm summed over all resistors. OpenROAD's extraction
of the same DEF gave 5,493,958 ohm without cut resistance and 10,393,504
ohm with the cut layers' resistance set. The 2.0 flow therefore extracts the
routed layouts again in OpenROAD (``flow/common/extract.tcl``) for the
channel's views, the flat checks and hand-off, with the figures that the
kit's RC script gives (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6
and V7, 6.3 on V8 and V9).

Not checked: whether OpenROAD's SPEF with the cut resistance equals
sign-off's, which the first 2.0 clock comparison will show.
