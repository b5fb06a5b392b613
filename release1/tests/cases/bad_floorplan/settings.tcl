# -----------------------------------------------------------------------------
# settings.tcl : lane settings with a short keep-out and Metal6
# -----------------------------------------------------------------------------

set macro_halo     5.0
set signal_layers  Metal1-Metal6
set clock_layers   Metal2-Metal5
set scan_masters   {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
