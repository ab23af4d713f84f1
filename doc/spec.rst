Pierre-FDEQ specification
=========================

Pierre-FDEQ is one of sixteen equalizer slices behind the 8,192-point, 50%-overlap FFT of a
400ZR-class coherent receiver. A slice owns 256 bin pairs (k, N-k) of every frame and receives
one frame every 64 cycles of a 1.052 GHz clock (950 ps), which carries 64 new samples per cycle
and polarization at 67.3 GS/s. It applies a widely linear 2x2 MIMO equalizer in the frequency
domain, sixteen complex taps for each bin pair, and adapts the taps by decision-directed block
LMS on error spectra that the downstream slicer returns.

The block is built in ASAP7 as a top level (``fdeq``) holding eight instances (``u_part_0`` to
``u_part_7``) of one hardened partition (``fdeq_part``). Ports, registers and the outcome of
every collision are given in the Pierre-FDEQ interface document.

Frames, lanes and slots
-----------------------

A frame is 64 beats. Each beat carries eight lanes. Lane p belongs to partition p, and a bin
pair occupies two consecutive beats of one lane: its first beat carries the bins at k and its
second the bins at N-k. Beat 2s and beat 2s+1 of lane p form slot s, which is bin pair 8s+p of
the slice's 256.

.. list-table:: Lane formats (bit 0 is the least significant)
   :header-rows: 1

   * - port
     - lane bits
     - fields of a lane
   * - ``in_data[255:0]``
     - 32
     - [7:0] X real, [15:8] X imaginary, [23:16] Y real, [31:24] Y imaginary
   * - ``err_data[255:0]``
     - 32
     - [7:0] Ex real, [15:8] Ex imaginary, [23:16] Ey real, [31:24] Ey imaginary
   * - ``out_data[319:0]``
     - 40
     - [9:0] Zx real, [19:10] Zx imaginary, [29:20] Zy real, [39:30] Zy imaginary

Lane p occupies bits [32p+31:32p] of the input and error ports and [40p+39:40p] of the output
port. Every field is a two's complement integer.

Input frames
~~~~~~~~~~~~

An input frame is 64 beats on consecutive cycles. Its first beat has ``in_first`` set and carries
the frame's 4-bit exponent on ``in_exponent``. The block numbers input frames modulo 16 from 0
after a core reset, one number for every first beat it accepts. A frame is complete when its
64th beat is accepted.

A frame is cut when ``in_valid`` falls before its 64th beat or when another first beat arrives
before it. The bin pairs that were received whole are filtered and leave as usual. A bin pair with
only its first beat is discarded. A cut frame is counted, never enters the adaptation, and keeps
its frame number. Beats with ``in_valid`` set outside a frame are ignored.

Frames normally follow each other with no gap, and idle time comes in whole frame periods, so
that each frame starts a multiple of 64 cycles after the one before. The equalizer is exact for any
spacing of frames. The 76-cycle tap bound holds only for frames that start on that 64-cycle
grid, because the gradient unit's sweep follows the grid of the latest frame start.

Error frames
~~~~~~~~~~~~

An error frame is 64 beats with ``err_valid`` set. Unlike input frames, error frames may pause:
``err_valid`` can fall for any number of cycles between beats. The first beat has ``err_first``
set and carries on ``err_frame`` the number of the input frame that the errors refer to. The
error of slot s is taken at its second beat (beat 2s+1). A first beat that arrives before the
64th beat of the previous error frame cuts that frame, whose remaining slots are never written.

Output frames
~~~~~~~~~~~~~

Each bin pair whose two beats were accepted leaves as two consecutive beats with ``out_valid``
set: Zx(k) and Zy(k) first, then Zx(N-k) and Zy(N-k). ``out_first`` is set on the first output beat
of slot 0 of a frame, and ``out_frame`` carries the frame number on every output beat. The
second output beat of a bin pair is presented 10 cycles after the edge that sampled its second
input beat at the port (the requirement is 12 or fewer). An output frame therefore follows its
input frame at the same rate, one frame every 64 cycles, with no back-pressure.

Equalizer
---------

For a slot with input bins X(k), Y(k), X(N-k) and Y(N-k), the equalizer forms two input vectors,
one for each side b (b = 0 for bin k, b = 1 for bin N-k):

.. code-block:: text

   u0 = [ X(k),   Y(k),   conj X(N-k), conj Y(N-k) ]
   u1 = [ X(N-k), Y(N-k), conj X(k),   conj Y(k)   ]

   Zo(b) = sum over i = 0..3 of  H(b,o,i) * ub(i)        o = x, y

Each slot therefore has sixteen complex taps H(b,o,i): two sides, two outputs and four terms.

Number formats
~~~~~~~~~~~~~~

A tap is 16 + 16 bits, real part in bits [15:0] and imaginary part in bits [31:16]. The filter
uses the ten most significant bits of each part, hr = H.re >>> 6 and hi = H.im >>> 6 (the
truncation is an arithmetic shift). A tap of 16384 + 0j (hr = 256) passes its input at unity gain.

The conjugate is folded into the multiplier's sums, never formed on its own, because the
negation of -128 does not fit in 8 bits. For a plain term (i = 0, 1) with input a + jb, and for a
conjugated term (i = 2, 3) with stored input a + jb:

.. code-block:: text

   plain       P.re = hr*a - hi*b      P.im = hr*b + hi*a
   conjugated  P.re = hr*a + hi*b      P.im = hi*a - hr*b

Each part of a product fits 19 bits and the sum S of four products fits 21 bits.

Alignment, rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each input frame has an exponent e (``in_exponent``). The block aligns it against the reference
exponent r (register ``REF_EXP``) as the shift

.. code-block:: text

   sh = clamp(e - r, -4, +4)         e, r unsigned 0..15

and each output part is

.. code-block:: text

   t  = 8 - sh                       4..12
   Z  = sat10((S + 2^(t-1)) >>> t)   sat10 clamps to -512..511

which is a rounding half up toward plus infinity. The shift of a frame is taken from
``REF_EXP`` as it stands when the frame's first beat is accepted. A copy of the register beside
the input ports takes a write one cycle after the register file does.

Adaptation
----------

The taps adapt by block LMS. For an accepted error frame that refers to input frame n, every
slot s of every lane updates the taps of one tap group:

.. code-block:: text

   G          = Eo(b) * conj(ub(i))                 with ub(i) from input frame n
   delta      = rshift(G, k)                        k = 4 + m - sh(n), 0..23
   H(b,o,i)  := sat16(H(b,o,i) + delta)             real and imaginary parts alone

where m is the step (``CTRL.STEP``, 0 to 15, so the step size is 2^-(4+m)), sh(n) is the
alignment shift of frame n, rshift(v, 0) = v and rshift(v, k) = (v + 2^(k-1)) >>> k for k > 0, and
sat16 clamps to -32768..32767. The product again folds the conjugate into its sums. For a plain
term the stored input a + jb is conjugated, and for a conjugated term the conjugates cancel:

.. code-block:: text

   plain       G.re = er*a + ei*b      G.im = ei*a - er*b
   conjugated  G.re = er*a - ei*b      G.im = er*b + ei*a

Each part of G fits 17 bits.

Tap groups
~~~~~~~~~~

With ``UPDATE_FRAMES`` = U (2, 4 or 8; the block is built with 4), accepted error frames rotate
through U tap groups, so every tap is updated once in U accepted frames. The a-th error frame
accepted since the core reset (a = 0, 1, ...) updates group g = a mod U:

.. list-table::
   :header-rows: 1

   * - U
     - taps in group g
     - complex multipliers in the gradient unit
   * - 2
     - terms 2g and 2g+1, both sides
     - 4
   * - 4
     - term g, both sides
     - 2
   * - 8
     - term g >> 1, side g & 1
     - 1

Error-frame acceptance
~~~~~~~~~~~~~~~~~~~~~~

The block keeps an eight-entry history of input frames indexed by frame number modulo 8. Each
entry holds the frame's 4-bit number, its shift and a valid bit. The entry is written at the
frame's first beat with the valid bit clear, and the valid bit is set when the frame completes.
A core reset clears every valid bit. A cut frame leaves its entry invalid.

An error frame is accepted at its first beat when all of these hold:

- ``CTRL.ADAPT`` is set,
- the first beat is sampled 319 or more cycles after the first ``clk`` edge that takes beats
  after a core reset (the 322nd edge after ``rst_n`` rises, or the 323rd when the third edge takes
  no beats), which bounds the error round trip so that no error frame from before the reset is
  taken,
- the history entry for ``err_frame`` is valid and holds that frame number.

Accepted frames alternate between the two buffers of the error store. The frame's number n, its
shift, its group and its age A = (F - n) mod 16 (F is the number of the latest input frame
started, counted after a frame start on the same edge) are held for the buffer from acceptance, and take over the buffer at the frame's first
error-store write (slot 0). Any slot of the buffer's previous frame still pending then is dropped
at the new frame's first store write, and counted in the cycles that follow, one slot a cycle in
each partition. A is raised by one at every input frame start and saturates at 7. A rejected frame
is counted and its beats are ignored. Acceptance is decided at the first beat
alone. ``CTRL.ADAPT`` cleared later does not stop a frame already accepted.

Gradient schedule
~~~~~~~~~~~~~~~~~

Edges are counted at the port registers. A beat sampled at edge t reaches the partition's input
register at t+2.

The error of slot s, whose second beat is sampled at edge W, is written to the error store at
edge W+3 and sets the slot's written flag in its buffer. The gradient unit visits slot s with a
read of the error and input stores once every 64 cycles. The visits of slot s fall on the edges
at which beat 2s+1 of an input frame is sampled at the port. Between frames they continue on the
grid of the latest frame start, so they run on when input stops. The partitions learn of a frame
start at edge T+2 (T samples the first beat), so a frame that starts off the grid moves the visits
from that edge on. Up to edge T+1 the old grid still holds, and slot 0 of such a frame is first
visited at T+65. A visit of the old grid at edge T or T+1 cannot take its old taps, because the
filter reads the new frame's words in the cycles it needs. Such a visit is cancelled, and its slot
stays pending with its flag set for the new grid. At a visit the gradient unit
applies the slot of the buffer whose written flag is set, when the store write came at an earlier
edge (a write at the edge of the visit counts as not yet written). Consecutive error frames write
one slot at least 64 cycles apart, so on the grid at most one buffer of a slot is pending at a
visit. When a frame starts off the grid both can be, and the visit then takes the buffer accepted
first and leaves the other for the next visit.

At the visit the slot's age is checked. F is the latest input frame whose first beat has reached
the partitions (edge T+2). With w = 1 if slot s of frame F has been written to the input store
(else 0), the input store holds slot s of frames c-4 to c-1 for
c = F + w, and the buffer's age gives c - n = A + w without wrapping modulo 16. The slot is
applied when 1 <= A + w <= 4, and otherwise dropped and counted. Either way its written flag is
cleared. Flags are cleared only by a visit, by the takeover above and by the core reset. The order of the input
store, in which the gradient reads slot s of a frame before the input stage writes slot s of the
next frame to the same location, follows from the visit falling three cycles ahead of that write.

The old tap values come from the filter's tap register when the filter reads the word, which is
always the case with continuous input. In a cycle in which the filter reads nothing the gradient
unit reads the word itself. The new values are written 6 cycles after the visit for side 0 and
7 cycles after it for side 1. With U = 8 a group holds one side, and its single multiplier
forms the x and y products one after the other, so that side is written 7 cycles after the visit. A visit that comes while the slot's previous
update is still being written takes its old taps after that write lands.

For frames on the grid and error frames that are not cut, an error value is therefore in its taps
11 to 74 cycles after its second beat is sampled, within the 76-cycle requirement: at most 3 cycles to the store, up to 64 waiting for the visit, and 7 to
the tap write.

Exponent history and late errors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The round trip through the downstream IFFT, slicer and error FFT makes the first beat of error
frame n arrive no earlier than input frame n+2. With four frames in the input store a slot can
be applied up to input frame n+4, so eight history entries cover every error frame that can
still be applied. For every slot to be applied, the second beat of slot s of error frame n must
be sampled by edge T+2s+253, where T sampled the first beat of input frame n, which is a start
within 252 cycles for an error frame without pauses. This holds under continuous input. While
input pauses the age does not rise, and later slots are still applied. Later slots are dropped and counted. The
blackout after a core reset (Error-frame acceptance) is longer than that, so no error frame from before the
reset can meet a new history entry.

Tap access
----------

Software reads and writes taps through ``TAP_INDEX`` and ``TAP_DATA``. A tap is one half of a
64-bit macro word, and a write uses the macro's bit mask so that the other half is untouched. A
write takes the tap bank's write port in a cycle in which the gradient unit does not write that
macro. The half of a gradient update of the same word whose old value was read before the write
and that is not yet written is cancelled, the other half lands, and later updates start from the
written value. A read is served by the next read
of the word: by the filter, by the gradient unit, or by the tap access unit itself in a cycle in
which neither reads that macro. While frames follow each other with no idle edge, the filter reads
every macro on every edge but only the words of the slots that the frames reach, which for cut
frames leaves some words unread. The edge after a frame's first beat is the one edge on which the
filter can read only word 0, and the tap bank keeps a copy of word 0 of each macro, taken from
every read of it and every write to it. On that edge a waiting read takes its macro's read port,
and the filter and the gradient unit read the copy, so the taps they use are the same. The
gradient unit keeps the port if it reads another word on that edge, and a preset keeps every word.
Frames start at most 64 edges apart unless the traffic leaves idle edges, so a read completes in
bounded time in every traffic state.
When a read and a write of one tap word fall on the same edge, the read returns the written
value.

Tap preset
~~~~~~~~~~

Writing 1 to ``CTRL.PRESET`` loads every tap of every partition with the identity, H(b,x,0) =
H(b,y,1) = 16384 + 0j and every other tap 0, so that Zx = X and Zy = Y. The preset writes word j
(slot j >> 1, side j & 1) of all four tap macros at the (j+1)-th ``clk`` edge after the partition
samples the request (j = 0 to 63), and takes the write ports for those 64 cycles. Each preset write is a tap write of the whole
word, so it cancels any update of the word in flight, as an APB tap write does. Gradient
updates whose writes fall in the 64 cycles are discarded, and later updates start from the
preset values. ``CTRL.PRESET`` reads 1 until the
preset is done, 72 cycles after the core took the write. Software presets the taps with
adaptation off and no error frame pending.

Error-energy monitor
--------------------

For every complete error frame, accepted or not, the monitor sums er^2 + ei^2 of Ex and Ey over
all lanes and beats (26 bits) and holds the sum in ``ERR_ENERGY`` with the frame number in
``ERR_ENERGY_FRAME``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk``
     - 950 ps (1.052 GHz, the sample rate divided by 64)
     - everything but the APB side of the register file
   * - ``pclk``
     - 10 ns (100 MHz), asynchronous to ``clk``
     - the APB slave

Both resets are active low and asserted asynchronously. Each passes through a reset
synchronizer in its own domain, which releases it on the third rising edge of its clock. Every
other flip-flop has a synchronous reset behind that synchronizer, because the kit's scan
flip-flops have no asynchronous reset. In scan modes (``test_mode`` = 1) the synchronizers are
bypassed so that the resets are controlled from the pins.

All configuration and status lives in the ``clk`` domain and is reset by ``rst_n``. The APB slave
carries each access to it over one four-phase level handshake with held address and data, and
carries the read data back the same way. A level handshake recovers when either side is reset
in the middle of a transfer.

.. list-table:: Resets
   :header-rows: 1

   * - reset
     - minimum assertion
     - effect
   * - ``rst_n``
     - 64 cycles of ``clk`` (61 ns, six ``pclk`` periods)
     - Clears the core: sequencer, history, pipelines, error-store flags, configuration and
       counters. Tap memories keep their contents. The input and error ports accept no beat,
       ``out_valid`` is low from the first ``clk`` edge after ``rst_n`` falls, and APB accesses
       complete with ``pslverr``. Tap writes already under way, a preset's words among them, can
       land up to the third ``clk`` edge after ``rst_n`` falls.
   * - ``presetn``
     - 20 cycles of ``pclk`` (200 ns)
     - Clears the APB slave. The core runs on with its configuration. An access that the core
       had already taken is completed in the core and its result discarded.

The release of either reset is asynchronous, so it is resolved to within one edge. Beats sampled
at the first two edges after ``rst_n`` rises are ignored, beats from the fourth edge on are taken,
and the third edge can go either way. A frame that starts before the fourth edge may not be
seen. The APB slave learns of the core's reset through a synchronizer. Accesses
complete with ``pslverr`` until it has seen the release, up to three ``pclk`` cycles later.
After a core reset software must program ``CTRL``, ``REF_EXP`` and ``TAP_INDEX`` again, and repeat
a preset or tap load that the reset interrupted. After ``presetn`` an interrupted ``TAP_DATA``
access may or may not have advanced ``TAP_INDEX``, so software writes ``TAP_INDEX`` and repeats
the access.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - settings
   * - ``func``
     - ``clk`` 950 ps, ``pclk`` 10 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - both at 5 ns
     - ``scan_en`` = 1, ``test_mode`` = 1

Full scan covers every flip-flop but the synchronizer stages. Clock gates (the kit's ICG cell,
behind a wrapper) take ``scan_en`` as their test enable. Each partition has two chains and the top
has three of its own, two on ``clk`` and one on ``pclk``. Chains never mix clock domains.

Latency and throughput
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - requirement
   * - second input beat to second output beat
     - 10 cycles
     - 12 or fewer
   * - second error beat to its tap write
     - 11 to 74 cycles
     - 76 or fewer
   * - output frame spacing at full input rate
     - 64 cycles
     - 64

The bin-pair latency is spent as follows, counted in edges from the one (t) that samples the
second input beat at the west port register.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - t
     - west port register
   * - t+1
     - spine register
   * - t+2 to t+9
     - partition, input register to output register of the second output beat
   * - t+10
     - east port register, which presents the second output beat
   * - t+11, t+12
     - margin
