Slice: first whole sign-off run
===============================

``signoff run signoff/twr_slice.toml`` (every check, every mode and corner) on the routed slice:
placement d576e9e, clock tree, routing and final stage from the flow at 785d694 (``slice-cts``,
``slice-route``, ``slice-final``, ``slice-handoff``). Verdict FAIL: every check that ran clean
failed only on a stale pending row (the list has since been rewritten), and the open items are:

- bench, coverage, mutants, gatesim: ``+test=split`` below its flit-balance bound (810 against
  918), on the RTL and both netlists; every other run passes on RTL, synthesized and final
  netlists from three random starts and from all ones.
- structure: ``test_mode`` and ``xin_src[2:0]`` unread in the slice.
- routing: 2 M4 spacing violations at two SRAM read-data pins.
- slack: hold -14.4 ps at FF (31 endpoints, all ``l2r_in`` into the return-bus stage), -11.2 ps at SS.
- electrical: 2 pins over the 320 ps slew limit at SS; ``scan_out[3:0]`` without port buffers.
- record: no row in runs/signoff.csv yet.

Figures from that run:

==============================  ==========================================
setup slack, func SS/TT/FF      +51.3 / +171.2 / +219.4 ps
setup slack, shift SS           +3,755 ps (10 ns)
setup slack, bist SS            +51.3 ps
hold slack, SS/TT/FF            -11.2 / -9.2 / -14.4 ps (every mode)
clock latency (SS)              275.4 ps; skew 57.8 ps; port skew 33.2 ps; clock slew 49.1 ps
cells                           18,956 synthesized, 26,759 placed (17,721 logic)
area                            die 12,535 um2, cell 4,276 um2, macros 2,809 um2, 59.1%
wire                            220,748 um, 295,267 vias, 2 router violations
power (workload, SS)            44.74 mW (SRAMs 28.46 mW, clock 2.76 mW, leakage 1.06 mW)
static IR                       0.221% (1.39 mV) against 0.4%
DRC                             0 (deck on 36 of 132 windows; 31,405 markers of rules that stock blocks break too)
LVS                             pass (metal traced to cell pins; ASAP7 has no LVS deck)
==============================  ==========================================
