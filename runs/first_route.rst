First route (run 6)
===================

Run 6 (RTL of 3b08cfa, the flow of 276299b from global routing on) was the
first to go past the clock tree. Global routing ran without its own timing
repair, on eight threads.

Global route
------------

Pin access took 10 minutes, and the router needed three extra passes to
clear overflow. The final congestion report::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          248275        140127           56.44%             0 /  0 /  0
   Metal3          449327        235352           52.38%             0 /  0 /  0
   Metal4          609091         88634           14.55%             0 /  0 /  0
   Metal5          765656         80040           10.45%             0 /  0 /  0
   Total          2072349        544153           26.26%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 5472612 um

The band between the path-metric macros and the channel mouths carry their
nets without overflow, which answers review R5. Antenna repair at global
route found 89 violations and left none after three rounds. The layer
adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) keep Metal4 and
Metal5 lightly used, so there is room to relax them if detailed routing
allows.

Detailed route
--------------

A first attempt placed decap cells only, and ``filler_placement`` stopped on
gaps narrower than a decap cell (``DPL-0002 Could not fill gap``). Plain fill
now takes those gaps in the same step.

The second attempt routed in 77 minutes on eight threads (21,451 violations
after the first pass, 3,312 after the third, none at the end), then failed
in the flow's antenna repair after routing::

   [INFO GRT-0012] Found 8 antenna violations.
   [INFO DPL-0034] Detailed placement failed on the following 8 instances:
   [INFO DPL-0035]  ANTENNA_95
   [ERROR DPL-0036] Detailed placement failed.

Decap and fill had taken every free site, so no diode could be placed, and
the routed database was lost with the failed step. The flow now skips antenna
repair after detailed routing (``SKIP_ANTENNA_REPAIR_POST_DRT``), and the ECO
stage repairs antennas once fill has come out, before its own detailed route.
