Pierre-FDEQ interface
=====================

This is what is seen at the ports and registers of ``fdeq`` and of its partition ``fdeq_part``.
Formats, equations and the gradient schedule are in the Pierre-FDEQ specification.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 950 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - input beat valid
   * - ``in_first``
     - in
     - 1
     - clk
     - first beat of an input frame
   * - ``in_exponent``
     - in
     - 4
     - clk
     - frame exponent, read with ``in_first``
   * - ``in_data``
     - in
     - 256
     - clk
     - input spectra, eight 32-bit lanes
   * - ``err_valid``
     - in
     - 1
     - clk
     - error beat valid
   * - ``err_first``
     - in
     - 1
     - clk
     - first beat of an error frame
   * - ``err_frame``
     - in
     - 4
     - clk
     - number of the input frame that the errors refer to, read with ``err_first``
   * - ``err_data``
     - in
     - 256
     - clk
     - error spectra, eight 32-bit lanes
   * - ``out_valid``
     - out
     - 1
     - clk
     - output beat valid
   * - ``out_first``
     - out
     - 1
     - clk
     - first output beat of slot 0 of a frame
   * - ``out_frame``
     - out
     - 4
     - clk
     - frame number, on every valid output beat
   * - ``out_data``
     - out
     - 320
     - clk
     - output spectra, eight 40-bit lanes
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address; bits [1:0] are ignored
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data, valid with ``pready`` on a read
   * - ``pready``
     - out
     - 1
     - pclk
     - transfer complete
   * - ``pslverr``
     - out
     - 1
     - pclk
     - transfer failed, valid with ``pready``
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     -
     - scan mode: bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19
     - clk, pclk
     - chains; bit 2p+j is chain j of partition p, bits 16 and 17 the top's ``clk`` chains and bit
       18 its ``pclk`` chain

Outputs other than ``prdata`` are driven from registers. ``out_data`` holds its last value when
``out_valid`` is low, except at the first ``clk`` edge of a core reset, where it can load once. While ``presetn`` is asserted ``pready``, ``pslverr`` and ``prdata`` are low.

Registers
---------

Every register is 32 bits in the ``clk`` domain and reset by ``rst_n``. Unlisted bits read 0 and
ignore writes.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000_0080
     - [0] ``ADAPT``: accept error frames. [1] ``PRESET``: write 1 to load the identity taps
       (ignored while a preset runs), reads 1 while the preset runs. [7:4] ``STEP``: step m, the
       update is scaled by 2^-(4+m). Each update takes the step as it stands at its visit
   * - 0x004
     - ``REF_EXP``
     - RW
     - 0
     - [3:0] reference exponent r
   * - 0x010
     - ``FRAME_COUNT``
     - RO
     - 0
     - input frames completed, wrapping
   * - 0x014
     - ``CUT_FRAMES``
     - RO
     - 0
     - input frames cut short, wrapping
   * - 0x018
     - ``ERR_ACCEPTED``
     - RO
     - 0
     - error frames accepted, wrapping
   * - 0x01C
     - ``ERR_REJECTED``
     - RO
     - 0
     - error frames rejected at their first beat, wrapping
   * - 0x020
     - ``ERR_DROPPED``
     - RO
     - 0
     - bin pairs dropped by the age check or at a buffer takeover, over all lanes, wrapping
   * - 0x024
     - ``ERR_ENERGY``
     - RO
     - 0
     - [25:0] sum of er^2 + ei^2 over the last complete error frame
   * - 0x028
     - ``ERR_ENERGY_FRAME``
     - RO
     - 0
     - [3:0] ``err_frame`` of that frame. [8] set once a complete error frame has been summed
   * - 0x030
     - ``TAP_INDEX``
     - RW
     - 0
     - [11:9] partition p, [8:7] term i, [6:2] slot s, [1] side b, [0] output o (0 for x)
   * - 0x034
     - ``TAP_DATA``
     - RW
     - 
     - tap H(b,o,i) of slot s in partition p: [15:0] real, [31:16] imaginary

An access to an unlisted offset, and a write to a read-only register, completes with
``pslverr`` and changes nothing. A read of ``TAP_DATA`` reads the tap that ``TAP_INDEX`` names,
and a write writes it. Either access then increments ``TAP_INDEX`` by one (from 4095 to 0), so
that a bank of taps loads with consecutive writes. A tap access holds ``pready`` low until the
partition has read or written the word, which takes at most 80 cycles of ``clk`` after the
request reaches the core, or after a running preset ends.

Collisions and ordering
-----------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - APB tap write to a word with a gradient update in flight
     - The write lands. The update's half for that tap, whose old value was read before the
       write, is cancelled, and its half for the other tap of the word lands. The next update of
       the tap starts from the written value.
   * - APB tap write to a macro that the gradient unit is writing
     - The write waits for a cycle in which the gradient unit does not write that macro.
   * - Tap read and write of one word on the same edge (filter, gradient or APB)
     - The read returns the written value.
   * - APB tap read under continuous traffic
     - Served by the filter's next read of the word, or on the edge after the next first beat of
       a frame, where the read takes the macro's read port and the filter reads the tap bank's
       copy of word 0. With a beat of a frame on every edge, frames start at most 64 edges apart,
       cut frames and frames off the grid included, so the read completes within the bound of
       80 cycles.
   * - APB tap read with no traffic
     - Served by a read of the tap access unit in the next cycle in which the macro is idle.
   * - Error-store write of a slot at the edge of its visit
     - Counts as not yet written. The slot is applied at the next visit, 64 cycles later.
   * - Error slot whose input has been overwritten, A + w outside 1 to 4
     - Dropped at its visit and counted in ``ERR_DROPPED``. The taps are unchanged.
   * - Gradient read of slot s and input-store write of slot s
     - The read comes first, three cycles ahead of the write.
   * - Error frame for a cut input frame, or for a frame before a core reset
     - Rejected at its first beat and counted in ``ERR_REJECTED``.
   * - Error frame cut by another first beat
     - Its unwritten slots are never applied. The new frame is accepted or rejected as usual.
   * - Input frame cut by ``in_valid`` falling or by another first beat
     - Counted in ``CUT_FRAMES``. Whole bin pairs are filtered, a half pair is discarded, and the
       frame's history entry stays invalid.
   * - Beat with ``in_valid`` or ``err_valid`` set outside a frame
     - Ignored.
   * - APB access while ``rst_n`` is asserted, or before the APB side has seen its release
     - Completes with ``pslverr``. A write changes nothing and a read returns 0.
   * - ``rst_n`` asserted during an APB access
     - The access completes, with or without ``pslverr``. A register write is lost to the reset
       anyway. A tap write that had reached its macro stays.
   * - ``presetn`` asserted during an APB access
     - The access is abandoned on the APB side. The core completes it, and the result is discarded.
   * - Gradient update whose tap write falls in a preset's 64 cycles
     - Discarded. The preset value stands.
   * - APB tap access while a preset runs
     - Waits until the preset is done.
   * - Beat at the first two edges after ``rst_n`` rises (the third can go either way)
     - Ignored. A frame that starts then is not seen, and its later beats are ignored.
   * - Error frame accepted into a buffer whose previous frame still has pending slots
     - The old slots are dropped at the new frame's first store write, and counted in the cycles
       that follow, one slot a cycle in each partition.
   * - Takeover on the edge of a visit of a pending slot of the buffer's previous frame
     - The visit stands, and the takeover does not count that slot. A visit of slot 0 on that
       edge is dropped and counted once, because the new frame's slot 0 is written there on that
       edge.
   * - Third acceptance into a buffer before the held frame's slot 0 reaches the store
     - Every slot-0 write takes the buffer over with its own frame's number, shift, group and
       age, also when a later frame has been accepted into the buffer since.
   * - Error first beat sampled at the edge at which its history entry is rewritten by a first
       beat or completed by a 64th beat
     - The lookup sees the entry as it stood before that edge.
   * - Both buffers pending for one slot at a visit (frames off the 64-cycle grid)
     - The buffer accepted first is applied. The other waits for the next visit.

Partition ports
---------------

The top drives every partition input from a spine register and samples every partition output
in a port or spine register. A partition samples its inputs at edge t+2 for a beat that the top's
port registers sampled at edge t.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, and the core reset already synchronized by the top (active low, synchronous).
       The partition registers it once more, so its outputs are low from the second edge at which
       ``rst_n`` is low, and a tap request not yet served is dropped
   * - ``in_valid``, ``in_first``
     - in
     - 1
     - accepted input beat, first beat of a frame. Beats of a frame come on consecutive cycles
       until the 64th, or until the top cuts the frame
   * - ``in_frame``, ``in_shift``
     - in
     - 4
     - frame number and alignment shift (two's complement, -4 to 4), read with ``in_first``
   * - ``in_data``
     - in
     - 32
     - the partition's input lane
   * - ``err_valid``, ``err_first``
     - in
     - 1
     - beat of an accepted error frame, first beat of such a frame
   * - ``err_buffer``
     - in
     - 1
     - error-store buffer of the frame, read with ``err_first``
   * - ``err_frame``, ``err_shift``
     - in
     - 4
     - input frame number n and its shift, read with ``err_first``
   * - ``err_group``
     - in
     - 3
     - tap group of the frame, read with ``err_first``
   * - ``err_data``
     - in
     - 32
     - the partition's error lane
   * - ``err_drop``
     - out
     - 1
     - one cycle for each slot dropped by the age check or at a buffer takeover
   * - ``out_valid``
     - out
     - 1
     - output beat valid
   * - ``out_data``
     - out
     - 40
     - the partition's output lane
   * - ``cfg_step``
     - in
     - 4
     - step m. An update takes ``cfg_step`` as sampled at the edge before its visit (edge v-1 for
       a visit at edge v, counted as in the Specification's Gradient schedule)
   * - ``tap_valid``, ``tap_write``
     - in
     - 1
     - tap request for one cycle, and whether it writes
   * - ``tap_preset``
     - in
     - 1
     - one cycle to start the 64-cycle identity preset of the tap bank. A tap request during the
       preset is served after it. Another ``tap_preset`` while the preset runs is not allowed (the
       top never sends one)
   * - ``tap_index``
     - in
     - 9
     - [8:7] term i, [6:2] slot s, [1] side b, [0] output o
   * - ``tap_wdata``
     - in
     - 32
     - tap to write
   * - ``tap_done``
     - out
     - 1
     - one cycle when a ``tap_valid`` request has been served. A preset gives none
   * - ``tap_rdata``
     - out
     - 32
     - tap read, valid with ``tap_done``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - the partition's two chains
