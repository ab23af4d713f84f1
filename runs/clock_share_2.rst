Clock stage of the top: a tap of its own for the input port registers
=====================================================================

After clock-share-1, 3,150 of the stage's 3,998 hold buffers lay on paths from input ports to the
port registers. Their minimum input delay of 0 ps counts from the early arrival at the reference
register of the port budgets, and the timer credits no common clock path between that register and a
port register, so the derate on both clock paths and the port register's lag behind the reference
are all covered by data delay. Cell growth, first run (Proposed fix) therefore proposed a tap of
their own, two delay steps ahead of the west strip's. This run tried it at the clock stage, with two
and with three steps, on top of the shared delay of clock-share-1.

Each trial ran ``make do-fdeq-cts THREADS=2`` in a clone of the main line whose
``flow/fdeq/clock.tcl`` carried the variant, from top-route-7's placement
(``build/fdeq/3_place.odb``), the database that clock-share-1 started from. The figures come from
the stage's reports and from its saved ``4_cts.odb``, read again at SS and FF with placement
parasitics. Hold buffers are counted by the worst FF hold path through each, as in clock-share-1.
The openroad runs that read the databases again used two threads as well. The as-built and
clock-share-1 columns are clock-share-1's figures, from its trials at four threads, with the rows on
input port registers and the mean arrival read again from its databases. Both step counts were run
twice, before and after the comments were settled and the unused ``balance_taps`` was removed, with
the same reports.

Change
------

Every register reached from an ``in_*`` or ``err_*`` port, through buffers or the reset gate of the
valid and first bits, is taken off the west strip and hung on ``clock_tap_port``, a sixth tap with a
tree of its own. The registers are found by tracing the ports' fan-out to the first register, and
they are these:

.. list-table:: Registers on the port tap
   :header-rows: 1

   * - register
     - bits
     - fed from
   * - ``in_data_q``
     - 256
     - ``in_data``
   * - ``err_data_q``
     - 256
     - ``err_data``
   * - ``in_exponent_q``
     - 4
     - ``in_exponent``
   * - ``err_frame_q``
     - 4
     - ``err_frame``
   * - ``in_valid_q``, ``in_first_q``, ``err_valid_q``, ``err_first_q``
     - 4
     - ``in_valid``, ``in_first``, ``err_valid``, ``err_first`` through the reset gate

The port tap goes to the balance target less two delay steps (36 ps at SS) in the same passes in
which the other taps and the gates go to the target. The other 108 registers of the west strip
(``u_sequencer``, ``u_energy``, ``pair_frame``, ``energy_frame_number``) keep the west tap.

The tap alone made the whole tree 28 ps later, with a balance target of 578.9 ps against 550.5 ps.
The tree builder moves every tap to the centre of its own registers, so the west tap went to the
north-west corner and hung at the far end of the trunk's north branch. That branch took an extra
repeater, and ``u_part_5``, the latest clock pin without delay, came 15 ps later (566.6 ps against
551.5 ps). ``balance_taps`` then added one more step. The west tap is therefore fed from the port
tap's net after the trunk's repair. Placing it at the centre of the whole strip had no effect,
because the tree builder moved it back. With the west tap off the trunk, the trunk came out as in
clock-share-1, but ``balance_taps``, which raises every strip to the latest one, climbed for all of
its eight rounds, from 551.6 to 597.9 ps. With six strips one always stood within a step below the
latest and was raised past it. The taps now go straight to the latest arrival without delay (551.6
ps), like the gates, and ``balance_taps`` is removed.

Results
-------

.. list-table:: Clock stage, placement parasitics
   :header-rows: 1

   * - figure
     - as built
     - clock-share-1
     - port tap, two steps
     - port tap, three steps
   * - hold buffers, ``func`` and ``shift``
     - 4,918 and 4
     - 3,993 and 5
     - 3,194 and 3
     - 2,899 and 2
   * - of them on hops between two branches
     - 1,845
     - 822
     - 814
     - 893
   * - of them from input ports to port registers
     - 3,050
     - 3,150
     - 2,360
     - 1,986
   * - delay cells
     - 701
     - 214
     - 206
     - 210
   * - setup at SS, WNS and TNS
     - -99.9 and -146.9 ps
     - -87.4 and -122.0 ps
     - -84.7 and -116.5 ps
     - -84.7 and -116.5 ps
   * - hold at FF
     - +6.2 ps
     - +6.3 ps
     - +5.9 ps
     - +5.0 ps
   * - ``clk`` port registers from the mean arrival at SS
     - -18.8 to +12.5 ps
     - -14.2 to +20.5 ps
     - -40.6 to +30.0 ps
     - -56.7 to +33.0 ps
      * - input port registers from the mean arrival at SS
     - -18.8 to +12.5 ps
     - -14.2 to +15.9 ps
     - -40.6 to -25.7 ps
     - -56.7 to -41.8 ps
      * - mean arrival at the ``clk`` registers, SS
     - 544.9 ps
     - 543.0 ps
     - 536.6 ps
     - 533.6 ps
   * - partition clocks above the register mean
     - 8.7 to 23.0 ps
     - 6.5 to 35.9 ps
     - 20.0 to 32.8 ps
     - 23.0 to 35.8 ps
   * - standard cells, area
     - 34,255, 4,207.9 um2
     - 32,863, 4,087.7 um2
     - 32,059, 4,029.4 um2
     - 31,766, 4,008.2 um2

The input-port row counts every input port, so it includes 44 or 45 buffers on the APB inputs and 6
to 10 on the scan inputs. On the ``in_*`` and ``err_*`` ports alone the buffers fall from 3,096 to
2,310 at two steps and 1,935 at three. The hold repair started from 1,121 violating endpoints at
-55.4 ps (TNS -21,406 ps), against 1,115 at -81.3 ps (TNS -30,669 ps) in clock-share-1. At two steps
the port registers stand 32.6 ps ahead of the mean at SS, 36.6 ps earlier than in clock-share-1, and
3.6 ps ahead at FF against 12.2 ps behind. The hops between two branches stay at 814, because the
paths that the port tap launches into other branches (lane 0 and lane 5 gates, the energy monitor's
gates) took 50 buffers, against 13 for the whole west tap in clock-share-1, while the hops into the
port and west taps took 27 against 100. At three steps the launched paths took 125, and the
two-branch total rose to 893.

``reports/4_cts_taps.txt``, ``reports/4_cts_port_tap.txt`` and ``reports/4_cts_paths.txt`` of the
two-step trial, the last in part:

.. code-block:: text

   target 551.6 ps, step 18.0 ps
   round 1: 0 delay buffers added, 0 removed
   clock_tap_west                                   pin  460.5 ps, offset   87.8 ps, sum  548.3 ps
   clock_tap_middle                                 pin  385.2 ps, offset  167.9 ps, sum  553.0 ps
   clock_tap_north                                  pin  418.1 ps, offset  127.9 ps, sum  546.0 ps
   clock_tap_east                                   pin  470.6 ps, offset   76.2 ps, sum  546.7 ps
   clock_tap_south                                  pin  323.0 ps, offset  234.0 ps, sum  557.0 ps

   target 515.6 ps, step 18.0 ps
   round 1: 0 delay buffers added, 0 removed
   clock_tap_port                                   pin  365.3 ps, offset  150.4 ps, sum  515.7 ps

      slack  cells  startpoint                                         endpoint
      -84.7     31  u_core_reset.stage_last_reg/QN                     u_out_delay.stage_first[1]_reg/D
        9.8     32  u_sequencer.cut_event_reg/QN                       cut_count[31]_reg/D
       13.7     25  err_data_q[211]_reg/QN                             u_energy.pair_cross_q[124]_reg/D

The two failing setup endpoints are the same core reset paths as before, 2.7 ps better because the
east tap came out 3 ps later. The paths that the port registers launch gained, as their clock is
earlier. ``in_exponent_q`` into lane 4's ``part_in_shift`` went from +11.9 to +15.7 ps, and
``err_frame_q`` into ``part_err_shift`` from +15.3 to +48.6 ps. ``err_data_q`` into
``u_energy.pair_cross_q`` went from +14.3 to +13.7 ps, while its hold slack after the repair fell
from 19.7 to 10.4 ps, which points to hold buffers added on it. The paths from the ports into the
port registers also gained, by 11 to 65 ps, because they carry fewer hold buffers and their budgets
count from an earlier reference register (``err_data`` into ``err_data_q`` +121.9 ps against +75.4
ps). What got worse are the event counters that the west tap's ``u_sequencer`` registers launch into
the north strip, ``cut_count[31]`` from +23.6 to +9.8 ps, ``frame_count[31]`` from +21.8 to +11.0 ps
and ``rejected_count[31]`` from +19.5 to +12.2 ps. Their clock is not the cause, since on
``cut_count[31]`` the launch came 5.9 ps earlier and the reconvergence credit grew by 13.3 ps. One
cell of the OR chain, ``_20082_``, is an RVT ``OR3x1`` at 78.7 ps, where clock-share-1's setup
repair had left an SLVT one at 48.1 ps. The output ports lost setup too (``out_data[240]`` from
+49.9 to +21.6 ps). Their budgets count from the register nearest the mean arrival, which moved from
``g_lane[7].u_spine_out.out_data[0]_reg`` to ``g_lane[1].u_spine_out.out_data[11]_reg``, 25 ps
earlier at SS.

The input port registers' own tree spans 15 ps, so at two steps the earliest of them stands 40.6 ps
ahead of the mean, 6.9 ps inside the sign-off bar of 47.5 ps. Three steps put it 56.7 ps ahead, past
the bar already at this stage. The mean itself fell 6.4 ps with 524 of the 3,607 ``clk`` registers
early, while the other taps and the partitions stayed at the target, so the output port registers
reach +30.0 ps and the partitions 20.0 to 32.8 ps above the mean. The worst clock slew at TT is
unchanged (96.9 ps at ``energy_frame[3]_reg``, one pin over 60 ps as before).

Two steps save 801 of clock-share-1's hold buffers and 804 cells at the clock stage and keep the
port registers inside the bar. Three steps save 296 more but fail the bar. The script of the main
line is unchanged. The variant's difference to clock-share-1's script:

.. code-block:: diff

   --- a/flow/fdeq/clock.tcl
   +++ b/flow/fdeq/clock.tcl
   @@ -134,43 +134,6 @@
      return [expr {[mean $times] - [arrival $pin]}]
    }

   -# Delay buffers go in front of each tap until the mean arrival at its
   -# strip's registers is within half a step of the latest strip's, or of the
   -# target if that is later.
   -proc balance_taps {taps delay_master report {target 0.0}} {
   -  set handle [open $report w]
   -  for {set round 1} {$round <= 8} {incr round} {
   -    set means {}
   -    dict for {strip tap} $taps {
   -      dict set means $strip [mean [lmap iterm [clock_sinks [output_net $tap]] { arrival $iterm }]]
   -    }
   -    set latest [tcl::mathfunc::max $target {*}[dict values $means]]
   -    puts $handle [format "round %d: %s" $round [join [lmap {strip at} $means { format "%s %.1f" $strip $at }] ", "]]
   -    set added 0
   -    set removed 0
   -    dict for {strip tap} $taps {
   -      set count [delay_count [expr {$latest - [dict get $means $strip]}]]
   -      set input [$tap findITerm A]
   -      if {$count > 0} {
   -        add_delay $input $count clock_delay_$strip $delay_master
   -        incr added $count
   -      } elseif {$count < 0} {
   -        incr removed [remove_delay $input [expr {-$count}]]
   -      }
   -    }
   -    estimate_parasitics -placement
   -    if {!$added && !$removed} {
   -      break
   -    }
   -  }
   -  dict for {strip tap} $taps {
   -    set times [lmap iterm [clock_sinks [output_net $tap]] { arrival $iterm }]
   -    puts $handle [format "%-8s %5d sinks %6.1f to %6.1f ps, mean %6.1f ps" $strip [llength $times] \
   -      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
   -  }
   -  close $handle
   -}
   -
    # partition clocks
    # The tree builder put the partitions and the clock gates on a macro tree
    # and padded the registers' tree to their insertion delay unevenly, so that
   @@ -196,6 +159,43 @@
    set east_x [microns [[lindex $part_boxes 4] xMax]]
    set north_y [microns [[lindex $part_boxes 5] yMax]]
    set middle_y [microns [expr {([[lindex $part_boxes 0] yMin] + [[lindex $part_boxes 0] yMax]) / 2}]]
   +
   +# input port registers
   +# The registers behind the in and err ports, the valid and first bits
   +# behind their reset gate included, get a tap of their own, balanced two
   +# delay steps (36 ps at SS) ahead of the other taps. Their input hold
   +# checks count from the reference register of the port budgets, which
   +# shares no clock path with them, and on the west tap they took 3,100 of
   +# the stage's 4,000 hold buffers. Three steps put the earliest of them
   +# 56.7 ps ahead of the mean arrival, past the bar of 47.5 ps.
   +proc input_registers {bterms} {
   +  set found {}
   +  set nets [lmap bterm $bterms { $bterm getNet }]
   +  while {[llength $nets]} {
   +    set nets [lassign $nets net]
   +    foreach iterm [$net getITerms] {
   +      set inst [$iterm getInst]
   +      if {![$iterm isInputSignal] || [$inst isBlock] || [is_clock_gate $inst]} {
   +        continue
   +      }
   +      if {[is_register $inst]} {
   +        dict set found [$inst getName] 1
   +      } elseif {[output_net $inst] ne "NULL"} {
   +        lappend nets [output_net $inst]
   +      }
   +    }
   +  }
   +  return $found
   +}
   +
   +set port_bterms {}
   +foreach bterm [$block getBTerms] {
   +  if {[$bterm getIoType] eq "INPUT" && [regexp {^(in|err)_} [$bterm getName]]} {
   +    lappend port_bterms $bterm
   +  }
   +}
   +set port_registers [input_registers $port_bterms]
   +
    set tap_sinks {}
    set gate_pins {}
    foreach iterm [$root getITerms] {
   @@ -208,7 +208,9 @@
        continue
      }
      lassign [location $iterm] x y
   -  if {$x < $west_x} {
   +  if {[dict exists $port_registers [[$iterm getInst] getName]]} {
   +    set strip port
   +  } elseif {$x < $west_x} {
        set strip west
      } elseif {$x > $east_x} {
        set strip east
   @@ -378,7 +380,7 @@
    set trunk [odb::dbNet_create $block clock_trunk]
    $trunk setSigType CLOCK
    [$root_buffer findITerm Y] connect $trunk
   -dict for {strip tap} $taps {
   +dict for {strip tap} [dict remove $taps west] {
      [$tap findITerm A] connect $trunk
    }

   @@ -393,14 +395,25 @@
    set partition_buffers [attach_to_trunk $trunk $partition_pins $buffer_master]
    estimate_parasitics -placement
    repair_clock_nets -max_wire_length 150
   +
   +# The west tap is fed from the port tap's net after the repair. The tree
   +# builder moves it to the centre of the strip's other registers in the
   +# north-west corner, and on the trunk it cost the north branch a repeater
   +# there, which made u_part_5, the latest clock pin, 15 ps later.
   +[[dict get $taps west] findITerm A] connect [[[dict get $taps port] findITerm A] getNet]
    estimate_parasitics -placement
   +
   +# The target is the latest arrival without delay, and the taps go to it
   +# with the gates below. Balancing the taps to the latest strip instead
   +# ratcheted with six strips, from 552 to 598 ps in eight rounds, since a
   +# strip within a step of the latest was raised past it.
   +set tap_pins [lmap tap [dict values $taps] { $tap findITerm A }]
    set target 0.0
   -foreach pin [concat $gate_pins $partition_pins] offsets [concat [lmap pin $gate_pins { string cat gate_offset }] \
   +foreach pin [concat $gate_pins $tap_pins $partition_pins] offsets [concat \
   +    [lmap pin [concat $gate_pins $tap_pins] { string cat gate_offset }] \
        [lmap pin $partition_pins { string cat partition_offset }]] {
      set target [expr {max($target, [arrival $pin] + [$offsets $pin])}]
    }
   -balance_taps $taps $delay_master $reports/4_cts_taps.txt $target
   -set target [mean [lmap iterm [free_sinks $root] { arrival $iterm }]]
    delay_to_target $gate_pins $gate_buffers gate_offset $target $delay_master $reports/4_cts_gates.txt

    # shared delay
   @@ -485,19 +498,22 @@
    }
    estimate_parasitics -placement

   -# The taps now go to the target like the gates, because balance_taps never
   -# delays the latest strip less, and a strip made late by its split would
   -# set the target for every other one.
   -set tap_pins [lmap tap [dict values $taps] { $tap findITerm A }]
   +# taps and gates to the target, the port tap ahead
   +set strip_taps [dict values [dict remove $taps port]]
   +set tap_pins [lmap tap $strip_taps { $tap findITerm A }]
   +set port_tap [dict get $taps port]
   +set port_target [expr {$target - 2 * [delay_step]}]
    set handle [open $reports/4_cts_shared.txt w]
    foreach pass {1 2} {
   -  delay_to_target $tap_pins [dict values $taps] gate_offset $target $delay_master $reports/4_cts_taps.txt
   +  delay_to_target $tap_pins $strip_taps gate_offset $target $delay_master $reports/4_cts_taps.txt
   +  delay_to_target [$port_tap findITerm A] $port_tap gate_offset $port_target $delay_master $reports/4_cts_port_tap.txt
      delay_to_target $gate_pins $gate_buffers gate_offset $target $delay_master $reports/4_cts_gates.txt
      hoist_delay $splits $delay_master $handle
      estimate_parasitics -placement
    }
    close $handle
   -delay_to_target $tap_pins [dict values $taps] gate_offset $target $delay_master $reports/4_cts_taps.txt
   +delay_to_target $tap_pins $strip_taps gate_offset $target $delay_master $reports/4_cts_taps.txt
   +delay_to_target [$port_tap findITerm A] $port_tap gate_offset $port_target $delay_master $reports/4_cts_port_tap.txt
    delay_to_target $gate_pins $gate_buffers gate_offset $target $delay_master $reports/4_cts_gates.txt
    delay_to_target $partition_pins $partition_buffers partition_offset $target $delay_master \
      $reports/4_cts_partitions.txt

The three-step trial differs only in ``3 * [delay_step]``.

Not checked
-----------

Nothing was routed. The route stage added about 3,200 hold buffers in top-route-7 on its own
estimates, and how many of those the port tap saves is not known. Routing also moves the port
registers' clock, and a single register at the west end of the south spine came out 43.8 and 52.4 ps
from the mean in two routings of top-route-5, so the 6.9 ps left inside the bar at two steps may not
hold. The reference register of the port budgets is picked again at every reading as the one nearest
the mean, and it is 20 ps earlier at FF in the two-step database
(``g_lane[1].u_spine_out.out_data[11]_reg``, 298.3 ps early) than in clock-share-1's
(``g_lane[7].u_spine_out.out_data[0]_reg``, 318.4 ps). The register picked when the stage repaired
hold was not recorded. Read again, every input-port hold path of the two-step database keeps at
least 11.0 ps. Paths were compared only through the stage's report of the worst endpoints, the
endpoints within 60 ps of setup and 40 ps of hold at the two corners, and the paths to and from the
port registers. Sign-off was not run on any trial.
