# Clocks and modes for the chip's timing views

# The views are written without the board's drivers and loads, since a driving cell
# counts into every arc of the model.
source constraints/clocks.sdc
set_case_analysis 0 [get_ports test_mode]

# The layout tool takes these derates into the model's setup, hold and pulse-width checks
# only. Its delay arcs stay nominal, and the user derates them as sign-off does.
source constraints/derate.sdc
