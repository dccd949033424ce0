Top floorplan with the crossbar placed by destination
=====================================================

The top was floorplanned again with the crossbar placed by destination and a spine derived from its
worst cut (specification, Floorplan, Top), and taken through placement and global routing. It was built
from the first pass's synthesized top netlist and the existing slice views, with
``make top-floorplan top-place`` (FLOW_CORES=4). Global routing ran straight after placement in a scratch
work folder (``do-5_1_grt`` on a copy of ``3_place.odb``, 30 congestion rounds, incremental repair off), since
the clock tree is built separately from this placement. The unbuffered clock net (2,935 pins) was routed
as one net there. No detailed routing was run.

Floorplan
---------

The die is 503.28 x 290.464 um, the core 501.12 x 288.304 um, and the spine 63.6 um high (60.016 um before).
Each input queue stands in an exclusive region under its source slice's egress pins, each output's arbiter,
multiplexer and output registers under its destination slice's ingress pins, the allocator at the centre and
the APB registers, configuration crossing, test controller and reset at the west end. The floorplan script
finds the groups by register name and fan-in cone and sizes each region at half fill::

  [INFO FLW-0940] fence input_0: 1597 cells, 306 um2 in (8.37 114.48) (56.27 127.44), 49%
  [INFO FLW-0940] fence output_0: 1058 cells, 165 um2 in (63.34 114.48) (111.29 121.50), 49%
  [INFO FLW-0940] fence allocator: 6624 cells, 957 um2 in (216.65 131.49) (286.63 159.03), 50%
  [INFO FLW-0940] fence west: 3154 cells, 579 um2 in (1.08 130.68) (41.04 159.84), 50%

The clock pin is on M5 at x = 251.628 um on the north edge, over the channel between slices 5 and 6. The
other pins keep their places.

.. image:: top_floorplan.png

Cause of the remaining overflow
-------------------------------

The first run with the regions left 5,842 units of overflow after 30 rounds, 5,643 of them on M6, in
bands across the whole spine at x = 150 to 175 um and 275 to 300 um::

  M2             1246508        695176           55.77%             2 /  0 / 66
  M4             1154462        582159           50.43%             4 /  0 / 111
  M6              660272        371721           56.30%             4 /  0 / 5643
  Total          6270988       2938567           46.86%            12 /  2 / 5842

The crossbar was no longer the cause. The scan chains were: the stitch script orders each chain's half
of a stripe by height, which suits the tall slice, but in the spine every stripe half is about 125 um wide
and only 60 um high. Consecutive flops then lie anywhere across that width: up to 722 scan links crossed a vertical
cut of the spine, and the scan wire came to 168,000 um. The bands of overflow lie where those crossings
peak (610 links at x = 160 um, 643 at 285 um).

The top now has its own stitch script (``flow/scripts/top_scan_stitch.tcl``), which runs each chain up one
column of 5.4 um and down the next. Scan wire fell to 18,000 um and the links across a cut to 3 to 78. The
reorder after the tree places leaf groups by their mean position along the stitched chain, so its order
follows the columns too (not run here).

.. image:: top_congestion_height_order.png

.. image:: top_congestion.png

Horizontal use over capacity per global-route cell (blockages and the 25% adjustment included), slices in
grey: with chains ordered by height (upper) and by columns (lower). Global routing then ended after 7
rounds::

  M2             1246441        516106           41.41%             0 /  0 /  0
  M4             1154462        472031           40.89%             0 /  0 /  0
  M6              660272        306587           46.43%             0 /  0 /  0
  Total          6270921       1956188           31.19%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 1229048 um

Results
-------

===========================================  ===============  ===============  ===============
figure                                       first pass       regions          regions, scan
                                                                               by columns
===========================================  ===============  ===============  ===============
die, um                                      503.28 x 286.88  503.28 x 290.46  503.28 x 290.46
overflow M2 / M3 / M4 / M5 / M6 / M7         143 / 2 / 276 /  66 / 15 / 111 /  0
                                             1 / 9,978 / 1    6 / 5,643 / 1
total overflow                               10,401           5,842            0
congestion rounds                            5 (stopped)      30               7
global-route wirelength, um                  867,660          1,895,877        1,229,048
func WNS at placement, ps                    +71.0            -193.1           -183.1
func TNS at placement, ps                    not recorded     -49,581          -36,469
func WNS at global route, ps                 not run          not run          +42.3
cells at placement (without taps)            36,359           not counted      42,778
top cell area at placement, um2              6,055            not counted      6,707
===========================================  ===============  ===============  ===============

The first pass routed after its clock tree, the later runs straight after placement, so the first column is
a reference only. All three start from the same netlist of 32,124 cells and the eight slices. Timing is at
the slow corner in the functional view (``scan_en`` and ``test_mode`` at 0) with ideal clocks, from
placement estimates or from the global routes' layers.

At placement the worst paths are the crossbar's grant loop and the reset into it::

     3  102.9  102.9 v u_xbar/g_input[4].target_q[3]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     1   51.4  154.3 v u_xbar/place36889/Y (BUFx6f_ASAP7_75t_L)
     ...
     6   78.0  452.2 v u_xbar/place36885/Y (BUFx2_ASAP7_75t_L)
     2   55.1  541.2 v u_xbar/_25762_/Y (AO31x2_ASAP7_75t_L)
     ...
     1  155.4  803.5 v u_xbar/_21707_/Y (AO21x1_ASAP7_75t_L)
     ...
              1040.9   data arrival time
              -182.9   slack (VIOLATED)

A request leaves queue 4 at the west end, reaches the arbiter of output 3 at the east end (x = 445 um) and
its grant returns to queue 5 (x = 182 um) in the same cycle, about 700 um of wire. With the arbiter beside
its destination, the loop spans the spine twice. The placement estimate prices every wire at the
platform's average resistance (32 ohm/um). On the global routes' M4 and M6 the same paths meet, and the worst
functional path is the reset into output 5's multiplexer select (+42.3 ps). The flow's placement-stage
timing repair (``do-3_6_place_repair_timing``, on the run with chains ordered by height) reached only -69.0 ps
in 17 minutes.

Stacking the two bands of each end column towards the centre, which shortens the longest trip by about
220 um, made placement worse (-274.4 ps, TNS -199,231 ps, the reset into the selects of outputs 0 and 4)
and was dropped.

The slice's functional ports close at placement: into ``xin_*`` +681.6 ps, ``tok_gnt_*`` +382.0, ``cfg_*``
+255.5, ``rst_n`` +250.4, and from ``xeg_*`` +487.3, ``tok_req_*`` +270.4, ``rel_valid`` +502.8, ``stat_*``
+311.0 ps. The scan ports of slice 3, wired straight to the west pins, miss at placement (``scan_in[12]`` into
slice 3 -9.8 ps, slice 3's ``scan_out[2]`` to ``scan_out[14]`` -67.4 ps, against +50.8 and -63.9 ps in the
first pass) and meet at global route (+156.0 and +195.1 ps).

Open
----

- Functional setup at placement is -183.1 ps against the first pass's +71.0 ps. It meets at global route
  (+42.3 ps), but before the clock tree and without its latency or the tree's wires.
- The worst vertical cut at global route uses 95% of the router's horizontal capacity there, blockages and
  adjustment included, against a derived 80%, and some cells in the regions are full. The tree, hold
  buffers and repair still have to fit.
- Hold at global route (ideal clocks, both corners) is -29.1 ps; hold is repaired after the tree.
- Not run: clock tree, detailed routing, sign-off, and global routing with the tree in place.
