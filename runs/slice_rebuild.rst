Slice rebuild on the local-path RTL
===================================

The slice of RTL 02f9eed (local staging queue and local ingress stream) was taken through
synthesis, floorplan, placement, clock tree and global routing with the flow of ca939c4, in a
build folder of its own, at ten threads from the tree on. Detailed routing did not finish.

Size and outline
----------------

Synthesis gives 26,153 cells (7,235 um2; 18,960 before the local path), of which the packer
is 12,081. The first outline left this netlist at 67% at floorplan::

    Design area 8037 um^2 67% utilization.

The core was grown to keep the 53% starting utilization. A first size (127.008 x 119.34 um)
gave 53% and met timing at placement (func WNS 0, worst +18.8 ps at SS), but its height broke
the rule that keeps a mirrored slice's M6 tracks on the top's grid, so the committed outline is
131.328 x 115.56 um of core (die 133.488 x 117.72 um, 53.0%). The committed outline was
checked through placement and the floorplan checks only.

Clock tree
----------

The balance pass after the tree (flow/scripts/slice_clock_balance.tcl) delays early branches
towards the latest one::

    clock balance after the tree: 9620 registers, mean 329.9, min 290.1, max 353.9, worst 39.8 from the mean
    clock balance after balancing: 9620 registers, mean 349.2, min 339.5, max 358.4, worst 9.7 from the mean
    [INFO RSZ-0032] Inserted 2684 hold buffers.

=====================================  ===============  =============
figure (SS, placement estimates)       first pass       rebuild
=====================================  ===============  =============
registers from their mean              33.1 ps (flat)   9.7 ps
hold buffers                           4,730            2,684
setup WNS after repair                 +43.8 ps         +6.9 ps
hold WNS after repair                  +2.9 ps          -0.03 ps
=====================================  ===============  =============

Routing
-------

Global routing with M2 and M3 capped for pin access: zero overflow, M2 59.5%, M3 57.4%, M4
60.6%, M5 36.9%, M6 44.9% of the derated resources, in 24 minutes with repair. Detailed
routing's first pass left more violations than at the first pass (13,345 then)::

    [INFO DRT-0199]   Number of violations = 22427.

and the second pass was ended by the kernel for memory at 1 h 12 min (18.8 GB peak, with other
runs of the machine loaded)::

    Command terminated by signal 9

Open: the cause of the first-pass violations on the larger slice is not yet read from the
violation report; the next run takes the detailed router alone on the machine.
