# DECAP AND FILL
# Decap cells go in every gap wide enough before detailed routing, because
# placed after it their Metal1 can break M1.b against routed wires. Plain fill
# takes the gaps narrower than a decap cell.
filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement
