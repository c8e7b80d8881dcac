"""Copies a hand-off SDC with the setup output delay of one port moved 5 ps."""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: bad_handoff_sdc.py SDC PORT OUT")
    source, port, target = sys.argv[1:]
    bus = re.sub(r"\[\d+\]$", "[*]", port)
    with open(source) as stream:
        text = stream.read()

    # Commands span lines with a trailing backslash
    commands = text.replace("\\\n", " ").splitlines()
    for command in commands:
        match = re.match(r"set_output_delay (\S+) (-clock \[get_clocks \{\S+\}\]) .*-max \[get_ports \{(.*)\}\]$", command)
        if match and ({port, bus} & set(match.group(3).split())):
            value, clock = float(match.group(1)), match.group(2)
            break
    else:
        sys.exit("no set_output_delay -max for %s in %s" % (port, source))

    # A later delay for the same clock and bound replaces the earlier one
    with open(target, "w") as stream:
        stream.write(text)
        stream.write("set_output_delay %.4f %s -max [get_ports {%s}]\n" % (value + 5.0, clock, port))
    print("%s: %s max output delay %.4f instead of %.4f ps" % (target, port, value + 5.0, value))


if __name__ == "__main__":
    main()
