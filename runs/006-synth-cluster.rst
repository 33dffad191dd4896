006: synthesis of the cluster's own logic
=========================================

``make synth-cluster`` on the RTL of commit e7d64d9, with the eight
channels as black boxes, at the slow corner with both resets named.

================================= =================
Figure                            Value
================================= =================
Cells                             16,410
Registers                         5,863
Cell area                         2,614 um2
LVT, RVT, SLVT                    132, 16,198, 80
SLVT                              0.5%
Black boxes                       8
================================= =================

The count is 9% over the planned 15,000 and within the limit of 30,000.
Synthesis finds the clock met with no time to spare by its estimate,
with the latest path from ``u_ring_head.u_req_fifo.rd_gray`` to
``u_reg_bus.rsp_data``.
