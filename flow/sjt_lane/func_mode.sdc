# ---------------------------------------------------------------------------
# func_mode.sdc : functional operation for sign-off, read after func.sdc
# ---------------------------------------------------------------------------
# The flow's func.sdc leaves scan_en free, so that the flow buffers it and
# repairs hold on the chains. In functional operation scan_en is low
# throughout, as at the tile, and shift.sdc times its paths at the shift
# rate. Free in this mode it made every flop a port register of scan_en at
# 1.1 GHz, and one gated register's early clock (45.49 ps before the mean,
# against 45.45 ps) failed the port skew of run lane_signoff_3.
set_case_analysis 0 [get_ports scan_en]
