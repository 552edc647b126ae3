release-1.0: the release runs of both revisions
================================================

Release 1.0 is commit 2201f28, and it is signed off:
one ``make signoff`` from a clean checkout of it gave SIGNOFF PASS at every
level of both revisions, the own checks passed, and ``signoff run
--release`` passed on each level of that build (run clean-1, record
``clean-1.rst``). Its final layouts are identical to those of the runs
below.

The release was first declared at commit 3cc0c83, from the databases
built stage by stage in one build folder, at the commits of their runs,
and without a clean ``make signoff``. The release then became 2201f28, which
adds only the Makefile's pinned thread counts and the order of its own
checks. The rest of this record is the release runs made before clean-1.

Release runs
------------

``signoff run signoff/LEVEL.toml --release -j 7`` on each level. The runs of
the combine, the top and the ECO top wrote into folders of their own, which
were removed afterwards, since a top's levels check reads the newest report
of each partition. The slices' runs are their current sign-off runs.

=============== ============== ======== ========= =================================================
level           layout         run      commit    ``--release``
=============== ============== ======== ========= =================================================
``txf_slice``   base           route-3  84738a5   FAIL: control mutants 12 of 20 (at least 14)
``txf_slice``   base           route-3  19877fe   SIGNOFF PASS, 29 checks; control mutants 15 of 20
``txf_combine`` base           route-4  84738a5   SIGNOFF PASS, 28 checks
``txf_top``     eco_closure    eco-clos 84738a5   SIGNOFF PASS, 30 checks
``txf_slice``   eco_rounding   eco-rnd  84738a5   FAIL: control mutants 12 of 20 (at least 14)
``txf_slice``   eco_rounding   eco-rnd  19877fe   SIGNOFF PASS, 30 checks; control mutants 15 of 20
``txf_top``     eco_fill       eco-fill 84738a5   SIGNOFF PASS, 31 checks
=============== ============== ======== ========= =================================================

A release counts only each level's main bench. The slice's port-level bench
caught 12 of 20 control mutants. The survivors forced clock gates open, read
an unused bank, or kept the gates-on register from taking effect, and none
of them changed an output that the interface then defined. Commit 19877fe
defines ``rsum_data`` in every cycle in the interface's slice section
(kept between passes while the gates are free, zero row sums from a cycle
without a pass and with zero weights while the gates are forced on), and
the port bench checks it. That catches mutants 91, 93 and 105, in both
slices. The RTL did not change.

::

   PASS  mutants      2 of 2 items passed, 337 s
           note: survivor 94 (control): rtl/txf_slice.sv:118: s1_read[3] stuck at 1 in 'valid_q[1] & s1_read[b]', in the logic of bank_enable
   SIGNOFF PASS txf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

======================================= ================================ ================================
check                                   base                             ECO revision
======================================= ================================ ================================
flat timing, every mode at SS and FF    setup +11.4 ps, hold +2.9 ps     setup +6.9 ps, hold +2.9 ps
scan shift and capture                  PASS (25 chains at the top)      PASS (top and slice)
four-state reset                        PASS                             PASS in the patched copy
floorplan and scan targets              PASS on the routed top           not run
hand-off SDC check                      PASS at every level              PASS for the ECO slice and top
======================================= ================================ ================================

What was left
-------------

One ``make signoff`` from a clean checkout was left at commit 3cc0c83. Run
clean-1 made it at commit 2201f28, in 3 h 3 min with ``make -j3``; the stage
logs had put a serial run at five to six hours.
