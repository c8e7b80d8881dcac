# Hold repair after routing, an option that only laypnr's repair_timing takes

# Without it the repair pads every endpoint up to the margin, also those that already meet
# it, which added about 1,870 buffers and made the count swing between runs.
lappend hold_args -hold_missed_only
