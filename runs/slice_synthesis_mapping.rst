Slice synthesis mapping
=======================

The slice is synthesized with an empty ``ADDER_MAP_FILE`` and ``SYNTH_ARGS = -noabc``. To see
whether that helps timing, the slice was also taken to detailed placement with the platform's
adder map (``cells_adders_L.v``) and Yosys's default ABC pass, everything else equal.

==============================  ===================  ===================
figure at detailed placement    no adder map, noabc  platform adder map
==============================  ===================  ===================
synthesized cells               18,960               19,627
placed area                     6,477 um2            6,536 um2
worst slack, func view          +73.5 ps             -245.1 ps
TNS, func view                  0                    -2,209 ps
TNS, flow SDC                   -6,682 ps            -38,261 ps
==============================  ===================  ===================

With the adder map the flit counter ``stat_in_flits`` becomes a ripple of half adders. The
failing path runs from ``clin_valid`` through a HAxp5 and an inverter for each bit::

  409.2 v clin_valid (in)
  493.6 v u_ingress/_2442_/Y (AND2x4_ASAP7_75t_SL)
  553.8 ^ _424_/CON (HAxp5_ASAP7_75t_SL)
  567.3 v _295_/Y (INVx1_ASAP7_75t_SL)
  ...
  -245.1   slack (VIOLATED)

The map inserts HAxp5 directly, past the platform's dont-use list for ``*xp*`` cells, so the
resizer leaves these cells as they are. Without the map the same counter is built from
ordinary gates and the path meets with 74 ps. The settings stay as they are.

Not checked: an ABC area script or a larger ABC delay target, and the effect on the top.
