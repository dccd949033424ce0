Top: first whole sign-off run
=============================

``signoff run signoff/twr_top.toml`` on the top's first pass: placement, clock tree (trunk and
padded trees, flow 590efe3), global routing with 5 congestion rounds and the congestion kept
(flow d5132be), no detailed routing (``SKIP_DETAILED_ROUTE``), fill, final stage and GDS merged
with the routed slice. The slice views are those of the routed slice (slice sign-off run). The
database was written before the scan-order fix of 39022b6, and its trunk nets were renamed by
``flow/scripts/rename_clock_nets.tcl`` before the run.

Every check ran. What fails, by class:

- design, this pass: the scan reorder after the tree moved a buffer that also drove
  ``u_slice5/xin_data[74]``; equiv, rtl and every final-netlist gatesim run find it (fixed in the
  flow at 39022b6). Power and IR need the workload on the final netlist and therefore fail too.
- not routed: 57,485 of 57,517 signal nets open, so routing, parasitics and every timing check
  (slack, clocks, corners, electrical, sdc, exceptions, constrained) cannot run; lvs finds the
  same opens. drc passes on a GDS without signal wires (deck on 296 of 1,479 windows, 3,672 s),
  which says nothing yet of the routed top.
- passing: lock, design, goals; size, placement, macros, grid, crossings and antenna failed only
  on pending rows written before this run, since removed. Synthesized cells 32,124; cell area
  7,273 um2 with 11,226 hold buffers.
- RTL: ``+test=split`` (bench, coverage, mutants, synthesized-netlist gatesim); 8 unread APB
  inputs (structure).
- levels: the slice has no passing run.

The project's own checks on the same databases:

- scan shift simulation through all 35 chains of the final top netlist with eight final slice
  netlists: pass (4,294 shift cycles); slice alone: pass; both self-tests fail as required.
- combined IR at 1.25 times virus power (``combined-ir``): VDD 1.765% (slice cell in u_slice3),
  VSS 1.512%, slice clock cells 1.691%, top clock cells 1.370%: pass against 3% and 2%. Maps:
  runs/combined_ir_VDD.png, runs/combined_ir_VSS.png, runs/slice_ir_VDD.png.
- flat timing (both final netlists, the slice's extracted SPEF for each copy, the top's parasitics
  estimated from placement): setup -54.7 ps at SS (``scan_in`` into slice SI pins), hold -86.7 ps
  at FF (crossbar outputs into the slices, token grants); slice clock pins within 0.9 ps; slice
  registers within 33.1 ps of their mean (17.5 ps window), top registers 641 to 802 ps against a
  target of 799 ps at SS; every slice-to-slice return-bus hop passes (setup at least 553 ps), the
  hops from the ``l2r_in`` ports miss hold by 20 ps at FF.
