Runs
====

Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty,
from the flow SDC of each level, clocks ideal and parasitics estimated after placement. Hold is
before any hold repair. Overflow and DRC count need global and detailed routing, which none of
these runs reached. The func view holds ``scan_en`` and ``test_mode`` at 0.

=======================  ==================  ===================  ==========  =========  ========  =======  ==============
run                      stage reached       WNS (ps)             TNS (ps)    hold (ps)  overflow  DRC      area (um2)
=======================  ==================  ===================  ==========  =========  ========  =======  ==============
slice_window_depth       synthesis           not timed            not timed   not timed  not run   not run  5,597 to 6,030
slice_power_grid         floorplan, grid     not timed            not timed   not timed  not run   not run  6,388
slice_place, core 51.4%  detailed placement  +0.3                 0           -3.4       not run   not run  6,482
slice_place, core 53.0%  detailed placement  -10.5 (func +87.9)   -1,906      -5.1       not run   not run  6,480
top_place, blockages     detailed placement  failed (DPL-0033)    not timed   not timed  not run   not run  not reported
top_place, rows cut      detailed placement  -3,578 (func +54.1)  -1,011,229  +39.7      not run   not run  106,492
=======================  ==================  ===================  ==========  =========  ========  =======  ==============

Each run that decided something has a record: Slice size against WINDOW_DEPTH, Slice power grid
at floorplan, Slice placement (both slice placements and the floorplan check) and Top placement
(both top placements).
