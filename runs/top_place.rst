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

=================================  ==================  ==================
figure                             global place        detailed place
=================================  ==================  ==================
WNS, flow SDC                      -3,586 ps           -3,585 ps
TNS, flow SDC                      -1,694,112 ps       -1,275,231 ps
WNS, func view                     -186.3 ps           -73.4 ps
TNS, func view                     -859.5 ps           -546.5 ps
worst pclk slack, func view        -                   +9,012 ps
worst hold (ideal clocks)          +39.5 ps            +39.6 ps
design area, utilization           106,469 um2, 75%    106,491 um2, 75%
=================================  ==================  ==================

The area counts the eight slices (12,535 um2 each), so the top's own cells take about
6,200 um2. The run before it placed the same top netlist and floorplan against the views of the
previous slice placement and met in the func view (worst ``clk`` slack +54.1 ps, in the
crossbar). The slice views changed only in their arcs, so the placement of the spine moves by
that much from run to run.

Both flow SDC figures come from test inputs under the clock crossing bound. ``test_mode`` is an
input timed on ``clk`` and reaches ``apb_pready`` (a ``pclk`` output with 4 ns outside) through
the reset bypass, so ``set_max_delay 909 -from clk -to pclk`` leaves -3,091 ps of required time::

  363.6  363.6 v input external delay
   31.3  398.0 v input2175/Y (BUFx5_ASAP7_75t_L)
   29.6  451.0 v u_reset/_14_/Y (OA21x2_ASAP7_75t_SL)
    9.2  460.2 ^ u_apb_regs/_1536_/Y (INVx6_ASAP7_75t_SL)
    0.8  487.4 ^ apb_pready (out)
  -3578.4   slack (VIOLATED)

(from the run before; the last run differs by 7 ps). ``scan_en`` reaches the SE pins of the
``pclk`` flops under the same bound (about -240 ps). With ``scan_en`` and ``test_mode`` at 0
(the func view) neither path exists. The path shows that ``apb_pready`` is not driven from a
flop: it passes through the reset logic of ``twr_reset`` and ``twr_apb_regs`` from
``test_mode``.

The func view misses on the token allocator's grant loop, 24 endpoints in
``u_token_alloc`` (``next_seq_q``, ``next_seq_plus_q``, ``next_seq_plus2_q``)::

  162.4  162.4 ^ u_cfg_cdc/core_remote_mask[45]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
  123.4  285.7 v u_cfg_cdc/_1855_/Y (INVx1_ASAP7_75t_L)
   69.3  355.0 v u_token_alloc/_07570_/Y (OR4x1_ASAP7_75t_SL)
   ...
  547.5        v u_token_alloc/_08235_/Y (AND5x1_ASAP7_75t_SL)
   41.3  588.7 v u_token_alloc/place11481/Y (BUFx10_ASAP7_75t_L)
  111.2  700.0 v u_token_alloc/place11480/Y (BUFx3_ASAP7_75t_L)
   98.1  798.1 v u_token_alloc/place11479/Y (BUFx5_ASAP7_75t_L)
   ...
  926.7        ^ u_token_alloc/next_seq_plus2_q[4]$_SDFFE_PP0P_/D
  -73.4   slack (VIOLATED)

The RTL cause is in ``twr_token_alloc``. The destination choice reads REMOTE_MASK straight from
the configuration registers of ``twr_cfg_cdc``, which are placed at the west end of the spine
next to the APB logic, 123 ps away through one inverter. The grant decision (mask, free counts,
sequence match, six gate levels) then drives about 55 loads of the sequence counters through
three buffers (250 ps) in the same cycle. Either a local register of the mask (or of the
per-source destination set) inside the allocator, or a grant signal duplicated before its wide
fan-out, removes the miss. The flow's repair did not.

The worst paths by group in the func view:

=========================================================================  =======
path                                                                       slack
=========================================================================  =======
u_cfg_cdc/core_remote_mask[45] to u_token_alloc/next_seq_plus2_q[4]        -73.4
clin_valid port to u_slice4/clin_valid                                     +73.0
u_cfg_cdc/status_in_flits[2] (clk) to apb_stat_in_flits[2] (pclk), bound   +602.7
u_reset/u_preset_sync/q to u_cfg_cdc/apb_stat_out_flits[127] (pclk)        +9,012
=========================================================================  =======

Scan chains: 32 and 33 on ``clk`` with 4,166 and 4,165 flops, 34 on ``pclk`` with 644 flops.

Runtime: synthesis 114 s, floorplan and grid 87 s, global placement 450 s, resize 177 s,
detailed placement 147 s.

Not run: clock tree, routing and hold repair, the top's IR drop, and flat timing across the
levels.

Grant loop after the mask copy
------------------------------

The run above missed the functional view by 73.4 ps on 24 endpoints in ``twr_token_alloc``.
The grant loop read REMOTE_MASK from the configuration register of ``twr_cfg_cdc`` at the west
end of the spine, about 250 um from the allocator, and drove a grant net of 55 loads. The
allocator now keeps a registered copy of the masks beside it, which takes the long wire out of
the loop. Rerun on the same floorplan with fresh slice views (``make slice-abstract top-synth
top-floorplan top-place``, NUM_CORES=6):

=========================================  =============  =============
figure                                     before         after
=========================================  =============  =============
worst clk slack, functional view           -73.4 ps       +71.0 ps
worst path group                           grant loop     grant loop (``match_q``), +71.0
flow SDC WNS (test_mode to apb_pready)     -3,585 ps      -3,574 ps
hold, ideal clocks                         +39.6 ps       +39.7 ps
top cells after synthesis                  not recorded   32,132
SLVT share                                 not counted    10.7%
=========================================  =============  =============

The flow SDC figure is still open: ``test_mode`` is timed as a ``clk`` input and reaches
``apb_pready`` through the reset bypass under the clk-to-pclk ``set_max_delay``.
