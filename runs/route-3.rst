route-3: both partitions to GDS, and their first whole sign-off runs
====================================================================

``make finish LEVEL=txf_slice NUM_CORES=8`` (from the power grid on) and
``make cts route finish LEVEL=txf_combine NUM_CORES=6`` at commit 86c6d28,
then ``make views ABSTRACT_SOURCE=6_final`` for each and ``signoff run
signoff/LEVEL.toml -j 4``.

Both routed with no marker (slice in 12 minutes, combine in 29). Sign-off:

============================ ============================ ============================
figure                       txf_slice                    txf_combine
============================ ============================ ============================
verdict                      FAIL (record only)           FAIL (electrical, record)
setup, func SS / TT / FF     +185.7 / +245.1 / +274.2 ps  +3.9 / +101.2 / +148.8 ps
hold, func SS / TT / FF      +23.8 / +14.3 / +7.7 ps      +31.8 / +19.7 / +7.2 ps
clock latency / skew (SS)    289 / 52 ps                  273 / 39 ps
placed cells, logic cells    12,823, 9,815                29,033, 23,965
utilization (target)         49.2% (48%)                  55.2% (54%)
IR drop                      0.32%                        0.21%
power (workload)             21.2 mW (12.0 in banks)      15.2 mW
DRC, LVS, equivalence, RTL   pass                         pass
gate-level simulation        pass (22 items)              pass
============================ ============================ ============================

``record`` fails on both because runs/signoff.csv had no row yet; it is
written by a run with ``--record``.

The combine's electrical check failed at the fast corner only:

::

   fail slew/func/FF: 9 pins over; worst _43259_/B1 0.3366 ns (at most 0.32)

All nine pins are loads of one net, ``net2308``, which a BUFx10 from the
placement repair drives to 52 loads. Its slew reads 311 ps at SS, 315 at TT
and 337 at FF on the extracted wires, while the flow's estimates had it
inside the limit. The first fix, an ECO on the routed database (run eco-1),
crashed; the fix that followed gives repair a 15% margin on slew and
capacitance in the combine's flow and rebuilds it from placement (run
route-4).
