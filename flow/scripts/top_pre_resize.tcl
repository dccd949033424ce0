# The flow SDC holds test_mode at 0, and repair_design leaves a constant net alone, so the pin's
# one net to the eight slices and the reset logic went unbuffered. It is released for this
# repair only; the next stage reads the SDC again.
unset_case_analysis [get_ports test_mode]
