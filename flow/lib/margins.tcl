# SETUP MARGINS
# Slack that each stage keeps in hand for what the later stages cost, in ns; doc/flow.rst derives them.
set margin(synthesis) 0.50
set margin(place) 0.35
set margin(cts) 0.15
set margin(route) 0.10
