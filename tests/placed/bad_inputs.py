#!/usr/bin/env python3
"""Bad inputs for the placed-design check: a missing port, unconstrained outputs, overlapping macros."""
import re
import sys

sdc_file, def_file, out_dir = sys.argv[1:4]

# A port budget that names a port the design does not have
sdc = open(sdc_file).read()
bad_sdc, count = re.subn(r"\{fill_\* task_\*\}", "{fill_* task_* fill_missing}", sdc)
if count == 0:
    sys.exit("bad_inputs: the router port group was not found in " + sdc_file)
open(f"{out_dir}/missing_port.sdc", "w").write(bad_sdc)

# Result outputs left without their output delays
unbudgeted, count = re.subn(r"^set_output_delay .*\$result_outputs\n", "", sdc, flags=re.M)
if count == 0:
    sys.exit("bad_inputs: no output delay on the result outputs in " + sdc_file)
open(f"{out_dir}/unconstrained.sdc", "w").write(unbudgeted)

# Bank 1 moved onto bank 0
text = open(def_file).read()
place = re.compile(r"(- u_feat\.u_bank(\d) fakeram_256x64\s+\+ \w+ \( )(\d+) (\d+)( \) \w+)")
spots = {match.group(2): (match.group(3), match.group(4)) for match in place.finditer(text)}
if "0" not in spots or "1" not in spots:
    sys.exit("bad_inputs: banks 0 and 1 were not found in " + def_file)


def onto_bank0(match):
    if match.group(2) != "1":
        return match.group(0)
    x, y = spots["0"]
    return f"{match.group(1)}{x} {y}{match.group(5)}"


open(f"{out_dir}/overlap.def", "w").write(place.sub(onto_bank0, text))
