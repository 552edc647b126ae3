Lucuma-TXF specification
========================

Lucuma-TXF is the cubic texture filter of one shader core. It takes a
footprint request for two mip levels, reads the sixteen texels of each level
from sixteen single-port banks, filters them with a separable 4x4
Catmull-Rom or uniform B-spline kernel, blends the two levels and returns
four 16-bit channels. It is closed in ASAP7 at 1.06 GHz (0.943 ns) and
sustains one level per cycle, so one pixel every two cycles.

This document is the specification that the RTL, the reference model and
the testbench are written from. What is seen at the ports and registers is
given in the *Lucuma-TXF interface*.

Levels
------

========== =============== ======================= ===================================================
level      module          instances               contents
========== =============== ======================= ===================================================
top        ``txf_top``     1                       front end, issue, fill intake, register ring, reset synchronisers
row slice  ``txf_slice``   ``u_slice0`` to ``3``   four banks, tap align, unpack, 16 horizontal products, four row sums
combine    ``txf_combine`` ``u_combine``           16 vertical products, pass accumulation, level blend, output buffer
========== =============== ======================= ===================================================

Slice ``u_sliceN`` holds the texel rows with y mod 4 = N. ``CHANNELS`` in
``txf_pkg`` is the number of channels filtered per pass. It is 4, so every
level takes one pass unless its footprint conflicts on a bank.

Number formats
--------------

Texels
~~~~~~

A bank word holds one texel. Both formats unpack to four 10-bit codes, where
code 1023 is 1.0.

========= ========================================= ==========================================
format    layout                                    unpack to 10 bits
========= ========================================= ==========================================
RGBA8     R [7:0], G [15:8], B [23:16], A [31:24]   ``{c[7:0], c[7:6]}``
RGB10A2   R [9:0], G [19:10], B [29:20], A [31:30]  colour as stored, alpha ``{5{a[1:0]}}``
========= ========================================= ==========================================

Channel index c is 0 for R, 1 for G, 2 for B and 3 for A everywhere below.

Weights
~~~~~~~

A weight is a signed 12-bit value with ten fraction bits (1024 is 1.0). For
a fraction f (0 to 255) let s = f and u = 256 - s, and let
rnd(N / D) = floor((N + D/2) / D), with D even. Weights w0, w2 and w3 are

=============== ========================================== ==========================================
weight          Catmull-Rom (D = 2^15)                     uniform B-spline (D = 98,304 = 3 x 2^15)
=============== ========================================== ==========================================
w0              rnd(-s u^2 / D)                            rnd(u^3 / D)
w2              rnd(s (65536 + 1024 s - 3 s^2) / D)        rnd((-3 s^3 + 768 s^2 + 196608 s + 2^24) / D)
w3              rnd(-s^2 u / D)                            rnd(s^3 / D)
=============== ========================================== ==========================================

and w1 = 1024 - w0 - w2 - w3, so the four sum to exactly 1.0. For example
Catmull-Rom at f = 64 gives -72, 888, 232, -24, and B-spline at f = 0 gives
171, 682, 171, 0. Only 256 fractions exist, so the RTL may compute these in
any way that gives the same values for all of them.

Row sums
~~~~~~~~

For one channel, a slice forms P = sum over taps of w_i x c_i (units of
2^-10 code) and adds the residual r_in. The row sum is floor((P + r_in) / 16),
an 18-bit signed value with six fraction bits, and the residual out is
(P + r_in) mod 16. r_in is the residual of the slice's previous pass when
``cmd_carry`` is set and 0 otherwise. The second horizontal pass of a split
row always has ``cmd_carry`` set, so a row split over two passes sums to
exactly floor(P_total / 16), as if it had not been split. The slice keeps its
residual through fills and idle cycles.

The planned rounding change makes the row sum floor((P + r_in + 8) / 16) in
the first pass of a row (``cmd_carry`` low) and leaves the second pass as it
is, so that a split row adds its half LSB once and still rounds exactly as
an unsplit one.

Vertical sum, blend and result
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The combine multiplies each slice's row sum by that slice's vertical weight
(``pass_weight``) and adds the four products of every pass of a level with no
rounding. The level value V has 16 fraction bits and fits 30 signed bits.
The blend of the two levels with the 8-bit weight b is

  B = 256 V0 + (V1 - V0) b     (units of 2^-24 code)

and the result for a channel is

  q = clamp(floor((B + 2^17) / 2^18), 0, 65472)
  result = q + floor(q / 1024)

q is the value with six fraction bits, rounded to nearest, clamped to
[0, 1023.0]. The last step is the bit replication of a 10-bit code to
16 bits, so code 1023 returns 65535 and code 0 returns 0.

Addressing
----------

Taps and wrap
~~~~~~~~~~~~~

For each level and axis, tap i (0 to 3) is t_i = base + i, so the base is
the footprint's first texel, and the tap's weight is w_i of that axis. With size n = size less one + 1 (1 to 16,384),
the wrapped coordinate is

=================== ===== ============================================ ========================
mode                code  wrapped coordinate                           base range
=================== ===== ============================================ ========================
repeat              0     t mod n                                      [0, n)
mirrored repeat     1     m = t mod 2n; m if m < n, else 2n - 1 - m    [0, 2n)
clamp to edge       2     min(max(t, 0), n - 1)                        [-2, n]
(reserved)          3     as clamp to edge                             [-2, n]
=================== ===== ============================================ ========================

mod is the mathematical remainder (0 to n - 1). A base outside its range
gives an unspecified pixel, but the block still returns exactly one pixel for
the request, in order.

Lines, banks and slots
~~~~~~~~~~~~~~~~~~~~~~

A wrapped coordinate t lies in line t >> 2 and in bank (x) or slice (y)
t & 3. A texel at (x, y) of the line in slot k lives in slice y & 3, bank
x & 3, address k.

The request carries nine slots per level, a 3 x 3 grid. Entry e_x of an axis
is assigned in tap order: tap 0 takes entry 0, and each later tap takes the
entry of the first earlier tap in the same line, or else the next unused
entry. A footprint touches at most three lines per axis, so three entries
suffice. The slot of texel (tap i in x, tap j in y) is grid entry
g = 3 e_y(j) + e_x(i), which the request carries in ``req_slotsN[8g+7:8g]``.
Every other per-tap, per-bank, per-slice or per-channel field is packed the same way, with
element k in bits [w k + w - 1 : w k]. Examples:

====================================== ================ ====================
axis                                   lines by tap     entries by tap
====================================== ================ ====================
repeat, size 50, base 47               11, 12, 12, 0    0, 1, 1, 2
repeat, size 5, base 3                 0, 1, 0, 0       0, 1, 0, 0
mirrored repeat, size 49, base 47      11, 12, 12, 11   0, 1, 1, 0
clamp, size 20, base -2                0, 0, 0, 0       0, 0, 0, 0
====================================== ================ ====================

Passes
~~~~~~

A pass reads at most one word from each bank of each slice. Tap i of an axis
is *deferred* when an earlier tap j < i has the same bank (slice) and a
different line. Only repeat can defer a tap, because mirrored repeat and clamp
only repeat texels near an edge. A deferred tap never conflicts with another
deferred tap, so each axis needs one or two sub-passes: sub-pass 0 serves the
taps that are not deferred and sub-pass 1 the deferred ones.

A level takes p_x x p_y passes (1, 2 or 4), issued in the order
(y0, x0), (y0, x1), (y1, x0), (y1, x1). The two horizontal passes of a row
are consecutive, and the second carries the residual (``cmd_carry``). In a
pass:

- every slice gets the x taps of the x sub-pass, with the weights of the
  others set to zero;
- slice s reads the row of the y taps in the y sub-pass that lie in slice s,
  and its vertical weight is the sum of those taps' weights (two taps of one
  row, as at a clamped edge, add), or zero if there are none;
- bank b of slice s is read at the slot of the x tap served in this pass that
  lies in bank b, if any.

Conflicts occur only under repeat, at sizes that are not multiples of four,
for footprints on the seam.

Pipeline
--------

================================================ ========== ========
stage                                            level      cycles
================================================ ========== ========
request register and field decode                top        1
weights, tap wrap, bank map, pass count          top        2
issue (level 1 follows level 0)                  top        1
flight to slice, slice input register            slice      1
bank address to SRAM                             slice      1
bank read, tap align and unpack                  slice      1
Booth partial products and first compression     slice      1
carry-save trees                                 slice      2
carry-propagate add and row-sum register         slice      1
(row sums at the slice ports: ``SLICE_DEPTH``)   slice      7
flight to combine, vertical products and sum     combine    3
pass accumulation and level blend, clamp, pack   combine    3
output register                                  combine    1
================================================ ========== ========

In normal operation, a pixel whose two levels take one pass each, with no
earlier pass or fill beat left to issue, is presented on ``res_`` 20 cycles
after the edge that accepts its request, against the limit of 22. With the
clock gates forced on it takes 22 (Scan and clock gating). The combine delays the ``pass_`` fields by ``SLICE_DEPTH`` cycles, so that
they meet the row sums of the same pass.

Issue
~~~~~

The issue stage decides in one cycle whether a pass goes out. A pass is
issued when all of these hold:

- the front end has a decoded request with passes left;
- no fill beat claims the slot (a beat accepted in the previous cycle does);
- for the first pass of a pixel, a credit is available.

The top holds ``CREDITS`` = 12 credits after reset, takes one at the first
pass of each pixel, and gets one back on each ``credit_return`` pulse, which
the combine gives when a pixel leaves its output buffer. The combine's buffer
holds 12 pixels, so back-pressure on ``res_ready`` never loses a pixel.

Fills
~~~~~

A fill beat is row r of one line: its four texels are written into slice r,
texel i into bank i, at the beat's slot. ``fill_ready`` is a register that is
low only in reset, so a beat is accepted whenever ``fill_valid`` is high. An
accepted beat claims the issue slot in the next cycle and rides the command
pipeline to its slice, so it takes that slice's bank cycle and no pass is
issued in that cycle. A request sees every beat accepted before its own
accepting edge. A beat accepted later may or may not be seen by it, and the
address and tag stage must not refill a slot until the pixel of the last
request naming it has been returned on ``res_``. The filter does not check
this.

Clocks, resets and modes
------------------------

========== ============ ============================
clock      port         period
========== ============ ============================
core       ``clk``      0.943 ns (func), 10 ns (test)
ring       ``clk_ring`` 5.0 ns (func), 10 ns (test), asynchronous to ``clk``
========== ============ ============================

============ ============= =========== ==============================
mode         ``test_mode`` ``scan_en`` note
============ ============= =========== ==============================
``func``     0             0           normal operation
``shift``    1             1           scan shift at 100 MHz
``capture``  1             0           scan capture at 100 MHz
============ ============= =========== ==============================

Resets
~~~~~~

``rst_n`` (core) and ``rst_ring_n`` (ring) are active low, asserted
asynchronously and released through a two-stage synchroniser in their own
domain, in the top. Each reset is also synchronised into the other domain.
Every other register resets synchronously from its domain's synchronised
reset, or not at all (datapath). Each partition gets the synchronised core
reset on its ``rst_n`` port and registers it once. With ``test_mode`` high
every synchroniser output and the partitions' reset registers are bypassed
by the reset pins, and each domain takes only its own pin: the ring domain's
synchroniser of the core reset takes ``rst_ring_n``, and the core domain's
synchroniser of the ring reset takes ``rst_n``.

``req_ready``, ``fill_ready`` and ``res_valid`` are gated by the
synchronised core reset, whose assertion is asynchronous, so no transfer
happens on ``req_``, ``fill_`` or ``res_`` from the first edge at or after
the fall of ``rst_n``. The ring side ignores ``ring_shift``, ``ring_capture``
and ``ring_update`` while either reset, as synchronised into the ring
domain, is asserted.

Each reset must stay low for at least 20 ns in ``func`` (four ``clk_ring``
periods), and for at least four periods of each running clock in the test
modes. That covers the synchronisers of both domains, the partitions' reset
registers and both halves of each ring handshake.

A core reset alone empties the pipeline, the output buffer and the fill
register, returns the credits to 12, clears the counters and the mode field,
and clears both halves of each ring handshake. The ring's shift segment keeps
its contents, and a transfer in flight is abandoned: a capture loads nothing,
and an update is either applied before the reset (and then cleared with the
mode field) or not at all. A ring reset alone clears the shift segment and
both halves of each handshake. The core's pipeline, counters and mode field
are kept, and a transfer in flight is abandoned as above. Clearing both
halves of a handshake starts no operation, whatever state either side held,
so neither reset alone can cause a false transfer.

Register ring
-------------

The ring is a 99-bit shift segment on ``clk_ring``, from ``ring_in`` to
``ring_out``. ``ring_out`` is bit 98.

=========== ==============================================================================================================
bits        field
=========== ==============================================================================================================
0           force every clock gate on
1           counters enabled
2           counters held at zero
26:3        counter 0: cycles in which a fill beat claims the issue slot
50:27       counter 1: passes issued beyond the first of a level
74:51       counter 2: cycles in which the first pass of a pixel waits for a credit and no fill beat takes the issue cycle
98:75       counter 3: cycles with ``res_valid`` high and ``res_ready`` low
=========== ==============================================================================================================

Counters are 24-bit, saturating, in the core domain. At a ``clk_ring``
rising edge, with the ring side idle and out of reset:

- ``ring_shift`` shifts the segment by one bit (bit 0 takes ``ring_in``);
- ``ring_capture`` requests a snapshot of the counters into bits 98:3;
- ``ring_update`` copies bits 2:0 into a holding register and requests that
  the core apply them as its mode field.

If more than one is high, capture wins over update, and update over shift.
Capture and update cross by a toggle handshake with two-stage synchronisers
in both directions. The ring side is busy from the edge that takes the
operation until the acknowledge returns, and it ignores all three inputs
while busy. Both operations share one request and acknowledge pair, with the
operation bit and the mode bits written beside the request toggle.

In ``func`` a capture's snapshot stands in bits 98:3 at the third
``clk_ring`` edge after the edge that took it (E3), an update is applied in
the core at the third or fourth ``clk`` edge after that edge, and the ring
side takes a new operation from E4. The ring master waits four edges after
each capture or update. In the test modes both clocks run at 10 ns, each
direction costs two synchroniser edges and one to act, and the master waits
seven edges.

Scan and clock gating
---------------------

Scan is full. Each partition has four chains and the top has four chains on
``clk`` and one on ``clk_ring`` (``scan_in[24]``), so no chain mixes clocks.
``scan_in[4k+j]`` and ``scan_out[4k+j]`` are chain j of ``u_slicek`` for
k = 0 to 3, chains 16 to 19 belong to ``u_combine`` and 20 to 24 to the top.
The reset synchroniser flops are not scanned, and no chain ends on a
synchroniser's first stage. Chains are inserted by the flow; the RTL ties
every ``scan_out`` low.

With ``test_mode`` high the reset synchronisers are bypassed and each reset
pin acts directly on its own domain. No reset pin reaches a register of the
other domain in the test modes, so each pin is timed like any other input of
its domain, and a test can hold one domain in reset while the other shifts
or captures.

Clock gates are ASAP7 ICG cells behind ``txf_clock_gate``, with ``SE``
driven by ``scan_en``. Every register group with a valid or enable is gated.
A gated group that has a reset includes the reset in its gate enable. Mode
bit 0 forces every gate on; it reaches the partitions as ``cmd_gates_on`` and
``pass_gates_on``.

The front end's level queue is the one group whose gate does not follow its
loads exactly. Its gate opens whenever the queue can take a request or a
level waits at its head, rather than on the accepting edge and the head's
move alone, because ``req_valid`` arrives late at the far edge of the die,
the issue stage's decision to take the words stage's level comes late too,
and a gate's clock pin stands about 260 ps ahead of its registers in the
top's tree. The entries take the port only when they are empty and keep
their contents through their own selects otherwise, so the extra edges
change nothing.

Forcing the gates on changes no result. Registers that must hold a value keep
it by their own enables, with one exception: the top's decode and map stages
cannot hold a level with their gates forced on. In that mode the front end
keeps at most one level in them, and the next level enters decode at the edge
at which the level ahead issues its last pass, or at once if none is ahead. A
level of one, two or four passes then takes three, four or six cycles before
the next level can issue, against one, two or four in normal operation.
``req_ready`` rises only when the level queue, decode and map will be empty,
so that an accepted request does not wait behind another.
A stream of one-pass requests with ``req_valid`` held high is then accepted
at every seventh edge. A request accepted at edge n issues its levels at
n + 4 and n + 7, and its pixel comes at n + 22, which meets the latency limit
with no cycle to spare. When mode bit 0 is set, ``req_ready`` stays low and
the front end moves the levels that it holds on under the normal rules until
the level queue, decode and map are empty; the mode then starts. A request
accepted before the switch therefore issues as in normal operation, and the
first one accepted after it as from rest, so the latency limit holds across
the switch. Clearing the bit takes effect at the next edge.

Floorplan
---------

The die is a cross around a central column. The four slices sit in the
quadrants, wide and 2:1, and their orientations let one LEF serve all four.
The central column holds the top's front end in its north half, under the
fill pins, and ``u_combine`` in its south half. Row sums, commands, fill
beats and weights therefore meet within a few tens of microns of the die
centre. Every channel between partitions is 10 um wide. The outlines below
are estimates from the planned cell counts (see Sizes and margins), and the
cell counts of the first synthesis will replace them.

============= ===================== =========== ============ ======================
region        place                 orientation outline (um) lower left corner (um)
============= ===================== =========== ============ ======================
``u_slice0``  north-west            R0          140 x 70     (0, 80)
``u_slice1``  north-east            MY          140 x 70     (235, 80)
``u_slice2``  south-west            MX          140 x 70     (0, 0)
``u_slice3``  south-east            R180        140 x 70     (235, 0)
``u_combine`` central column, south R0          75 x 75      (150, 0)
front end     central column, north             75 x 75      (150, 75)
die                                             375 x 150    (0, 0)
============= ===================== =========== ============ ======================

The channels run between the slices and the central column (x from 140 to
150 and from 225 to 235) and between the north and south slices (y from 70
to 80). The top's macro halo is narrower than a channel, so the channels
keep rows for repeaters.

In its own R0 view, which is how ``u_slice0`` stands, a slice has every
signal pin on its inner short edge (east), clustered at the south end so
that in every quadrant they are nearest the die's horizontal centre line.
The four banks (8.36 x 42 um each) stand side by side in one row at the
outer short edge (west), with their pin edges facing open channels and the
tap align logic at the mouths of those channels. The datapath runs from the
banks towards the pin edge. The exact macro placement follows the first
placement's congestion map.

The ``req_`` pins are spread along the whole west edge on M6 and cross
``u_slice0`` and ``u_slice2`` on M6 to the front end, and the ``res_`` pins
stand along the east edge in the same way. The ``fill_`` pins, ``clk`` and
``rst_n`` are at the middle of the north edge. ``ring_``, ``scan_``,
``test_mode``, ``clk_ring`` and ``rst_ring_n`` are on the south edge.
Top-level signals cross the partitions on M6 and M7, with repeaters in the
channels.

The partitions route on M1 to M5, and their supply pins are M5 straps,
which cross the SRAMs' M4 supply pins. The top routes on M1 to M7. Its M6
and M7 mesh joins the partitions' M5 straps through a macro grid, and its
M7 straps are the block's supply pins. The static drop limit of 2.5% is
split as 1.0% in each partition and 1.5% at the top, with each SRAM taken
as at least 2.5 mW at full read rate. At the typical 0.7 V that is 7 mV in a
partition and 10.5 mV at the top.

The core clock enters at the middle of the north edge. Its tree reaches the
five partition clock pins, all near the die centre, and the top's own
registers, balanced against the partitions' insertion delay from their
timing views. The ring clock has a small tree of its own in the front end.

Sizes and margins
-----------------

Area
~~~~

The plan counts 4 x 20,000 + 19,000 + 14,000 = 113,000 cells, at 0.15 um2 a
cell. The slice's count includes about 800 hold buffers on its SRAM inputs.
These are estimates, and the first synthesis replaces them.

======= ======= =============== ============================ =========== ================= =========================================
level   cells   cell area (um2) macros (um2)                 utilization area needed (um2) outline (um)
======= ======= =============== ============================ =========== ================= =========================================
slice   20,000  3,000           1,404 (4 banks of 8.36 x 42) 48%         9,180             140 x 70
combine 19,000  2,850                                        54%         5,280             75 x 75
top     14,000  2,100                                                                      north half of the column and the channels
block   113,000 16,950          5,618 (16 banks)                                           375 x 150
======= ======= =============== ============================ =========== ================= =========================================

At 2:1 the slice needs 135.5 x 67.7 um. We round it to 140 x 70, which is
45% at the estimate and lets the cell area grow by about 10% from scan
insertion to routing before it reaches 48%. The combine needs 72.6 um
square and gets 75 x 75, 51% at the estimate, with about 6% of growth to
54%. The die is then two slice widths, the combine's width and two channels
wide, 2 x 140 + 75 + 2 x 10 = 375 um, and two slice heights and a channel
high, 2 x 70 + 10 = 150 um. The top's 2,100 um2 of cells share the
north half of the column (5,625 um2) with the channel repeaters.

First synthesis
~~~~~~~~~~~~~~~

The first synthesis at ``CHANNELS`` = 4 replaced the estimates above. The
slice came out at half its estimate, because its sixteen products share one
carry-save tree per channel, and the combine and the top came out above
theirs. Four channels is already the largest setting, and two would halve the
rate for no gain in size, so ``CHANNELS`` stays at 4 and the planned size is
corrected to the synthesised one, about 85,000 cells.

======= ================ ================= ================================
level   first synthesis  commit c093280     outline (um)
======= ================ ================= ================================
slice   10,492           10,446             118.8 x 59.4 (2:1)
combine 25,893           25,902             88.6 x 88.6
top     30,954           16,968             350.4 x 133.1 die
block   98,815           84,654
======= ================ ================= ================================

The top's first front end took both levels of a request through the weight
and map stages side by side. It now takes one level a cycle from a
three-entry level queue, which halved its logic. The counts are Yosys cells
with LVT and RVT mapping, scan flops not yet swapped, and include no taps,
fill or buffers added by placement. The outlines keep the utilization
targets (48% for the slice, 54% for the combine) on the final layout, with
the growth from scan, the tree and repair taken from the first placements.

Stage budget
~~~~~~~~~~~~

Every register-to-register stage gets the same budget at the slow corner
(SS, 0.63 V, 100 C). The flop figures are those of DFFHQNx1 in RVT, with a
40 ps clock slew and about 6 fF of load.

============================================================ =========
item                                                         ps
============================================================ =========
clock period                                                 943
setup uncertainty                                            -30
register setup                                               -25
left for clock-to-output, logic and wire, derated            888
the same before the 5% late derate (888 / 1.05)              846
clock-to-output                                              -100
skew between launching and capturing registers, kept in hand -30
logic and wire in one stage                                  about 715
============================================================ =========

An LVT flop is about 25 ps faster to its output. The slice's multiply is
cut to this budget: Booth partial products in one stage, the carry-save
trees in two, and the 18-bit carry-propagate add in one.

SRAM paths
~~~~~~~~~~

Every SRAM figure here is an estimate. The bank's Liberty view is
typical-only, so sign-off derates it by 10%, and the same view serves every
corner.

========================================================== ======================= ===
path                                                       figure                  ps
========================================================== ======================= ===
read, clock to ``rd_out``                                  218 typical, +10%       240
read, left for wire, tap align and register setup          913 - 240               673
read, the same before the 5% derate, less a 25 ps setup    (673 - 25) / 1.05       617
write and address, setup at the macro                      50, +10%                55
write and address, left after a register's clock-to-output (913 - 55) / 1.05 - 100 717
hold at the macro, every corner                            50, +10%                55
========================================================== ======================= ===

The read path holds a wire from the bank's pin edge and a 4:1 select for
each tap, well inside 617 ps. The bank's inputs have a stage of their own
(bank address to SRAM), so their wires and hold buffers share 717 ps. Hold
sets their size: 55 ps at the macro and 8 ps of hold uncertainty against
about 45 ps of clock-to-output of an RVT flop at the fast corner, plus any
skew between the register and the macro's clock pin. We keep room for about
five buffers on each of the 168 SRAM inputs of a slice (four banks of 8
address, 32 data, enable and write), which is the 800 hold buffers of the
estimate. The macros' clock pins hang on the register tree, so that the
30 ps of skew above holds for them too.

Ports and channels
~~~~~~~~~~~~~~~~~~

Each top budget leaves the rest of the period, less 30 ps of uncertainty, to
the path inside the block.

========= =========== ================ ============================================================
interface budget (ps) left inside (ps) path inside
========= =========== ================ ============================================================
``req_``  425         488              west edge to the front end, about 150 um on M6
``fill_`` 515         398              north edge to the fill register just below it
``res_``  375         538              combine output register to the east edge, about 150 um on M6
``ring_`` 2,000       2,970            south edge to the ring, on ``clk_ring``
others    500         413              resets, scan and test pins, static in ``func``
========= =========== ================ ============================================================

The M4 pitch of the ASAP7 technology LEF is 48 nm, so a 10 um channel holds
10 / 0.048 = 208 M4 tracks, and fewer once its repeater rows take their
share. The request port is 318 pins (316 field bits, ``req_valid`` and
``req_ready``), more than the channel between ``u_slice0`` and ``u_slice2``
can carry. ``req_`` therefore crosses those slices on M6, whose pitch is
64 nm. The 150 um west edge has about 2,340 M6 tracks, and ``req_`` takes
318 of them. At the platform's M6 estimate of 11.9 ohm and 0.176 fF per um,
a 150 um wire is 1.8 kohm and 26 fF, about 25 ps of wire delay, well inside
488 ps. A slice has 318 signal pins on its 70 um inner edge, and at two M4
tracks a pin they take about 31 um, the half of the edge nearest the centre
line.

Latency
~~~~~~~

Counted in edges from the one that accepts a request, with both levels at
one pass:

=========================================================================== ====
event                                                                       edge
=========================================================================== ====
request register loaded                                                     0
field decode                                                                1
weights, tap wrap, bank map, pass count                                     3
level 0 issued                                                              4
level 0 row sums registered in the slices (``SLICE_DEPTH`` = 7 after issue) 11
level 0 in the combine's output register                                    18
level 1, one cycle behind, completes the pixel                              19
``res_valid`` seen high with the pixel                                      20
=========================================================================== ====

The design gives 20 cycles against the limit of 22. With the clock gates
forced on the same request takes 22, so a register added to the pipeline
during closure would break the limit in that mode.

Credit loop
~~~~~~~~~~~

A credit taken at issue edge I comes back as follows. Level 1 issues at
I + 1, the pixel reaches the output register at I + 15 and is taken at
I + 16 with ``res_ready`` high. ``credit_return`` reaches the top's count at
I + 17, and the credit can serve an issue at I + 18. At one pixel every two
cycles, 18 cycles hold 9 pixels, so 12 credits leave 3 spare. The loop can
therefore grow by 6 cycles before it slows issue with ``res_ready`` high.

Spare cells
~~~~~~~~~~~

Every level carries spare groups, so that a fix found after the base masks
are made can be a metal-only change. The group is sized from the two
functional ECOs that were made on routed databases. The rounding ECO
changed four AND gates of one slice channel into OR gates. The fill ECO
added three registers, 17 gates and two delay cells beside the fill
intake's claim register, and the delay cells took the hold of its two new
scan links. A group therefore holds two scan flops and a spread of the
gates that such a change is built from, and two nearby groups together
give one change of the fill ECO's size its flops:

======================== ===== ============================================
cell                     count use
======================== ===== ============================================
the level's scan flop    2     new registers, clocked from the nearest leaf
``NAND2x1``, ``NOR2x1``  2, 2  any small function, with the inverters
``INVx2``                2     polarity, and a stronger stage than ``x1``
``AO21x1``, ``OA21x2``   1, 1  a gate in front of an enable or a clear
``AO22x1``               1     a two-way select (ASAP7 has no multiplexer)
``BUFx2``, ``BUFx4f``    1, 1  repeaters, and upsizing by a parallel driver
``HB1xp67``, ``HB3xp67`` 1, 1  hold delay on a rewired scan or data link
``TIELOx1``              4     every input tied low, at most seven each
======================== ===== ============================================

A group is 19 cells and 2.03 um2 in six rows of at most 1.35 um, which fits
the top's port strips. The flops are the level's most common scan flop,
the gates RVT. The flops are clocked through the tree from the leaf
nearest them and sit on the scan chains, so hold repair covers their
links, and a metal-only change rewires only their data pins. At the top a
group whose nearest registers are on ``clk_ring`` gets one flop on each
clock if both clocks have registers within 20 um.

The number of groups follows each level's headroom. The floorplan check
holds a routed level within two points of its utilization target, and
the spares count towards it, so they take at most about half of what the
last signed-off layouts left:

======= ========================= ====== ================ =================== ========================
level   headroom (release 1.0)    groups spare area (um2) share of cell area  farthest row (limit, um)
======= ========================= ====== ================ =================== ========================
slice   49.2% against 50.0%       16     32.4             1.6% of 2,060 um2   25
combine 55.2% against 56.0%       12     24.3             0.6% of 4,220 um2   30
top     no target                 24     48.6             1.6% of 3,050 um2   30
======= ========================= ====== ================ =================== ========================

The groups are spread by ``flow/scripts/spare_cells.tcl`` after the first
placement: farthest row first, then each group moves to the middle of the
rows that it serves. The last column is the largest Manhattan distance
from a row, sampled every 2 um, to the nearest group's centre, which the
floorplan check holds. Spares are never counted as design size.

RTL freeze
----------

The RTL is frozen at commit 3b9aff1, the last change that the first full
pass through routing and sign-off called for: the level queue's clock gate
opens on ``ready`` (run route-4). Every later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, given in its
commit.

Four changes have been made since. In the test modes each domain's
synchroniser of the other domain's reset now takes its own domain's reset
pin (``txf_reset_sync`` has a ``test_rst_n`` input). Before it, the bypass
handed each raw reset pin to the other domain, where a 4 ns test-mode input
budget met the 0.9 ns bound of a crossing: recovery missed by 4.16 ns and
setup by 4.61 ns in shift and capture (run route-8).

The second is in the front end's forced-gates mode (Scan and clock
gating). The next level enters decode at the edge at which the words
stage's level is taken, and ``req_ready`` rises only when the queue,
decode and map will be empty. Its reason is the top-level testbench's
modes run, which holds a stream with the gates forced on to the latency
limit of 22 cycles and failed at 23 before the change.

The third is in the switch into that mode. ``req_ready`` is held low while
the switch waits, the levels already held move on under the normal rules,
and the mode starts once the queue, decode and map are empty. Its reason is
the same run, which now also sets and clears mode bit 0 twelve times amid a
stream; a request accepted during the switch took 27 cycles before the
change.

The fourth is for timing. The level queue's gate opens on ``ready`` or on a
level at the head (a superset of its loads), and decode's load is written as
a term of registers and a term with the issue stage's ``take``, so that
``take`` stands one gate from decode's and the queue's selects. Its reason is
the routed top of run rel13-w3, which missed setup by 49.6 ps at the queue
gate's enable and by 24.5 ps at a head register's select, both behind
``take``. The cycle-level behaviour is unchanged: the two forms of decode's
load were compared over all their inputs.

The functional changes planned after the freeze (the rounding change of the
slice and the fill arbitration of the top) come with their own specification
changes.

The outlines below are those of the first full pass. They are given here
so that they can join the specification's limits.

======= ================= ==============
level   outline (um)      die area (um2)
======= ================= ==============
slice   118.80 x 59.40    7,056.7
combine 88.56 x 88.56     7,842.9
top     358.38 x 133.12   47,707.5
======= ================= ==============

The top is two slice widths, the combine, two 9.9 um channels and two 4 um
strips of rows for the ports' buffers wide, inside a 2.16 um margin, and two
slice heights and a channel high.

Release 1.3 removed most of the hold delay cells and measured the
utilization again on the final layouts, spares included: 48.3% in the
slice and 53.9% in the combine (working run rel13-w1). Each is within one
point of its target, so both outlines stand. The next smaller outlines on
the row and track grid would put the slice at 52.0% (208 rows at 2:1) and
the combine at 54.2% (323 rows, square), and the top's outline follows
from the partitions' and stays as above.
