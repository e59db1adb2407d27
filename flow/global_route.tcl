# FANOUT
# A diode is a load too. On the two enable nets of the branch-metric gate
# copies, which already drove eight gates, the flow's antenna repair made
# ten loads in the build of ea3fb76, so the design is repaired once more.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental

# ANTENNAS
# The global router guesses each wire's layers, and the detailed router's
# wires differ. In run 12 three repair rounds after detailed routing (an hour)
# still left one net at a ratio of 222 against 200, so nets within 20% of the
# limit get their diodes here, where a diode costs no extra routing pass. The
# fanout repair above can make a new antenna, so this comes after it.
repair_antennas -iterations 5 -ratio_margin 20
check_placement
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_margin.log
