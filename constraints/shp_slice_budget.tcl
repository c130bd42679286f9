# slice port budgets in ps and fF, for slices 2 and 5 at the east end of each row
# Every budget counts from the mean clock arrival at the slice's port registers
# (at_mean_arrival). This holds only if the top's tree delivers clk to the link and lane
# stations under each column at the same mean arrival as the slice's own insertion delay,
# within the 30 ps allowed for port registers. That spread is charged below as skew.

# spine geometry
# No wire from a station to a slice pin is longer than the 44 um spine, and configuration,
# status and reset are registered again near each column, so their last hop is the same.
# The figures below keep 70 um as margin and are derived in the integration notes' section
# Slice port budgets. A registered input needs about 108 ps of the outside. The station's
# BUFx4 is left out of that figure, because the timer adds it from set_driving_cell and
# set_load.

# registered ports
# The outside keeps 60% of the period (566 ps). The top needs about 110 ps of it, and the
# slice's pin to register path (the modelled BUFx4, a few um of wire, setup and 28 ps of
# uncertainty) about 130 ps of its 377.
set budget_input_max 566
set budget_output_max 566

# out_ready
# It is the only input not registered at the pin, because it drives the enables of the
# lane registers and the drain's read advance. Its source is the lane station's registered
# ready, so the outside share is tightened to 250 ps (108 ps derived, 142 ps to spare),
# which leaves the slice about 610 ps for that fanout after the driver and uncertainty.
set budget_out_ready_max 250

# rst_n
# It comes from the top's column reset stage, a register placed in the spine at the
# middle of its column, under the slices' reset pins, so its outside share is 108 ps
# derived as for a station, and 250 ps with margin. The path into the reset register's
# preset is asynchronous and bounded with the clock latency left out at the capture end
# only, so the register clock's insertion delay (345 ps at SS in the sign-off run of commit
# e158385) comes on top of the outside share there, and with 566 ps it missed the 943 ps
# bound by 30.2 ps.
set budget_rst_n_max 250

# hold
# The shortest path is a station register at FF behind a short wire, 33 ps of clock to QN,
# 31 ps with the early derate, less 30 ps of skew, which rounds to zero. A station captures
# with 8 ps of hold time, and its clock may come 30 ps late, so an output must not change
# before 38 ps, which gives -40 ps of minimum output delay.
set budget_input_min 0
set budget_output_min -40

# scan
# Timed at 40% of the period each way in both modes. The chains of a row run through its
# slices in series, and a scan pin faces its neighbour's one column pitch (180 um) away.
set budget_scan_pct 40
set budget_scan_min 0

# drivers and loads
# The limits allow drive 8 at most. A station drives the 70 um wire through a BUFx4, and
# each output sees that wire and one flop pin: 70 um x 0.19 fF/um + 0.6 fF.
set budget_driver BUFx4_ASAP7_75t_R
set budget_load 14
set budget_scan_load 32
