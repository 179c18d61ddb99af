# Before design repair

# test_mode is held at 0 by case analysis, so the timer gives its net no slew and repair would leave its
# fanout of clock gates, clock muxes and reset bypasses unbuffered. It is freed for this step only.
unset_case_analysis [get_ports test_mode]
