# -----------------------------------------------------------------------------
# impossible.tcl : lane input budget no design can meet
# -----------------------------------------------------------------------------
# Top stations are clocked within 0.15 ns of the lane's mean, so no data can
# reach a lane pin 1.0 ns ahead of it.
set input_max -1.0
