Floorplan
=========

Every block RAM and multiplier of the image is fixed at a planned site before
placement, and the logic is left to the placer. The plan is the script
``flow/floorplan_blocks.py``, which ``flow/pnr.sh`` hands to nextpnr-ecp5 as
``--pre-place``. It places all 262 blocks (160 DP16KD and 102 MULT18X18D) and
leaves none to the placer. Without a plan the placer scattered each lane's
multipliers along whole rows (lane 0's filter multipliers from X8 to X91), so
every lane's logic spread over most of the die.

Coordinates below are nextpnr's tile coordinates, X from the left edge and Y
from the top edge of the die. Note that the package is turned on the board
(:doc:`pins_and_banks`), so the die's top edge with the SDRAM banks faces the
board's bottom edge.

Block rows of the die
---------------------

The LFE5U-85F has four block RAM rows and three multiplier rows, each of 52
sites. The script counts the sites of a row from left to right, and sites 0 to
27 lie in the left half. It stops with an error if a row has another number of
sites.

===========  ==============  ============================================
Kind         Rows (Y)        Edge I/O beside them
===========  ==============  ============================================
DP16KD       22, 46, 70, 82  receive links on the right edge, transmit
                             links and RGMII on the left edge
MULT18X18D   10, 34, 58      none
===========  ==============  ============================================

Lane quarters
-------------

Each lane takes one quarter of the die: lane 0 top left, lane 1 top right,
lane 2 bottom left and lane 3 bottom right. A lane's ten history banks fill
its two RAM rows, five banks to a row with the three blocks of a bank side by
side. The filter's 16 multipliers sit in one multiplier row with the real and
imaginary multiplier of a tap in one DSP slice, and the eight multipliers of
the FFT and the rotator follow in the back-end row.

======  ======================  ===========================  ====================  =====================
Lane    History banks 0 to 4,   Back-end RAMs (phase low,    Filter multipliers    FFT and rotator
        5 to 9 (row, sites)     phase high, reorder, sine)   (row, sites)          multipliers
======  ======================  ===========================  ====================  =====================
0       22: 7-21, 46: 4-18      22: 22-25                    34: 8-23              10: 8-15
1       22: 29-43, 46: 29-43    22: 44-47                    34: 30-45             10: 30-37
2       70: 4-18, 82: 4-18      70: 19-22                    58: 2-17              58: 18-25
3       70: 29-43, 82: 29-43    70: 44-47                    58: 28-43             58: 44-51
======  ======================  ===========================  ====================  =====================

The lower half of the die has a single multiplier row (58), so lanes 2 and 3
share it and use 48 of its 52 sites. Row 58 is the most crowded row of the
plan.

Shared units and link buffers
-----------------------------

The buffers of the links and of the MAC sit at the ends of the RAM rows,
beside their pins, and the units that serve all lanes sit near the middle.

=================================  =====================  ==========================================
Blocks                             Row, sites             Reason
=================================  =====================  ==========================================
receive sample RAMs of lane n      row of lane n's link   right end, beside the receive pins
                                   (22, 46, 70, 82),
                                   50-51
transmit frame RAMs                22: 3-4 (lane 0),      left end, beside the transmit pins
                                   46: 0-1 (lane 1),
                                   46: 2-3 (lane 2),
                                   70: 0-1 (lane 3)
MAC transmit buffer and            22: 0-2                left end, beside the RGMII pins (die rows
receive slot buffers                                      23 to 44)
flash page                         22: 28                 first site of the right half
capture record RAMs                46: 19-22              after lane 0's banks, in the upper half
                                                          nearer the SDRAM edge
engine multipliers (hh, hl, lh,    34: 24-29              middle of the central row, equally far
ll, mh, ml)                                               from all four lanes
=================================  =====================  ==========================================

The SDRAM pins lie on the top edge in banks 0 and 1, so the placer puts the
SDRAM controller's logic in the top rows (Y2 to Y9 in run J), while the
capture unit's record writer stays beside the record RAMs near Y35 to Y46.
Signals between the writer and the controller therefore cross about 30 rows.
Keep every path between them to one crossing with registers at both ends. A
path that crosses twice (the request decode that reached ``next_word`` by the
record RAM) set the thinnest sys_clk margin of run J.

Result of run J
---------------

The picture ``runs/placement-runJ.png`` shows seed 1 of run J (lane 0 red,
lane 1 green, lane 2 blue, lane 3 orange, engine purple, links cyan, the rest
grey). Each lane's logic gathers around its blocks in its own quarter. The
table gives where the placer put the logic of the main units on that seed,
as the band that holds 80% of each unit's cells.

=================  ==========  ==========
Unit (seed 1)      X           Y
=================  ==========  ==========
lane 0 front end   14 to 44    24 to 56
lane 0 back end    9 to 55     5 to 40
lane 1 front end   78 to 100   21 to 63
lane 1 back end    79 to 114   6 to 35
lane 2 front end   18 to 41    61 to 81
lane 2 back end    11 to 56    61 to 90
lane 3 front end   70 to 105   56 to 81
lane 3 back end    84 to 121   59 to 90
engine             62 to 90    36 to 57
capture            14 to 56    4 to 53
control port       14 to 74    5 to 26
=================  ==========  ==========

The worst dsp_clk path of each lane, as estimated by ``flow/placement_sta.py``
on the placement of seed 1, is below. These are placement estimates with
nextpnr's placement delay formula, which is pessimistic for long routes. The
routed worst dsp_clk path of the whole image on the same seed is 8.05 ns
(124.2 MHz).

======  ===============  ====================================================
Lane    Estimate         Path
======  ===============  ====================================================
0       10.82 ns         front end loss flag to the receive link's
                         ``head_valid``
1       9.50 ns          lane reset copy to the FFT's ``delay_index`` reset
2       9.41 ns          block sequence number to the filter's
                         ``window_start``
3       9.73 ns          lane reset copy to the FFT's ``label_in`` reset
======  ===============  ====================================================

Run J met every clock on seeds 1, 2 and 4. Router 1 did not finish seed 3
within 90 minutes, and a third plan (run K) showed the same on one seed. In
the repeated run of seed 3 the router spent its last phase on the arcs of the
two constant nets, which start at one LUT each, rather than on any row of the
plan. The figures of every seed are in ``runs/pnr-runGJ.md`` and the analysis
of the unfinished seeds is in ``runs/router-circling.md``.

Changing the plan
-----------------

The plan is the ``LANES`` table and the ``put`` calls of
``flow/floorplan_blocks.py``. A ``put`` names the cell, the block kind, the
row and the site index. The script stops if a site is given twice or if the
plan names a cell that the netlist does not have. It writes one line per
block that it leaves to the placer, and the count of both, to
``floorplan.txt`` beside the nextpnr log, so you can check that the count
left to the placer is still zero after a netlist change.

To check a new plan, you place and route one seed with the placement dump:

.. code-block:: sh

   make synth
   flow/pnr.sh --seed 1 --dump build/synth/bivalve_top.json build/plan/seed1

The dump ``build/plan/seed1/placement.json`` is written when placement ends,
before routing starts, so you can read it while the router runs. The
estimated paths of each lane and the path families over the period come from

.. code-block:: sh

   python3 flow/placement_sta.py build/plan/seed1/placement.json \
     --clock '$glbnet$dsp_clk' --group 'lane_slice\[(\d)\]'
   python3 flow/placement_sta.py build/plan/seed1/placement.json \
     --clock '$glbnet$sys_clk' --period 8 --pairs

and ``python3 flow/placement_png.py build/plan/seed1/placement.json plan.png``
draws the placement in the colours of the picture above. ``--floorplan none``
places the same netlist without a plan for a comparison. A plan is kept only
after ``make pnr`` has routed all four seeds and ``flow/pnr_summary.py`` finds
the committed seed and at least one other meeting every clock, with the hold
check stated on each. Compare the route times as well, because both plans
tried so far left one seed of four unrouted.
