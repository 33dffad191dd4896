060: the first 1.0 GHz base
===========================

The first release 2.0 base: both levels synthesized, placed, clocked and
routed at 1.0 GHz from a build of this checkout with ``make`` at 8 threads,
with the folded RTL, the invalidation register, the spare groups in the
floorplan, the measured channel budgets and the extraction with via
resistance. The sign-offs then ran one after the other with ``--record``
(``make signoff-cluster_1ghz``, then ``make signoff-channel``), and the own
checks ran at both grades beside them. The 900 MHz channel sign-off ran
after the 1.0 GHz pair, and the 900 MHz cluster sign-off was not run. This
is not the release run, which builds from a fresh clone.

Flow
----

The channel took about 3 minutes from synthesis to its views and the top
about 11 minutes to GDS. Both met the plan's gate for detailed routing at
placement.

====================================== ================ ================= =================
Figure                                 Channel 1.3      Channel 2.0       Top 1.3 / 2.0
                                       (900 MHz)        (1.0 GHz)         (900 MHz / 1 GHz)
====================================== ================ ================= =================
Synthesized cells                      24,361           24,389            14,843 / 14,957
SLVT after synthesis                   0.4%             2.7%              0.6% / 0.9%
Worst setup slack at placement         +106 ps          +67 ps            +45.9 / -14.6 ps
Worst setup slack after the tree       +85.3 ps         +28.6 ps          +8.9 / +8.5 ps
Overflowing edges at placement         n/a              n/a               38 / 215
Worst setup slack, final (router)      +83.0 ps         +20.6 ps          +15.2 / +11.8 ps
Worst hold slack, final (router)       +9.5 ps          +11.8 ps          +13.0 / +12.9 ps
Placed cells, final                    28,798           29,036            34,107 / 38,337
SLVT, final                            0.5%             0.4%              1.3% / 2.3%
====================================== ================ ================= =================

The top's placed misses were the event queue's grant (17 gates from
``u_events.in_flight`` to ``ev_ready``) and ``bist_done``'s 470 ps of wire
to its pin, both closed by the tree stage's repair. The south stripe under
port 0 overflowed at placement and routed with no marker.

Sign-off
--------

Both 1.0 GHz sign-offs pass on these layouts::

   SIGNOFF PASS channel_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cluster_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ====================== ======================
Figure                          Channel, 1.0 GHz       Cluster, 1.0 GHz
=============================== ====================== ======================
Setup slack, SS                 +22.0 ps               +11.6 ps
Hold slack, FF                  +11.1 ps               +12.6 ps func, +3.0 ps
                                                       shift
Static drop at the workload     0.36% (0.5%)           1.18% (1.9%)
Power at the 1.0 ns workload    25.5 mW                221.5 mW
Leakage                         0.40 mW                0.02 mW of its own
Mutants caught, all / control   100% / 95%             100% / 100%
=============================== ====================== ======================

The 900 MHz channel sign-off on the same layout passes too (``SIGNOFF PASS
channel: 28 passed``), with +112.3 ps of setup, +11.1 ps of hold, 0.32% of
drop and 23.0 mW. The 900 MHz cluster sign-off was not run: the 1.0 GHz
cluster run took 2 hours 5 minutes at four threads, most of it in the DRC
deck's 352 windows.

Release 1.3 read +89 / +9.6 ps in the channel and +21.3 / +13.0 ps at the top
at 900 MHz, with 23.0 mW and 199.7 mW. The top's +3.0 ps of hold is the
shift-mode input path of the flat miss below, under the +5 ps aim. The first
1.0 GHz channel sign-off failed its gate simulations, 24 of 24, on the
arbiter's new ordering assertion, judged from an all-ones start before the
synchronized reset had acted; the assertion is now armed by the reset, as
the channel's are, and the netlist is unchanged. Its power and drop items
failed too, because the configuration named the workload run without its
period; both were fixed before the sign-offs above.

The DRC deck took most of the cluster's run: 352 windows at four threads,
about two hours.

Before and after
----------------

Release 1.3 at 900 MHz (run 056, run 057 for the spread on sign-off's wires)
against this base at 1.0 GHz. Sign-off figures where sign-off measures them,
else the project's own checks on wires with via resistance.

==================================== ============================ ============================
Figure                               Release 1.3, 900 MHz         Release 2.0, 1.0 GHz
==================================== ============================ ============================
Channel setup / hold (sign-off)      +89 / +9.6 ps                +22.0 / +11.1 ps
Top setup / hold (sign-off)          +21.3 / +13.0 ps             +11.6 / +3.0 ps
Flat setup / hold over both levels   +32.9 / +9.0 ps              +22.8 / -5.9 ps
Channel interfaces, least margin     n/a (200 ps estimates)       +7.8 ps (``bist_run``)
Top inputs: AXI, scratchpad, IOMMU   +32.9, +28.8, +22.7 ps       +11.2, +19.8, +16.3 ps
SLVT, channel / top                  0.5% / 1.3%                  0.4% / 2.3%
Cells placed, channel / top          29,046 / 34,712               29,036 / 38,337
Cells placed, cluster                267,080                      270,625 (plan 223,000)
Power, channel / cluster             23.0 / 199.7 mW              25.5 / 221.5 mW
Leakage, channel                     n/a                          0.40 mW
Drop at the workload, channel / top  0.32% / 1.17%                0.36% / 1.18%
Drop of both levels at 1.25 times    1.50% VDD / 1.68% VSS        1.50% VDD / 1.66% VSS
Channel insertion at SS              184 ps                       186 ps
Top's own spread, SS / FF shift      36.8 / 42.8 ps               61.7 / 42.1 ps
Skew over both levels, SS / FF       59.3 / 53.9 ps               80.3 / 52.3 ps
Levels' mean arrivals apart, SS      15.6 ps                      16.1 ps
==================================== ============================ ============================

Own checks
----------

Scan shift through all 18 chains, the four-state reset checks, memory BIST
good and stuck, the IOMMU port cases, the floorplan, strip and spare checks,
the SLVT share and the pin order against release 1.3's table all pass. The
spare check reads the farthest channel cell 21.80 um from a group and the
farthest top cell 37.04 um, and the spares take 0.534% and 1.532% of the
cell area.

Flat timing over both levels on wires with via resistance::

   func-slow: PASS setup func slow: worst slack +22.8 ps      (1.0 GHz)
   func-slow: PASS setup func slow: worst slack +77.8 ps      (900 MHz)
   func-fast: PASS hold func fast: worst slack +11.7 ps
   shift-fast: FAIL hold shift fast: worst slack -5.9 ps, TNS -10.8 ps
   func-slow: PASS skew over both levels func slow: 80.3 ps (limit 100)
   func-fast: PASS skew over both levels func fast: 52.3 ps (limit 100)
   func-slow: OVER skew in the top func slow: 61.7 ps (share 40)

The hold miss is the same at both grades: ``iommu_rsp_ppn[0]`` and ``[6]``
into the translation arbiter's ``skid_word`` and ``word_data`` registers in
shift mode at FF. An input's budget counts from the mean clock arrival at
the registers, which the flat check takes over both levels (459.6 ps) and
the top alone over its own flops. The arbiter's registers are clocked
90 ps after that mean, behind the tree builder's delay buffers, and the
via resistance of the clock's climb to M6 and M7 read them 30 ps later
again than the router's wires did. The top's own sign-off, which takes its
own mean, passes the same paths. Two repairs were tried on a copy of the
top's routed database, both on wires extracted with via resistance and with
the shift inputs' hold tightened by 15 ps for the repair alone: the
router's hold repair inserted 558 buffers for 8 endpoints and lost 2.5 ps
of setup, and delay cells at the 7 failing data pins alone brought the same
inputs' functional paths into ``word_data`` to -19.4 ps of setup. Neither
was kept, and the miss stands in ``signoff/pending``.

The top's own spread over its 40 ps share comes from the AXI port 0 stage's
skid registers, whose clock runs through seven single-load buffers of the
tree builder and whose routed wires in the crowded stripe under port 0 added
about 45 ps after the tree stage.

``make clock-compare`` timed the top's clock on sign-off's extracted wires
and on the flow's (OpenROAD's, with via resistance) in shift mode at FF and
in func mode at SS: the 5,212 top flops arrive at the same time on both, to
0.0 ps, where release 1.3's flow read them 5 to 35 ps early (run 057).

Not run: the release run from a fresh clone, and ``signoff run --release``.
