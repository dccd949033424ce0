Top placement
=============

The top was taken through detailed placement with ``make slice-abstract top-synth
top-floorplan top-place`` (NUM_CORES=6). The eight slices are read as a hardened block from
the views of the placed slice: ``twr_slice.lef`` from ``write_abstract_lef`` and
``twr_slice_slow.lib`` and ``twr_slice_fast.lib`` from ``write_timing_model``, each corner
written in a session of its own and without the SDC's driving cell. Timing is at the slow
corner with the top's flow SDC, ideal clocks and estimated parasitics. Paths inside a slice are
not part of these figures, and the slice view rests on a placed, unrouted slice, so the figures
are estimates.

Floorplan
---------

The die is 503.28 x 286.88 um. Slices 0 to 3 stand in the lower row in R0 and slices 4 to 7 in
the upper row in MX, 11.664 um apart, with a 60.016 um spine between the rows. Slice origins
are on a 0.432 um grid in x (sites and M5 tracks) and on the M6 track grid in y for both
orientations, so every slice pin lands on a track. Rows are kept only in the spine and in the
outer margins, where the port buffers go. Return bus pins sit level with the pins of slices 0
and 3 (``l2r0``) and 4 and 7 (``l2r1``) on M6. Cluster link pins sit above or below their slice
pins on the outer edges. APB, clock, reset and test pins are on the west edge of the spine, with
``clk`` in its middle.

The first run covered the channels with placement blockages. Tapcell put endcaps on the rows
inside them, and detailed placement stopped::

  [WARNING DPL-0004] Placed in rows check failed (4932).
  [ERROR DPL-0033] detailed placement checks failed.

All 4,932 cells were endcaps in the blocked channel rows. The floorplan script now removes the
rows over both slice rows and their channels instead, and the second run placed cleanly.

The first run also kept only the first stage of each synchronizer plain (11 flops). Synthesis
names the second stage after the synchronizer's output port, so the scan script now keeps every
flop of a ``twr_sync`` instance found by its ``stage1_q`` flop (22 flops kept, 8,975 replaced).

Results
-------

=================================  ================  ================
figure                             global place      detailed place
=================================  ================  ================
WNS, flow SDC                      -3,580 ps         -3,578 ps
TNS, flow SDC                      -995,626 ps       -1,011,229 ps
WNS, func view                     -152.9 ps         0
worst clk slack, func view         -                 +54.1 ps
worst pclk slack, func view        -                 +999.9 ps
worst hold (ideal clocks)          +39.4 ps          +39.7 ps
design area, utilization           106,468 um2, 75%  106,492 um2, 75%
=================================  ================  ================

The area counts the eight slices (12,535 um2 each), so the top's own cells take about
6,200 um2.

Both flow SDC figures come from test inputs under the clock crossing bound. ``test_mode`` is an
input timed on ``clk`` and reaches ``apb_pready`` (a ``pclk`` output with 4 ns outside) through
the reset bypass, so ``set_max_delay 909 -from clk -to pclk`` leaves -3,091 ps of required time::

  363.6  363.6 v input external delay
   31.3  398.0 v input2175/Y (BUFx5_ASAP7_75t_L)
   29.6  451.0 v u_reset/_14_/Y (OA21x2_ASAP7_75t_SL)
    9.2  460.2 ^ u_apb_regs/_1536_/Y (INVx6_ASAP7_75t_SL)
    0.8  487.4 ^ apb_pready (out)
  -3578.4   slack (VIOLATED)

``scan_en`` reaches the SE pins of the ``pclk`` flops under the same bound (-240 ps). With
``scan_en`` and ``test_mode`` at 0 (the func view) neither path exists. The path shows that
``apb_pready`` is not driven from a flop: it passes through the reset logic of ``twr_reset``
and ``twr_apb_regs`` from ``test_mode``.

The worst functional paths, all met:

=========================================================================  =======
path                                                                       slack
=========================================================================  =======
u_reset/func_rst to u_xbar/g_output[1].spine_payload_q[40] (13 stages)     +54.1
clin_valid port to u_slice0/clin_valid                                     +86.4
u_cfg_cdc/snapshot_capacity[1] (pclk) to core_capacity[1] (clk), bound     +642.2
apb_paddr[2] to apb_prdata[28]                                             +999.9
=========================================================================  =======

The worst register path starts at the functional reset from ``twr_reset``. In ``twr_xbar`` the
reset enters the select of each spine register's input mux (OA211, NOR2), and that select then
fans out over the 128 data bits through three buffers (20, 25 and 18 loads). It leaves 54 ps.
Taking the reset out of the data select (or registering the select) is the RTL fix if it
tightens.

Scan chains: 32 and 33 on ``clk`` with 4,166 and 4,165 flops, 34 on ``pclk`` with 644 flops.

Runtime: synthesis 112 s, floorplan and grid 86 s, global placement 407 s, resize 144 s,
detailed placement 172 s.

Not run: clock tree, routing and hold repair, the top's IR drop, and flat timing across the
levels.
