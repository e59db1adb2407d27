# DECAP
# Decap cells go in every gap wide enough before detailed routing, because
# placed after it their Metal1 can break M1.b against routed wires. Gaps
# narrower than a decap cell stay free for the antenna diodes that the router's
# repair inserts, and plain fill takes them after routing.
filler_placement {sg13g2_decap_8 sg13g2_decap_4}
global_connect
check_placement
