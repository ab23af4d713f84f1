Partition placement, first run
==============================

The first placement of ``fdeq_part`` (25,750 cells after synthesis at ``UPDATE_FRAMES`` = 4,
3,270 um2, 16.9% SLVT, core 93.7 x 94.0 um at 54% before placement) missed by 31 ps:

.. code-block:: text

   worst setup slack                 -31.0 ps
   total negative setup slack      -1092.7 ps
   setup violations                     70
   utilization                        57.6 %
   worst setup slack, routed         -44.5 ps

All 30 worst endpoints ran from the input pins ``err_valid`` (15 cells) and ``in_valid``
(12 cells) to the error store's written flags and the gradient unit's flag restore. The flags were
cleared at acceptance straight from the pins, and the pin budget leaves about 550 ps. The second
group was the gradient unit's operand select in front of the 8 x 8 multipliers.

The written flags are no longer cleared at acceptance (the buffer takeover of the
specification), every partition input is registered before it steers logic, and the gradient
operands are selected one edge earlier. The clock-tree stage of the same run reached -4.4 ps with
242 ps of skew between gated and free branches, which the next run's tree removed.

Timed-driven placement and ``repair_design`` had also turned the 2,300-load ``scan_en`` net into a
32-buffer chain (-830 ps). Placement now holds the scan controls by case analysis and builds their
buffer trees by location.

With those changes the placement of the committed RTL (``make ci`` at 6f8abfd, 27,602 cells
after synthesis) met the period with +18.7 ps and no failing endpoint, and -49.8 ps at the
flow's global-route estimate, which the clock tree and repair recover in part-route-1.
