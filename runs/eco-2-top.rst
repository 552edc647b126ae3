eco-2: a closing repair of the routed top, withdrawn
====================================================

``make eco LEVEL=txf_top ECO=repair ECO_REPAIR=1 SLEW_MARGIN=5 CAP_MARGIN=5
SETUP_SLACK_MARGIN=5 HOLD_SLACK_MARGIN=0 NUM_CORES=6`` on the route-10
database, with the stage as committed in 59abd23 (then uncommitted) and an edit script
that was not kept. Then ``signoff run signoff/txf_top.toml -j 8`` on the
variant ``eco_repair``.

Route-10 left four data pins over the 320 ps slew limit at SS and one clock
pin at 63.5 ps against 60 at TT. The clock pin belongs to one of three
registers of ``u_front.u_level.slots_d`` that the placer left in the west
channel, up to 70 um from their leaf buffer (a BUFx24, the largest). The
edit moved every register whose clock pin read over 55 ps at the slow corner
beside its leaf buffer (two moved), and the stage's repair, at a 5% margin
on the flow's own extraction, took the data nets and the setup margin:

::

   [INFO FLW-0880] eco: 2 registers moved beside their leaf buffers
   [INFO RSZ-0034] Found 3 slew violations.
   [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
   [INFO FLW-0883] eco: cells added 3, removed 0, resized 1, moved 2; nets rerouted 18, of which 0 were released from hold
   [INFO FLW-0880] eco: written at 240 s

The stage's own check read no violation, but sign-off did worse than on the
base:

========================= ============================ ==============================
check                     route-10                     eco-2
========================= ============================ ==============================
setup, func, SS           +0.9 ps                      -22.4 ps (``req_slots0[69]``)
data slew at SS           4 pins, worst 372 ps         5 pins, worst 454 ps
clock slew at TT          1 pin, 63.5 ps               passes
routing                   clean                        8 corner-spacing markers, 1 short
LVS                       (see route-10)               2 shorts
========================= ============================ ==============================

The moved register's data now crosses the channel (454 ps at its D and SI
pins), and one moved register landed on a wire that the stage held as
fixed, which gave the short. The buffers chosen on the flow's extraction
left ``wire7223`` worse on sign-off's (352 ps at TT). The variant was
withdrawn, and the signed-off top is the base of route-10. Two lessons stand
for the stage: a moved cell's neighbours' held wires must be released, and a
repair must be judged on sign-off's extraction. Upsizing the three drivers
to BUFx12f and BUFx6f gave 309, 285 and 283 ps in a sign-off STA session
(route-10's extraction) and is the planned fix, and the clock pin needs its
registers placed nearer the leaf at placement.

A second round (eco-3) took only that planned fix: the three drivers
upsized in place (0 cells added or moved, 3 resized, 22 nets rerouted, 16 of
them unchanged nets over the resized cells), with the stage of that hour.
Sign-off (``--only routing,slack,electrical,clocks,grid,lvs,parasitics``)
then read every data pin within the slew limit, setup +0.9 ps and hold
+4.3 ps as before, and LVS clean, but the rerouted wires left nine markers
that the stage's own check did not see:

::

   fail rules/Corner_Spacing/M2: 2 ... _02876_ and net4676 at 137.221 112.491 um
   fail rules/Corner_Spacing/M3: 4 ... _07462_ and net3680 at 3.339 98.958 um
   fail rules/Lef58EolKeepOut/M5: 3 ... net7093 and u_front.head_q[73] at 2.976 102.497 um

A routing fault weighs more than the slew misses, so the base of route-10
stays the signed-off top, and the slew pins stay in the pending list. The
edit script of this round was not kept either. The ECO stage's rerouting
against held wires is the open fault (the rounding ECO met the same
corner-spacing markers on the slice).
