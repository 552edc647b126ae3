Lucuma-TXF interface
====================

Lucuma-TXF sits between the address and tag stage of a shader core, the L2
and the shader's return queue. The address and tag stage sends one request
per pixel on ``req_`` at the west edge, naming the cache slots that hold the
lines of the footprint. The L2 writes lines into those slots as 128-bit row
beats on ``fill_`` at the north edge. Filtered pixels leave in request order
on ``res_`` at the east edge. A register ring on its own clock, at the south
edge, sets the mode bits and reads the stall counters. Arithmetic, addressing
and the pipeline are given in the *Lucuma-TXF specification*, and this page
says what is seen at the ports and registers.

Top ports
---------

================ ===== === ============ ===== ====== ================================================================================
port             width dir clock        edge  budget meaning
================ ===== === ============ ===== ====== ================================================================================
``clk``          1     in               north        core clock, 0.943 ns in ``func``, 10 ns in the test modes
``rst_n``        1     in  ``clk``      north 500 ps core reset, active low, asserted asynchronously
``clk_ring``     1     in               south        ring clock, 5.0 ns in ``func``, 10 ns in the test modes, asynchronous to ``clk``
``rst_ring_n``   1     in  ``clk_ring`` south 500 ps ring reset, active low, asserted asynchronously
``req_valid``    1     in  ``clk``      west  425 ps a request is on the request fields
``req_ready``    1     out ``clk``      west  425 ps the filter takes a request at this edge if one is valid
request fields   316   in  ``clk``      west  425 ps two levels and the blend weight (see Request)
``fill_valid``   1     in  ``clk``      north 515 ps a fill beat is on ``fill_slot``, ``fill_row`` and ``fill_data``
``fill_ready``   1     out ``clk``      north 515 ps the filter takes a beat at this edge if one is valid
``fill_slot``    8     in  ``clk``      north 515 ps cache slot of the line, which is the bank address
``fill_row``     2     in  ``clk``      north 515 ps row r of the line, written into slice r
``fill_data``    128   in  ``clk``      north 515 ps texel i of the row (x & 3 = i) in [32i+31:32i], written into bank i
``res_valid``    1     out ``clk``      east  375 ps a pixel is on ``res_data``
``res_ready``    1     in  ``clk``      east  375 ps the return queue takes the pixel at this edge
``res_data``     64    out ``clk``      east  375 ps channel c (0 R, 1 G, 2 B, 3 A) in [16c+15:16c], unsigned, 65535 is 1.0
``ring_in``      1     in  ``clk_ring`` south 2 ns   serial data into bit 0 of the ring segment
``ring_out``     1     out ``clk_ring`` south 2 ns   bit 98 of the ring segment
``ring_shift``   1     in  ``clk_ring`` south 2 ns   shift the segment by one bit
``ring_capture`` 1     in  ``clk_ring`` south 2 ns   load a snapshot of the counters into the segment
``ring_update``  1     in  ``clk_ring`` south 2 ns   apply bits 2:0 of the segment as the mode field
``scan_en``      1     in  static       south 500 ps scan shift enable
``test_mode``    1     in  static       south 500 ps 1 in ``shift`` and ``capture``, 0 in ``func``
``scan_in``      25    in  by chain     south 500 ps scan chain inputs
``scan_out``     25    out by chain     south 500 ps scan chain outputs
================ ===== === ============ ===== ====== ================================================================================

A budget is the share of the clock period spent outside the block, counted
from the mean arrival of the clock at the block's registers. For an input it
is the latest arrival after the edge, and for an output the time that the
receiver needs before the next edge. Each interface's figure applies in both
directions, so ``req_ready`` has 425 ps of output delay. The earliest change
of an input is at the edge itself. Budgets assume a BUFx2 driver and a 5 fF
load at every pin. In ``shift`` and ``capture`` every port has 4 ns against
the 10 ns clocks.

Scan chains 0 to 23 are on ``clk`` and chain 24 is on ``clk_ring``. Chain
4k + j is chain j of ``u_slice``\ k for k = 0 to 3, chains 16 to 19 are those
of ``u_combine``, and 20 to 24 belong to the top.

``clk`` and ``rst_n`` enter at the middle of the north edge beside the fill
pins, and ``clk_ring`` and ``rst_ring_n`` at the south edge. The ``req_``
pins are spread along the whole west edge on M6, and the ``res_`` pins along
the east edge on M6.

Request
-------

A request carries the same eleven fields for each level, then the blend
weight. The test case files pack it in port order with the first field most
significant, and the third column gives each field's place in that record.

=============== ===== =========== =====================================================================
field           width record bits meaning
=============== ===== =========== =====================================================================
``req_base_x0`` 16    [315:300]   base texel x, two's complement, within the wrap mode's base range
``req_base_y0`` 16    [299:284]   base texel y, likewise
``req_size_x0`` 14    [283:270]   level width less one, for sizes 1 to 16,384
``req_size_y0`` 14    [269:256]   level height less one
``req_frac_x0`` 8     [255:248]   x fraction f, in units of 1/256
``req_frac_y0`` 8     [247:240]   y fraction f
``req_slots0``  72    [239:168]   slot grid, entry k in [8k+7:8k]
``req_wrap_x0`` 2     [167:166]   x wrap mode: 0 repeat, 1 mirrored repeat, 2 clamp to edge, 3 as clamp
``req_wrap_y0`` 2     [165:164]   y wrap mode
``req_kernel0`` 1     [163]       0 Catmull-Rom, 1 uniform B-spline
``req_format0`` 1     [162]       0 RGBA8, 1 RGB10A2
``req_base_x1`` 16    [161:146]   level 1, as level 0
``req_base_y1`` 16    [145:130]
``req_size_x1`` 14    [129:116]
``req_size_y1`` 14    [115:102]
``req_frac_x1`` 8     [101:94]
``req_frac_y1`` 8     [93:86]
``req_slots1``  72    [85:14]
``req_wrap_x1`` 2     [13:12]
``req_wrap_y1`` 2     [11:10]
``req_kernel1`` 1     [9]
``req_format1`` 1     [8]
``req_blend``   8     [7:0]       blend weight b, the pixel being L0 + (L1 - L0) b / 256
=============== ===== =========== =====================================================================

Entry k of a slot grid is 3 e_y + e_x, where e_x and e_y are the line
entries of the two axes. On each axis, entry 0 is the line of tap 0, and
each further line that the taps reach, in tap order, takes the next entry. A
tap that comes back to a line seen before uses that line's entry, and
entries that no tap uses are ignored. The *Lucuma-TXF specification*
(Taps and wrap, and Lines, banks and slots) gives the taps of a base and
worked examples. A base outside its range gives an unspecified pixel, but
the request is still answered with one pixel, in order.

Transfers
---------

Each of ``req_``, ``fill_`` and ``res_`` moves one item at a rising edge of
``clk`` at which its valid and ready are both high. No ready or valid that
the filter drives depends on the other side's signal in the same cycle, so
no port has a combinational path through the block.

Requests
~~~~~~~~

The address and tag stage holds ``req_valid`` and the fields steady until
the request is accepted. The filter takes only the fields present at the
accepting edge and doesn't rely on that rule. ``req_ready`` is high when the
front end's request register is empty. The register is empty again one cycle
after it loads if the next stage can take the request, so acceptances are at
least two edges apart. A stream of one-pass requests with ``req_valid`` held
high is accepted at every second edge, which matches the issue rate, and no
request waits behind another. Extra passes, fill beats and a lack of credits
back the front end up, and ``req_ready`` then stays low for longer. With mode
bit 0 set, ``req_ready`` rises only once every level that the front end holds
has reached the issue stage, so the same stream is accepted at every seventh
edge. When the bit is set, ``req_ready`` stays low from the next cycle until
the front end has moved every level that it holds out of its queue, decode
and map stages, which it does as with the bit clear.

Fills
~~~~~

In the base revision ``fill_ready`` is a register that is low only during
and just after a core reset, so a beat is accepted at every edge at which
``fill_valid`` is high. The L2 holds ``fill_valid`` and the beat until it is
accepted. An accepted beat is written into slice ``fill_row``, texel i into
bank i at address ``fill_slot``. It takes the issue cycle after its
accepting edge, and no pass is issued in that cycle. Beats win over passes,
so an unbroken stream of beats holds every request back until it ends.

With the fill arbitration change, ``fill_ready`` can also be low for up to
two cycles outside reset while a split footprint issues its passes back to
back. An L2 that holds its beat as above sees no other difference.

Results
~~~~~~~

``res_valid`` is high while the combine's output buffer holds a pixel, and
the oldest pixel is on ``res_data``. Both hold until the pixel is accepted.
``res_ready`` can be low for any number of cycles, and no pixel is lost.
Every accepted request returns one pixel, and pixels return in the order of
their requests.

Latency and rate
----------------

Latency L is counted in ``clk`` cycles. A request accepted at edge n has its
pixel on ``res_`` (``res_valid`` high with its data) at edge n + L. The limit
is 22 cycles for a request whose levels take one pass, when no fill beat
and no extra pass of an earlier request takes an issue cycle between the
accepting edge and the pixel's last pass, and a credit is free at issue. The shader's return queue is sized to it.

With mode bit 0 clear, the request's level 0 can issue from edge n + 4 on.
L is then 20, plus one for each issue cycle from edge n + 4 up to the
pixel's last pass that goes to an extra pass of the request, a fill beat or
a pass of an earlier request, or that waits for a credit. A beat that issues
before edge n + 4 adds nothing. With mode bit 0 set, L is 22 for a request
whose levels take one pass, from rest and in a stream of such requests, when
no fill beat takes an issue cycle and a credit is free at issue.

The filter issues one pass per cycle. A pixel whose levels take one pass
each takes two cycles, so a stream of such requests returns 1,000 pixels in
2,000 cycles. A level of two or four passes takes two or four cycles, and a
fill beat takes one. The testbench's ``workload`` run reports
``cycles_per_1000_pixels`` and ``passes_per_level``, and the specification's
rate goal is one pass per cycle.

Credits
-------

The top holds 12 credits, one for each entry of the combine's output buffer.
It takes one when it issues the first pass of a pixel, and gets it back when
the pixel is accepted on ``res_``. A credit returns about 18 cycles after it
was taken, in which time the filter issues 9 pixels at full rate, so with
``res_ready`` high, issue never waits for a credit. With ``res_ready`` held
low, the filter issues 12 pixels and then stops. It accepts at least 12
requests before ``req_ready`` stays low, and goes on as pixels are taken.

Requests that meet
------------------

The table gives the outcome wherever two transfers can meet on one slot,
bank, texel or register.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - A fill beat for slot s and a request naming s, the beat accepted at an
       earlier edge than the request
     - The request sees the beat.
   * - The same, with the beat accepted at the same edge as the request or
       later
     - The order is free, and the request may read old or new words. The
       address and tag stage therefore sends the last beat of a line at an
       earlier edge than the first request that reads it.
   * - A refill of slot s while a request naming s has not returned its
       pixel
     - Forbidden. A slot is refilled only after the pixel of the last
       request naming it has been accepted on ``res_``, and the filter does
       not check this. If it happens, which bank words the request reads is
       not specified and its pixel is undefined. It still returns one pixel,
       in order, and other requests are not affected.
   * - A fill beat and a request accepted at the same edge, on other slots
     - Both are accepted. The beat takes an issue cycle before the
       request's level 0 can issue, so it delays nothing and changes no
       result.
   * - A beat and a read for one bank at different slots
     - The beat takes the whole issue cycle of its slice, so a write and a
       read never reach one bank in the same cycle. Results are unchanged.
   * - Two beats for the same slot and row
     - The beat accepted later is the one left in the banks.
   * - Two taps of a level on one bank in different lines (repeat seams at
       sizes that are not multiples of four)
     - The later tap waits for a second pass, and a footprint that
       conflicts on both axes takes four. The result is the one a single
       pass would give, bit for bit, because the second pass of a row adds
       the residual of the first.
   * - Two taps on one texel (clamped or mirrored edges, sizes below four)
     - One read serves both taps, and their weights add. No pass is added.
   * - Two requests, or the two levels of one request, naming one slot
     - Reads only, with no interaction.
   * - Any ring input during either reset
     - Ignored. No transfer starts, the ring side stays idle, and the
       segment keeps its contents unless the ring reset clears it.
   * - Any ring input while the ring side is busy
     - Ignored, ``ring_shift`` included.
   * - More than one ring input at one edge
     - Only one acts. Capture wins over update, and update over shift.

Register ring
-------------

The ring is a 99-bit shift segment on ``clk_ring``, from ``ring_in`` to
``ring_out``. It reaches two groups of registers in the core domain, the
mode field and four stall counters, through a capture and an update
operation.

===== ========= =================================================================================================== =====
bits  name      meaning                                                                                             reset
===== ========= =================================================================================================== =====
0     gates on  force every clock gate on (results unchanged, one request in seven cycles)                          0
1     count     counters enabled                                                                                    0
2     hold zero counters held at zero                                                                               0
26:3  counter 0 cycles in which a fill beat takes the issue cycle                                                   0
50:27 counter 1 passes issued beyond the first of a level                                                           0
74:51 counter 2 cycles in which the first pass of a pixel waits for a credit and no fill beat takes the issue cycle 0
98:75 counter 3 cycles with ``res_valid`` high and ``res_ready`` low                                                0
===== ========= =================================================================================================== =====

Bits 2:0 of the segment are staged for an update, and the mode field itself
is held in the core. Bits 98:3 show the last snapshot, or what was shifted
in since. The counters are 24-bit and saturate at 2^24 - 1. They count
``clk`` cycles while count is 1 and hold zero is 0, and stay at zero while
hold zero is 1.

At a rising edge of ``clk_ring``, with the ring side idle and out of reset,
one input acts:

================ ===============================================================================================
input            action
================ ===============================================================================================
``ring_capture`` requests a snapshot of the four counters into bits 98:3, and keeps bits 2:0
``ring_update``  copies bits 2:0 into a holding register and requests that the core apply them as the mode field
``ring_shift``   bit 0 takes ``ring_in`` and bit k + 1 takes bit k, so ``ring_out`` shows the next bit
================ ===============================================================================================

Capture and update cross between the clocks by a toggle handshake with
two-stage synchronisers in both directions. The ring side is busy from the
edge that takes the operation until the acknowledge returns, and it ignores
all three inputs while busy. The specification bounds the timing in
``func`` as below. The exact edge counts of the RTL are not fixed here.

=================================== =================================================================
event                               bound
=================================== =================================================================
snapshot stands in bits 98:3        at most 4 ``clk_ring`` edges after the edge that took the capture
update applied as the mode field    within 4 ``clk`` cycles of the request
update acknowledged, ring side idle within 4 ``clk_ring`` edges after the edge that took the update
next operation                      the ring master waits 4 edges after each capture or update
=================================== =================================================================

A snapshot is taken in one ``clk`` cycle between the capture edge and its
arrival in the segment, so its counts are exact only when the counted events
have stopped. To read the counters, give ``ring_capture``, wait four edges,
then shift 99 times. ``ring_out`` shows bit 98 before the first shift and
bit 98 - k after k shifts. To set the mode field, shift in three bits with
bit 2 first, so that bit 0 goes in last, then give ``ring_update``.

In the test modes both clocks run at 10 ns, and the handshake then takes
longer than the bounds above. The ring is not used in those modes.

Resets
------

``rst_n`` and ``rst_ring_n`` are asserted asynchronously and released
through two-stage synchronisers in the top. Each reset is also synchronised
into the other domain. Either may be asserted at any time, alone or with the
other. Both clocks must run while either reset is low. Outside reset either
clock may stop, and a capture or update then completes once both run. Each
reset must stay low for at least 20 ns in ``func`` (four ``clk_ring``
periods), and for at least four periods of each running clock in ``shift``
and ``capture`` (40 ns). That covers the synchronisers of both domains, the
partitions' reset registers and both halves of each ring handshake.

============================= ============================================================ =================================
state                         core reset alone (``rst_n``)                                 ring reset alone (``rst_ring_n``)
============================= ============================================================ =================================
``req_``, ``fill_``, ``res_`` no transfer from the first ``clk`` edge at or after the fall unaffected
requests and pixels in flight dropped and never returned                                   unaffected
output buffer and credits     emptied, 12 credits                                          unaffected
fill register                 emptied                                                      unaffected
bank words                    kept, but see below                                          unaffected
mode field                    cleared                                                      kept
counters                      cleared                                                      kept, and go on counting
ring segment                  kept                                                         cleared to zero
capture in flight             abandoned, loads nothing                                     abandoned, loads nothing
update in flight              applied before the reset and then cleared, or not applied    applied or not
handshakes                    both halves cleared                                          both halves cleared
ring inputs                   all ignored                                                  all ignored
============================= ============================================================ =================================

Asserting both resets clears everything in both columns. If they are
released at different times, each domain behaves as under its own reset
alone until the other one ends. Clearing both halves of a handshake starts
no operation, whatever state either side held, so neither reset alone can
cause a false capture or update. The case that needs this is a reset of one
domain after an odd number of transfers, when both toggles rest at 1.

The banks are not reset. A beat accepted at least six ``clk`` edges before
the first edge of a core reset is in its banks, and a later one may or may
not be written.

After release, the ports behave as follows:

- After ``rst_n`` rises, ``req_ready`` is low at the first two ``clk``
  edges and high at the third, because the synchroniser releases the core
  reset after the second edge and the request register is then empty. A
  request held valid through the release is accepted at the third edge.
  ``fill_ready`` is low at the first two edges and high from the sixth on,
  and a beat held valid through the release is accepted at one of the edges
  between. Both behave as after any idle period. The first edge is the first
  at which the synchroniser's first stage takes ``rst_n`` high, which is the
  first edge after the rise when the rise meets that flop's recovery time.
- After ``rst_ring_n`` rises, the ring ignores its inputs at the first two
  ``clk_ring`` edges and acts on them from the fourth. The third can go
  either way.
- Ring inputs given while ``rst_n`` is low are ignored. In the first four
  ``clk_ring`` edges after ``rst_n`` rises they may be ignored or carried
  out, and from the fifth they are carried out.

With ``test_mode`` high the synchronisers and the partitions' reset
registers are bypassed, so each reset acts straight from its pin while scan
is in control.

Partition ports
---------------

Every partition also has ``clk``, ``rst_n`` (the synchronised core reset,
which it registers once), ``scan_en``, ``test_mode``, ``scan_in[3:0]`` and
``scan_out[3:0]``. All other partition ports are on ``clk``. The top drives
the ``cmd_``, ``fill_`` and ``pass_`` ports from registers, and the slices
drive ``rsum_`` from their row-sum registers.

Slice
~~~~~

The top issues every pass to all four slices. A pass presented on ``cmd_``
in one cycle gives its row sums on ``rsum_`` ``SLICE_DEPTH`` = 7 cycles
later.

================ ===== === =========================================================================================================
port             width dir meaning
================ ===== === =========================================================================================================
``cmd_valid``    1     in  a pass is on the ``cmd_`` ports in this cycle
``cmd_read``     4     in  bit b reads bank b in this pass
``cmd_addr``     32    in  slot to read in bank b, in [8b+7:8b]
``cmd_tap_bank`` 8     in  bank that holds x tap i in this pass, in [2i+1:2i]
``cmd_weight``   48    in  horizontal weight of x tap i in [12i+11:12i], signed, 1024 is 1.0, zero for a tap not served in this pass
``cmd_format``   1     in  texel format of the level, 0 RGBA8, 1 RGB10A2
``cmd_carry``    1     in  add the residual of this slice's previous pass (the second horizontal pass of a row)
``cmd_gates_on`` 1     in  mode bit 0, which forces every clock gate on
``fill_valid``   1     in  a beat for this slice, never in the same cycle as ``cmd_valid``
``fill_slot``    8     in  address of the beat in all four banks
``fill_data``    128   in  texel i for bank i, in [32i+31:32i]
``rsum_valid``   1     out row sums of a pass are on ``rsum_data``
``rsum_data``    72    out row sum of channel c in [18c+17:18c], signed, six fraction bits
================ ===== === =========================================================================================================

A beat on ``fill_`` takes the place of a pass, and its words are written at
the edge at which a pass in the same cycle would have read its banks. The
slice keeps its residual through fills and idle cycles. Row sums of a slice
whose vertical weight is zero in a pass are not used.

While ``cmd_gates_on`` is low, ``rsum_data`` changes only when
``rsum_valid`` is high, so between passes it keeps the last row sums. While
``cmd_gates_on`` is high, every stage loads at every edge, and a cycle with
``cmd_valid`` low goes down the pipeline too. It reads no bank and leaves
the residual alone, and ``SLICE_DEPTH`` cycles later its row sums stand on
``rsum_data`` with ``rsum_valid`` low. They are zero when its ``cmd_weight``
is zero. Otherwise they are not specified, since each tap then takes
whatever word its bank last put out. Both rules hold from ``SLICE_DEPTH`` + 2
cycles after ``cmd_gates_on`` last changed, a reset ended and ``scan_en``
last fell. Before that, ``rsum_data`` is not specified while ``rsum_valid``
is low.

Combine
~~~~~~~

================= ===== === =========================================================================================================
port              width dir meaning
================= ===== === =========================================================================================================
``rsum_valid``    4     in  bit s from slice s, all four equal
``rsum_data``     288   in  row sum of slice s, channel c, in [18(4s + c) + 17:18(4s + c)]
``pass_weight``   48    in  vertical weight of slice s in [12s+11:12s], signed, 1024 is 1.0, zero for a slice with no row in the pass
``pass_level``    1     in  level of the pass, 0 or 1
``pass_last``     1     in  last pass of its level
``pass_blend``    8     in  blend weight b of the pixel
``pass_gates_on`` 1     in  mode bit 0, which forces every clock gate on
``credit_return`` 1     out high for one cycle for each pixel that leaves the output buffer
``res_valid``     1     out the top's ``res_valid``
``res_ready``     1     in  the top's ``res_ready``
``res_data``      64    out the top's ``res_data``
================= ===== === =========================================================================================================

The ``pass_`` fields come in the same cycle as the pass's ``cmd_`` fields at
the slices. The combine delays them by ``SLICE_DEPTH`` cycles to meet the
row sums, and takes a pass as present when ``rsum_valid`` is high. It sums
the passes of a level, blends the two levels after the last pass of level 1,
and puts the pixel into its output buffer.

Hold budgets
~~~~~~~~~~~~

A partition counts the earliest change of an input from the mean clock
arrival at its registers, and by default that change comes at the mean
itself (``-min 0``). Where the top's registers drive a port, flat timing of
the routed hierarchy measures how much later the change really comes, after
OCV and with only the clock path that the two registers share credited. The
receiving partition then counts that figure less 15 ps as its ``-min`` input
delay, so it needs fewer hold cells. Its timing views carry the hold
requirement that follows, and the top's sign-off checks it. The row sums go
the other way: the slice guarantees a floor as a negative ``-min`` output
delay, which its own sign-off checks. The figures hold in ``func``,
``capture`` and ``shift`` alike, since the same registers drive the ports in
every mode.

================== ======= ============== ==============================================================
ports              side    ``-min`` (ps)  reason
================== ======= ============== ==============================================================
``cmd_valid``      slice   75             least arrival 91.6 ps
``cmd_read``       slice   15             least arrival 31.1 ps
``cmd_addr``       slice   45             least arrival 63.4 ps
``cmd_tap_bank``   slice   65             least arrival 83.3 ps
``cmd_weight``     slice   45             least arrival 61.5 ps
``cmd_format``     slice   70             least arrival 88.7 ps
``cmd_carry``      slice   75             least arrival 94.9 ps
``cmd_gates_on``   slice   80             least arrival 95.1 ps
``fill_valid``     slice   65             least arrival 84.3 ps
``fill_slot``      slice   30             least arrival 49.6 ps
``fill_data``      slice   30             least arrival 46.1 ps
``rsum_valid``,    slice   -40 (output)   row-sum registers clocked after the mean, at least 55.8 ps
``rsum_data``                             measured at FF by the slice's sign-off
``pass_weight``    combine 20             least arrival 37.7 ps
``pass_level``     combine 40             least arrival 55.1 ps
``pass_last``      combine 45             least arrival 64.0 ps
``pass_blend``     combine 30             least arrival 48.2 ps
``pass_gates_on``  combine 40             least arrival 57.3 ps
``rsum_valid``,    combine 0              the east slices are clocked up to 30 ps before the combine at
``rsum_data``                             FF, and the least arrival is -9.0 ps
``res_ready``      combine 0              driven from the top's port, whose ``-min`` is 0
``rst_n``          both    0              reset, asserted asynchronously
``scan_in``,       both    0              driven by pins in the test modes
``scan_en``,
``test_mode``
================== ======= ============== ==============================================================

The least arrivals are those of run rel13-w1 (``scripts/flat_timing.sh``),
the smallest over SS, TT and FF, the three modes and, for the slice, the
four slices. Each is counted from the capturing partition's mean late clock
arrival. The top built against these budgets (run rel13-w2) delivers less
than the credit at some groups, down to 21.9 ps at ``cmd_addr``. Hold there
is met because the views' arcs ask less than the credit, the slices' input
registers being clocked ahead of their mean, and no constraint of the top
holds its arrival to the credit itself.

Ring
~~~~

``txf_ring`` is a module of the top, not a partition. It holds the segment,
the handshakes, the mode field and the counters.

====================== ===== === ============ ===============================================================================================
port                   width dir clock        meaning
====================== ===== === ============ ===============================================================================================
``clk``                1     in               core clock
``rst_n``              1     in  ``clk``      core reset as synchronised in the core domain
``clk_ring``           1     in               ring clock
``rst_ring_n``         1     in  ``clk_ring`` ring reset as synchronised in the ring domain
``test_mode``          1     in  static       bypasses the synchronisers that carry each reset into the other domain
``ring_in``            1     in  ``clk_ring`` the top's ``ring_in``
``ring_out``           1     out ``clk_ring`` the top's ``ring_out``, bit 98 of the segment
``ring_shift``         1     in  ``clk_ring`` the top's ``ring_shift``
``ring_capture``       1     in  ``clk_ring`` the top's ``ring_capture``
``ring_update``        1     in  ``clk_ring`` the top's ``ring_update``
``count_fill_claim``   1     in  ``clk``      a fill beat takes the issue cycle (counter 0)
``count_extra_pass``   1     in  ``clk``      a pass beyond the first of its level is issued (counter 1)
``count_credit_wait``  1     in  ``clk``      the first pass of a pixel waits for a credit and no fill beat takes the issue cycle (counter 2)
``count_result_stall`` 1     in  ``clk``      ``res_valid`` is high and ``res_ready`` low (counter 3)
``gates_on``           1     out ``clk``      mode bit 0, to the top's clock gates and to ``cmd_gates_on`` and ``pass_gates_on``
====================== ===== === ============ ===============================================================================================

Each ``count_`` input adds one to its counter in every cycle in which it is
high while counting is enabled.

Integration notes
-----------------

Chip integration provides the following.

- Clocks. ``clk`` at 0.943 ns in ``func`` enters at the middle of the north
  edge, and ``clk_ring`` at 5.0 ns, asynchronous to it, at the south edge.
  Both run at 10 ns in ``shift`` and ``capture``, and both must run while
  either reset is low. Outside reset either clock may stop, and a capture or
  update then completes once both run.
- Resets. ``rst_n`` and ``rst_ring_n`` may be asserted at any time, and must
  stay low for at least 20 ns in ``func`` and 40 ns in the test modes. They
  need no synchronisation outside the block.
- Modes. ``test_mode`` and ``scan_en`` are 0 in ``func``. Scan shift has both
  at 1, and capture has ``test_mode`` at 1 and ``scan_en`` at 0, with both
  clocks at 100 MHz. The flow inserts the 25 chains, and their lengths come
  with the netlist.
- Slot rule. The address and tag stage refills a slot only after the pixel
  of the last request naming it has been accepted on ``res_``, and sends the
  last beat of a line at an earlier edge than the first request that reads
  it. The filter checks neither rule. After a core reset the address and
  tag stage should treat every slot as empty, or at least every slot that
  had a beat accepted in the six edges before the reset.
- Fill port. The L2 holds each beat until ``fill_ready`` takes it. A steady
  stream of beats holds the filter's requests back for as long as it lasts.
- Result port. The return queue may hold ``res_ready`` low for any time. It
  is sized for the latency limit of 22 cycles.
- Ring master. It gives no input at the four ``clk_ring`` edges after each
  capture or update, nor at the first four edges after the release of
  either reset. A capture gives exact counts only once the counted events have
  stopped.
- Power. The supply pins are the M7 straps of the top's mesh. The block's
  own static drop is at most 2.5% of the supply (1.5% at the top and 1.0% in
  each partition), and the chip's grid adds its drop to that.
