# ---------------------------------------------------------------------------
# func_mode.sdc : functional operation for sign-off, read after func.sdc
# ---------------------------------------------------------------------------
# The flow's func.sdc leaves scan_en free, so that the flow buffers it and
# repairs hold on the chains. In functional operation scan_en is low
# throughout: it changes only while both clocks run at the shift rate, and
# shift.sdc times its paths there. At 1.1 GHz it would have to reach every
# scan flop and every lane's scan_en pin, whose view asks 296 ps of setup
# for the lane's own enable tree, within 20% of the period, which the tile's
# first sign-off run missed by 110.6 ps at 1,110 endpoints.
set_case_analysis 0 [get_ports scan_en]
