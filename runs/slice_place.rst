Slice placement
===============

The slice was taken from synthesis through detailed placement with ``make slice-synth
slice-floorplan slice-place`` (NUM_CORES=6) and checked with ``make floorplan-check``. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% derates, 27 ps setup uncertainty and the flow SDC
of the constraints, clocks ideal, parasitics estimated from placement.

Floorplan
---------

The scan netlist, taps and macros take 6,387 um2 at floorplan (3,578 um2 of standard cells and
taps, 2,809 um2 of macros by their LEF outlines). A core of 112.752 x 106.92 um (2088 sites,
396 rows) puts that at 53.0%. The die adds 1.08 um on each side, 114.912 x 109.08 um. The first
run used a core of 114.48 x 108.54 um, sized for an earlier RTL of 22,139 cells, and reached
51.4% with the smaller RTL that followed. The die was derived again from the present cell area.

Both bank 0 macros stand flush with the west core edge in MY and both bank 1 macros flush with
the east edge in R0, 44 rows above the core's lower edge, with 2 um halos. The flow's macro
placer finds them fixed and skips (MPL-0017). Pins are fixed by the floorplan script, so the
flow's pin placer moves none (PPL-0002, 0 I/O).

Results
-------

=============================  ===============  ===============
figure                         global place     detailed place
=============================  ===============  ===============
WNS, flow SDC                  -22.7 ps         -21.2 ps
TNS, flow SDC                  -7,550 ps        -6,682 ps
worst slack, func view         +72.0 ps         +73.5 ps
worst hold (ideal clocks)      -7.2 ps          -7.1 ps
design area, utilization       6,477 um2, 54%   6,477 um2, 54%
=============================  ===============  ===============

The func view holds ``scan_en`` and ``test_mode`` at 0, as the functional mode does. A run on
the same die one RTL change earlier (the reset of the ``mbist_en`` register) gave -10.5 ps and
+87.9 ps, so the placer's spread from run to run is about 15 ps. The run on the 51.4% core gave
+0.3 ps with the flow SDC.

Every failing endpoint in the flow SDC is a scan enable pin. The flow SDC times ``scan_en`` as a
``clk`` input with 545 ps outside (60% of the period), and the net has 6,380 loads (every scan
flop and clock gate), so its buffer tree takes 283 ps::

  545.4  545.4 v input external delay
   39.9  589.1 v input670/Y (BUFx8_ASAP7_75t_L)
   93.7  682.8 v place3432/Y (BUFx6f_ASAP7_75t_L)
   51.7  734.4 v place3416/Y (BUFx5_ASAP7_75t_L)
   94.3  828.8 v place3413/Y (BUFx5_ASAP7_75t_L)
    6.0  834.8 v u_packer/g_stage[7].row_q[42]$_DFF_P_/SE (SDFHx1_ASAP7_75t_L)
  -68.4  813.6   library setup time
  -21.2   slack (VIOLATED)

In the functional mode the pin is constant and in shift mode the period is 10 ns, so this is a
matter of the flow SDC's budget for ``scan_en``, not of the RTL.

The worst functional paths, all met:

=====================================================  ======  ======  ==========
path                                                   stages  slack   kind
=====================================================  ======  ======  ==========
clin_valid to stat_in_flits[11] (twr_slice)            9       +73.5   input
rst_n_q to u_packer/g_stage[14].row_q[38]              10      +181.4  register
xeg_data[81] to its output port                        1       +125.8  output
macro rd_out to u_xbuf/u_mbist/mismatch_q[0]           -       +375.2  SRAM read
u_xbuf/u_bank0_hi/u_macro/we_in                        -       +275.1  SRAM write
=====================================================  ======  ======  ==========

The input path runs from ``clin_valid`` through the accept condition into the flit counter
(``in_flit`` into ``stat_in_flits``), eight gate levels after the input buffer. It meets the
480 ps inside budget of the cluster link, and is the first place to look if that budget shrinks.
The worst register path starts at the slice's reset register ``rst_n_q``, whose inverse is
ANDed into a 33-load net and then gates the load condition of every packer staging row.

Scan
----

6,283 flops were replaced by SDFHx1 after floorplan (FLW-0911), none of them synchronizer
stages, and stitched after global placement into four chains of 1,571, 1,571, 1,570 and 1,571
flops. The RTL has 97 clock gates, all with ``scan_en`` on SE; the Yosys clock gating pass found
no enable without a synchronous reset and inserted none.

Floorplan check
---------------

``make floorplan-check`` passed on the placed database (utilization 53.0%, four chains, 6,283
scan flops each on exactly one chain). It failed as intended on two bad inputs:

- ``make floorplan-check MAX_ROUTING_LAYER=M7``: ``FAIL MAX_ROUTING_LAYER is M7, the slice
  routes on M1..M6``, exit status 2 from make.
- a copy of the placed database with ``u_xbuf/u_bank1_hi/u_macro`` moved 5 um west
  (``CHECK_DB=``): ``FAIL ... ends at x 108.832, planned flush with the core east edge
  113.832``, ``FAIL ... is not stacked on u_xbuf/u_bank1_lo/u_macro`` and ``FAIL row ROW_192_3
  reaches into the halo``.

Runtime
-------

==========================  =========
stage                       seconds
==========================  =========
synthesis                   53
floorplan, macros, taps     43
power grid                  14
global placement            114
resize                      50
detailed placement          76
timing reports              60
ir-estimate                 65
floorplan-check             2
==========================  =========

Not run: clock tree, routing and hold repair. The hold figures are with ideal clocks and no hold
repair. The check does not test that the return bus tracks clear the M6 straps, nor the order of
pins along an edge, and it reads the floorplan utilization from the flow's own floorplan
database even when another placed database is given.

Supply and macro check
----------------------

``make placed-check`` reads the placed database and fails unless every supply pin is on its
net, every macro is fixed, on the manufacturing grid, inside the core and clear of the others,
and ``check_placement`` is clean. On the first placed database it failed::

  FAIL supply pin output1232/VDD is not on VDD
  placed check: 4700 failures

The port and repair buffers added during placement had no supply connection, because the flow
joins supplies only at floorplan. A ``global_connect`` after detailed placement
(``POST_DETAIL_PLACE_TCL``) fixed it, and the rerun passed with the same timing (flow SDC WNS
-21.2 ps, TNS -6,682 ps, every failing endpoint a scan enable pin; functional view met). The
placed slice has 2,090 SLVT cells of 20,062 (10.4%, ``make slvt-share``).
