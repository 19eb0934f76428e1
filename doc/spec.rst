Manaslu-WENC specification
==========================

Manaslu-WENC is the write encoder of the tape drive controller. It takes user
data from the data-set buffer on a 64-bit AXI4-Stream, builds codewords of a
systematic quasi-cyclic LDPC code with run-length-limited information and
parity, and interleaves frames of eight codewords over the 32 tracks of the
write head. It is one flat block, ``wenc``, in ASAP7 at 1.1 GHz, with 18 SRAM
macros. Ports and registers are specified in the interface document; this
document gives the function, the clocking and the floorplan, and derives the
main sizes.

The reference model in ``model/`` implements every rule below and generates
the testbench vectors. Where this document and the model disagree, the
document is right and the model has a bug.

Sizes
-----

=================================  ===========  ==============================
quantity                           value        derivation
=================================  ===========  ==============================
user bytes per codeword            864          108 beats of 8 bytes
user words (32 bits)               216
coded user words (33 bits)         216          7,128 bits
header                             40 bits      not run-length coded
information bits                   7,168        40 + 7,128, 28 blocks of 256
parity bits                        1,024        4 blocks of 256
coded parity bits                  1,088        64 words of 16 bits, each 17
codeword image on tape             8,256 bits   7,168 + 1,088
frame                              8 codewords  66,048 bits
output beats per frame             1,032        8,256 / 8 per codeword
frame SRAM words per codeword      243          8,262 bits, 6 spare
generator rows                     112          28 x 4 circulants of 256 bits
=================================  ===========  ==============================

The sizing parameter ``INFO_BITS_PER_CYCLE`` (K below) in ``wenc_pkg`` is the
number of information bits that the parity engine absorbs in one cycle. It may
be 4, 8 or 16, and must divide 256. A codeword takes 7,168 / K cycles, which is
896 at K = 8, and a block column takes 256 / K steps.

The block is built at K = 8, the rate of 896 cycles per codeword. The
requirements estimate the block at about 48,000 cells. Its size as measured
at synthesis is below:

====  ================  ======================================
K     cells at synth    record
====  ================  ======================================
4     29,003            run 01, RTL of commit 77c3919
8     38,529            run 01, RTL of commit 00f78c1 (frozen)
16    57,554            run 01, RTL of commit 77c3919
====  ================  ======================================

The count at K = 8 is the design's own size. Nothing was added to reach the
estimate or removed to stay under it. Placement, the clock tree and hold
repair bring the final netlist to 40,972 cells (run 14).

Code
----

Parity-check matrix
~~~~~~~~~~~~~~~~~~~

The code is the null space of a 1,024 x 8,192 parity-check matrix H, a 4 x 32
array of 256 x 256 circulants, in the form of the reference document
(*Exploiting Data Level Parallelism For Energy Efficient Implementation of LDPC
Decoders and DCT on a FPGA*, Section 3.2). Block row i is 0 to 3 and block
column c is 0 to 31. Columns 0 to 27 carry information and columns 28 to 31
carry parity.

P^s is the circulant permutation matrix whose row r has its one in column
(r + s) mod 256, so that s is the offset of the one in the first row. Block
(i, c) of H is

* P^s(i, c) with s(i, c) = (37 i c + 19 i + 5 c) mod 256, for every block,
* plus P^((s(i, 28 + i) + 128) mod 256) on the four blocks (i, 28 + i).

The information part is (4, 28)-regular. The parity part H_p has weight two on
its diagonal, so that at x = 1 its pattern is J - I, whose determinant over
GF(2) is 1. Circulants of size 256 form the ring GF(2)[x]/(x^256 + 1), in which
x^256 + 1 = (x + 1)^256, so an element is a unit exactly when it has odd
weight. The determinant of H_p therefore has odd weight and H_p is invertible.
The model checks this by computing the inverse.

Generator
~~~~~~~~~

A codeword is the row vector v = (u, p) of 7,168 information bits u and 1,024
parity bits p with H v^T = 0. The information bits form 28 blocks
u_j = u[256 j + 255 : 256 j]. The parity bits form four rings
p_q = p[256 q + 255 : 256 q], q = 0 to 3 (ring q is block column 28 + q).

With H = (H_i, H_p), p^T = H_p^-1 H_i u^T. The generator part
Q = (H_p^-1 H_i)^T is a 28 x 4 array of dense circulants Q(j, q). The
generator row g(j, q) is the first row of Q(j, q), and

    p_q[c] = XOR over j = 0..27 and r = 0..255 of u_j[r] AND g(j, q)[(c - r) mod 256].

The 112 generator rows are loaded by software. Row number R = 4 j + q. The
model derives them from H and checks H v^T = 0 for every codeword it writes.
The encoder itself knows nothing of H, so a different code with the same block
structure needs only a different generator load.

Header
~~~~~~

Each codeword starts with a 40-bit header, bit 0 first:

========  ==========================================================
bits      contents
========  ==========================================================
11:0      codeword index within the data set
35:12     data-set number
39:36     header check (CRC-4; release 1.0: XOR nibble)
========  ==========================================================

The header bypasses the run-length coder and is not run-length constrained.

From release 1.1 the check bits are a CRC-4 of bits 35:0 with the generator
g(x) = x^4 + x + 1. Read bit 0 first as the coefficients of x^39 down to x^0,
the whole header is then a multiple of g(x). With M(x) the polynomial in
which header bit n is the coefficient of x^(35 - n), bit 36 + i is the
coefficient of x^(3 - i) in M(x) x^4 mod g(x). A read channel checks a header
by dividing all 40 bits by g(x) and testing for a zero remainder. For
example, codeword 1 of data set 0 has M(x) = x^35 and x^39 mod g(x) = x^3 + x,
so its header is 0x50_0000_0001, and codeword 16 of data set 0x00A5C3 has the
header 0x30_0A5C_3010.

Release 1.0 carried the XOR of the nine nibbles of bits 35:0 in bits 39:36.
Two errors in the same bit of two nibbles cancel in that XOR, so the check was
changed. Because g(x) is primitive, the CRC detects every burst of up to four
bits and every pair of errors less than 15 bits apart. Ports, registers,
rate, output format and the other header fields are the same in every
release.

Information run-length code (rate 32/33)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

User word w (0 to 215) of a codeword is bits 32 (w mod 2) + 31 to
32 (w mod 2) of stream beat w / 2 (rounded down), so the low half of a beat
comes first. A user word d[31:0] is coded as the 33-bit word

    c[15:0] = d[15:0],  c[16] = 1,  c[32:17] = d[31:16].

Every coded word has a one in its centre, so a run of zeros in the coded
words is at most 16 bits inside a word and 32 bits across a word boundary
(k = 32). The decoder takes d = {c[32:17], c[15:0]} and reports a constraint
violation where c[16] is 0.

Information bit order
~~~~~~~~~~~~~~~~~~~~~

The information bits are u[n] = header[n] for n < 40 and
u[40 + 33 w + b] = c_w[b] for coded word w and bit b. Block j is
u[256 j + 255 : 256 j], and step t of block column j absorbs bits
u[256 j + K t + k] for lanes k = 0 to K - 1.

Parity run-length code (rate 16/17)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The parity bits form 64 words e_m = p[16 m + 15 : 16 m], m = 0 to 63. Each is
coded as the 17-bit word

    f[7:0] = e[7:0],  f[8] = 1,  f[16:9] = e[15:8],

so a run of zeros in the coded parity is at most 16 bits (k = 16). The
decoder takes e = {f[16:9], f[7:0]} and reports a violation where f[8] is 0.

Codeword image
~~~~~~~~~~~~~~

The image of a codeword on tape is 8,256 bits: x[n] = u[n] for n < 7,168 and
x[7,168 + 17 m + b] = f_m[b].

Parity engine
-------------

The engine keeps the generator register static for a block column and rotates
the accumulator instead. Ring q has a 256-bit generator register G_q and a
256-bit accumulator A_q. During block column j, G_q holds g(j, q). In step t,
with lanes a[k] = u[256 j + K t + k], every accumulator bit is updated as

    A_q'[i] = A_q[(i + K) mod 256] XOR (XOR over k of a[k] AND G_q[(i + K - k) mod 256]).

In the first step of a codeword the term A_q[(i + K) mod 256] is taken as 0.
Writing P_q for the true partial parity, the accumulator holds
A_q[i] = P_q[(i + K T) mod 256] after T steps, and since K T = 7,168 is a
multiple of 256 at the end of a codeword, A_q then equals p_q with no final
rotation. That is the AND and nine-input XOR per bit that sets the engine's
critical path (with K = 8).

Rings 0 and 1 absorb each step in the cycle in which the engine advances.
Rings 2 and 3 absorb the same step one cycle later, from a one-cycle copy of
the information lanes and of the advance strobe. They therefore run in every
cycle that follows an advance, whatever happens to the stream in that cycle.

Generator memories
~~~~~~~~~~~~~~~~~~

Two ``fakeram7_64x256`` macros hold the rows. Memory 0 holds ring 0 of column
j at address 2 j and ring 2 at 2 j + 1. Memory 1 holds ring 1 at 2 j and ring 3
at 2 j + 1. Addresses 56 to 63 are unused. Generator row R = 4 j + q is at
memory q mod 2, address 2 j + q / 2 (rounded down).

A read presents the address with ``ce_in`` high at a clock edge, and the word
is valid on ``rd_out`` during the next cycle only. The project's memory model
drives ``rd_out`` to X in a cycle that follows an edge with ``ce_in`` low, as
the kit's model does, so the design never relies on the output holding.

Read schedule
~~~~~~~~~~~~~

Let step L = 256 / K - 1 be the last step of a block column. Both memories
follow one schedule, with ring 0 standing for rings 0 and 1 and ring 2 for
rings 2 and 3:

1. Ring 0's row for column j + 1 (address 2 (j + 1) mod 56) is read at the
   edge on which step L - 1 is absorbed, and read again at the end of every
   cycle in which the engine is waiting to absorb step L. The row is
   therefore on ``rd_out`` in the cycle that absorbs step L, whatever stalls
   came between.
2. At the edge that absorbs step L, G_0 and G_1 load ``rd_out`` and ring 2's
   row (address 2 (j + 1) + 1 mod 56) is read.
3. At the next edge, at which rings 2 and 3 absorb step L, G_2 and G_3 load
   ``rd_out``.

Column 27 is followed by column 0 of the next codeword, so the rows of column
0 are read during the last steps of a codeword, and the engine runs from one
codeword into the next with no bubble.

Column-0 flag
~~~~~~~~~~~~~

The flag ``gen_current`` records that G holds the rows of column 0 and that the
engine is at a codeword boundary. A core reset, every generator write and a
rising ``ENABLE`` at a codeword boundary clear it. A rising ``ENABLE`` inside a
codeword leaves it set, because the generator cannot change there and a clear
flag would hold the codeword for ever. While it is clear and ``ENABLE`` is set, the engine
refuses its first step and primes: it reads address 0 of both memories in
cycle P, loads G_0 and G_1 and reads address 1 at the end of cycle P + 1, and
loads G_2 and G_3 and sets the flag at the end of cycle P + 2. The first step
can be absorbed in cycle P + 3, so priming adds three cycles to the start
latency. The flag stays set through later codeword boundaries, since the
schedule above has already loaded column 0.

Snapshot
~~~~~~~~

At the edge that absorbs step 895 (K = 8), A_0 and A_1 hold p_0 and p_1. The
parity coder copies them into its 1,024-bit snapshot at the next edge, and
A_2 and A_3 one edge after that. The accumulator may absorb the next
codeword's first step at those same edges, because that step ignores the old
accumulator value.

Parity coder
------------

The parity coder codes the snapshot as 64 words of 16 bits, two per cycle,
in the order m = 0 to 63, and writes each pair (f_2k, f_2k+1) as one 34-bit
frame word, f_2k in bits 16:0. It starts in the cycle after the first snapshot
copy and writes its 32 words in consecutive cycles, so codeword n's parity is
written about 35 cycles after its last information bits, while codeword n + 1
is already being absorbed. The parity coder has no back pressure, because its
target macro is never used by another writer or the read side at that time.

Interleaver
-----------

Frame memory layout
~~~~~~~~~~~~~~~~~~~

Sixteen ``fakeram7_256x34`` macros hold two frames, A (frame 0) and B
(frame 1). Codeword slot s (0 to 7) of frame f is in macro 8 f + s. Within a
macro the codeword image is laid out as follows:

=============  ==============================================================
word           contents
=============  ==============================================================
0 to 209       x[34 a + 33 : 34 a], information bits
210            bits 27:0 = x[7,167 : 7,140], bits 33:28 = 0 (the 6 spare bits)
211 to 242     word 211 + k = {f_2k+1, f_2k}, coded parity
243 to 255     unused
=============  ==============================================================

The information writer writes words 0 to 210 and the parity writer words 211
to 242, so the two writers never share a word, and they always work on
different macros.

Frame states and pointers
~~~~~~~~~~~~~~~~~~~~~~~~~

Each frame has its own state: ``EMPTY``, ``FILLING``, ``FULL`` or ``READING``.
The information writer, the parity writer and the read side each keep their
own frame pointer and slot count, all starting at frame A after a core reset.

* The information writer enters its frame at the first information bit of
  slot 0 only if the frame is ``EMPTY`` (it becomes ``FILLING``). Otherwise it
  withholds its ready, which stalls the engine and the input stream. After
  slot 7's last word it moves to the other frame.
* The parity writer writes the parity of slot s of its frame and then moves
  to the next slot. After slot 7 the frame becomes ``FULL`` and the pointer
  moves to the other frame. The parity writer therefore follows one codeword
  behind the information writer, and writes codeword 7's parity after the
  information writer has entered the other frame.
* The read side takes its frame only when it is ``FULL`` (it becomes
  ``READING``), reads it out and then marks it ``EMPTY``.

So only the information writer ever waits for a frame, and the read side and
the parity writer never select the same macro. A frame that holds fewer than
eight codewords stays ``FILLING`` until the stream completes it. Software
that ends a stream sends whole frames.

Read side and track map
~~~~~~~~~~~~~~~~~~~~~~~

The read side reads the same word of all eight macros of its frame together
(the 272-bit read bus) into eight 34-to-8 gearboxes with one shared control,
and skips the six spare bits of word 210. Each 64-bit output beat takes eight
image bits from every codeword. In beat b (0 to 1,031) of a frame, codeword
slot s supplies the byte y_s = x_s[8 b + 7 : 8 b], and

    tdata[2 t + 1 : 2 t] = y_s[2 (t / 8) + 1 : 2 (t / 8)]  with s = (b + t) mod 8

for track t = 0 to 31 (t / 8 rounded down). So codeword s is spread over tracks
(s - b) mod 8 + 8 n for n = 0 to 3, the eight codewords alternate along every
track, and a burst across the tape width is shared among the eight
codewords. ``tlast`` is set on beat 1,031. ``m_axis_tready`` low stalls the
read side. At K = 8 the read side has about 7,130 cycles for 1,032 beats, so
the write channel may refuse up to 85% of cycles without lowering the rate.

Input coder
-----------

A codeword is 108 beats of ``s_axis``. The input coder holds one beat in an
input register. It starts a codeword, with the first-beat actions
(``CW_COUNT``, ``CW_INDEX``, the ``DS_NEXT`` copy, ``SET_START``), once the
previous codeword, zero fill included, has been coded, and raises ``SHORT`` or
``LONG`` when it codes the beat that ends a codeword. Either can come a
codeword or more after the beat's ``s_axis`` handshake. At the start it builds
the header, then emits K information bits per cycle: the 40 header bits and
then the coded words.

``tlast`` rules:

* ``tlast`` on beat 108 is the normal case.
* ``tlast`` on an earlier beat ends the codeword short. The missing user words
  are taken as zero and coded as usual, so the codeword keeps its length and
  the frame stays aligned, and the event ``SHORT`` is raised.
* Beat 108 without ``tlast`` ends the codeword at 108 beats and raises
  ``LONG``. Beats that follow are accepted and discarded up to and including
  the next beat with ``tlast``. The next beat after that starts a codeword.

Data sets
~~~~~~~~~

The data-set number in the header comes from the register ``DS_NEXT`` and the
index from a counter. When the input coder starts a codeword whose index is
0, it copies ``DS_NEXT`` into ``DS_CURRENT`` and raises ``SET_START``. At each
start the index advances; when it has
reached ``SET_LENGTH`` - 1 (or passed it, after ``SET_LENGTH`` was lowered)
the next codeword starts a new set at index 0. The index that the next
codeword gets (``CW_INDEX``) is decided at the start of the codeword before
it, with ``SET_LENGTH`` as it is then, so a lower ``SET_LENGTH`` takes
effect one codeword later. ``SET_LENGTH`` = 0 means 4,096.
Software writes the next set's number at any time after the ``SET_START`` of
the current set, so the window is a whole set rather than one codeword. A core
reset sets the index to 0, so the next codeword starts a new set.

``ENABLE``
~~~~~~~~~~

``ENABLE`` is applied where ``s_axis`` takes a first beat. With ``ENABLE``
clear, the input coder accepts no first beat of a codeword. Because
``s_axis_tready`` is registered, a first beat can still be taken at the
``clk_core`` edge after the one at which ``ENABLE`` falls. A first beat that
was taken is completed with its codeword, even if ``ENABLE`` falls before the
input coder starts it. A codeword in progress is completed (its remaining
beats are accepted, or it is filled by the ``SHORT`` rule), and everything
downstream drains as far as whole frames allow. ``BUSY`` falls once the
codeword's parity is written.

Clocks
------

=============  =====================  =======================================
clock          period                 source
=============  =====================  =======================================
``clk_core``   909 ps (``func``),     port ``clk``
               10 ns (``shift``)
``clk_ctrl``   1,818 ps (``func``)    divider flop in ``wenc_clocking``, then
                                      the test bypass mux; generated clock on
                                      the mux output
=============  =====================  =======================================

The divider is a flop that toggles on ``clk_core``. It is held low by a
registered copy of ``rst_n``, so it stops one core cycle after the core reset
is asserted and restarts on a known phase one cycle after the release. In
mode ``shift`` (``test_mode`` = 1) the test mux clocks the ``clk_ctrl``
registers from ``clk`` directly.

``ctrl_phase`` is registered from the divider's next state and from ``rst_n``,
so it is high in exactly the core cycles that end on a ``clk_ctrl`` rising
edge, including both edges of a core reset. The same signal (``ctrl_edge``)
tells core logic which of its edges are ``clk_ctrl`` edges. With ``reset_hold``
the registered copy of ``rst_n`` and ``divider`` the divider flop, at every
``clk`` edge:

    reset_hold <= rst_n
    divider    <= reset_hold ? ~divider : 0
    ctrl_phase <= rst_n & ~(reset_hold ? ~divider : 0)

If ``rst_n`` is first sampled low at edge E, ``clk_ctrl`` may still rise at E
(``ctrl_phase`` announced it) and then stays low from E + 1. If ``rst_n`` is
first sampled high at edge R, ``ctrl_phase`` is high in the next cycle and
``clk_ctrl`` rises at R + 1.

All paths between ``clk_ctrl`` and ``clk_core`` are synchronous and timed at
one core period by the SDC, with no exception. A core signal that the control
domain reads must give the right result whether the control registers see its
value from before or after their shared edge. In silicon they see the old
value, but in simulation ``clk_ctrl`` rises a delta after the divider flop and
they can see the new one. An event is therefore held in a core register on the
free-running clock until the cycle after a ``ctrl_edge`` cycle, so that it is
present on both sides of the edge, and the control domain ORs it into
``IRQ_STATUS`` at that edge.

Resets
------

Both resets are synchronous and active low.

``rst_n`` (core reset) is registered once; the registered copy resets every
core register and holds the divider low. While it is asserted every root
clock gate is open, so units whose gates were closed are still reset. It must
be low for at least four ``clk`` cycles. It does the following:

* The datapath, the frame states and all core counters are reset. Frames are
  emptied and their data is lost. ``s_axis_tready`` and ``m_axis_tvalid`` are
  low.
* ``clk_ctrl`` stops low, so the control registers keep their values and the
  AXI4-Lite port accepts no transfer until ``clk_ctrl`` runs again.
* After the release the core datapath stays idle until the first ``clk_ctrl``
  rising edge after the release has passed. Until then it ignores ``ENABLE``
  and generator requests, whose registers may not have been reset yet at
  power-on.
* ``gen_current`` is cleared, so the first codeword after the reset primes the
  generator register. ``ENABLE`` is kept, so a reset with the encoder enabled
  is followed by a new codeword at index 0 of a new set.

``s_axil_aresetn`` (control reset) acts at ``clk_ctrl`` edges:

* The control registers return to their reset values, ``irq`` falls, and the
  AXI4-Lite port drops any transfer in progress and accepts none while the
  reset is low.
* ``ENABLE`` is cleared, so the datapath completes the codeword in progress
  and drains, as described under ``ENABLE``.
* A generator request that the core has not yet taken is dropped. One that it
  has taken completes. Which of the two happens to a request in the cycle of
  the reset is not defined.

Power-on order: both resets are low at power-on. ``rst_n`` must be released
first, and ``s_axil_aresetn`` must stay low for at least two ``clk_ctrl``
rising edges after that, because the control reset is synchronous and needs
the divided clock. The testbench checks this order.

Modes
-----

=========  =============  ===========  ========================================
mode       ``test_mode``  ``scan_en``  what runs
=========  =============  ===========  ========================================
``func``   0              0            normal operation
``shift``  1              1            scan shift at 100 MHz, every clock gate
                                       open through its test enable, the
                                       ``clk_ctrl`` registers on ``clk``
=========  =============  ===========  ========================================

The block has full scan, in 16 chains of at most 500 flops, stitched by
placement. The 360 flops of the ``clk_ctrl`` domain form one chain of their
own and the core's flops the other fifteen, so that no chain hop joins the
two clocks, which are separate trees in ``func``. Chains never end on a
synchronizer's first stage (the design has none). ASAP7's scan flop has only QN, so a chain inverts at every flop, and the
scan shift simulation allows for it. The scan ports exist in the RTL, with
``scan_out`` tied low until insertion.

Clock gating
------------

Gates near the clock root stop each unit that has no work. Each is an
integrated clock gate behind the ``wenc_clock_gate`` wrapper, opened by the
core reset and by ``scan_en`` through its test enable as well as by its
condition.

==================  ==========================================================
gate                open while
==================  ==========================================================
``input``           a codeword is in progress or the input register holds a
                    beat
``engine``          the engine absorbs or primes, rings 2 and 3 flush, or a
                    generator access is pending
``parity``          a snapshot or coding is in progress
``write``           the information or the parity writer has work
``read``            the read side has a frame or an output beat is pending
``frame_a``,        that frame is written by either writer or read
``frame_b``
==================  ==========================================================

The control unit, the clocking unit and the stream's input register stay on
the free-running clock. Register-level gates below these come from enables in
synthesis. The macros' clock pins are on their own gate's branch: the
generator macros on ``engine`` and each frame's eight macros on that frame's
gate.

Clock tree
~~~~~~~~~~

Only the trunk from the ``clk`` pin at the south middle to the gates near the
root is built by hand, on M5 and M6 with a double-spacing rule at the layers'
own width (their width tables allow no double width):
a root buffer at the pin, a hub level with the three deepest root gates
(engine, parity, read), which hang on it directly, and three tap buffers for
the other gates and the always-on sinks. Every clock gate is first moved to
the centre of its sinks, register gates before root gates. Below the gates
the tree builder balances each branch. SRAM clock pins are taken off before
the tree is built and hung on their gate's register tree afterwards, so that
macro and flop arrivals match. Shallower branches are then padded with
``insert_buffer -load_pins`` to one latency target per domain, the arrival
of its deepest sink:

===============  ==================  =============  ==========
domain           target              insertion max  skew max
===============  ==================  =============  ==========
``clk_core``     deepest, ~335 ps    350 ps         80 ps
``clk_ctrl``     deepest, ~365 ps    420 ps         80 ps
===============  ==================  =============  ==========

The deepest ``clk_core`` branch is the engine's: about 75 um of trunk, the
root gate, two tree levels, a register gate from synthesis and four levels to
about 2,100 registers. Lower targets (300 ps and 360 ps were planned) would
need fewer levels on those branches.

Clock buffers and the gates near the root may use SLVT.

Floorplan
---------

The die is a rectangle of 1.6:1, long east-west, sized from a starting
utilization of 48% at the first synthesis and fixed at RTL freeze. Data flows
west to east:

* West: the input coder behind the ``s_axis`` pins at mid height.
* West-centre: the two generator macros stacked in a column, mirrored so that
  their pin edges face east into the engine. Rings 0 and 2 are in the northern
  half of the engine beside memory 0, rings 1 and 3 in the southern half beside
  memory 1.
* Centre: the parity engine, then the parity coder and its snapshot.
* East: the interleaver, with eight frame macros in a row along the north edge
  and eight along the south edge. The frame A and frame B macros of slot s sit
  back to back in the same row, their pin edges facing a shared vertical
  channel, with that slot's write mux and read gearbox at the channel's mouth.
  The track mapper and the output register sit between the rows, behind the
  ``m_axis`` pins on the east edge.
* North middle: the control unit under the AXI4-Lite and scan pins.
* South middle: ``clk`` and ``rst_n``.

Signals route on M1 to M7; M8 and M9 carry only power, and the supply pins are
on M9. The grid runs from the M1 rails through M2, M5, M6 and M7 to straps on
M8 and M9, with M5 straps over every macro to its M4 supply pins. The static
drop limit is 2% per rail, with 1.2 mW per 256 x 34 macro and 3.0 mW per
64 x 256 macro at full rate.

Area budget
~~~~~~~~~~~

The macros take 2 x 33.25 x 46.8 + 16 x 8.93 x 42.0 = 9,112 um2. With about
6,500 um2 of standard cells the core is about 32,600 um2 at 48%, or about
228 x 143 um at 1.6:1. The outline was sized again from the synthesized area
at RTL freeze, as the next section derives, and is fixed from then on.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 00f78c1, the last change to ``rtl/``. No full
pass called for a change to it (runs 09 to 14): the final netlist of run 14,
the release, passes every bench run at gate level and both equivalence checks
(``gatesim``, ``equiv``, ``rtl``). Its synthesis
(``make synth``) gives 38,529 cells, of which 4,561 flops, with 4,849.7 um2 of
standard cells as OpenROAD reads the netlist and 9,113.2 um2 of macros by
their LEF outlines. At 48% and 1.6:1 the core target is 29,089 um2. Rounded
to a whole number of 2.16 um steps high, with 2.16 um margins and the width a
multiple of 0.432 um, this gives the frozen outline:

===========  =======================================  ==========================
Item         Figure                                   Note
===========  =======================================  ==========================
Die          221.184 x 138.240 um                     30,576.5 um2, 1.600:1
Core         (2.160, 2.160) to (219.024, 136.080) um  29,042.4 um2
Utilization  48.08%                                   cells and macros at freeze
===========  =======================================  ==========================

``flow/floorplan.tcl`` sets this outline as fixed figures, so that a change to
the netlist no longer moves it, and ``make check-floorplan`` fails on any die
or core that differs from it (the target also runs the check once on a copy
whose die is one site wider, which must fail). The sign-off limits hold the
die area to at most 30,577 um2. A later change to the RTL reopens synthesis
and every stage after it, but not the outline.

Timing budget
~~~~~~~~~~~~~

The core period is 909 ps at SS, 0.63 V, 100 C, with 27 ps of setup
uncertainty and 5% on-chip variation (10% on the typical-only SRAM views), so
about 830 ps remain for a register-to-register path. The two paths that set
the architecture are:

* the accumulator update: an information lane fans out to 1,024 gates (a
  buffer tree of four stages), then one AND and a four-level XOR tree, about
  460 ps with derate;
* the generator read: about 240 ps derated read, 100 ps of wire across the
  engine and 40 ps of setup, about 380 ps.

Port budgets leave 499 ps from the ``s_axis`` pins, 549 ps to the ``m_axis``
pins and 918 ps on AXI4-Lite (against ``clk_ctrl``). Every output is driven by
a register and no path runs from an input port to an output port.

Hold margins
~~~~~~~~~~~~

Hold is repaired four times in the flow: at the clock tree (``repair_timing
-hold`` with a 15 ps margin on placement estimates, func mode, both corners in
one session, then shift), at global route (10 ps margin, both corners), and in
the routed ECO passes (5 ps margin, one corner and one mode a pass). Release
1.1's database holds 2,986 hold cells (2,939 ``HB4xp67``, 45 ``BUFx2``, two
``BUFx4``), 5.4% of the cell area: 2,911 from the tree's func repair, 14 from
its shift repair, 40 from global route and 21 from release 1.0's ECO pass 3
(shift at FF). Timed on the routed parasitics, one corner and one mode a
session as sign-off does, 2,843 of them keep 30 ps or more of hold slack at FF
through their output in func (median 54.0 ps) and 325 keep 60 ps or more,
against an ``HB4xp67`` delay of about 40 ps at FF. The tree's repair padded
them on placement estimates with both corners loaded at once, where the
divided clock takes the slow corner's latency at the fast corner too (see
'signoff help closing'), so it repaired misses that sign-off does not see.

The worst setup path of release 1.1 at SS in func (+6.97 ps) runs from
``s_axil_araddr[10]`` to ``u_control.s_axil_rdata[1]`` and passes four hold
cells: ``hold9228`` on the port's net ahead of its input buffer (release 1.0's
ECO pass 3, shift at FF, 80.9 ps at SS), ``hold6278`` and ``hold6279`` (the
tree, func; 49.9 and 61.8 ps at SS) and ``hold9203`` (global route, a
``BUFx2``). ``hold9228`` sits on a shared stretch: the port's net feeds the
read-data select of every ``s_axil_rdata`` bit, whose setup is critical in
func, and the ``s_axil_rresp`` registers, whose hold binds in shift. In shift
every input has a minimum delay of 0 ps against the mean ``clk_core``
arrival, while in func the AXI4-Lite inputs count from ``clk_ctrl``, whose
mean arrival is 19 ps later at FF (50 ps at SS, signoff of run 18); so shift asks for more hold delay
on these inputs than func does, and the pass that repaired shift put it on
the port's net. The conflict is between func setup and shift hold on paths
that share that net: at release 1.1, ``hold9228`` keeps 74.4 ps of hold slack
at FF in shift through its output and 120.6 ps in func, while the func setup
path through it has +6.97 ps at SS. The second worst setup path (+7.44 ps,
``u_input_coder.cw_index[4]`` to ``header[39]``, the header CRC) has no hold
cell on it.

The worst hold paths of release 1.1 at FF have no hold cell on them: in func
``u_input_coder.step[3]`` to the scan input of
``u_parity_engine.generator[219]`` (+6.99 ps, a scan hop), in shift
``s_axil_wstrb[1]`` to the D pin of ``u_control.gen_addr[9]`` (+5.10 ps). The
ECO passes repaired hold to 5 ps only.

The shift mode's SDC holds ``scan_en`` at 1, so every scan flop (``SDFHx1``)
takes SI, yet it times hold on D pins too (such as the +5.10 ps path above,
and the ``s_axil_rresp`` paths). Those checks are the hold checks of scan
capture. In a capture cycle (``test_mode`` 1, ``scan_en`` 0) the test mux
clocks the 360 ``clk_ctrl`` registers from ``clk``, which func never times,
because it holds ``test_mode`` at 0. For paths into and out of those
registers the shift mode's D-pin checks are then the only hold checks of
capture, since hold does not depend on the period, so they stay. Capture
setup is not timed.

Release 1.2 recovers hold cells on release 1.1's routed database: it removes
those whose removal keeps 12 ps of hold on every path through them in func
and shift at SS, TT and FF, gives others a smaller hold buffer within the
same slack, and repairs with margins of 20 ps (setup) and 13 ps (hold) in
the routed passes. Release 1.2 keeps +20.4 ps of setup at SS and +11.8 ps of
hold at FF in func and +12.1 ps in shift, against goals of 15 and 10 ps, with
2,882 hold cells (3.4% of cell area; the goal of 3.0% is missed), run 19.

Units
-----

One module per file, in ``rtl/``. SRAMs, clock gates, the divider and the test
clock mux are used only through their wrappers.

=========================  ==================================================
module                     contents
=========================  ==================================================
``wenc_pkg``               ``INFO_BITS_PER_CYCLE`` and derived sizes
``wenc``                   top: units, the advance strobe, scan ports
``wenc_clocking``          reset copy, divider, ``ctrl_phase``, test mux,
                           root clock gates, start flag
``wenc_clock_gate``        wrapper of the kit's integrated clock gate
``wenc_clock_divider``     wrapper of the divider flop
``wenc_clock_mux``         wrapper of the test clock mux
``wenc_input_coder``       stream slave, header, data sets, run-length
                           coder, gearbox to K bits
``wenc_parity_engine``     generator register, accumulator, read schedule,
                           column-0 flag, generator access
``wenc_gen_memory``        wrapper of ``fakeram7_64x256``
``wenc_parity_coder``      snapshot, 16/17 coders, parity words
``wenc_interleaver``       frame states, both writers, read side
``wenc_frame_memory``      wrapper of ``fakeram7_256x34``
``wenc_track_mapper``      beat assembly and output register
``wenc_control``           AXI4-Lite slave, registers, interrupt, generator
                           staging and requests
=========================  ==================================================

Internal interfaces
~~~~~~~~~~~~~~~~~~~

All signals are on ``clk_core`` unless they are named as ``clk_ctrl``
signals. Every strobe is high for one core cycle.

Information bits, from ``wenc_input_coder``:

=====================  =====  ================================================
signal                 width  meaning
=====================  =====  ================================================
``info_bits``          K      lanes k = 0 to K - 1 of the current step
``info_valid``         1      a step is offered (a register output)
``info_first``         1      the step is step 0 of a codeword
``info_last``          1      the step is the last step of a codeword
``engine_ready``       1      from the engine: the column-0 flag is set and
                              the engine is not priming (a register output)
``writer_ready``       1      from the interleaver: the information writer has
                              a frame (a register output)
``advance``            1      ``info_valid & engine_ready & writer_ready``,
                              made in the top; the step is taken
=====================  =====  ================================================

Snapshot, from ``wenc_parity_engine`` to ``wenc_parity_coder``:
``acc_low`` (512 bits, rings 0 and 1) with ``snap_low`` in the cycle after the
last step, and ``acc_high`` (rings 2 and 3) with ``snap_high`` one cycle later.

Parity words, from ``wenc_parity_coder`` to ``wenc_interleaver``:
``parity_word`` (34 bits), ``parity_valid``, ``parity_index`` (0 to 31, the
frame word is 211 + index) and ``parity_last``.

Control, between ``wenc_control`` (on ``clk_ctrl``) and the core:

=====================  =====  ==========  ====================================
signal                 width  from        meaning
=====================  =====  ==========  ====================================
``ctrl_enable``        1      control     ``ENABLE``
``ds_next``            24     control     ``DS_NEXT``
``set_length``         12     control     ``SET_LENGTH``
``gen_request``        1      control     a generator access is waiting
``gen_write``          1      control     1 writes a row, 0 reads a word
``gen_row``            7      control     row 0 to 111
``gen_word``           3      control     word of a read
``gen_wdata``          256    control     the staging row with word 7
``gen_ack``            1      engine      the access is done; high until
                                          ``gen_request`` falls
``gen_rdata``          32     engine      the word read, valid with ``gen_ack``
``status``, counters,         core        ``STATUS``, ``DS_CURRENT``,
events                                    ``CW_INDEX``, ``CW_COUNT``,
                                          ``FRAME_COUNT``, event pending bits
=====================  =====  ==========  ====================================

The generator request is a four-phase handshake. The control unit raises
``gen_request`` with its fields stable, the engine performs the access and
raises ``gen_ack``, the control unit drops ``gen_request``, and the engine
drops ``gen_ack``. A control reset drops ``gen_request``, so no stale request
survives it, and the core gates the request and ``ctrl_enable`` with the start
flag so that nothing acts before the control registers are reset at power-on.

Events are held in core registers on the free-running clock and cleared in
the cycle after each ``ctrl_edge`` cycle; the control unit ORs
``event_pending | event_now`` into ``IRQ_STATUS`` at its edge. An event can
therefore be seen at two successive ``clk_ctrl`` edges, which is harmless
because ``IRQ_STATUS`` bits are sticky.

Verification
------------

The self-checking testbench ``tb/wenc_tb.sv`` instantiates ``wenc`` alone and
drives it only through its ports. The reference model ``model/wenc_model.py``
writes the vectors that it reads into ``tests/cases/``, and each file there
says that it is generated and by what.

Case files
~~~~~~~~~~

Each case is a folder ``tests/cases/NAME`` of plain hex files for
``$readmemh``, one word a line, most significant digit first:

=================  ===========================================================
file               contents
=================  ===========================================================
``gen.hex``        896 lines of 8 hex digits: ``GEN_DATA`` words in ``GEN_ADDR``
                   order (row 0 word 0 first)
``input.hex``      one line per ``s_axis`` beat of 17 hex digits:
                   {``tlast``, ``tdata``} (``tlast`` as the top digit, 0 or 1)
``expect.hex``     one line per ``m_axis`` beat of 17 hex digits:
                   {``tlast``, ``tdata``}
``case.txt``       the scenario in words and numbers: beats, codewords, data-set
                   numbers and ``SET_LENGTH``, seeds
=================  ===========================================================

Scenarios
~~~~~~~~~

==============  ============================================================
case            scenario (``K`` = 8)
==============  ============================================================
``random16``    generator from H as specified; 16 codewords (2 frames) of
                user data from seed 1; ``DS_NEXT`` = 0x00A5C3 before the
                first beat; ``SET_LENGTH`` = 16, so that the set closes with
                the case and a following case starts at index 0
``length``      the same generator; 8 codewords from seed 2 in which
                codeword 1 ends with ``tlast`` on beat 50, codeword 3 has
                ``tlast`` missing on beat 108 and 7 extra beats, the last with
                ``tlast``, and codeword 5 ends with ``tlast`` on beat 1;
                ``DS_NEXT`` = 0x000101, ``SET_LENGTH`` = 0
``dataset``     the same generator; 16 codewords from seed 3 in sets of
                ``SET_LENGTH`` = 3; ``DS_NEXT`` = 0x000010 before the first
                beat and software writes 0x000011, 0x000012, ... after each
                ``SET_START``, so set n has number 0x10 + n
``regen``       a second generator from seed 4 (random rows); 8 codewords
                from seed 5; ``DS_NEXT`` = 0x000777, ``SET_LENGTH`` = 0. It is
                used after ``random16`` to check a reload (R4).
``zeros``       the ``random16`` generator; 8 codewords of zero user data;
                ``DS_NEXT`` = 0, ``SET_LENGTH`` = 0
==============  ============================================================

Each case's expected output is for a block that starts from a core reset,
with the generator loaded and the case's registers written before its first
beat, so that the first codeword goes into slot 0 of frame A.

Runs
~~~~

At most twelve runs, all under 40 seconds together:

================  ===========================================================
run               checks
================  ===========================================================
``workload``      ``random16`` with ``s_axis_tvalid`` and ``m_axis_tready``
                  high; prints ``FIGURE cycles_per_codeword N`` over whole
                  codewords in steady state, and gives the activity for power
``idle``          a frame written and sent, then the stream paused with the
                  clock running; prints the window over which idle power is
                  taken
``stalls``        ``random16`` with random gaps on ``s_axis_tvalid`` and
                  random ``m_axis_tready`` (two seeds)
``registers``     every register's reset value and access type, byte strobes,
                  ``DECERR``, W1C against a new event, write and read in one
                  cycle
``generator``     load and read back the generator with the engine idle,
                  ``SLVERR`` while enabled, while busy and on partial strobes
                  (the staging row keeps its words), ``regen`` after
                  ``random16`` (R4)
``length``        the ``length`` case, with ``SHORT`` and ``LONG``
``dataset``       the ``dataset`` case, back to back at full rate
``core_reset``    ``rst_n`` in mid-traffic and during a pause with closed
                  gates, on both core phases, with an AXI4-Lite write and read
                  pending, then an access in the first cycle after; the
                  output after the reset matches a fresh run (R2, R4, S1); a
                  ``SET_START`` raised just before the reset is delivered
                  after it
``ctrl_reset``    ``s_axil_aresetn`` in mid-traffic, then an access in the
                  first ``clk_ctrl`` cycle after; the datapath completes and
                  drains
``power_on``      both resets low at the start, the required order, four-state
                  outputs known after reset (R3)
================  ===========================================================

The testbench checks in every run that ``m_axis`` holds its beat while
``tready`` is low and that no port accepts a transfer while the logic behind it
is in reset. Assertions in the RTL check that ``ctrl_phase`` is high exactly
before each ``clk_ctrl`` rising edge, that the read side and the parity writer
never select the same macro (R1), and that no two writers select one macro.
