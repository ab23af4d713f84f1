Design review
=============

The plan was reviewed by reviewers who had no part in it. They worked concrete cases through it
cycle by cycle, recomputed its budgets and kept only the faults that they could show with a failing
case. R1 to R10 are the findings on the plan, R11 to R16 are cases raised later against the
specification, and R17 to R28 come from a second pass over the specification itself. The fixes
of all of them are in the specification.

Edges are counted at the port registers as in the specification. T is the edge that samples the
first beat of an input frame and E the edge that samples the first beat of an error frame.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 15

   * - id
     - failing case
     - severity
     - fix, or the reason for none
     - test or run
   * - R1
     - Stale error applied. An error slot written on the edge of the gradient's store read was
       taken as applied at the next filter read, so the store gave the slot of the frame accepted
       two frames earlier. With back-to-back beats one error phase in 64 hit every slot of every
       frame.
     - high
     - Each slot and buffer has a written flag. A slot is applied at the first visit after its
       store write, and a write on the edge of the visit counts as not yet written.
     - phase
   * - R2
     - Shift history too short. An error frame accepted at beat 62 or 63 of frame n+2 was applied
       in frame n+4, after frame n+4 had replaced frame n in a four-entry history, so all 32
       updates used the wrong shift (a factor of 4 for exponents 5 and 7).
     - medium
     - Eight history entries indexed by frame number modulo 8, each with its number and shift.
       The shift is kept with the error buffer at acceptance. The input store order (visit three
       cycles ahead of the input-store write) is stated.
     - exponent
   * - R3
     - Acceptance window unreachable. The downstream loop puts error frame n no earlier than input
       frame n+2, so a rule of one or two frames of age at the first beat rejected nearly every
       frame and the taps never adapted.
     - high
     - Acceptance needs only ``CTRL.ADAPT``, the 320-cycle blackout after a core reset and a valid
       history entry. The age is checked for each slot at its visit, and the slot is applied while
       1 <= (c - n) mod 16 <= 4.
     - late, workload
   * - R4
     - Input store overwritten under it. A 64-cycle pause in ``err_valid`` moved every slot of a
       frame accepted at two frames of age into frame n+5, where it met frame n+4's input.
     - high
     - The age check of R3 drops such slots and counts them in ``ERR_DROPPED``.
     - late, stop
   * - R5
     - APB tap access against updates. An APB tap write landing between the filter's read of a
       word and the gradient's write of it was overwritten by old + delta, and an APB tap read under
       continuous traffic had no read port.
     - medium
     - An APB write takes the write port in a cycle in which the gradient unit does not write that
       macro and cancels an update of the word whose old value was read before it. A read is
       served by the next read of the word, and on the edge after a frame's first beat it takes
       the read port while the filter reads the tap bank's copy of word 0, so frames cut by the
       next first beat cannot keep a word unread. Outcomes are listed in the interface
       specification.
     - apb, cutreads, gridreads
   * - R6
     - Error frames accepted on a 4-bit age alone. After a cut input frame or a core reset in
       mid-frame, an error frame numbered for the lost frame passed the age test and was paired
       with another frame's input.
     - medium
     - Each history entry has a valid bit, set when the frame completes, left clear for a cut
       frame and cleared by ``rst_n``. Only frames with a valid entry are accepted.
     - cut, resets
   * - R7
     - Tap bound depending on input traffic. A slot waiting its turn missed the 76-cycle bound
       after an input gap of 6 cycles or more and was never applied when input stopped.
     - high
     - The gradient unit reads the tap word itself when the filter does not, and visits go on
       along the grid of the latest frame start when input stops.
     - stop, gaps, tap latency of every run
   * - R8
     - Conjugate of -128. Forming X*(N-k) in 8 bits turns +128 into -128, so a full-scale bin gave
       an output wrong by 256j H in the filter and in the gradient.
     - low
     - The conjugate is folded into the multiplier's sums and never formed on its own.
     - extremes
   * - R9
     - Macro power underestimated. Liberty charges 1.345 pJ on each edge of each macro clock pin,
       about 5.8 mW for a macro with both clocks running, nearly three times the 2.0 and 2.6 mW
       used to share out the IR-drop limit.
     - medium
     - The grids over the macro columns and the top's M7 to M9 grid are sized for the Liberty
       figure, and every macro clock pin is gated by its port enable.
     - power and ir at both levels
   * - R10
     - Upper-row output legs longer than budgeted. P5's outputs travel about 575 um to the east
       port registers, not 520 um, and the ECO margin was worked out for the shorter leg.
     - low
     - Output legs are budgeted at 580 um on M6, and the ECO margin is derived for that length.
     - placed and routed timing of the output spine, ECO run
   * - R11
     - A gap in the input breaks the 76-cycle bound. A frame that starts k cycles off the grid
       moves the next visit of a pending slot by up to k cycles (with a 10-cycle gap, a slot
       written just after its visit reaches its taps 83 cycles after its second beat).
     - high
     - Idle time comes in whole frame periods, which keeps the grid, and visits go on along it
       when input stops, so the bound holds. The specification states the bound only for frames
       on the 64-cycle grid, which is the timing of the FFT that feeds the block.
     - stop, gaps, tap latency of every run. The cut run keeps error slots clear of its off-grid
       frame starts because the tap-latency goal covers it too.
   * - R12
     - Tap word read and written on one edge. A frame that starts three beats into the previous
       one makes the old slot 0 visit (T-2) write words 0 and 1 at T+4 and T+5, the edges at which
       the filter reads them for the new frame. The macro returns an undefined word for such a
       read.
     - medium
     - The read returns the written value, for filter, gradient and APB reads alike, which needs a
       bypass around every tap macro.
     - apb, cut (early first beat at beat 3 with slot 0 pending)
   * - R13
     - Age check accepting an error whose input was overwritten in a gap. A pause in ``err_valid``
       lets a slot reach its visit after frame n+4 has rewritten its input store location.
     - high
     - The visit takes c = F + w and applies the slot only while 1 <= (c - n) mod 16 <= 4, else
       drops and counts it. This holds for pauses up to 823 cycles at a loop delay of 197 cycles.
       Longer pauses alias, see R19.
     - late, stop
   * - R14
     - APB tap read hanging with no traffic. With input stopped the filter never reads the word
       that a read waits for.
     - medium
     - The tap access unit reads the word itself in a cycle in which neither the filter nor the
       gradient unit reads that macro. A tap access ends within 80 cycles of reaching the core.
     - apb, stop, tap reads after traffic in every run
   * - R15
     - Registers and core holding different configurations after a reset of one domain.
     - medium
     - All configuration and status live in the ``clk`` domain and are reset by ``rst_n``.
       ``presetn`` clears only the APB slave, so no second copy exists. Software programs the
       registers again after ``rst_n``.
     - resets
   * - R16
     - Error frames from before a core reset matched to new input frames. Numbering restarts at 0,
       and an old error frame numbered 0 arrives after the new frame 0 completes.
     - medium
     - ``rst_n`` clears every history valid bit, and error frames are rejected for 320 cycles
       after the release. With a reset of at least 64 cycles this outlasts every old error frame
       that meets the loop's 320-cycle limit.
     - resets
   * - R17
     - Written flags cleared at acceptance. Error frames A, B and C run back to back, and A starts
       on input beat 61 (E = T+61). Each slot s of A is written on the edge of its visit and
       waits to E+2s+68. C, which reuses A's buffer, is accepted at E+128 and clears A's flags before slot 31 is visited at E+130
       (slot 30 falls on E+128 itself). At E = T+62 slot 31 (E+129) is lost the same way. Bin pairs
       248 to 255 never adapt at these phases, and ``ERR_DROPPED`` does not count it. C's number,
       shift and group would also replace A's before A's last slots are applied.
     - high
     - A flag is cleared only by the visit that consumes it and by ``rst_n``. A buffer takes the
       next frame's number, shift and group at that frame's first store write (E'+4), and a slot of
       the old frame still pending then is dropped and counted. On the grid the last old visit
       (E+130) comes before the first new write (E+132).
     - phase, with the taps of slots 30 and 31 checked
   * - R18
     - Loop limit longer than the apply window. Error frame n starting at T+260 meets the stated
       320-cycle limit, yet every slot is written after its visit in frame n+4 (T+2s+257) and meets
       its next visit in frame n+5, so all 256 bin pairs are dropped. Any frame starting after
       T+252 loses every slot.
     - high
     - The loop limit becomes a second beat of slot s of error frame n sampled no later than
       T+2s+253, which is a first beat within 252 cycles for a frame without pauses. The 320-cycle
       blackout after a core reset stays.
     - late (loop delays of 252 and 253 cycles), workload
   * - R19
     - 4-bit age aliasing. At a loop delay of 197 cycles, an error frame that pauses 824 to 1079
       cycles before slot s writes it during frame n+16 or later. The visit in frame n+17 sees c =
       n+17, (c - n) mod 16 = 1, and applies the slot to frame n+16's input with frame n's shift.
     - medium
     - The partition keeps for each buffer A = (F - n) mod 16 at acceptance, adds one at every
       frame start and saturates at 7. A slot is applied while 1 <= A + w <= 4.
     - late, with one pause of 824 to 1079 cycles
   * - R20
     - Two buffers pending at one visit. Input frame m at T, frame m+1 at T+66 (two cycles late),
       error frames A at T-2 and B at T+62. For s >= 1, A's slot s is written at T+2s+2, just after
       its visit, B's at T+2s+66, and the next visit is T+2s+67 on the new grid. Both are pending,
       against the stated limit of one, and which is applied is not defined.
     - medium
     - The buffer accepted first is applied and the other stays pending to the next visit, where
       its age is checked.
     - cut (frame start two cycles late under back-to-back error frames)
   * - R21
     - One tap against a 64-bit macro word. Word 2s+b holds H(b,x,i) and H(b,y,i), and the memory
       wrapper ties the write mask to all ones. An APB write of H(0,x,2) writes the whole word, and
       it is not defined whether the in-flight update of H(0,y,2) is cancelled or kept, nor whether
       the write carries the old or the updated H(0,y,2).
     - medium
     - The wrapper exposes the two 32-bit halves of the write mask. An APB write writes its half
       only and cancels only that half's in-flight update, and the gradient write masks a
       cancelled half.
     - apb, with the partner tap of the written one checked
   * - R22
     - Preset overwritten by a late update. The preset writes word j at P+j. With slot 31 visited
       at P+58, the filter reads word 62 at P+61, the preset writes it at P+62, and the update
       writes old + delta at P+64, after the window, over the identity. Word 63 behaves the same
       for visits at P+57 and P+58. Software cannot check the rule of no error frame pending,
       because no register shows it.
     - low
     - Each preset word write cancels an in-flight update of that word whose old value was read
       before it, as an APB write does.
     - apb, with a preset during an update sweep
   * - R23
     - Tap access bound behind a preset. A ``TAP_DATA`` write issued right after ``CTRL.PRESET``
       reaches the core about 45 cycles after the preset started, waits to cycle 72 and then up to
       64 cycles for the word, about 95 cycles against the stated 80.
     - low
     - The bound becomes at most 80 cycles after the request reaches the core or after a running
       preset is done. The ``presetn`` minimum of 200 ns still covers this (about 175 ns).
     - apb, resets
   * - R24
     - Reset release edge. The reset synchronizer wrapper has two stages, so the synchronized reset
       rises after the second edge and a beat sampled at the third edge is taken, where the
       interface says it is ignored. An asynchronous release also leaves one edge uncertain.
     - low
     - Either a third stage in the wrapper or the specification changed to match two stages. It
       should state that edges 1 and 2 are ignored, edge 3 may be taken and every later edge is
       taken (one edge later with three stages).
     - resets
   * - R25
     - ``rst_n`` during an APB write. The interface says the access completes with ``pslverr`` and
       a write the core performed stays, but the reset clears ``CTRL``, ``REF_EXP`` and
       ``TAP_INDEX``. If the acknowledge reached the APB side before it saw the reset, the access
       ends without error.
     - low
     - The outcome is either OKAY or ``pslverr``. Register writes are lost to the reset, and a tap
       write that reached its macro stays.
     - resets
   * - R26
     - Software state after a reset. ``presetn`` during a ``TAP_DATA`` write leaves unknown
       whether the tap was written and ``TAP_INDEX`` advanced, so the rest of a bank load can land
       one tap off. ``rst_n`` during a preset leaves the taps part identity.
     - low
     - After ``presetn`` software writes ``TAP_INDEX`` again and repeats the interrupted access.
       After ``rst_n`` it also repeats an interrupted preset or tap load.
     - resets
   * - R27
     - Latency table. The register stages listed add up to 13 (with the margin) against a bound of
       12, because the west port register sits on edge t itself.
     - low
     - The table counts edges: port register t, spine t+1, partition input register t+2, partition
       output register t+9, east port register t+10, margin 2.
     - workload (output latency figure)
   * - R28
     - No room in the upper row. Three 96 um partitions with 10 um channels fill x = 0 to 308
       exactly, so P5 touches the west edge and P7 the notch, beside the frame-timing block, and a
       partition cannot grow.
     - low
     - Upper-row channels of 6 um, with P5 to P7 at x = 4, 106 and 208, leave 4 um at both ends.
     - floorplan check, top-level placement
