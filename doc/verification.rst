Verification
============

Pierre-FDEQ is verified against a reference model of ``fdeq`` written in Python. The model takes
the same port values as the top level, one set per clock edge, and gives the outputs, the taps and
the registers that the design must show. A generator drives the model with a fixed set of
traffic cases and writes each case as plain hex files, which the testbench replays against the
design. The cases are kept in the repository, so every run compares against the same expected
values.

Reference model
---------------

The model (``model/fdeq_model.py``) works edge by edge at the top's port registers. Edge j is the
edge at which the port registers sample stimulus line j, and the model returns the outputs just
after that edge. The arithmetic is exact to the bit: products, sums, rounding, saturation,
alignment shifts, gradients and the tap format follow the Pierre-FDEQ specification, sections
Equalizer and Adaptation. The model keeps every tap of all eight partitions, the eight-entry frame
history, the four-frame input store, both error-store buffers with their written flags, the
buffer values held from acceptance until the takeover, and every register of the map.

The partition pipeline is not modelled stage by stage. The model places each event at the edge
that the specification gives for it, counted from the port edge of the beat that causes it.

.. list-table:: Events in the model, for a second input beat sampled at edge t, a second error
   beat sampled at edge W and a visit at edge v
   :header-rows: 1

   * - event
     - edge
   * - filter read of word 2s+b, side b
     - t+3+b
   * - input-store write of slot s
     - t+3
   * - output beat of side b
     - t+9+b
   * - error-store write and written flag
     - W+3
   * - gradient read of the old taps, side b
     - v+3+b
   * - gradient tap write, side b
     - v+6+b, and v+7 for the single side of a group with ``UPDATE_FRAMES`` = 8

A frame start sampled at edge T reaches the partitions at T+2. Visits follow the grid of the
latest start that has reached them, and the age check takes F from the same start. The buffer
ages rise at T itself, so the check at T+1 takes a buffer's age as one lower. A frame that
starts off the grid cancels a visit of the old grid at T or T+1, and the slot keeps its written
flag for the new grid, which first visits slot 0 at T+65. A visit sees the stores as they stood
before its edge, and on every edge tap writes come before tap reads, so a read returns a word
written on the same edge. A visit that comes while the slot's previous update is still being
written, which only a start off the grid allows, is applied at once, and its reads of the old
taps fall on or after that update's writes. A tap is kept as one value, and the word of two taps
matters only for the write port and for cancellation. An APB tap write lands at the first edge
at which the gradient unit does not write that macro, and cancels only its own half of an update
in flight. A preset during traffic writes word j of every macro at the j-th edge of its 64,
discards every gradient write in those edges, and cancels updates of each word in flight.

An error first beat takes its history entry as it stood before its edge. The values held from
acceptance are kept for each accepted frame, and its slot 0 write takes the buffer over with
them, also when a later frame has been accepted into the buffer since. A visit of slot 0 on the
edge of its buffer's takeover is dropped and counted, because the new frame's slot 0 is written
there on that edge. A visit of another slot on that edge stands, and the takeover does not count
it.

Register accesses in setup and in the final checks happen between edges with the core idle, so
the APB handshake, ``pclk`` and ``presetn`` are outside the model. A tap access during traffic is
placed at an edge chosen by the generator. Scan is not modelled. A core reset is modelled as an
edge count from the release, with a switch for the third edge, which may go either way. The
switch also places the end of the blackout, which takes error first beats from the 322nd edge
after ``rst_n`` rises, or from the 323rd when the third edge takes no beats.

The model also logs what the cases need for their figures: the edge of every visit and its
outcome (cancelled visits included), every tap write, the latency of every output pair, and the
latency from each applied error slot's second beat to its last tap write.

Undefined situations
~~~~~~~~~~~~~~~~~~~~

The specification leaves one situation open. The model notes it, and the generator refuses any
case in which it occurs.

.. list-table::
   :header-rows: 1

   * - situation
     - open point
   * - first beat at the third edge after ``rst_n`` rises
     - seen or not, since the release is resolved to within one edge

Some outcomes that the specification does define can still exceed the 76-cycle tap bound: a
slot that waits a sweep because both buffers are pending, a slot whose visit is cancelled, and a
slot left pending when a frame starts off the grid, which waits for the new grid (until T+65 for
slot 0). The generator refuses any case whose tap latency exceeds 76 cycles, off-grid starts
included.

Self-tests
~~~~~~~~~~

``model/test_model.py`` checks the model against values worked out by hand, and the generator's
masking of outputs on one small case, and ends with the line ``N passed, N failed``.

.. list-table::
   :header-rows: 1

   * - test
     - behaviour
   * - ``test_unity_tap_passes_input``, ``test_minus_128_plain_and_conjugated``,
       ``test_sat10_both_ways``, ``test_rshift_rounding``, ``test_sat16``, ``test_groups``
     - arithmetic, the folded conjugate at -128, rounding and tap groups
   * - ``test_output_timing``
     - filter reads at t+3+b and outputs at t+9+b
   * - ``test_store_write_before_visit_is_applied``,
       ``test_store_write_on_visit_edge_waits_a_sweep``
     - a store write on the edge of the visit waits one sweep
   * - ``test_takeover_drops_pending_slots``
     - flags survive acceptance, and the takeover at slot 0 drops and counts the old slots
   * - ``test_held_age_rises_at_frame_start``, ``test_age_saturates_over_long_pause``
     - the age rises while held and saturates at 7
   * - ``test_age_check_counts_stored_latest``
     - the age check 1 <= A + w <= 4 with input stopped
   * - ``test_loop_limit``
     - a frame started 252 cycles after its input frame is applied, one started at 253 is
       dropped
   * - ``test_first_accepted_buffer_applied_first``
     - with both buffers pending, the one accepted first is applied
   * - ``test_history_lookup_before_edge``
     - an error first beat on the edge of its entry's 64th beat or rewrite sees the entry as it
       stood before
   * - ``test_third_acceptance_takes_over_with_own_values``
     - a slot 0 write takes the buffer over with its own frame's values after a later frame was
       accepted into the buffer
   * - ``test_takeover_on_visit_of_slot_zero``
     - a visit of slot 0 on the edge of its buffer's takeover is dropped and counted once
   * - ``test_revisit_takes_taps_after_previous_write``
     - with ``UPDATE_FRAMES`` of 2, 4 and 8, slot 1 visited again four edges after its update,
       following a start off the grid, is applied at once and takes the taps that update wrote
   * - ``test_off_grid_start_cancels_old_visits``
     - a start off the grid cancels the old grid's visit at T+1 or at T, the slot is applied
       on the new grid, and slot 0 is first visited at T+65
   * - ``test_partitions_see_frame_two_edges_late``
     - at T+1 of a start on the grid the age check still takes the previous frame as F, here
       a frame cut after one beat (w = 0)
   * - ``test_single_side_group_written_late``
     - with ``UPDATE_FRAMES`` = 8 the single side is written 7 cycles after the visit
   * - ``test_apb_write_cancels_own_half``
     - an APB write in flight cancels its own half of the update, and the other half lands
   * - ``test_preset_cancels_update_in_flight``
     - preset writes cancel updates in flight and discard gradient writes in their 64 edges
   * - ``test_blackout_after_core_reset``, ``test_third_edge_after_reset``,
       ``test_blackout_ends_319_cycles_after_first_taking_edge``
     - beats after a core reset, and the blackout to the edge with the third edge taken or not
   * - ``test_lone_write_masks_only_reads_between_its_landings``
     - the generator masks only the output beat of a filter read that falls between the
       first and last landing of a tap write that no update meets

Case files
----------

Each case is a folder ``tests/cases/NAME`` that holds the files below. The hex files are plain
``$readmemh`` text with one word per line and nothing else, and a note on how they were made is
kept in ``tests/cases/README.rst``.

.. list-table::
   :header-rows: 1

   * - file
     - word
     - contents
   * - ``setup.hex``
     - 48 bits, 12 hex digits
     - accesses made over APB after reset and before traffic
   * - ``stim.hex``
     - 544 bits, 136 hex digits
     - port inputs, one line per ``clk`` cycle of traffic
   * - ``expect.hex``
     - 336 bits, 84 hex digits
     - port outputs, one line per stimulus line
   * - ``check.hex``
     - 48 bits, 12 hex digits
     - accesses made over APB after traffic, with expected values
   * - ``during.hex``
     - 48 bits, 12 hex digits
     - tap accesses started while the stimulus runs, in the cases ``apb``, ``cutreads`` and
       ``gridreads``
   * - ``figures.txt``
     - text
     - figures of the case from the model, one name and value per line
   * - ``expect_u2.hex``, ``expect_u8.hex``
     - 44 bits, 11 hex digits
     - partition 0's outputs with ``UPDATE_FRAMES`` of 2 and 8, one line per stimulus line, in
       the cases without ``during.hex``
   * - ``taps_u2.hex``, ``taps_u8.hex``
     - 32 bits, 8 hex digits
     - partition 0's taps at the end with ``UPDATE_FRAMES`` of 2 and 8, words 0 to 511 in
       tap-index order, in the cases without ``during.hex``

Setup, check and during-traffic accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These three files share one word format and are performed in order up to a word of kind 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [47:44]
     - kind
   * - [43:32]
     - register byte offset or tap index
   * - [31:0]
     - data

.. list-table::
   :header-rows: 1

   * - kind
     - file
     - access
   * - 0
     - all
     - end of the file
   * - 1
     - setup
     - register write of the data
   * - 2
     - setup
     - tap write: ``TAP_INDEX`` set to the address, then ``TAP_DATA`` written with the data
   * - 3
     - check
     - tap read of the tap at the address, expecting the data
   * - 4
     - check
     - register read, expecting the data
   * - 5
     - setup
     - the number of stimulus lines, as the first word
   * - 6
     - setup
     - preset: ``CTRL`` written with the data, which has ``PRESET`` set, then polled until
       ``PRESET`` reads 0
   * - 7, 8
     - check
     - tap read with two acceptable values, the data of the kind 7 word and of the kind 8 word
       that directly follows it
   * - 9
     - during
     - tap write of the data to the tap at the address
   * - 10
     - during
     - the data is the stimulus line at which the next access starts
   * - 11
     - during
     - tap read of the tap at the address, expecting the data

Setup starts after reset and at least 320 ``clk`` cycles after its release. Every case begins with
a preset, so every tap is known before traffic. The checks run after the last stimulus line. Kinds
7 and 8 cover a tap whose final value depends on whether a tap write during traffic landed before
or after a gradient update read the word. A kind 11 read names a tap that no update writes in the
160 lines from its start, and the testbench fails a tap access during traffic that takes more than
80 ``clk`` and 7 ``pclk`` cycles, 154 lines at a 10 ns ``pclk``. Register reads of ``TAP_DATA``
advance ``TAP_INDEX``, so the order of the checks matters.

Stimulus and expected outputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Line j of ``stim.hex`` is applied so that the top's port registers sample it at edge j, and line j
of ``expect.hex`` is the value of the outputs just after edge j.

.. list-table:: ``stim.hex``
   :header-rows: 1

   * - bits
     - port
   * - [255:0]
     - ``in_data``
   * - [511:256]
     - ``err_data``
   * - [515:512]
     - ``in_exponent``
   * - [519:516]
     - ``err_frame``
   * - [520]
     - ``in_valid``
   * - [521]
     - ``in_first``
   * - [522]
     - ``err_valid``
   * - [523]
     - ``err_first``
   * - [543:524]
     - zero

.. list-table:: ``expect.hex``
   :header-rows: 1

   * - bits
     - contents
   * - [319:0]
     - ``out_data``
   * - [323:320]
     - ``out_frame``
   * - [324]
     - ``out_valid``
   * - [325]
     - ``out_first``
   * - [326]
     - ``out_data`` of this line is not compared
   * - [335:327]
     - zero

``out_valid`` and ``out_first`` are compared on every line, and ``out_frame`` and ``out_data`` only
where ``out_valid`` is expected to be 1. Bit 326 marks output beats whose value depends on when a
tap write during traffic landed. The stimulus ends with at least 100 idle lines, after which
every output and tap write has drained. In the cases ``gaps`` and ``cut`` the fields that the
block must ignore (data without a valid beat, exponent and frame number off the first beat) carry
random values.

At line 0 the model stands as after a core reset long past: the blackout is over, frame
numbering and the count of accepted error frames are at 0, every counter is zero, the sweep grid
is undefined until the first frame start, and the taps are as ``setup.hex`` left them.

Figures
~~~~~~~

.. list-table:: ``figures.txt``
   :header-rows: 1

   * - name
     - value
   * - ``stimulus_lines``
     - lines of ``stim.hex`` and ``expect.hex``
   * - ``max_tap_latency_cycles``, ``min_tap_latency_cycles``
     - cycles from an applied slot's second error beat to its last tap write
   * - ``max_out_latency_cycles``, ``min_out_latency_cycles``
     - cycles from a bin pair's second input beat to its second output beat
   * - ``applied_slots``
     - error slots applied to the taps
   * - ``dropped_slots``
     - error slots dropped by the age check
   * - ``replaced_slots``
     - error slots dropped when a new frame took over their buffer
   * - ``cancelled_visits``
     - visits of pending slots cancelled by a frame start off the grid

Every slot dropped either way adds 8 to ``ERR_DROPPED``, one for each lane. The testbench does not
read ``figures.txt``.

Cases
-----

The testbench runs one case for each ``+test=NAME``. Every case keeps its tap latency within 76
cycles, and in every case the output latency is 10 cycles for each bin pair.

.. list-table::
   :header-rows: 1

   * - case
     - traffic
   * - ``workload``
     - Preset, ``STEP`` 5 with ``ADAPT``, ``REF_EXP`` 4 and 64 random tap writes over every
       partition and term. 40 contiguous input frames of full-range data with exponents 3 to 5,
       and error frames for frames 0 to 36 three frames later (first beat 197 cycles after the
       input frame's), with errors from -20 to 20. 64 taps and every register are checked.
   * - ``gaps``
     - As ``workload``, with 0 to 2 idle frame periods between input frames, loop delays of 2 to
       4 frames, and error beats valid on about 70% of cycles.
   * - ``stop``
     - 10 contiguous frames, then 10 frame periods without input while error frames for frames 6
       to 9 are applied by the gradient unit's own reads, then 4 frames on the same grid. After
       a pause a frame is cut after one beat and the next starts on the grid at 1728. A second
       error frame for frame 10 then has slot 0 applied at 1729, because the partitions still
       see the cut frame, and slots 1 to 31 dropped.
   * - ``late``
     - Loop delays of 4, 5 and 6 frames and error pauses of 64 cycles and more. Error frames that
       start 252 cycles after their input frame are applied whole, and those that start 253,
       261 and 319 cycles after it are accepted with every slot dropped.
   * - ``phase``
     - Error frames whose first beat comes at beats 60, 61, 62 and 63 of input frame n+2, under
       continuous traffic. Five error frames are accepted in every six input frames, so each of
       these beats is taken with both buffers, and a frame that starts at beat 63 takes over
       either buffer on the edge at which the partitions see the next input frame start.
   * - ``exponent``
     - Exponents that change every frame and include 0 and 15, ``REF_EXP`` 7, and error frames
       accepted at beats 62 and 63 of frame n+2 and applied in frame n+4.
   * - ``cut``
     - Input frames cut by ``in_valid`` falling after 37 and after 20 beats and by an early first
       beat, stray beats, rejected error frames for cut frames and for a rewritten history
       entry, an error frame cut by a new first beat, and frames that start off the 64-cycle
       grid at 434 and 642. Slot 0 of the error frame for frame 3, written at 398, waits for
       the grid of 434 and is dropped by the age check at 499, where the next frame's slot 0
       waits a sweep behind it. The start at 642 cancels the visit of a pending slot at 643.
       The slot is applied at 659, so the new frame is filtered with that word's old taps.
       An error frame is accepted into a buffer whose previous frame still has 26 slots
       pending, which are dropped at the takeover. After a pause the input resumes on the grid.
       Error frames for frames 18 and 19 are cut after slot 0, and a one-beat frame for 19 is
       accepted before the next frame for 19, which takes over the second frame's buffer at
       1603. The visit of slot 0 at that edge applies the first frame's slot 0 from the other
       buffer, and the takeover drops the slot 0 that waited behind it. After a one-beat frame
       that moves the buffers along, error frames for frames 21 and 22 are cut after slot 7
       and repeat this at the visit of slot 7 at 1809, with the buffers exchanged. Four frames
       that start on the grid are cut at beat 3 by frames that start three edges later. The
       visit of slot 0 at beat 1 writes words 0 and 1 of its term on the edges at which the
       filter reads them for the new frame, so the new frame takes the written taps, once for
       each term. In frames 36 to 45 error frames are cut by one-beat frames, each followed on
       the next edge by a frame accepted into the cut frame's buffer. At 2446 a cut frame's slot
       0 reaches the store after such an acceptance, takes the buffer over with its own frame's
       values and is applied at 2447. At 2575 the next frame's slot 0 is written on the visit
       of the cut frame's slot 0, which is dropped and counted, and at 2713 the visit of slot 5
       stands on the edge of its buffer's takeover. Frame 46 starts
       off the grid at 2834, and slot 1, updated at 2833, is visited again at 2837 for the same
       tap group and takes the taps of that update. The taps of slot 8, of words 0 and 1, and
       of slots 0, 1 and 5 in two partitions are checked.
   * - ``extremes``
     - -128 in every component, taps at the 16-bit extremes written over APB, outputs saturating
       both ways, ``STEP`` 0 so that taps saturate, and shifts of -4 and +4. Frames 16 to 48
       then carry a chain of error frames, one a sweep, each for the frame three before the
       sweep's. The frame of a sweep ends with slot s and is cut by a one-beat frame, so the
       next frame of the chain is accepted into the same buffer and takes it over with its slot
       0 write on the visit of slot s. That visit stands. This happens for slots 1 to 16 in
       buffer 0, at 1027 and every 66 edges to 2017. Two one-beat frames then move the chain to
       buffer 1, where slot 8 follows at 2129 and slots 17 to 31 at 2211 and every 66 edges to
       3135. The generator refuses the case unless the model applies each of these 32 slots on
       the edge of its buffer's takeover, and ``ERR_DROPPED`` must read 0 at the end.
   * - ``apb``
     - Traffic as in ``workload`` with loop delays of 2 and 3 frames, and tap reads of stable
       taps during traffic. The error frame for frame 13 pauses before slot 16 and is
       cut after it by the frame for 14, which starts at beat 60 of frame 16. Both buffers are
       pending at the visit of slot 16 at 1121, so frame 14 updates term 2 of every slot but
       16 in that sweep. A tap write of word 34 of term 2 that arrives while slots 0 to 15 are
       written waits for the free edge at 1127, which falls between the read and the write of
       slot 17's update, so that update writes only the other half of the word. The tap has
       two acceptable values, and the other half of the word one. The error frame for frame
       21 pauses before slot 17, so slots 17 to 31 of term 0 are applied a sweep late and the
       term's macro is not written before slot 17's update reads word 34 at 1638. A second
       tap write, to the y tap of that word in partition 0, starts at 1626 and lands before
       the read or after it, and is checked the same way. In the testbench it lands at 1640,
       the second edge of the update's cancel window, where the first write lands on the
       first. The sweeps from 192, 512, 896 and 1728 update terms 0, 1, 3 and 2, and after
       each partition 1 writes the y tap of the term's word 0. The write waits for the free
       edge at the end of the sweep, three edges after the next frame has read word 0, and a
       read of word 1 of the term follows in that frame. The read waits for the next first
       beat and steals its edge, so the filter takes word 0 from the tap bank's copy, and that
       frame's output beat of slot 0 is compared with the written tap.
   * - ``cutreads``
     - Adaptation off, a preset, and input frames cut by the next first beat with no idle edge
       between them: 45 frames of 20 beats, which reach slots 0 to 9, then 15 frames of 62 beats,
       which reach slots 0 to 30. Five tap reads during traffic name slots that no frame reaches
       (slot 27 of term 0 and slot 12 of term 3 under the short frames, slot 31 of terms 0, 1 and
       2 under both), in four partitions and both halves, and each must complete within the
       interface's bound with the value written before the traffic. The filter reads every tap
       macro on every edge of this traffic, so each read is served on the edge after a frame's
       first beat, where it takes the read port and the filter reads the tap bank's copy of
       word 0.
   * - ``gridreads``
     - Frames on the grid with adaptation on, and error frames of two beats, each cut by the
       next, so that word 0 of every macro is updated once a frame and every other tap stays
       put. Six tap reads of slot 1 in six partitions, all four terms and both halves, each
       start in a frame in which the model changes word 0 of the read's term after the filter
       has read it, and after the filter has read the read's own word, so each steals the edge
       after the next first beat. The filter's outputs of slot 0 in the next frame then depend
       on the copy of word 0 having taken that update.

.. list-table:: Figures of the cases
   :header-rows: 1

   * - case
     - lines
     - tap latency (cycles)
     - applied
     - dropped
     - replaced
     - cancelled visits
   * - ``workload``
     - 2731
     - 66
     - 1184
     - 0
     - 0
     - 0
   * - ``gaps``
     - 2667
     - 11 to 74
     - 625
     - 15
     - 0
     - 0
   * - ``stop``
     - 1902
     - 66
     - 449
     - 31
     - 0
     - 0
   * - ``late``
     - 1902
     - 11 to 66
     - 101
     - 219
     - 0
     - 0
   * - ``phase``
     - 1646
     - 11 to 74
     - 544
     - 0
     - 0
     - 0
   * - ``exponent``
     - 1451
     - 72 to 73
     - 384
     - 0
     - 0
     - 0
   * - ``cut``
     - 3136
     - 11 to 75
     - 646
     - 1
     - 36
     - 5
   * - ``extremes``
     - 3246
     - 12 to 72
     - 923
     - 0
     - 0
     - 0
   * - ``apb``
     - 2030
     - 11 to 75
     - 753
     - 0
     - 0
     - 0
   * - ``cutreads``
     - 1940
     - none
     - 0
     - 0
     - 0
     - 0
   * - ``gridreads``
     - 2670
     - 66
     - 36
     - 0
     - 0
     - 0

Besides the model's own notes, the generator checks each case as it writes it. The model must be
idle with no slot pending at the end, the drain must be at least 100 lines, ``ERR_DROPPED`` must
equal 8 for each dropped or replaced slot, and the tap latency must stay within 76 cycles. For
every error frame whose input frame and the four after it are whole and contiguous, each slot
must be applied exactly when its second beat comes by edge T+2s+253, unless it was replaced or
waited for the other buffer.

A tap write during traffic can land on any line from its start line to the line before the next
access starts, and on 250 lines at most, because the testbench starts an access only after the one
before it has completed. Every case is run with each write landing on its start line. A write whose
tap nothing else writes from its start line to seven lines after its last landing, so that no
update reads the tap while the write can land, is run once more landing on its last line. Both runs
must end with the same taps, and only the outputs that differ between them are masked. Each of
these must come from a filter read of the written word between the two landings. Every other write
is tried on each line on which it can land, with the earlier writes landed, and must give exactly
two final values. Such writes need a partition of their own. Every combination of their early and
late landings is then run, each tap must end with the value of its own write's landing, and every
output of the written slot and side from the write's start line on is masked. An output that
differs between any run and the first must be masked.

Regenerating and checking
-------------------------

Run from the repository root:

.. code-block:: text

   python3 model/test_model.py          # self-tests of the model
   python3 model/gen_cases.py           # writes tests/cases again and prints the figures
   python3 model/gen_cases.py --check   # regenerates into a temporary folder and compares

The check prints each file that differs and ends with ``N files checked, N differ``. It fails on
any difference, so the folders must never be edited by hand. A change of the model or of a case
is followed by a regeneration. The seeds of the cases are fixed in the generator, and a full run
takes about 20 seconds (22 s for ``--check`` on this machine, with the size files).

Testbench
---------

The testbench's runs are described in the testbench itself.

Other sizes of the partition
----------------------------

The block is built with ``UPDATE_FRAMES`` = 4, and the top's testbench and the sign-off
command's benches run that build alone. ``UPDATE_FRAMES`` = 8 builds the gradient unit with one
multiplier and its own tap-word stage, and ``UPDATE_FRAMES`` = 2 with four multipliers and two
write lanes, so neither is simulated by them. ``tb/fdeq_sizes_tb.sv`` runs the top's testbench
on a case and, beside it, partition 0 built with each of the two other sizes, each behind a copy
of lane 0's spine stages. The copies take the top's own signals for lane 0, so they see the
traffic, the setup and the tap accesses that the top's partition 0 sees. The tap group is the
one exception: the top's sequencer numbers the groups of accepted error frames modulo 4, and a
top built with ``UPDATE_FRAMES`` = U numbers them modulo U (specification, Gradient schedule),
so each copy takes the sequencer's count of accepted frames modulo its own U, as the
sequencer's one line that uses the parameter would give it.

Each size is judged against the reference model run with that size on the case's setup and
stimulus (``expect_uU.hex`` and ``taps_uU.hex``): lane 0 of the east port register after every
stimulus line, with ``out_data`` compared where the model has an output beat and the valid flag
on every line; ``err_drop`` on every edge against the top's partition 0, whose drops the model
gives for every size; every tap read of partition 0 after the traffic, at the copy's tap port;
and every word of the copy's four tap macros at the end of the run, read in the macro models.
The top's own checks run as in the top's testbench. ``scripts/sizes_bench.py`` builds the bench
with Verilator, runs the eight cases that have no tap access during traffic, and passes a run
only when the top's bench prints ``BENCH PASS`` once and each size prints one ``SIZE U PASS``
line with lines, output beats and 512 tap words compared, and no line reports a failure. It is
part of ``make ci`` (``make ci-sizes``), and its own tests, in ``scripts/tests``, fail it on a
damaged word of ``taps_u8.hex`` and of ``expect_u2.hex``, a shortened ``expect_u8.hex``, a
missing ``taps_u2.hex``, an unknown case, a missing Verilator and the RTL fault below.

.. list-table:: ``python3 scripts/sizes_bench.py`` at commit 852213d, both sizes
   :header-rows: 1

   * - case
     - lines
     - output beats
     - tap reads
     - drop pulses
   * - ``workload``
     - 2731
     - 2560
     - 12
     - 0
   * - ``gaps``
     - 2667
     - 1280
     - 8
     - 15
   * - ``stop``
     - 1902
     - 960
     - 8
     - 31
   * - ``late``
     - 1902
     - 1792
     - 8
     - 219
   * - ``phase``
     - 1646
     - 1536
     - 8
     - 0
   * - ``exponent``
     - 1451
     - 1280
     - 8
     - 0
   * - ``cut``
     - 3136
     - 2742
     - 28
     - 37
   * - ``extremes``
     - 3246
     - 3136
     - 8
     - 0

All eight cases pass with both sizes, each with the 512 tap words of partition 0 compared at the
end. ``scripts/tests/size_faults.py`` puts fifteen faults one at a time into a copy of the gradient
unit's RTL, each in code that only ``UPDATE_FRAMES`` of 2 or 8 builds, and runs the bench on all
eight cases with each. It is not part of ``make ci`` and took 4 minutes 52 seconds on 12 cores.
Its run at commit 3d1545d caught 13 of the 15.

.. list-table::
   :header-rows: 1

   * - fault (``fdeq_gradient.sv``)
     - size
     - cases failed
   * - ``old_word[14:0]`` for ``old_word[15:0]`` in the x tap's real part of the one-multiplier
       tap-word stage
     - 8
     - 8 of 8
   * - the x tap's imaginary part takes ``delta_real_hold``
     - 8
     - 8 of 8
   * - the y tap's imaginary part takes ``delta_real[0]``
     - 8
     - 8 of 8
   * - ``old_word`` takes the held word for side 1 and the tap register for side 0
     - 8
     - 8 of 8
   * - the held old word is taken from stage 5's group instead of stage 4's
     - 8
     - 7 of 8
   * - ``lane_term`` gives ``{lane_high, group}`` instead of ``{group, lane_high}``
     - 2
     - 8 of 8
   * - ``lane_side`` gives the step instead of the group's side
     - 8
     - 8 of 8
   * - ``write_macro`` takes group bits 1 and 0 instead of 2 and 1
     - 8
     - 8 of 8
   * - stage 3's live halves kept for the side that the group does not hold
     - 8
     - 8 of 8
   * - the write word's side bit inverted
     - 8
     - 8 of 8
   * - write lane 1's data taken for the even macros
     - 2
     - 8 of 8
   * - write lane 1's x real part updated from write lane 0's old word
     - 2
     - 8 of 8
   * - the gradient unit's own read of side 0 made for groups of side 1
     - 8
     - 3 of 8
   * - ``cancel_window`` opens one stage later
     - 8
     - 0 of 8
   * - the cancellation of write lane 1 compares the word of write lane 0's macro
     - 2
     - 0 of 8

The first fault is caught in every case, by the copy's tap reads after the traffic, by its output
beats once a frame is filtered with a wrongly updated tap, and by its tap words at the end. The
faults in the cancellation of an update by a tap write survive, because the bench runs no case
with a tap access during traffic: such an access can land on another edge with another size, and
the cases that have them give their outcomes for ``UPDATE_FRAMES`` = 4 alone. The cancellation
with ``UPDATE_FRAMES`` of 2 and 8 is therefore not simulated.

Mutation testing
----------------

The sign-off command's mutant check draws 30 mutants over all modules and 20 more in control
logic at each level, and counts a mutant as caught when a testbench run fails or hangs. The bars
are 26 of 30 and 14 of 20. The partition's mutants lie inside ``u_part_0`` and are judged with the
top's testbench, so they are caught only through the top's ports. The figures of both levels
were given by the command beside them at commit 74571a2.

.. list-table::
   :header-rows: 1

   * - level
     - command
     - all
     - control
   * - ``fdeq``
     - ``signoff run -j 2 signoff/fdeq.toml --only mutants``
     - 29 of 30, 1 more proved equivalent
     - 18 of 20, 2 more set aside and redrawn (100 and 105)
   * - ``fdeq_part``
     - ``signoff run -j 2 signoff/fdeq_part.toml --only mutants``
     - 27 of 30, 2 more proved equivalent
     - 17 of 20, 1 more proved equivalent, 1 more set aside and redrawn (110)

Five checks are aimed at mutants of this draw. In the run ``resets`` a rejected one-beat error
frame is sent on every edge beside the APB reset trials, which leave the core counting, until
``ERR_REJECTED`` stands at 0xff80. The counters are read there and again at 0x10040, after the
carry into the third byte. This catches top mutant 98, which lets the third byte of the count of
rejected frames step on every edge while the second byte holds 0xff. The second tap write of the
case ``apb`` catches partition mutant 15, which keeps an update's half that a tap write landing on
the second edge of the cancel window must cancel. The reads of slots 27 to 30 under frames of 20
beats after a core reset in the run ``resets`` catch partition mutant 6, which stops one term's
copy of word 0 from loading on reads, so that after ``rst_n`` only a preset could fill it. The tap
writes of word 0 in partition 1 of the case ``apb`` catch top mutant 93, which records a tap write
as the preset in the tap bank's copy of word 0, so that the copy takes the identity instead of the
written tap. Each write is followed in its frame by a read that steals the next frame's first edge,
where the filter reads word 0 from the copy. The drawn mutant lies in the copy of term 2, and the
run ``apb`` fails on the output beat of line 1866. The chain of takeovers in the case ``extremes``
catches partition mutant 13, which counts a slot as replaced when a visit takes it on the edge of
its buffer's takeover. The drawn copy is the comparison with slot 8, and the chain has slot 8 in
both buffers. The run ``extremes`` fails with ``ERR_DROPPED`` at 8 instead of 0.

The survivors are listed below by the number the check gives them. A mutant marked equivalent
in the top changes only signals that no port of the top shows, although the partition's own
ports would show it.

.. list-table::
   :header-rows: 1

   * - level and number
     - mutant
     - reason
   * - ``fdeq`` 20
     - bit 6 of ``shifted`` inverted in ``shifted > 21'sd511`` (``u_part_1``, filter limit)
     - Equivalent. A 21-bit value exceeds 511 exactly when its sign bit is clear and one of bits
       19 to 9 is set, so bit 6 cannot change the comparison.
   * - ``fdeq`` 96
     - the filter's ``sum_valid`` stuck at 1 (``u_part_1``)
     - Equivalent in the top. It changes the partition's ``out_valid``, which the top leaves
       open, and lets the output register reload the held sum on every edge. That value is the
       one it holds, apart from the edges after a reset before the first result, and the top
       takes ``out_data`` only on the edges that follow a result.
   * - ``fdeq`` 102
     - ``active_next`` of the input stage stuck at 1 where no frame starts, so that
       ``frame_active`` stays at 1 (``u_part_4``)
     - Survivor. The beat count then runs on between frames, and ``pair_next`` holds back a tap
       write of word 0 by one edge at every grid point. This changes the result only when the
       write would land on a grid point that no frame starts on and the next frame starts one
       edge later, whose filter read of word 0 then sees the old tap. The testbench does not
       control the edge at which a tap write reaches a partition, so either output is
       admissible. A write lands on a known edge only when it waits for the gradient unit's
       writes to its macro, and the first free edge after them lies an odd number of edges
       after the frame start whose grid they follow, while every edge that the mutant holds
       back lies an even number after it.
   * - ``fdeq_part`` 19
     - bit 4 of ``index`` stuck at 1 where ``seek_word`` takes the new request's word
     - Equivalent. On the request's first edge the word then never reads as word 0, so a read of
       word 0 can steal the edge after a frame's first beat. It reads word 0 there, which the
       filter reads on that edge anyway, and the filter and the gradient unit take the copy of
       word 0, which holds the same value as the read.
   * - ``fdeq_part`` 20
     - ``beat_valid`` stuck at 1 in ``!beat_valid`` of ``active_next``
     - Equivalent in the top. A frame cut by ``in_valid`` falling stays active until its count
       reaches 63, and the top passes on no beat without a first beat once its own frame has
       ended, so only ``pair_next`` changes. It holds back a tap write by one edge on the edges
       at which the gradient unit, on the same grid, reads that word itself, and a new frame
       clears the count before it can read the word on the next edge.
   * - ``fdeq_part`` 31
     - the filter's ``read_done`` stuck at 1
     - Equivalent in the top. The filter then computes on every edge, but each stage still
       takes only the stage before it, so k edges after a read stage k holds the same value as
       in the design. The top takes ``out_data`` only on the edges that follow a result and
       leaves ``out_valid`` open.
   * - ``fdeq_part`` 96
     - ``sum_valid`` stuck at 1 where the filter's ``out_valid`` takes it
     - Equivalent in the top. It changes only the partition's ``out_valid``, which the top
       leaves open.
   * - ``fdeq_part`` 99
     - the filter's ``tap_valid`` stuck at 1, in reset as well
     - Equivalent in the top, as for mutant 31, one stage later.
   * - ``fdeq_part`` 100
     - ``frame_active`` of the error stage kept at 1 after beat 63
     - Equivalent in the top. The top passes a partition at most 64 beats of an accepted error
       frame and starts every later one with a first beat, which restarts the count, so the
       frame left active never takes another beat.
