Top power grid at floorplan
===========================

The top grid was judged by ``make top-ir-estimate`` on a copy of the top's floorplan database,
before any cell was placed. The run draws each slice at its own estimate at virus power
(52.6 mW, of which 16 mW is SRAM). The slice M6 supply pins are added to the top's grid as
straps, and the slice current enters them in equal parts at the vias from the M7 straps (about
410 vias a rail in each slice). The slice pins are taken off the supply nets for this run,
because the analysis joins all nodes of a block pin to one point and would short the straps of a
slice together. The top's own cells (32,149) are spread evenly over its rows with the timer's
power when every top input and every slice output toggles each cycle, 49.7 mW. The total is
470.5 mW, or 747 mA a rail and 25 mA a bump.

The grid is fed only at the bumps of the plan. Each 20 um pad on the 50 um lattice becomes pin
shapes on the M9 straps of its own net under it, so 30 pads a rail feed the grid and nothing else
does. M8 and M9 get 0.01 kohm/um at the minimum width (0.4 ohm a square), the value that sign-off
takes, because the platform gives them no resistance. The limit is 2.0% of 0.63 V at virus power
and the design target 1.2%. The script fails when a rail is over the limit.

Findings
--------

The committed grid failed on both rails::

  ir estimate VDD: worst drop 20.37 mV, 3.234% of 0.63 V at virus power, 4.042% at 1.25 times
  ir estimate VDD M9: worst 19.24 mV in the bin at 490,0
  ir estimate VSS: worst drop 32.64 mV, 5.181% of 0.63 V at virus power, 6.477% at 1.25 times
  ir estimate VSS: worst at u_cfg_cdc/_1639_ VSS M1 312.5250 114.4800

The layer maps show two separate causes. Almost all of the drop was already on M9, so the
current spreads from the bumps through M8 and M9 straps that are too sparse. The 1.6 um straps
at 12.5 um give each rail 13% of the layer. Straps on M8 and M9 may be at most 2.0 um wide
(M8.W.5, M9.W.5), so the first change keeps that width and halves the pitch to 6.25 um, which
gives each rail 32% and keeps eight strap pairs on every 50 um of the bump lattice.

The VSS maximum lies on one row only, the lowest spine row (``ROW_420``, at 114.48 um). Its VSS
rail has no via stack to M5 between the slice columns, because the M5 straps of the core grid
stop at the next rail, at 115.0 um. The rail is 48 nm above the 1.0 um halo of the slice grid,
and the stack that would join it does not fit. Only 18 stacks feed the rail, all in the channels
and margins. With a halo of 0.5 um the same rail gets 278.

=========================================  ============  ============  ===========  ===========
grid                                       VDD drop      VSS drop      VDD at 1.25  VSS at 1.25
=========================================  ============  ============  ===========  ===========
committed (M8 and M9 1.6 um at 12.5 um)    3.234%        5.181%        4.042%       6.477%
slice halo 0.5 um                          3.234%        2.747%        4.042%       3.433%
M8 and M9 2.0 um at 6.25 um                1.578%        4.752%        1.973%       5.940%
both changes                               1.586%        1.175%        1.983%       1.469%
=========================================  ============  ============  ===========  ===========

The proposed lines for the top grid script are these::

  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.0
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.125 -pitch 6.25 -offset 3.0
  define_pdn_grid -name slices -voltage_domains CORE -macro -cells twr_slice -orient {R0 MX} \
    -halo {0.5 0.5 0.5 0.5}

With both changes the worst drop at the slice pins is 1.508% (VDD) and 1.144% (VSS). The
worst top cells sit in the corners that have no bump of their own rail, VDD in the south-east
and VSS in the south-west, about 80 um from the nearest own bump. There M9 alone still carries
9.06 mV of the 9.99 mV on VDD. Both rails stay under the 2.0% limit and VSS meets the design
target of 1.2%, but VDD misses it by 2.4 mV. Since M8 and M9 are at their widest and densest,
the grid alone will not bring VDD to the target with this bump plan. Adding the slice's own
0.297% at the worst slice pin gives 1.81% at virus power and 2.26% at 1.25 times, which is over
the 2% for clock cells. The Culross-TWR design review (finding 3, and the bump reading that was
not taken) asks for this figure when the top target is out of reach.

VDD reads about a third higher than VSS over the whole die. With the 6.25 um pitch a VDD pad
covers three of its straps, while a VSS pad covers three and part of a fourth. The run feeds
a pad only at the nodes on those straps, so the gap may be partly a product of the model.

The map (``runs/top_ir_estimate.png``, both changes applied) shows the worst drop over all
layers in 5 um bins, with VDD above VSS. Green is no drop, yellow 1% and red 2% or more. It is
written by the run itself, together with the drop map of each layer (``top_ir_NET_LAYER.csv``).

Running
-------

``make top-ir-estimate`` reads the top's ``2_floorplan.odb``, so ``top-floorplan`` comes first.
``TOP_IR_PDN=file`` rebuilds the grid from another grid script before the analysis and writes to
a folder of its own under ``build/ir``. The layer maps need the GUI, which the target starts
offscreen. A run takes about 7 minutes on one thread (40 s of setup and 2.5 minutes a rail), and
10 minutes with four runs side by side.

Not checked
-----------

The estimate has no placement and no wire load, the slice current is even over each slice, and
the top logic is even over its rows. The halo change was not checked against pin access or
routing near the slice edges. DRC of the wider straps and of their via arrays was not run. With
the extraction rules' resistances for M8 and M9 (8.4e-3 and 8.9e-3 kohm/um) the drop would be
somewhat lower, which was not run. Electromigration and the current of each feed point were not
checked.

Both changes are now in the top grid script. ``make top-floorplan top-ir-estimate`` on the
rebuilt floorplan reads the same figures::

  ir estimate VDD: worst drop 9.99 mV, 1.586% of 0.63 V at virus power, 1.983% at 1.25 times
  ir estimate VSS: worst drop 7.40 mV, 1.175% of 0.63 V at virus power, 1.469% at 1.25 times

Both rails are inside the limit of 2.0%, VSS meets the target of 1.2% and VDD misses it by
2.4 mV. The top placement recorded in Top placement was made on the earlier grid.
