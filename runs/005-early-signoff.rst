005: early sign-off of the placed channel
=========================================

``signoff run signoff/channel.toml --early build/channel/place/place.def``
on the placement of run 004.

::

   PASS  placement    2 of 2 items passed, 2 s
   PASS  exceptions   3 of 3 items passed, 60 s
   PASS  constrained  19 of 19 items passed, 60 s
   FAIL  sdc          18 of 20 items passed, 61 s
           fail input_delay/shift: ar_ready, bist_run, chan_id[0] and 396 more: no [[timing.port]] gives input_ns
           fail output_delay/shift: ar_addr[10], ar_addr[11], ar_addr[12] and 470 more: no [[timing.port]] gives output_ns

The functional mode passes, with every exception commented and every
endpoint constrained, and the taps pass. In shift mode the SDC gives every
functional port a 2000 ps budget, but the configuration has a port entry
only for ``scan_*`` in that mode. The fix belongs in the configuration,
which needs an entry for the other ports in shift mode (2.0 ns in and out).
The configuration's ``sp_*`` entries (0.510 and 0.530 ns) also stood below
the SDC's derived 0.525 and 0.555 ns.

Both were then changed in the configuration, and a second early run on
the same placement passed every check that an early run makes::

   PASS  constrained  19 of 19 items passed, 65 s
   PASS  sdc          20 of 20 items passed, 66 s
   SIGNOFF PARTIAL channel (not signed off): 5 passed
