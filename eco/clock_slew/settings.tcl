# Settings of release 2.4's repeaters on the SRAM clock taps
#
# The sign-off's extraction read the tap net's far pin 1.21 times the flow's slew (0.58 ns for 0.48 ns at the
# slow corner), so the flow aims at a third below the limit of clock paths: 0.30 ns reads about 0.36 ns there,
# against 0.45 ns.
set CLOCK_SLEW_TARGET 0.30
set CLOCK_REPEATER_CELL sg13g2_buf_8
# Half the side of the window round a repeater's place, in um, that loses its decap cells and bounds the
# repeater's legalization
set CLOCK_REPEATER_WINDOW 10
