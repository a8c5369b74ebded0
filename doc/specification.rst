Tumen-BTP specification
=======================

Tumen-BTP is the beam-tracking processor of the 60 GHz IEEE 802.11ay access-point baseband. It
takes the sample stream of four SerDes lanes, correlates every TRN subfield against Ga128 and
Gb128, builds a 128-tap channel impulse response (CIR), folds it into the history of the
subfield's antenna weight vector (AWV) and tracks the strongest paths of that AWV. Delay and phase
corrections for each tracked path go east to the timing-recovery block, and a report stream goes
north to the MAC. The block is one flat level, ``tumen_btp``, in ASAP7 at 1.0625 GHz on the slow
corner (SS, 0.63 V, 100 C). The requirements are those of "Tumen-BTP requirements".

Ports, registers, report words and reset behaviour are specified in the interface document
(``doc/interface.rst``). This document gives the function bit for bit, the timing, the clocking and
the floorplan. The Python reference model in ``model/`` follows it, and where the two differ this
document is right.

Data flow
---------

.. code-block:: text

   lane k  -> lane_rx k -> elastic buffer k --+
   (x4, lane_clk<k>)        (32 x 46)         |
                                              v
                         deskew -> golay_corr -> combiner -> history -> peak -> tracker -> timing port
                         (core_clk)             (2 x 64x64)  (16 x 256x64)     (256x64)
                                                    |
                                                    +-> report -> MAC
   AHB-Lite (hclk) -> ahb_regs -> configuration -> core; status <- core

The core pipeline never stalls. It takes two samples in every cycle in which the deskew releases
them and does nothing in other cycles. The core clock is fast enough for 2.125 Gsample/s, and the
lanes deliver 1.76 Gsample/s on average, so the deskew idles about one cycle in six.

Numbers and notation
--------------------

All arithmetic is on integers. ``>>>`` is an arithmetic shift right, which rounds towards minus
infinity. ``sat15(v)`` clamps v to 0..32767, and ``sat16(v)`` clamps v to -32768..32767. A complex
value is written (I, Q). Indices modulo 2^16 are compared by their difference: index a is *ahead
of* index b when (a - b) mod 2^16 is below 32768.

Lanes and samples
-----------------

Each lane delivers one 32-bit word per rising edge of its clock while ``lane_lock<k>`` is high. A
word holds two consecutive samples, 8-bit signed I in the low byte and Q in the high byte, the
earlier sample in bits [15:0]:

==========  ===============
bits        content
==========  ===============
[7:0]       I of sample 2m
[15:8]      Q of sample 2m
[23:16]     I of sample 2m+1
[31:24]     Q of sample 2m+1
==========  ===============

The alignment marker is the word ``32'h8080_8080``. The AFE keeps its samples in -127..127, so
the marker never occurs in sample data. The AFE sends the marker on all four lanes in the same
column after link training and after any lane has lost lock. A marker is not a sample and is not
written to the buffer.

Lane receiver
~~~~~~~~~~~~~

The lane receiver registers ``lane_data<k>`` and ``lane_lock<k>`` at the pin and then works on the
registered copies. It counts consecutive cycles with lock high, saturating at 16. Whenever lock
is low the count is zero, the lane is not ready and not synchronized. When the count reaches 16 the
lane raises its ready flag, which the core samples through a two-flop synchronizer. A ready lane
that receives a marker becomes synchronized. The next word is word 0 of the lane and carries the
start flag. Every later non-marker word is written with the next word index, modulo 2^13. A marker
on a synchronized lane restarts the index at 0 in the same way.

Each buffer entry is 46 bits:

==========  ==========================
bits        content
==========  ==========================
[31:0]      lane word
[32]        start flag (first word after a marker)
[45:33]     word index, 13 bits
==========  ==========================

A word that finds the buffer full is dropped, its index is used up all the same, and the lane's
sticky overflow flag is set. The index gap then shows up in the deskew, which realigns.

Elastic buffers
~~~~~~~~~~~~~~~

Each lane owns one two-port fakeregfile_32x46. The write port runs on the lane clock and the read
port on core_clk. The write and read pointers are 6-bit Gray counts (5 address bits and a wrap
bit), each passed to the other side through a two-flop synchronizer. The buffer is full when the
write pointer and the synchronized read pointer differ only in their two top bits, and empty when
the read pointer equals the synchronized write pointer.

No reset of one side changes a pointer that the other side samples. A lane reset stops the lane's
writes and holds its write pointer. The core never reads a buffer whose lane is not ready. While a
lane is not ready (as the core sees it), and during a core reset, the core copies the synchronized
write pointer into its read pointer in every cycle, which empties the buffer without any lane
clock. Pointer registers therefore have no reset.

Deskew and sample index
~~~~~~~~~~~~~~~~~~~~~~~

A column is the four lane words of one word index, which hold eight consecutive samples, lane 0
first. The sample index of the first sample of lane k's word w is ``(8*w + 2*k) mod 2^16``.

The deskew looks at the head word of every buffer whose lane is ready. It is either aligned or
unaligned, and it starts unaligned after a core reset.

While unaligned, in each cycle:

1. If all four heads are present, their word indices are equal and their start flags are equal,
   the deskew becomes aligned and this column is the first one released.
2. Otherwise, if any present head has its start flag set, every present head without a start flag
   is discarded.
3. Otherwise, let m be the index of the present head that is furthest ahead (modulo 2^13, ahead
   meaning a difference of 1 to 4095). Every present head behind m is discarded.
4. In addition to rules 2 and 3, the head of every buffer that holds 16 words or more is
   discarded, whatever its flags.

Rule 3 lets the block realign on the stored word indices after a core reset alone, when the lanes
never lost lock and no marker comes. Rule 2 handles a new marker after lock loss. Rule 4 keeps the
buffers of the lanes that still run from filling up while another lane waits for its marker, so
that the marker's start word is never dropped at a full buffer and no stale start word waits at a
head. With 8 words of skew a buffer holds at most about 12 words while the deskew waits for the
last lane's start word, so rule 4 never takes a start word that is still needed. The word count is
the core's view, the synchronized write pointer less the read pointer.

While aligned, the deskew reads one column in every four-cycle round in which all four heads are
present, and checks it. A column whose indices agree and whose start flags are all clear is
released, two samples per cycle, lane 0's word first, each pair with the sample index of its first
sample. Any other column, or a lane that stops being ready, ends alignment. The column is not
consumed and the unaligned rules take over in the next cycle. A column with four start flags is
therefore released again after a one-cycle pause, with the sample index restarted at zero.

Every end of alignment is an *alignment loss*. It is counted in ``ALIGN_LOSSES``, and it aborts
the subfield in progress and discards any pending strobe (see below).

Subfields and strobes
---------------------

A TRN subfield is 768 samples, six Golay blocks of 128 (Ga, Gb, Ga, Gb, Ga, Gb), sent as
pi/2-BPSK. The timing-recovery block announces each subfield by a strobe on the timing port, with
the AWV index and the sample index ``s`` of the subfield's first sample. The block places the
subfield by sample index, never by the cycle of its strobe, so its results do not depend on lane
clock phases.

The core holds one active subfield and one pending strobe. A strobe is registered at the port and
checked in the next cycle against N, the sample index of the next sample that the deskew will
release after that cycle (a pair released in the check cycle counts as gone). It is dropped and counted in ``STROBE_DROPS`` when

- the deskew is unaligned,
- its start is not ahead of N and not equal to N (its first sample has left the deskew),
- a strobe is already pending, or
- its start is less than 768 samples ahead of the start of the active subfield, that is
  (start - active start) mod 2^16 < 768, while a subfield is active.

Otherwise it becomes the pending strobe. The pending subfield becomes active when the deskew
releases the pair that holds sample s. When s is odd, the first sample of that pair belongs to the
previous subfield. The subfield ends with sample s + 767. An alignment loss discards the pending
strobe (counted in ``STROBE_DROPS``) and aborts the active subfield: no correction and no report
are made for it, and its AWV's history is marked invalid, so that the AWV's next update writes its
CIR as it is. A subfield whose last sample has been released is complete and is never aborted, even
though its history update and tracking go on for a few more cycles.

The configuration (interface document, Registers) in force for a subfield is the one held by the
core when its first sample is released. A write that arrives later applies from the next subfield.

Derotation
~~~~~~~~~~

Sample n of the subfield (n = index - s, modulo 2^16) is multiplied by (-j)^n while ``CTRL.DEROT``
is set:

=========  ==================
n mod 4    derotated (I, Q)
=========  ==================
0          (I, Q)
1          (Q, -I)
2          (-I, -Q)
3          (-Q, I)
=========  ==================

The result is 9 bits wide, because -(-128) is +128 on a sample that breaks the AFE's range.

Golay correlation
~~~~~~~~~~~~~~~~~

Ga128 and Gb128 are the sequences of IEEE Std 802.11-2016 (DMG Golay sequences), built by the
recursion a_0 = b_0 = delta, a_k(n) = W_k a_{k-1}(n) + b_{k-1}(n - D_k),
b_k(n) = W_k a_{k-1}(n) - b_{k-1}(n - D_k), with D = 1, 8, 2, 4, 16, 32, 64 and
W = -1, -1, -1, -1, +1, -1, -1, so that Ga128 = a_7 and Gb128 = b_7. Their aperiodic
autocorrelations add to 256 at lag 0 and to 0 elsewhere.

Block b of the subfield starts at sample s + 128b. Its correlation at delay d (0 to 127) is

   C_b(d) = sum over m = 0..127 of G_b(m) * y(s + 128b + m + d)

with G_1 = G_3 = Gb128, G_2 = G_4 = Ga128, and y the derotated samples. Each component of C_b
lies within +-16384. The two-phase correlator computes these sums with seven delay-and-add stages.
It is exact, so any structure that gives the same sums is correct.

CIR
~~~

The CIR is the sum of two complementary pairs, (block 1, block 2) and (block 3, block 4). Block 0
absorbs the previous subfield's channel tail, and the last sample used is s + 766. Each correlation
is rounded to a quarter and given its block's sign from ``SIGNS``:

   c_b(d) = (C_b(d) + 2) >>> 2, negated when ``SIGNS`` bit b is set

   S(d) = c_1(d) + c_2(d) + c_3(d) + c_4(d)

per component. Each c_b lies within +-4096, so every partial sum fits 16 bits and no saturation is
needed.

Derotation leaves a factor (-j)^d on the tap of a path at delay d. While ``CTRL.DEROT`` is set, tap
d is turned back by j^d, so that the phase of a path does not step by 90 degrees when its delay
moves by one tap:

=========  ==================
d mod 4    CIR(d)
=========  ==================
0          (I, Q)
1          (-Q, I)
2          (-I, -Q)
3          (Q, -I)
=========  ==================

With ``CTRL.DEROT`` clear, CIR(d) = S(d). Because abs(S) is at most 16384, the negation cannot
overflow.

The combiner keeps the partial sums in one fakeregfile_64x64 of the ping-pong pair, two taps per
word. Word w holds taps 2w and 2w+1:

==========  ==============
bits        content
==========  ==============
[15:0]      I of tap 2w
[31:16]     Q of tap 2w
[47:32]     I of tap 2w+1
[63:48]     Q of tap 2w+1
==========  ==============

Block 1 writes c_1, blocks 2 and 3 add by read-modify-write, and block 4 adds, turns the taps by
j^d and writes the final CIR back while it streams the words to the history unit. The correlator
delivers two consecutive delays per cycle. When s is even these are taps 2w+1 and 2w+2, which
straddle two words, so a one-tap realignment register, selected by the parity of s, pairs them up
again. Consecutive subfields use the two buffers in turn. The buffer changes at every subfield
start, aborted subfields included.

History
-------

The history holds 64 AWVs x 128 taps of 16-bit I and Q in sixteen fakeram_256x64 banks. AWV a
lives in banks 2(a/8) (even words) and 2(a/8)+1 (odd words), at address {a mod 8, w/2}, with the
word layout of the CIR. A valid flag for each AWV is kept in registers. All flags are clear after
a core reset.

When the final CIR word w of a subfield for AWV a arrives, the new history word is, per component,

   new = old + ((cir - old) >>> k)          when the AWV's flag is set
   new = cir                                when it is clear

with k = ``FOLD.SHIFT`` (0 to 7). The result always lies between old and cir, so it needs no
saturation. After the last word the AWV's flag is set. Setting ``CTRL.CLEAR`` clears all flags at
the start of the next subfield, before its update. Because the previous subfield's update can still
be running when the next one starts, the clear, like the invalidation of an aborted AWV, takes
effect after that update has written its flag. The order is therefore always: finish the previous
update, clear, then fold the new subfield.

Each bank is single-port. Even and odd words alternate between the two banks of the AWV, so each
bank sees one read and one write every two words. Reads are prefetched into a short buffer ahead of
the taps, and a write takes priority over a prefetch read.

Peak search
-----------

The peak unit takes the new history taps in order, two per cycle. For each tap it forms the power
P(d) = I^2 + Q^2, which fits 30 bits because every history component lies within +-16384. The
16 x 16 products are split into 8 x 8 parts over three cycles. P(-1) and P(128) are taken as 0.

Tap d is a local peak when P(d) > P(d-1) and P(d) >= P(d+1).

The running list holds the NUM_PATHS strongest local peaks, ordered by power, strongest first. The
taps are offered in ascending order. A peak enters the list if the list is not full or its power is
greater than that of the last entry, and it is placed after every entry whose power is at least its
own. The last entry falls out of a full list. Two candidates enter in every cycle, the lower tap
first, and the list settles within that cycle. Each entry keeps d, P(d-1), P(d), P(d+1) and the
complex history value at d.

Tracker
-------

The tracker runs once per subfield, after the peak list has settled. It takes the list entries in
order, one per cycle, and measures each peak's delay and phase.

Delay interpolation
~~~~~~~~~~~~~~~~~~~

With a = P(d-1), b = P(d) and c = P(d+1), the parabola through the three powers has its vertex at
d + (c - a) / (2(2b - a - c)). For a local peak 2b - a - c > 0 and abs(c - a) is at most 2b - a - c,
so the offset lies within half a tap. It is computed to 1/256 of a sample:

   q = floor(abs(c - a) * 128 / (2b - a - c))       (0 to 128)

   delta = q when c > a, -q otherwise

   measured delay = sat15(256 * d + delta)

Delays are unsigned with 8 fractional bits (Q7.8). A restoring divider that produces the eight
quotient bits most significant first gives exactly q.

Phase
~~~~~

The phase of the peak's history value (I, Q) is found by a vectoring CORDIC of twelve iterations,
in units of 2^-16 of a turn:

1. If I < 0: x = -I, y = -Q, z = 32768. Otherwise x = I, y = Q, z = 0.
2. For i = 0 to 11: if y >= 0, then x, y, z = x + (y >>> i), y - (x >>> i), z + A_i, else
   x, y, z = x - (y >>> i), y + (x >>> i), z - A_i, all from the values before the step.
3. The measured phase is z mod 2^16.

A_i = round(2^16 atan(2^-i) / 2 pi): 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5.
x and y stay within 17 bits signed.

Track state
~~~~~~~~~~~

Each AWV has NUM_PATHS track slots j. Slot j of AWV a is word {a, j} of the state RAM (a
fakeram_256x64, with j in the two low address bits):

==========  ===========================================================
bits        content
==========  ===========================================================
[63]        valid
[62:48]     delay x, Q7.8, 15 bits unsigned
[47:32]     delay rate v, 2^-8 sample per update, signed
[31:16]     phase p, 2^-16 turn
[15:0]      phase rate r, 2^-16 turn per update, signed
==========  ===========================================================

The state of the subfield's AWV is read when block 4 starts. A write still in flight for the same
AWV is forwarded. When the AWV's history flag was clear at the start of this update, every slot is
taken as invalid.

Association and update
~~~~~~~~~~~~~~~~~~~~~~

For each valid slot j the prediction is xp = sat15(x + v) and pp = (p + r) mod 2^16. The gate is
G = 256 * ``TRACK.GATE`` (in Q7.8).

1. For j = 0 to NUM_PATHS - 1, for each valid slot: among the peaks not yet claimed, find the one
   with the smallest abs(measured delay - xp), the lower list position on a tie. If that distance is
   at most G, the peak is claimed by slot j. Otherwise slot j becomes invalid.
2. Each unclaimed peak, in list order, starts a new track in the lowest-numbered invalid slot:
   x = measured delay, v = 0, p = measured phase, r = 0.
3. A slot with a claimed peak is updated by an alpha-beta filter with ka = ``TRACK.KA`` and
   kb = ``TRACK.KB``:

   ========================================  ===============================================
   delay                                     phase
   ========================================  ===============================================
   e = measured delay - xp                   f = (measured phase - pp), taken as signed 16 bits
   x' = sat15(xp + (e >>> ka))               p' = (pp + (f >>> ka)) mod 2^16
   v' = sat16(v + (e >>> kb))                r' = sat16(r + (f >>> kb))
   ========================================  ===============================================

All NUM_PATHS slots are written back.

Corrections
~~~~~~~~~~~

For every valid slot after the update, in ascending j, one correction goes out on the timing port,
one per cycle: the AWV, the slot number j, the predicted delay sat15(x' + v') for the next update
and the predicted phase (p' + r') mod 2^16. A new track predicts x' and p'. A subfield that finds
no local peak sends no correction.

The last correction of a subfield leaves at most 40 core cycles after the deskew releases the pair
that holds sample s + 767. The RTL asserts this on every subfield. The budget is:

==================================================  =================
stage                                               cycles
==================================================  =================
deskew release to correlator input, derotation      1
Golay correlator, seven stages                      4
tap realignment                                     1
combiner add and rotation                           2
history fold and write                              3
power (8 x 8 partial products)                      3
local-peak test and list update                     2
interpolation divide and CORDIC, one path a cycle   6 + NUM_PATHS - 1
association and alpha-beta update                   4
corrections, one path a cycle                       NUM_PATHS
total for NUM_PATHS = 3 (limit 40)                  31
==================================================  =================

Report
------

After the tracker, the report unit sends one report per completed subfield on the report stream.
The words are given in the interface document. The optional CIR words are read from the subfield's
ping-pong buffer. Reports leave in subfield order.

A report expires when the combiner starts writing its buffer for the subfield after next, that is
when that subfield's first block 1 word is written. A report that has not presented its header by
then is dropped and counted in ``REPORT_DROPS``. A report that has presented its header skips the
words it has not yet presented, ends with its status word marked truncated, and is counted in
``REPORT_TRUNCS``. The MAC can therefore recognize every truncated report by its status word.

Size
----

The number of tracked paths per AWV, ``NUM_PATHS``, sets most of the tracker, the peak list and the
report. The plan asked for 3 and accepts 2 to 4. The first synthesis of the full RTL (flat Yosys,
LVT, before scan and placement) gave:

===========  ===========  ==================
NUM_PATHS    cells        cell area (um2)
===========  ===========  ==================
2            56,860       6,969
3            62,969       7,711
4            71,102       8,622
===========  ===========  ==================

The block is built with ``NUM_PATHS = 2``, the smallest accepted value and the default of
``tumen_btp``. The cell areas exclude the 12,810 um2 of macros. The latency unit testbench measures
27, 29 and 31 cycles for 2, 3 and 4 paths.

The planned size is therefore 62,361 placed standard cells, plus 6,192 tap cells and the 23
macros (run r13, release 1.0). The early figure of about 50,000 placed instances was low for two
reasons. The design holds 10,355 registers, and the ASAP7 flip-flops have only an inverted output,
so synthesis adds an inverter behind nearly every one of them (10,216 inverters in r13's netlist).
Placement then adds 5,641 cells to the 56,720 of synthesis:

=====================  ======
cells added in layout  count
=====================  ======
hold buffers           2,558
clock-tree buffers     1,235
repair buffers         1,173
port buffers           348
tie cells              327
=====================  ======

Throughput
----------

With lane clocks at four core periods the lanes offer eight samples every four core cycles, and
the block accepts two samples in every cycle. The workload sends back-to-back subfields and every
subfield gives exactly one history update, one report and its corrections.

Clocking
--------

==============  ==========  =========================================================
clock           period      domain
==============  ==========  =========================================================
lane_clk0..3    4.545 ns    lane receiver and buffer write side, one tree each
core_clk        0.941 ns    everything from the buffer read sides to the ports east
hclk            2.0 ns      AHB-Lite slave and the hclk side of its crossings
scan_clk        10 ns       mode ``shift`` only, on all six clock ports
==============  ==========  =========================================================

There is no clock mux. Every core_clk register and macro clock pin is clocked through exactly one
clock gate (an ICG behind the ``clock_gate`` wrapper), so all leaves of the core tree sit behind the
same cells. A gate on logic that never idles is enabled by a run register that is set after reset.
The only ungated core_clk registers are the reset synchronizer and the run register, because they
must clock before any enable exists. Each macro's gate is enabled in the cycle before the edge at
which the macro samples its chip enable. Test enables come from ``scan_en``.

Every crossing is listed below. Each is bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``.

================================================  ==============================  =========
crossing                                          scheme                          bound
================================================  ==============================  =========
write pointer, lane to core (x4)                  Gray, two-flop synchronizer     940 ps
read pointer, core to lane (x4)                   Gray, two-flop synchronizer     940 ps
lane ready and overflow flags, lane to core       two-flop synchronizer           940 ps
configuration, hclk to core                       request-acknowledge, held data  940 ps
status and counters, core to hclk                 request-acknowledge, held data  940 ps
core-in-reset flag, core to hclk                  two-flop synchronizer           940 ps
reset ports                                       reset synchronizer              940 ps
================================================  ==============================  =========

A Gray pointer bus also has to keep every bit within 940 ps from its source flop to the first
synchronizer flop, with an arrival spread across its bits of at most 400 ps. A spread below one
receiving period keeps the synchronized value within one step of the true count. Each lane's
buffer, both pointer sides and the lane's receiver are therefore placed together.

Timing budgets
~~~~~~~~~~~~~~

Setup uncertainty is 3% of each period (28 ps on core_clk) and hold uncertainty 8 ps. Derates are
5% early and late on cells and nets, and 10% on the macros, whose Liberty views are typical only.
Every timing figure through a macro is therefore an estimate.

The timing port has 612 ps outside the block in each direction, which leaves 941 - 612 = 329 ps
inside, less 28 ps of uncertainty. Every ``tmg_*`` input goes straight into a register and every
output comes straight from one, and those registers sit next to their pins. The report stream has
376 ps outside, so ``rpt_ready`` has about 530 ps inside and drives only the pop enable of a
two-entry output queue. AHB-Lite has 1.0 ns of its 2.0 ns outside. The lane inputs arrive 2.0 ns
after their clock at the pin and are registered at once.

The history read mux has sixteen banks at 941 ps. The macro's clock-to-output is 218 ps (240 ps
with the derate), which leaves about 620 ps for wires and muxing after setup and uncertainty, so the
mux is built as a local 4:1 stage beside each group of four banks and a final stage at the history
unit, with a register between them.

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, sized for 53% utilization at the first placement
(cells from synthesis plus macros, over the core). The macros take 12,810 um2: seventeen
fakeram_256x64 of 16.72 x 42.0 um (11,940 um2), two fakeregfile_64x64 of 8.36 x 28.0 um
(468 um2) and four fakeregfile_32x46 of 6.08 x 16.8 um (409 um2). With about 8,000 um2 of cells
this is a core of about 243 x 162 um. The floorplan script computes the real size from the
synthesized area.

.. code-block:: text

    north:  ahb_*, hclk, rpt_*   |        history banks 8..15
           +--------------------------------------------------------------------+
           | lane 0 + EB 0 |        |  [ bank row, north, 170 um ]              |
    west   | lane 1 + EB 1 | deskew |  combiner, ping-pong x2, report | history  | east
    lane_* | lane 2 + EB 2 | golay  |  (band between the rows)        | read mux | tmg_*
           | lane 3 + EB 3 |        |  [ bank row, south, 170 um ]  tracker+RAM |
           +--------------------------------------------------------------------+
    south:  core_clk, core_rst_n, scan_*   |   history banks 0..7

Data flows from west to east. Each lane's pins, receiver and buffer form a cluster of about
40 x 35 um held together by a placement region. The history banks stand in two rows of eight
along the south and north edges of the eastern 170 um, in mirrored pairs whose pin edges face a
shared channel of about 8 um. Eight banks of 16.72 um with four channels of 8 um take 166 um. The
channel holds the local mux and the hold buffers. The combiner, its two buffers and the report unit
sit in the band between the rows, west of the history unit. The tracker and its state RAM sit
against the east edge, next to the timing-port pins. Signals route on M2 to M7.

Threshold swap (release 1.2)
----------------------------

Release 1.2 lowers the leakage of the signed-off 1.1 layout by changing the threshold flavour of
placed cells and nothing else (``flow/eco2``). The kit's RVT, LVT and SLVT cells of one function
and drive have the same footprint and pin shapes, so a swap keeps every cell in its place and every
wire, via and fill shape as it is. Only the threshold implant layers of the swapped cells differ
from 1.1 in the GDS: RVT cells draw no threshold layer, LVT cells draw layer 98 and SLVT cells
layer 97 over the whole cell.

Kept flavours. These cells keep their 1.1 threshold, for the reasons given:

- the clock network: every buffer, inverter, clock gate and mux from a clock port to the register
  clock pins (1,291 cells, 1,123 of them SLVT). Their delay sets skew and insertion delay, which
  are signed off; a slower flavour there would move every clock arrival and the port budgets that
  count from them. The registers at the leaves are data cells and may swap; only their clock pin
  capacitance then changes for the tree.
- the synchronizer flops (``stage1_q`` and ``stage2_q`` of every two-flop synchronizer, 134 flops):
  their resolution time constant depends on the threshold, and the crossings were judged with them
  as they are.
- the Gray pointer paths: the 48 pointer flops of the elastic buffers and every cell between them
  and the first synchronizer stage, whose bit delay and arrival spread the own checks bound.

Candidates and floors. Every other LVT cell is a candidate for RVT and every other SLVT cell for
LVT. Setup is judged in mode ``func`` at SS, where the swaps cost time, and hold in both modes at
FF; shift-mode setup is judged at SS too. Each mode and corner is timed in its own session from the
1.1 final database and its extracted parasitics, with the locked SDC (uncertainty, OCV derates,
port budgets), as sign-off times them. The setup floor is the worst slack of release 1.0
(+29.7 ps), the margin that 1.1 lost on the core reset paths: no swap takes an endpoint below it,
and an endpoint that 1.1 left below it may not get worse than it was. Hold has the guard band as
its floor.

Guard band. Each floor has a guard band above it, which covers what can make sign-off's slack of
the swapped database differ from the swap session's:

- the timer: the flow times with the OpenSTA, SDC, Liberty and extraction that sign-off uses. On
  the 1.1 database the flow's slack equals sign-off's within 0.001 ps on all 22,567 endpoints of
  ``func`` at SS;
- parasitics: no wire or via changes, so sign-off extracts the same network; pin capacitances come
  from the Liberty of the new flavour in both timers;
- the Liberty of the flavours: both read the same RVT, LVT and SLVT views; sign-off's copies of the
  sequential libraries drop the clock gates' leakage conditions only, which no timing arc reads;
- the shared incremental timer: the swap session times tens of thousands of swaps incrementally in
  one session, and the check sessions time the result again from a fresh start. The difference
  between the two is measured in each run (``incremental_noise.txt``) and must stay below the band;
- the port budgets: the SDC counts each port's budget from the register clock pin nearest the mean
  clock arrival, and the swapped sinks' pin capacitance moves the arrivals by tenths of a ps, which
  can change that pin. The swap session reads the constraints once, on 1.1; the check sessions,
  like sign-off, read them after the swaps. In the first build of 1.2 (r17) this moved the slack of
  one output port by 0.68 ps, the largest term.

The guard band is 1.0 ps: above each measured term, and small beside the 23 ps that 1.1 lost. An
endpoint that ends below its floor with no swap on its path (a port whose budget moved) is listed
by the checks and judged by sign-off against the release's bar.

Passes.

1. Reset cone: the cells on the worst paths from the core reset synchronizer to the endpoints that
   lost margin in 1.1 go from LVT to SLVT one at a time, in path order, each kept only when it
   raises the worst slack of those endpoints, until they are above the floor.
2. Leakage: the candidates are ranked by leakage saved per ps of delay added. Leakage per master
   is the mean state leakage of the kit's Liberty at SS (``flow/eco2/leakage.py``); the delay added
   is measured on each cell with every candidate swapped at once. In batches of 4,000, best first,
   a candidate swaps when the slack through it less its added delay stays above the floor; then
   every endpoint is timed again, and on each path below its floor the least valuable swaps are
   undone until the path is above it.
3. Electrical: swaps that leave a slew or capacitance over its limit at SS are undone.
4. Checks: each mode at SS and FF, from a fresh session, undoes the slower swaps on a setup path
   and the faster swaps or swapped registers on a hold path that ends below its floor, until a
   round of the four undoes nothing.

Implants. Swapped cells abut cells and fill of other flavours in every row. The kit's DRC deck
bounds the threshold layers only by overlap (VT.AUX.2: LVT, SLVT and SRAMVT may not overlap), and
cells of one row abut without overlapping, so no island of one flavour between others can break a
rule of this deck; the swap rule needs no island constraint, and sign-off's DRC judges the result.
Fill stays as 1.1 placed it, each filler in the flavour of the gap it filled then.

Spare cells (release 1.3)
-------------------------

Release 1.3 places spare gates and flops in free sites of the signed-off 1.2 layout
(``flow/eco3``), so that a functional fix after masks can be built from them by changing metal and
via layers only. No 1.2 cell moves or changes, and no 1.2 net gains or loses a pin or changes its
wires. The function, bench and constraints stay 1.1's.

Module. A spare module holds these cells, all of them from the kit's standard-cell library:

==========  ==========================  ==========  ============
kind        cell                        width (um)  area (um2)
==========  ==========================  ==========  ============
inv1        ``INVx1_ASAP7_75t_L``       0.162       0.04374
inv3        ``INVx3_ASAP7_75t_L``       0.270       0.07290
buf2        ``BUFx2_ASAP7_75t_L``       0.270       0.07290
buf4        ``BUFx4_ASAP7_75t_L``       0.378       0.10206
nand2       ``NAND2xp5_ASAP7_75t_L``    0.216       0.05832
nor2        ``NOR2xp33_ASAP7_75t_L``    0.216       0.05832
aoi22       ``AOI22xp5_ASAP7_75t_L``    0.324       0.08748
oai22       ``OAI22xp5_ASAP7_75t_L``    0.324       0.08748
xor2        ``XOR2xp5_ASAP7_75t_L``     0.486       0.13122
xnor2       ``XNOR2xp5_ASAP7_75t_L``    0.486       0.13122
dff0, dff1  ``DFFHQNx1_ASAP7_75t_L``    1.080       0.29160 each
tie1..tie6  ``TIELOx1_ASAP7_75t_L``     0.162       0.04374 each
==========  ==========================  ==========  ============

A small fix needs inversion and buffering at two strengths (a weak cell to tap a net, a strong
one to drive a long wire), a two-input NAND and NOR from which any gate can be built, the AND-OR
and OR-AND complex gates that synthesis uses for muxes and enables, the XOR and XNOR of parity and
Gray code, and registers. The design's registers are positive-edge flops without a reset pin,
which synthesis maps to ``DFFHQNx1`` and scan insertion turns into ``SDFHx1``: every register
resets synchronously through a gate in front of D. The spare flops are ``DFFHQNx1``, the design's
flop without the scan mux, which a spare outside the chains never uses, and a fix builds the reset
term from the module's NOR2 or AOI22, as synthesis does. ``SDFHx1`` was the first choice, but its
pins run on M2 over five of the row's seven tracks, and 1.2's wires cross most free sites on M2:
on the first working build, spare flops under 1.2 wires shorted them through their pins (LVS), and
with those windows barred no flop came within 20 um of every cell. ``DFFHQNx1`` has M2 on two
tracks.

Flavour. Every spare is LVT, the flavour of the 1.0 and 1.1 data paths. A fix may land on the east
core paths (``tmg_*`` outputs, +29.6 ps at SS in 1.2), which have the least room, and a metal-only
change cannot change a cell's flavour later, since the threshold implant is a base layer. RVT is
slower by a third there. SLVT would cost about 0.11 mW of leakage at SS for the 100 modules, most of
the 0.128 mW left under the bar, against 0.018 mW for LVT.

Count and area. A module's twelve spares are 1.4288 um2 and its six tie cells 0.2624 um2, so a
module is 1.6912 um2. 2% of 1.2's standard-cell area (8,799.7 um2) is 176.0 um2, and 100 modules are
169.12 um2 (1.92%) and 1,800 cells: 1,200 spares and 600 ties. The count is sign-off's goal on
``cells_added``.

Placement. The rule follows the data flow and the logic density, found by query on the 1.2
database (``flow/eco3/query.tcl``):

1. Each function cell (taps, fill, macros and the clock network aside) belongs to a unit: the
   first part of its name (``lane0``, ``eb0``, ``deskew``, the core units ``golay``, ``comb``,
   ``hist``, ``peak``, ``track``, ``report``, ``ctrl``, and ``ahb`` and ``csr``), or for a cell
   that synthesis or repair named, the unit of the nearest named cell in its fanout, else in its
   fanin.
2. Every unit of at least 10 um2 of cells gets one module, so each lane's logic at the west side,
   each elastic buffer and the AHB and register logic have their own. The rest are shared out by
   cell area (largest remainder). The reset synchronizers (about 1 um2 each) share their
   neighbours' modules.
3. Within a unit, the modules start at the area-weighted k-means centres of its cells.
4. Each centre then moves to the middle, in the Manhattan metric, of the function cells nearest to
   it of any unit, until the farthest cell of every module stops coming closer. This bounds the
   reach, since cells in the channels between SRAMs and along the core's edges are otherwise far
   from every centre of their unit.
5. A module is six groups, each in one row with its tie cell in the middle: INVx1, INVx3 and
   BUFx2; BUFx4, NAND2 and NOR2; AOI22 and OAI22; XOR2 and XNOR2; and each flop alone. Each group
   takes the free window from which the farthest function cell served by its module is nearest.
   Fill leaves the window, and the rest of it is filled again.
6. Every 1.2 wire stays where it is, and some 1.2 nets run on M1 or drop V1 vias over fill, and
   many cross it on M2. A spare under such a shape would short it through the cell's own metal,
   so a window must have no M1 wire or V1 via of a 1.2 net over it, and no 1.2 M2 shape within
   spacing of the M2 inside its cells (the flops' internal wiring). The flop groups, which find
   the fewest windows, are placed first. A group's tie net runs on M2 over the group, so a
   window also needs two M2 tracks of its row free over the group's span, and one with two counts
   as 1.5 um farther than one with three or more. In two trial placements without this rule, 34
   of 245 groups with no or one free track could not be routed, 5 of 99 with two, and none of 368
   with three or more. The scratch router does not apply every rule to the held nets (LEF58 corner
   spacing on M2 among them), so each round also runs the router's rule checker on the final
   database, where all wiring is ordinary again. A group whose tie net the router cannot finish,
   or whose tie net or cells the checker finds against another net, moves to another window with
   three free tracks, for up to four rounds.

Reach. Every placed function cell must have a spare of every kind within 20 um (Manhattan, between
cell centres), so that a fix's wires stay short beside the cells that it changes.

Ties. Every spare input, the flops' CLK and D included, is tied low through the tie cell of its
group, and spare outputs are left open. The spare flops therefore load no clock tree and burn
no clock power; a fix that takes a flop connects its clock pin to the nearest leaf net of its
domain. Spares are in no scan chain. Every spare, tie cell and tie net is ``dont_touch``, so that
no later repair takes one.

Names. A module is ``spare_<unit>_<nn>``, its cells ``spare_<unit>_<nn>_<kind>``, its tie cells
``spare_<unit>_<nn>_tie<group>`` and their nets ``spare_<unit>_<nn>_tie<group>_net``, so that a
later ECO and sign-off can name them.

Routing. The tie nets are routed on M2 and M3 from the cells' M1 pins (layers M1, V1, M2, V2, M3).
Every other layer (V0, V3 to V9, M4 to M9 and Pad) keeps 1.2's shapes exactly, and every 1.2 net
keeps its wires on all layers. The router moves neighbouring wires of ordinary nets, whatever their
wire type, so the tie nets are routed in a scratch session in which every 1.2 net is held as
special wiring, and only their wiring is read into the database.

Metal-only ECO. A fix that takes a spare cuts the tie net's wire at the spare's input pin on M1 to
M3, and wires its pins to the nets of the fix on M1 to M7 and the vias between them. The masks that
change are those of the metal and via layers that the fix's wires use. The base layers (active,
gate, contacts, V0 and the threshold implants) stay, since every cell of the fix is already placed.

Metal-only ECO of release 1.4
-----------------------------

Release 1.4 changes the function in two places (interface document, Registers: "Clearing the
history" and the ``ID`` register) by a functional ECO on the signed-off 1.3 layout that changes
metal and via layers only (``flow/eco4``, ``mk/eco4.mk``). Every cell keeps its master and place,
fill too; two 1.3 spares are claimed. This section is the plan, written before the layout stage's
run: the query and the patch session below were run on the 1.3 database to find the spares and
the nets, and the routing was tried once in the working build (92 s, no new router violation).

RTL. ``eco/eco4_rtl.patch``, applied to the 1.1 copy after the locked 1.1 patches, changes:

- ``ahb_regs``: a ``CLEAR`` write sets ``clear_toggle_q`` to ``~cfg_hold[2]``, the opposite of
  the toggle that last left in a transfer, in place of ``~clear_toggle_q``. A flip that has not
  left already holds that value, so it serves the write; the held copy is loaded at every launch
  and needs no new register. ``ID[15:8]`` reads 3.
- ``core_csr``: a taken change sets ``cfg_q[2]`` to ``~clear_next`` in place of ``~cfg_q[2]``,
  where ``clear_next`` is the value that ``core_ctrl``'s ``clear_toggle_q`` takes at the same edge
  (its D input: 0 in reset, ``cfg[2]`` when a subfield activates, else itself). A change taken
  while an earlier one waits for its subfield start therefore leaves ``cfg[2]`` as it is, and the
  start clears once; without it the two changes cancelled there. ``core_ctrl`` gains the output
  ``clear_next`` and ``core_pipe`` passes it up to ``core_csr``. No register and no logic of the
  core pipeline changes; the core gains one output port that exposes an existing net.

Logic difference. ``flow/eco1/netlist_diff.py`` (the 1.1 stage's comparison) on the 1.1
synthesis and the 1.4 synthesis, both from the 1.0 script (``flow/synth.tcl``), found 3,533
endpoints structurally changed, proved 3,530 of them equal in function with Yosys, and left three
changed: the register ``u_ahb.clear_toggle_q``, the register ``u_csr.cfg_q[2]`` and the output
``ahb_hrdata[8]``. The 1.3 netlist has the 1.1 synthesis's function (sign-off's ``equiv`` of 1.3,
run r21), so these are its differences from the 1.4 RTL too. The script was also run with the 1.3
netlist itself as the old netlist: its cone proof reads only the LVT Liberty, and the 1.2 threshold
swap put RVT and SLVT cells into that netlist, so the proof stopped on an unknown cell. The script
belongs to the 1.1 stage and stays as it is. Sign-off's ``equiv`` proves the 1.4 database against
the 1.4 synthesis.

The fix in gates, on the 1.3 netlist (instance and net names as the 1.3 database has them):

1. ``u_ahb.clear_toggle_q`` (scan flop ``SDFHx1``, QN ``_00407_``). Its D is
   ``AND3(OR3(~W, QN, ~hwdata2), AO21(W, hwdata2, Q), ~rst)`` with W the CTRL write: with
   E = W and hwdata2 that is ``~rst & (Q xor E)``. Moving the OR3's input B (cell ``_96647_``)
   from ``_00407_`` (QN of the toggle) to ``_03668_`` (QN of ``u_ahb.cfg_hold[2]``, that is ~H)
   gives ``~rst & ~(E & H) & (E | Q)``: Q when E is 0, ~H when E is 1, which is the 1.4 rule. One
   pin moves; no gate.
2. ``u_csr.cfg_q[2]`` (QN ``_00399_``, its inverse C on ``_50727_``). Its D (through the hold
   buffer ``hold3913``) is ``OA21(C, K, AOI21(C, K, rst))`` with K the taken change (``net3911``):
   ``~rst & (C xor K)``. Moving the AOI21's input A1 (cell ``_96722_``) from ``_50727_`` to
   ``_15709_`` (the D net of ``u_core.u_ctrl.clear_toggle_q``, which is ``clear_next``) gives
   ``~rst & (C | K) & ~(N & K)``: C when K is 0, ~N when K is 1. One pin moves; no gate.
3. ``ahb_hrdata[8]``. Bit 8 of the read data ORs in the ID read. The net ``u_ahb.hrdata[17]`` is
   the read of ``ID`` (bit 17 is 1 in ``ID`` and 0 in every other register), and ``net1443``, the
   output of its buffer ``_97587_`` that feeds only the output buffer of ``ahb_hrdata[17]``, is a
   copy of it. The read mux's last gate for bit 8 is the OA21 ``eco1__56471_``,
   ``(A1 | A2) & B``, and its B is 1 on every read of ``ID`` (the 1.3 netlist evaluated at the ID
   address with every other register free). A spare NOR2 takes ``eco1__19613_`` (the net on A2)
   and ``net1443``, a spare INVx1 inverts it, and A2 moves to the inverter's output, so that bit 8
   is ``(A1 | A2 | ID) & B``: two spares. This is the plan's second form (below).

No register is needed, so no spare flop is claimed and the scan chains stay as they are.

Spares claimed. ``flow/eco4/query.tcl`` takes, for each gate in the order of ``flow/eco4/fix.tsv``,
the free spare of its kind (every input on its tie net) with the least sum of Manhattan distances
from its centre to the nearest pin of each of its nets, as the fix leaves them and with the gates
chosen before it. Its result is committed as ``flow/eco4/claimed.tsv``, and the stage stops when
its query claims others:

=====  =======================  ===============  ===================================================
gate   spare                    place (um)       distance to the nearest pin of each net (um)
=====  =======================  ===============  ===================================================
NOR2   ``spare_ahb_01_nor2``    (42.66, 159.97)  A ``eco1__19613_`` 7.11, B ``net1443`` 4.01
INVx1  ``spare_ahb_01_inv1``    (41.66, 158.90)  A (the NOR2) 2.08, Y (``eco1__56471_``) 3.49
=====  =======================  ===============  ===================================================

Both are in the AHB unit's first module, whose tie nets 1 and 2 lose their pins.

Nets. These ten nets change their pins and are routed again (``flow/eco4/nets.tsv``, written by the
patch session and committed; the stage stops when the patch touches others):

=========================  ====================================================================
net                        change
=========================  ====================================================================
``_00407_``                loses ``_96647_/B``
``_03668_``                gains ``_96647_/B``
``_15709_``                gains ``_96722_/A1``
``_50727_``                loses ``_96722_/A1``
``eco1__19613_``           gains ``spare_ahb_01_nor2/A``, loses ``eco1__56471_/A2``
``net1443``                gains ``spare_ahb_01_nor2/B``
``eco4_id_nor``            new: ``spare_ahb_01_nor2/Y`` to ``spare_ahb_01_inv1/A``
``eco4_id_or``             new: ``spare_ahb_01_inv1/Y`` to ``eco1__56471_/A2``
``spare_ahb_01_tie1_net``  loses ``spare_ahb_01_inv1/A``
``spare_ahb_01_tie2_net``  loses ``spare_ahb_01_nor2/A`` and ``/B``
=========================  ====================================================================

Ten nets is the goal on sign-off's ``nets_rerouted``. Every other 1.3 net keeps its pins and its
wires on every layer.

Routing and layers. The ten nets lose their wires and are routed again, whole, in a scratch
session that holds every other net's wiring as special wiring, as 1.3 routed its tie nets; only
their wiring goes into the database (``flow/eco4/route.tcl``, ``final.tcl``). They are routed on
M2 and M3 from the cells' M1 pins: the new wires use M1, V1, M2, V2 and M3. ``_50727_`` had three
segments on M4 with six V3 vias, which go with its old wires, so M4 and V3 lose shapes and gain
none. (The first text of this plan said one segment and two vias; the 1.3 DEF and the mask list
give three and six.) V0, V4 to V9, M5 to M9 and Pad keep 1.3's shapes exactly, and so does every base layer.
Sign-off's ``[frozen]`` holds those layers; the mask list compares the GDS with 1.3's layer by
layer.

The scratch router does not apply LEF58 corner spacing to held wiring, as 1.3 found, so each
round of the stage runs the router's rule checker on the final database and compares its markers
with 1.3's; a new marker on a routed net becomes a box on its layer that the next round's router
avoids. In the stage's run (run r22) the first round left one new marker, a corner spacing on M3
between ``_15709_`` and the held net ``_07919_`` at (73.78, 119.99) um; the second round routed
``_15709_`` clear of it and left no new marker.

First and second form. The plan's first form (``eb6373d``) took the ID read from
``u_ahb.hrdata[17]`` into the NOR2 with the read mux's output ``eco1_u_ahb.hrdata[8]``, and moved
the output buffer ``output1456`` to the inverter. Its layout (run r22) passed sign-off, but the own
check of the Gray buses found the lane 0 read pointer up to 0.4 ps faster than in 1.3, against a
bar of 0.1 ps. The wire of ``_10359_`` (bit 3's source flop to its Gray inverter) runs on M4 at
y = 157.55 um beside the old route of ``eco1_u_ahb.hrdata[8]``, which the first form moved; it
lost 0.041 fF (ground and grounded coupling capacitance of that M4 segment in the stage's
extraction), and its flop and inverter became 0.34 ps faster. Tapping ``net1443`` in place of
``u_ahb.hrdata[17]`` alone changed nothing measurable (the second run of the stage). The second
form leaves ``eco1_u_ahb.hrdata[8]`` and ``u_ahb.hrdata[17]`` with their 1.3 wires, as item 3
above gives it, and its layout has every Gray bus figure within 0.0 ps of 1.3's. Both forms use the
same two spares and rewire ten nets.

Timing expected. From 1.3's sign-off parasitics at SS, func mode (an own session on the 1.3
database, before the change):

- ``u_core.u_ctrl.clear_toggle_q`` setup: +277.9 ps. The new path to ``u_csr.cfg_q[2]`` adds
  about 21 um of wire, the AOI21, the OA21 and the hold buffer, roughly 100 to 150 ps, so about
  +130 to +180 ps is expected there; the existing worst into that register is +74.1 ps (from the
  core reset).
- ``ahb_hrdata[8]``: +299.0 ps within its 1.0 ns output budget; the NOR2, the INVx1 and a few um
  of wire add some 40 to 60 ps on the paths through A2 and through the ID read.
- ``u_ahb.clear_toggle_q``: +642.4 ps from ``ahb_hwdata[2]``; the new term from ``cfg_hold[2]`` is
  a register path within hclk's 2,000 ps.
- Hold: the moved pins lengthen no short path, and at FF the toggle's input path has +57.5 ps.

No hold or setup repair is expected, and none may add a cell: if one were needed it would come
from the spares too.
