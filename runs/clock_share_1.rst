Clock stage of the top: shared delay ahead of neighbouring branches
===================================================================

cell-growth-1 traced most of the top's hold buffers to the 5% derate on the clock path that two
neighbouring registers do not share: every clock gate, strip tap and partition hangs on the trunk
through a buffer and a delay chain of its own (about 13, 10 and 6 BUFx4f cells of 18 ps), so two
branches share only the root and the trunk. clock-share-1 tried, at the clock stage alone, to put
neighbouring taps and gates behind shared split buffers and move their common delay in front of
the split. Each trial ran ``make do-fdeq-cts THREADS=4`` from top-route-7's placement in a build
folder of its own. The unchanged script gave the same reports at 4 threads as at 12.

The variant kept inserts split buffers in two levels (taps and gates within 60 um, then the
groups within 150 um) before any delay is moved, balances every tap and gate to the fixed target
with ``delay_to_target``, and then moves the delay that every branch of a split still carries in
front of it, innermost splits first, in two passes. Earlier variants failed in two ways:

- ``balance_taps`` only delays the other strips up to the latest one, so a strip made late by its
  split raised the whole tree's latency from 550 to 630 ps.
- A shared length fixed in advance left some gates with no chain to remove, because a split
  behind 50 to 80 um of wire costs 35 to 50 ps at SS. The lane 1 input and error gates ended
  75 ps late.

A third level at 300 um gained nothing and left the west and south taps 21 ps late.

.. list-table:: Clock stage, placement parasitics
   :header-rows: 1

   * - figure
     - as built
     - shared delay
   * - hold buffers, ``func`` and ``shift``
     - 4,918 and 4
     - 3,993 and 5
   * - of them on hops between two branches
     - 1,845
     - 822
   * - of them from input ports to port registers
     - 3,050
     - 3,150
   * - delay cells
     - 701
     - 214
   * - setup at SS, WNS and TNS
     - -99.9 and -146.9 ps
     - -87.4 and -122.0 ps
   * - hold at FF
     - +6.2 ps
     - +6.3 ps
   * - ``clk`` port registers from the mean arrival at SS
     - -18.8 to +12.5 ps
     - -14.2 to +20.5 ps
   * - partition clocks above the register mean
     - 8.7 to 23.0 ps
     - 6.5 to 35.9 ps
   * - standard cells, area
     - 34,255, 4,207.9 um2
     - 32,863, 4,087.7 um2

The two failing setup endpoints at SS are the same in both (the core reset into
``u_out_delay``), which the later stages of top-route-7 mended in the script as built. With the shared delay the next path,
``u_core_reset`` to ``out_frame[0]_reg``, stands at +0.3 ps against +10.7 ps, because the east tap
came out 8 ps earlier, and ``u_part_1`` drifted to 35.9 ps above the register mean after
legalization.

The change halves the hold buffers between two branches, but the input-port paths, now 79% of
the stage's buffers, do not share any clock path with the reference register that their port
delays count from, so sharing cannot help them. An earlier tap for the input port registers
(cell-growth-1) and regional taps per lane in the south and middle strips are the next steps.
None of this was routed: the route stage added about 3,200 hold buffers in top-route-7 on its own
estimates, and how many of those the structure saves is not known. The script of the main line
is unchanged. The variant's difference to ``flow/fdeq/clock.tcl``:

.. code-block:: diff

   diff --git a/flow/fdeq/clock.tcl b/flow/fdeq/clock.tcl
   index 4542ee8..cffd5fb 100644
   --- a/flow/fdeq/clock.tcl
   +++ b/flow/fdeq/clock.tcl
   @@ -402,6 +402,103 @@ foreach pin [concat $gate_pins $partition_pins] offsets [concat [lmap pin $gate_
    balance_taps $taps $delay_master $reports/4_cts_taps.txt $target
    set target [mean [lmap iterm [free_sinks $root] { arrival $iterm }]]
    delay_to_target $gate_pins $gate_buffers gate_offset $target $delay_master $reports/4_cts_gates.txt
   +
   +# shared delay
   +# With a chain of its own for every tap and gate, two neighbouring branches
   +# shared only the root and the trunk, and the derate on their two chains
   +# took about 1,850 of the stage's 4,900 hold buffers. Taps and gates that
   +# stand close together are therefore put behind a split buffer, first within
   +# 60 um and then the groups within 150 um, and the delay that every branch
   +# of a split still carries after balancing is moved in front of it. The
   +# splits go in before any delay is moved, because a split behind a long
   +# wire costs up to 50 ps at SS, more than a fixed margin of chain cells left
   +# the branches to remove. A third level at 300 um left the west and south
   +# taps 21 ps late with no delay of their own to remove.
   +proc chain_length {input} {
   +  set count 0
   +  while {[set inst [delay_chain_inst $input]] ne "NULL"} {
   +    incr count
   +    set input [$inst findITerm A]
   +  }
   +  return $count
   +}
   +
   +proc chain_start {input} {
   +  while {[set inst [delay_chain_inst $input]] ne "NULL"} {
   +    set input [$inst findITerm A]
   +  }
   +  return $input
   +}
   +
   +# heads of the next level: the new split buffers and the heads left alone
   +proc insert_splits {heads span master splits_name} {
   +  upvar $splits_name splits
   +  set block [ord::get_db_block]
   +  set outer {}
   +  foreach group [sink_groups $heads $span] {
   +    if {[llength $group] < 2} {
   +      set outer [concat $outer $group]
   +      continue
   +    }
   +    set index 0
   +    while {[$block findInst clock_split_$index] ne "NULL"} {
   +      incr index
   +    }
   +    set split [odb::dbInst_create $block $master clock_split_$index]
   +    $split setLocation [dbu [mean [lmap input $group { lindex [location $input] 0 }]]] \
   +      [dbu [mean [lmap input $group { lindex [location $input] 1 }]]]
   +    $split setPlacementStatus PLACED
   +    [$split findITerm A] connect [[chain_start [lindex $group 0]] getNet]
   +    set net [odb::dbNet_create $block clock_split_${index}_net]
   +    $net setSigType CLOCK
   +    [$split findITerm Y] connect $net
   +    foreach input $group {
   +      set start [chain_start $input]
   +      $start disconnect
   +      $start connect $net
   +    }
   +    dict set splits $split $group
   +    lappend outer [$split findITerm A]
   +  }
   +  return $outer
   +}
   +
   +# The inner splits come first, so that an outer split takes over what its
   +# groups have just received. The moved cells keep the chain name, and
   +# balancing stops at the split buffers.
   +proc hoist_delay {splits delay_master handle} {
   +  dict for {split heads} $splits {
   +    set count [tcl::mathfunc::min {*}[lmap input $heads { chain_length $input }]]
   +    foreach input $heads {
   +      remove_delay $input $count
   +    }
   +    add_delay [$split findITerm A] $count [$split getName]_clock_delay $delay_master
   +    puts $handle [format "%-16s %2d heads %6.1f um, %2d moved, %2d in front" [$split getName] [llength $heads] \
   +      [half_perimeter_of $heads] $count [chain_length [$split findITerm A]]]
   +  }
   +}
   +
   +set splits {}
   +set heads [concat [lmap buffer $gate_buffers { $buffer findITerm A }] [lmap tap [dict values $taps] { $tap findITerm A }]]
   +foreach span {60.0 150.0} {
   +  set heads [insert_splits $heads $span $buffer_master splits]
   +}
   +estimate_parasitics -placement
   +
   +# The taps now go to the target like the gates, because balance_taps never
   +# delays the latest strip less, and a strip made late by its split would
   +# set the target for every other one.
   +set tap_pins [lmap tap [dict values $taps] { $tap findITerm A }]
   +set handle [open $reports/4_cts_shared.txt w]
   +foreach pass {1 2} {
   +  delay_to_target $tap_pins [dict values $taps] gate_offset $target $delay_master $reports/4_cts_taps.txt
   +  delay_to_target $gate_pins $gate_buffers gate_offset $target $delay_master $reports/4_cts_gates.txt
   +  hoist_delay $splits $delay_master $handle
   +  estimate_parasitics -placement
   +}
   +close $handle
   +delay_to_target $tap_pins [dict values $taps] gate_offset $target $delay_master $reports/4_cts_taps.txt
   +delay_to_target $gate_pins $gate_buffers gate_offset $target $delay_master $reports/4_cts_gates.txt
    delay_to_target $partition_pins $partition_buffers partition_offset $target $delay_master \
      $reports/4_cts_partitions.txt
    detailed_placement
