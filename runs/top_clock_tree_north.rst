Top clock tree, clock pin on the north edge
===========================================

Runs ``top-cts`` on the first floorplan's placed top (regenerated from its synthesis netlist), with the
``clk`` pin moved to the middle of the north edge in the channel between slices 5 and 6. The slice views
are those of the routed slice (insertion 248.33 ps late at SS, 147.50 ps at FF). Figures are with
placement estimates, clock wires on M5. Flow figures come from the tree step's log and a session on
``4_cts.odb`` with both corners; flat figures from the flat timing script on a netlist and SPEF written
from the same ``4_cts.odb`` and the routed slice's netlist and SPEF.

Cause
-----

The first tree ran 250 um from the west end of the spine before it reached the root, so the slice pins sat
at 466 ps and the top's registers, padded by the builder's own trees, spread over 641 to 802 ps in flat
timing. With 5% derate on that much uncommon path, most short paths between the slices and the top and
between the top's clusters needed hold buffers::

    [INFO RSZ-0046] Found 4129 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11226 hold buffers.
    FLAT slow top_window             FAIL  8405 top registers 641.4 to 802.4 ps, worst 157.6 ps from target 799.0, limit 17.5

Fix
---

``top_trunk.tcl`` places the trunk before the builder runs: an input buffer at the pin, 142 um down the
channel to the root at the spine's centre, branches 126.6 um out, taps 63.3 um further at the column
centres, each driving its two slice pins (30.1 um away) and a column buffer. The top's sinks are split into
one leaf cluster per slice, clock gates whose registers span clusters are cloned (35 clones of 76 gates),
and the builder gets only the leaf drivers, the gate outputs and ``pclk`` in ``-clk_nets``. After the tree,
``top_clock_balance.tcl`` pads the column buffers, leaf drivers and gates (336 pads) until every group's
mean meets the slice registers' mean at both corners; ``pclk``'s groups are padded to their latest::

    slice pins at 234.7 ps (fast 163.5), target 476.8 ps (fast 307.3)
    top clk registers at slow: 8405, 467.6 to 492.0 ps, -9.0 to +15.5 ps from the target
    top clk registers at fast: 8405, 296.6 to 322.5 ps, -10.6 to +15.4 ps from the target
    [INFO RSZ-0046] Found 297 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 321 hold buffers.
    FLAT slow pin_window             PASS  slice clk pins 234.9 to 236.6 ps, worst 0.9 ps from their mean 235.8, limit 15.0
    FLAT slow top_window             PASS  8405 top registers 467.4 to 491.6 ps, worst 14.9 ps from target 476.7, limit 17.5
    FLAT fast top_window             PASS  8405 top registers 295.9 to 322.0 ps, worst 14.9 ps from target 307.1, limit 17.5

The views give the slice's insertion with an ideal edge at ``clk``. Behind the taps, flat timing put the
slice registers' mean 5.6 ps (SS) and 3.3 ps (FF) later than the views, which left the top's windows at
17.6 and 19.7 ps; ``TWR_SLICE_INSERTION_OFFSET`` carries that difference, measured on run 3 below.

.. list-table:: Before and after (SS unless stated)
   :header-rows: 1

   * - figure
     - first pass
     - this run
   * - wire from clock pin to the farthest slice pin
     - 472 um
     - 363 um
   * - slice ``clk`` pins, flat (FF)
     - 556.0 to 557.7 ps
     - 234.9 to 236.6 ps (164.3 to 165.9)
   * - slice registers' mean, flat (FF)
     - 799.0 ps
     - 476.7 ps (307.1)
   * - top registers, flat (FF)
     - 641.4 to 802.4 ps
     - 467.4 to 491.6 ps (295.9 to 322.0)
   * - setup WNS before repair, flow
     - -157.4 ps
     - -102.9 ps
   * - hold WNS before repair, flow
     - -120.4 ps
     - -22.1 ps
   * - setup WNS / TNS after repair, flow
     - -27.2 / -62.1 ps
     - +4.66 / 0 ps
   * - hold WNS / TNS after repair, flow (FF)
     - -10.7 ps
     - +1.63 / 0 ps
   * - hold buffers
     - 11,226
     - 321
   * - cells of the top after the tree step
     - 49,096
     - 38,549

Hold buffers by the source of their path: first pass ``clin_data`` 4,059, ``l2r*_in`` 3,705, ``u_xbar``
2,609, slice outputs 476, others 377; this run ``l2r*_in`` 110, ``u_xbar`` 150, ``u_apb_regs`` 31,
``u_token_alloc`` 15, ``u_cfg_cdc`` 12, ``scan_in`` 3. The crossbar's remaining ones are short paths
between clusters under different taps, which part at the root.

.. list-table:: Tree runs
   :header-rows: 1

   * - run
     - change
     - hold buffers
     - flat top window (SS / FF)
   * - 1
     - late arrivals against the views' late mean, ``pclk`` left to the builder
     - 1,739
     - not run
   * - 2
     - ``pclk`` gates and registers padded to each other
     - 1,421
     - 23.2 / 21.9 ps
   * - 3
     - arrivals midway between early and late, as sign-off takes them
     - 982
     - 17.6 / 19.7 ps
   * - 4
     - a tap at each slice pin (sharper edge), kept out: pins 12 ps later
     - 715
     - 18.2 / 19.8 ps
   * - 5
     - as 3, with the slice's insertion offset
     - 321
     - 14.9 / 14.9 ps

Open
----

- Latency: the slice registers' mean is 476.7 ps at SS in flat timing, against a budget of about 450 ps.
  The slice pins are at 235.8 ps, where the budget leaves 213 ps; the unrepeated 142 um channel wire and
  two 126.6 um arms at 19 ohm/um take most of it.
- Flat hold at FF fails on the top's input ports, which the flow with the slice views judged clean:
  ``FLAT fast hold FAIL wns -11.2 ps tns -5616.3 ps``, worst on ``l2r0_in`` into slice 0's return-bus stage
  (its late clock 342.4 ps, at the late end of the slice's spread) and ``clin_data`` (-7.9 ps). The slice's own windows
  fail (``register_window`` 33.0 ps at SS, 20.0 ps at FF), and its port registers are not near its mean.
- Flat setup at SS fails on the test ports across the die: ``scan_in[31]`` to slice 7 (-45.5 ps) and slice 3
  to ``scan_out[14]`` (-11.3 ps), as in the first pass (-54.7 ps).
- Flat parasitics fails on 5 nets that the placement estimate leaves unannotated (``scan_out[32]`` and its
  buffer, ``wire14456``, ``u_slice4/hold8162``).
- Not the revised floorplan: the crossbar still sits at the spine's centre, so columns 0 and 3 have almost no
  top registers. The offset, the pads and every figure above must be measured again on it.
- Not routed, and no sign-off run: clock wires are estimated on M5 only.
- The builder added 642 dummy loads.
