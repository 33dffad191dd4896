038: the project's own checks on both final layouts
===================================================

The scan, reset and BIST simulations, the SLVT share and flat timing and
skew over both levels ran on the final netlists of the routed channel (run
018) and of the routed cluster after its repair in both modes (commit
f240712)::

   make verify slvt-final CHANNEL_VERIFY_NETLIST=build/channel/final/final.v \
     CLUSTER_VERIFY_NETLIST=build/cluster/final/final.v FLAT_CLUSTER_STAGE=final
   make flat FLAT_CLUSTER_STAGE=final

Every check on the design passes, and each still fails on its planted bad
input. The lines of the verdicts::

   SCAN PASS tdma_channel
   XPROP PASS tdma_channel
   BIST PASS good
   SCAN PASS tdma_cluster
   XPROP PASS tdma_cluster
   BIST PASS cluster-good
   BIST PASS cluster-stuck
   slvt: PASS, SLVT share 0.6% against at most 25%
   slvt: PASS, SLVT share 2.0% against at most 25%
   flat timing: PASS
   flat skew: FAIL

All 18 chains shift through the routed cluster, the 16 channel chains with
4,787 and 4,786 flops and the top's two with 2,586 and 2,587.

======= ====== ========= ======== ============== ======= ============== ============
Mode    Corner Setup WNS Hold WNS Both levels    Channel Top            Between
======= ====== ========= ======== ============== ======= ============== ============
func    SS     +21.4 ps  +11.2 ps 71.8 ps        20.8 ps 62.7 ps        8.9 ps
func    FF     +232.5 ps +9.2 ps  40.1 ps        15.5 ps 38.0 ps        3.4 ps
shift   SS     +4.28 ns  +11.2 ps 77.3 ps        20.8 ps 77.3 ps        5.3 ps
shift   FF     +4.67 ns  +0.8 ps  47.8 ps        15.5 ps 47.8 ps        1.4 ps
======= ====== ========= ======== ============== ======= ============== ============

Against run 035, flat hold in shift mode went from -916.4 ps to +0.8 ps,
since the shift clock's branch to the ring mux is now balanced against the
core tree, and skew over both levels from 929.9 ps to 77.3 ps in shift mode.
Skew over both levels meets the 100 ps target in every mode and corner. The
top's own spread misses the 40 ps that the plan gives the top, at 62.7 ps in
func mode at SS and 77.3 ps in shift mode, so the skew script fails on that
share. The between-level share is used by at most 8.9 ps, so the sum stays
inside the target.

Not checked: the typical corner, crosstalk, and the SRAMs' and clock gates'
clock pins in the skew figures.
