Lucuma-TXF design review
========================

Before design work the plan was worked through with concrete cases, looking
only for faults that a case can show: area and pin counts against the
floorplan, budgets across boundaries and corners, the clock and power plans,
and the design's own hazards. R1 to R10 came from that reading and R11 to
R13 from a second one. Each fix is now in the *Lucuma-TXF specification*,
the *Lucuma-TXF interface* or the specification's limits.
A serious fault gives wrong pixels, loses a transfer, misses a limit or
makes the layout unbuildable, and a minor one costs margin or accuracy
without breaking the interface.

Runs named ``+test=NAME`` are runs of the top-level testbench, and their
expected results come from the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - Four slots per level can't name the lines of a footprint on a repeat
       seam. At width 50 the taps at x = 47, 48, 49 and 0 lie in line
       columns 11, 12 and 0, and rows likewise, so the footprint touches
       nine lines. Width 9 does the same.
     - serious
     - The request carries a 3 x 3 grid of slots per level. A bank still
       serves at most two lines, so a level takes 1, 2 or 4 passes.
     - ``+test=conflicts`` (repeat seams at sizes 5, 6, 9, 10, 13 and 50
       in x, y and both)
   * - R2
     - A refill can overtake an accepted request. A request naming slot 5
       waits at issue under back-pressure, a refill of slot 5 reaches the
       banks first, and the request filters the new line.
     - serious
     - Interface rule: a slot is refilled only after the pixel of the last
       request naming it has returned, which pixels in order make easy to
       track. The filter doesn't check it, and the interface description
       says so.
     - ``+test=fills`` (refills behind a fence) and ``+test=backpressure``
   * - R3
     - At 2 or 3 channels per pass every level takes two passes, and the
       rate goal of 2,000 cycles per 1,000 pixels fails at 4,000 although
       the design works as planned.
     - serious
     - The goal is per pass, cycles_per_1000_pixels / (2000 x
       passes_per_level) at most 1.0. The sizing rule chooses between 4
       and 2 channels.
     - ``+test=workload`` figures against the rate goal
   * - R4
     - A signed 16-bit base can't hold the base of a mirrored-repeat level
       of width 20,000, which runs to 39,999. A clamped base overflows at
       width 32,768.
     - serious
     - Sizes are capped at 16,384, carried as size less one in 14 bits.
     - ``+test=modes`` (size 16,384 in each wrap mode)
   * - R5
     - With ``req_valid`` held high, requests queue inside the front end
       and latency grows to 21 cycles or more.
     - minor
     - The front end accepts a request only into its empty request
       register, and each stage loads whenever the next one is empty or
       moves on. A one-pass stream is then taken every second cycle and
       never queues. Latency counts from the accepting edge.
     - ``+test=workload`` with ``req_valid`` held high, latency_cycles at
       most 22
   * - R6
     - ``req_ready`` and ``fill_ready`` stay high for the rest of the cycle
       in which ``rst_n`` falls, so a request or beat taken at the next edge
       is lost in the reset.
     - serious
     - Both are gated by the synchronised core reset, whose assertion is
       asynchronous.
     - ``+test=reset_core`` and ``+test=reset_both``, with ``rst_n``
       falling mid-cycle in traffic
   * - R7
     - A clock-gated register group with a synchronous reset misses the
       reset while its gate is closed. From a random start the output
       buffer keeps stale pointers and returns garbage pixels after reset.
     - serious
     - A gated group that resets includes the reset in its gate enable.
     - gate-level simulation from random starts (sign-off's gatesim), and
       the four-state simulation after reset
   * - R8
     - The request pins (about 240 in the first estimate, 318 now) can't
       enter through the 10 um mouth of the channel between the west
       slices, which has about 208 M4 tracks and also needs rows for
       repeaters.
     - serious
     - The ``req_`` pins are spread along the west edge on M6 and cross
       ``u_slice0`` and ``u_slice2`` on M6. The ``res_`` pins do the same
       on the east edge.
     - floorplan check script, and the top's global placement and routing
   * - R9
     - The specification's cell ceilings (40,000 for a slice, 38,000 for
       the combine, 28,000 for the top) are twice the estimates, and the
       size check allows 1.5 times the ceiling, so three times the planned
       size would pass.
     - serious as raised
     - None. The ceiling leaves room for synthesis settings, which can
       move the count by half on this kit. The planned size is held by the
       sizing rule, the utilization targets and the outline, which joins
       the limits at RTL freeze.
     - cell counts of the first synthesis in the run table, and the
       floorplan check script (utilization)
   * - R10
     - A die 380 um wide with 140 um slices and a 75 um combine leaves two
       channels of 12.5 um, over the 10 um limit. The platform's 10 um
       macro halo also leaves no rows for repeaters in a 10 um channel.
     - minor
     - The die is two slice widths, the combine and two 10 um channels
       wide (375 um), and the top's halo is below the channel width.
     - floorplan check script
   * - R11
     - The slot grid is ambiguous when a footprint comes back to a line it
       has used. Under repeat at width 5 the taps at x = 3, 4, 0 and 1 lie
       in line columns 0, 1, 0 and 0. Under mirrored repeat at width 49 the
       taps at 47, 48, 48 and 47 lie in lines 11, 12, 12 and 11. Ordering
       entries by line column from the base's line leaves open whether the
       return to a line takes a new entry.
     - serious
     - Entry k on each axis is the k-th distinct line in tap order, and a
       tap that comes back to an earlier line uses that line's entry. This
       is in the specification's Lines, banks and slots.
     - ``+test=modes``, ``+test=conflicts`` and the model's tests
   * - R12
     - Truncating each pass on its own leaves a seam in a constant
       repeated texture. White RGB10A2 at width 50 under repeat,
       Catmull-Rom at fraction 64/256 (weights -72, 888, 232, -24), taps at
       x = 47, 48, 49 and 0. The first pass sums 67,006.5 and keeps
       67,006, the second -1,534.5 and keeps -1,535, so the row gives
       65,471 instead of 65,472 in units of 1/64 code. Rounding each pass
       would give 65,473.
     - minor
     - The two horizontal passes of a row are consecutive in the pass
       order. The slice keeps the four discarded bits of each channel and
       adds them in the second pass (``cmd_carry``), so a split row sums
       exactly as an unsplit one. The rounding change adds its half LSB
       only in the first pass of a row.
     - the model's white-seam test, ``+test=modes`` and
       ``+test=conflicts``
   * - R13
     - A reset of one domain while the ring is idle can start a false ring
       transfer. After an odd number of transfers both toggles rest at 1.
       A core reset alone clears its half, then sees the request toggle at
       1 against its stored 0 and carries out an operation that nobody
       gave.
     - serious
     - Each domain's reset is synchronised into the other and clears both
       halves of each handshake without starting an operation.
     - ``+test=reset_ring`` and ``+test=reset_core``, with the ring idle
       after an odd number of transfers

The reading also checked, and found sound, the bank and slice mapping of a
regular footprint, the weight ranges and their exact sum of 1.0, the 18-bit
row-sum range with the rounding change, the 12-credit loop, the SRAM read
path, the top port paths at the slow corner, the pin count on the slice
edge, the IR drop split, and the locked periods, modes, budgets and layers.

Spare cells and the hold-off bit
--------------------------------

The plan of release 1.1 puts spare groups into every level and builds a
ring mode bit that turns the fill hold off from spares alone, as a
metal-only change of the ECO revision's top. S1 to S5 came from a reading
of that plan before any of it was built. The bit's own plan (ring bit 3,
its guard, its reset and its gates) was then read by one more reader who
had no part in it, with only the requirements, the plan and the released
design, and H1 to H7 are what that reading showed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - Spare flops outside the chains fail the floorplan check ("on no
       chain"), the scan-shift flop count and the ECO stage's chain walk.
       Joined to a chain later by metal, a link needs hold delay that a
       metal-only change cannot add (the fill ECO's splice missed hold by
       6.8 ps at FF), and a flop with a tied clock hung on a leaf later
       repeats route-10's clock slew miss (63.5 ps against 60 at TT).
     - serious
     - Spare flops go in before the chains are stitched and the tree is
       built, clocked and on the chains. Groups hold delay cells. No spare
       has a tied clock.
     - ``make floorplan-check`` and ``scripts/scan_shift.sh`` on every
       routed level; the metal-only ECO's ``frozen`` check with
       ``clock_tree`` kept
   * - S2
     - ``dont_touch`` on a spare makes OpenROAD refuse every later
       rewiring of its pins (ODB-0369), and on a flop it stops the tree
       builder.
     - serious
     - Gates and ties are marked at insertion, flops after global routing,
       once the tree and the hold repairs of their links are done. The ECO
       stage clears the mark on each spare it takes and sets it again.
     - the floorplan check (every spare marked on a routed level); the
       metal-only ECO's stage log
   * - S3
     - The combine routed at 55.2% and the floorplan check allows two
       points over its 54% target, so spares of 2% of its cell area
       (84 um2) give 56.3% and fail.
     - serious
     - Spare area per level follows its headroom, as the specification's
       Spare cells gives: 12 groups (24.3 um2) in the combine, 16 in the
       slice.
     - the floorplan check on the routed levels
   * - S4
     - A mode bit from spares breaks the ring's crossing scheme if a new
       register loads at every edge (it then samples the other domain
       unqualified) or is named outside the crossing entries. A longer
       segment makes a release 1.0 three-bit write load the new bit from
       the old bit 0, so a master that set gates on turns the hold off.
     - serious
     - The new registers load under the existing enables and take the
       crossing names. The interface gives the length and write format, and
       the staging guard refuses a bit 3 that follows gates on.
     - sign-off's ``crossings``; ``+test=holds``
   * - S5
     - The ECO top's bench already has twelve runs, sign-off's maximum, so
       two more runs fail its bench check.
     - serious
     - Existing runs are extended: ``holds`` sets the bit in its second
       half, and the seeded runs write random mode fields among split
       footprints and fills.
     - sign-off's ``bench`` on the metal-only top
   * - H1
     - The plan built each new register from a spare that stores the
       complement of its bit, while every synthesised flop of the netlist
       stores the true value. Equivalence pairs registers by name, so each
       pair differs (with ``rst_n`` low for one edge the spare standing
       for ``mode[3]`` loads 1 and the register 0).
     - serious
     - Each spare's ``D`` takes the true next value and its ``QN`` gives the
       complement, as the synthesised flops do. The gate list was redone
       to that (15 gates).
     - sign-off's ``equiv`` and ``rtl`` on the metal-only top
   * - H2
     - The guard reads ``mode_request[0]``, which is ring bit 0 at the last
       capture or update of any kind, not the applied gates-on bit. After
       a core reset alone that followed gates on, or after counter reads
       that shifted ones through bit 0, a single write of 1000 is refused
       with the gates off.
     - minor
     - The interface states the rule without conditions: a field with
       bit 3 set is always written and updated twice.
     - ``+test=holds`` (core reset alone after gates on, then two writes)
   * - H3
     - A release 1.0 master that captures, shifts 99 bits back with its new
       mode in bits 2:0 and updates, in one pass, puts the lowest bit of
       counter 0 into ring bit 3, so the hold turns off on odd counts.
     - minor
     - None in the logic. The interface lists the case, and the integration
       notes ask a 1.0 master to shift zeros for bits 98:3 when it writes.
     - the interface's Register ring section
   * - H4
     - The plan said the bit keeps what a release 1.0 master sees. A 1.0
       readback of 99 bits shows the staged mode bits one place up.
     - minor
     - Only the counters are claimed to read as before, and the interface
       says where a 1.0 readback finds the mode bits.
     - ``+test=ring`` (a 1.0 readback of 99 shifts)
   * - H5
     - Two wrong builds pass every step of the bench plan: the guard moved
       into the core (``mode[3] <= mode_request[3] & !mode[0]``), and the
       ring bit cleared by the handshake's joint reset in place of
       ``rst_ring_n``.
     - minor
     - ``holds`` gains four steps: gates on, a core reset alone and a 1.0
       write of 001; the core-reset case of H2; bit 3 kept through a core
       reset alone; bit 3 cleared by a ring reset alone.
     - ``+test=holds``
   * - H6
     - ``mode_request`` has no reset, so a hold-off write as the first take
       after power-up stages an unknown bit 3, and ``fill_ready`` goes
       unknown at the next split level in a four-state or netlist run.
     - minor
     - The bench's power-on sequence ends with an update of 0000 before any
       random mode write, and the interface asks masters to do the same.
     - ``+test=random`` seeds, sign-off's gate-level runs
   * - H7
     - The edit's pre-check looked only for ``clk_ring`` spare flops near
       the ring, while ``mode[3]`` needs a ``clk`` flop, and the corrected
       gate list fills two groups exactly.
     - minor
     - The edit checks for both clocks' flops and for the whole gate list
       within reach before it changes anything.
     - the metal-only ECO's stage log

Hold and clock recovery at the top
----------------------------------

The plan of release 1.2 stitches the chains again in clock order after the
tree, balances the leaf copies, builds the tree on the routed top's own
clock wire figures, and removes the cause of the ``rtl`` check's opposite
verdicts on the metal-only top. C1 to C5 came from a reading of that plan
before any of it was built, by one reader who had no part in it, with the
requirements, the plan and the released design. The runs named below are
listed in ``runs/runs.rst``; ``tree-1`` is the top's first build with the
change, ``tree-p1`` the partitions', and ``clean-3`` release 1.2's
``make signoff`` from a clean checkout, whose sign-off runs applied the
release bars.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Chains cut at group boundaries come out unbalanced: the top's four
       ``clk`` chains hold about 625 flops each, and cutting at leaves of
       tens of flops gives lengths such as 612 and 641, which the floorplan
       check fails (more than two flops apart); the slice and combine
       chains likewise.
     - serious
     - The groups in arrival order are cut at the balanced flop count, one
       group split across each cut (``scripts/scan_stitch.tcl``, "Chains in
       clock order").
     - ``make floorplan-check`` on the tree stage and the final layout of
       ``tree-1`` (633 flops on each ``clk`` chain) and of the partitions
       in ``tree-p1``, and on every final layout of ``clean-3`` (top 633,
       633, 633, 633 and 112; slice 385, 385, 385 and 386)
   * - C2
     - Ordering by non-increasing arrival puts a chain's ends at the latest
       and earliest leaves, but ``scan_in`` and ``scan_out`` are port
       registers held within 47.2 ps of the mean arrival; route-11 failed
       that with ``spare_00_00`` 83 ps late at the start of chain 0.
     - serious
     - Both ends are non-spare registers within 20 ps of the mean
       (``TXF_SCAN_END_SPREAD``; the stage warns with FLW-0821 if none is
       left that near), and the groups lie in order between them; the two
       links next to the ends may take a delay cell.
     - the tree stage's log (FLW-0823 names each chain's ends) and
       sign-off's port skew on ``tree-1`` and ``clean-3`` (26.3 and 25.6
       ps, against 47.2)
   * - C3
     - Calibrating the clock wires cannot reach the skew target while the
       leaf copies are made after the tree and hang 30 um or more from
       their leaf: skew read 82 ps without copies, 195 ps and 157 ps with
       them, and the worst scan link is a spare flop on a copy.
     - serious
     - Every leaf and copy is tuned towards the mean arrival at SS before
       the chains are stitched and the hold repaired
       (``flow/scripts/leaf_balance.tcl``); far copies are fed from up to
       three levels higher with repeaters. Skew is measured over all
       registers, spare flops included.
     - the tree stage's ``4_leaf_balance.rpt`` and sign-off's clock
       figures on ``tree-1`` and ``clean-3`` (skew 61.1 and 63.3 ps)
   * - C4
     - The hold-class report counts only the tree repair's ``hold*`` cells
       and stops if one exists earlier, so cells placed by the stitcher
       would stop the stage or escape the count, and the closing stage's
       cells are never classified; a zero-skew link keeps only about 12 ps
       at FF after OCV, so most group boundaries still take a cell.
     - serious
     - The stitcher only orders and the repair places every cell. The
       report also runs on each final layout (``make hold-classes``,
       ``scripts/hold_classes_final.tcl``), counting the global route's
       and the closing stage's cells with the tree's; the scan-link target
       is 150 cells.
     - the tree stage's ``4_hold_classes.rpt`` and ``make hold-classes``
       on the final layouts of ``tree-1`` and of every level and revision
       of ``clean-3``
   * - C5
     - A lock-step simulation standing in for the random part of the
       ``rtl`` check would be the project's own test of a sign-off check,
       and it cannot turn a failing verdict into a pass; the item was
       listed nowhere as not signed off.
     - serious
     - No stand-in. The cause was read from the check's ``points.txt`` and
       the netlist: registers of equal value that synthesis merged. Every
       register now keeps its own flip-flop (``flow/scripts/keep_registers.tcl``),
       and until repeated runs agree the metal-only revision is listed as
       not signed off.
     - three ``signoff run --only rtl`` runs and the full sign-off run on
       each of ``tree-1``'s base, fill ECO and metal-only tops
       (``runs/tree-1.rst``), and the ``--release`` runs of ``clean-3``
       on the base, fill ECO and metal-only tops (SIGNOFF PASS on each)

Area and power recovery
-----------------------

The plan of release 1.3 removes the hold delay cells at their causes on
every level (port registers and banks clocked apart from the mean, clock
order in the combine's chains, the top's gates on one trunk, boundary
budgets where a measurement shows them) and then draws the partitions'
outlines again at the specification's utilization. D1 to D5 came from a
reading of that plan before any of it was built, by one reader who had no
part in it, with the requirements and the released design. The runs named
below are listed in ``runs/runs.rst``: ``measure-1`` measured release 1.2,
``slice-1.3b``, ``comb-2`` and ``trunk-4`` built each level's change on its
own, ``fill-repair`` the fill ECO's repair on release 1.2's top, and
``rel13-w1`` and ``rel13-w2`` the levels together in the working build.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - D1
     - A boundary ``-min`` figure is worth about zero once a check proves
       it: a top launch register gives 31 to 45 ps of clock-to-output at
       FF, the top's registers that drive ``cmd_`` and ``fill_`` spread by
       the top's skew, and 5% OCV on the unshared clock paths cost 33 to
       36 ps on the top's pairs. A positive figure would fail in the top's
       sign-off and the flat check, and the cells would come back.
     - serious
     - Every partition input keeps ``-min 0`` until the flat, derated
       timing of the routed hierarchy (early launch, late capture, only the
       shared clock path credited) shows a minimum for it on the hierarchy
       as built. Hold is bought instead by clocking the slice's input
       registers early and its row-sum registers late inside the port-skew
       window, paid from its setup slack, and the partitions' clock pins
       branch from the top's trunk. The slice guarantees a 40 ps floor at
       its row sums by a negative ``-min`` output delay, which its own
       sign-off checks. From ``rel13-w2`` the slice's command and fill
       inputs and the combine's pass inputs count the least arrival that
       flat timing of ``rel13-w1`` found, less 15 ps; the partitions'
       views carry the hold requirement that follows, which the top's
       sign-off checks. The row sums keep ``-min 0``.
     - flat timing at SS, TT and FF with the boundary minima
       (``measure-1``: ``rsum_data`` -2.8 ps at FF; ``rel13-w1``: -9.0 ps,
       the slices' command and fill inputs 31.1 and 46.1 ps); sign-off of
       ``slice-1.3b`` (port skew 34.1 ps against 47.2, row-sum floor
       55.8 ps at FF against 40 set); sign-off of the slice, the combine
       and the top of ``rel13-w2``; hold-class reports
   * - D2
     - The targets can't be met by the stated fixes, and cells move
       between levels: every slice input lands on a register before the
       banks, so bank clocks reach only the internal class; the banks'
       advance is bounded by read-path hold, not by the port-skew window;
       delay put on the top's side of a slice net falls into the top's
       internal class.
     - serious
     - Bank clocks aimed at the internal class, about 100 ps ahead of the
       mean at SS and bounded by read-path hold; a boundary class in the
       hold-class report (a top register or another partition to a
       partition pin); targets from the measured need: slice at most 500,
       combine 1,000, top internal 150, top 700, die 3,700.
     - hold-class reports at every level, tree stage and final
       (``slice-1.3b``: internal 223 to 127; ``rel13-w1``: boundary class 0
       at the top, internal 425 and all 969; ``rel13-w2``: boundary 2,
       internal 100 against 150, met, and all 741 against 700, missed and
       listed)
   * - D3
     - A budget pair holds in one mode only: the flow repairs hold in a
       mode based on ``func``, so a figure in ``func`` alone leaves
       ``capture`` short of cells, and in the test modes ``rst_n`` and
       ``scan_in`` come straight from pins.
     - serious
     - Each figure is set per mode and port. The slice's row-sum floor
       holds in ``func``, ``capture`` and ``shift``, since a register
       drives those ports in every mode; ``rst_n``, ``scan_in``,
       ``scan_out`` and the other pin-driven ports keep ``-min 0``.
     - sign-off hold in every mode of ``slice-1.3b`` (the floor 114.3,
       77.9 and 55.8 ps at SS, TT and FF in each mode); the hold credits of
       ``rel13-w2`` set alike in ``func``, ``capture`` and ``shift`` from
       the least arrival over all three; flat timing in every mode
   * - D4
     - The ECO revisions are rebuilt on a restructured top with no repair
       stage: the fill edit's slack ranged from -38.8 to +11.2 ps on
       earlier tops, and the metal-only revision can't resize.
     - serious
     - The fill ECO's repair returns as a stage of its own on the routed
       edit, with RSZ-0074 removed at its cause (the repair now reads the
       database's guides into the global router before its first move).
     - ``fill-repair`` on release 1.2's top (three buffers resized, setup
       +6.1 to +10.9 ps, SIGNOFF PASS); the rounding slice on the new slice
       (``rel13-w1``, SIGNOFF PASS); the fill ECO on the new top
       (``rel13-w1``: the edit met +14.1 / +6.1 ps, so the repair changed
       nothing and skipped routing)
   * - D5
     - The flat timing check ran at SS and FF only, while sign-off checks
       hold at TT too.
     - minor
     - The flat check runs at SS, TT and FF.
     - ``scripts/flat_timing.sh`` in ``measure-1`` (hold at TT +18.5 ps in
       ``func``, +16.4 ps in the test modes) and ``rel13-w1`` (hold +22.7,
       +21.7 and +8.0 ps at SS, TT and FF)

The reading also found sound the clock-order stitching in the combine,
a common trunk as the fix for the top's internal class, the outline
shrink against the locked die-area ceilings, and input slew limits carried
in the views once each partition's SDC sets a value.
