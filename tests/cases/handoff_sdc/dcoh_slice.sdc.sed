s/^set_clock_uncertainty -hold 10 /set_clock_uncertainty -hold 5 /
