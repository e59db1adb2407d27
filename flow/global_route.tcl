# ANTENNAS
# The global router guesses each wire's layers, and the detailed router's
# wires differ. In run 12 three repair rounds after detailed routing (an hour)
# still left one net at a ratio of 222 against 200, so nets within 20% of the
# limit get their diodes here, where a diode costs no extra routing pass.
repair_antennas -iterations 5 -ratio_margin 20
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
