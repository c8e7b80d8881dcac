"""Endpoint slacks of two runs of flow/handoff_timing.tcl: worst slacks, counts and every endpoint."""

import sys

TOLERANCE_PS = 0.5


def read_summary(path):
    figures = {}
    endpoints = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "endpoint" and len(fields) == 4:
                endpoints[fields[1]] = (slack(fields[2]), slack(fields[3]))
            elif fields[0] in ("corner", "sdc", "spef") and len(fields) == 2:
                figures[fields[0]] = fields[1]
            elif fields[0] in ("worst_setup", "worst_hold") and len(fields) == 2:
                figures[fields[0]] = float(fields[1])
            elif fields[0] in ("setup_endpoints", "hold_endpoints") and len(fields) == 2:
                figures[fields[0]] = int(fields[1])
            else:
                raise ValueError("%s:%d: unread line %r" % (path, number, line.rstrip()))
    for key in ("corner", "worst_setup", "worst_hold", "setup_endpoints", "hold_endpoints"):
        if key not in figures:
            raise ValueError("%s: no %s" % (path, key))
    if not endpoints:
        raise ValueError("%s: no endpoints" % path)
    return figures, endpoints


def slack(text):
    return None if text == "unchecked" else float(text)


def apart(first, second):
    if first is None or second is None:
        return first is not second
    return abs(first - second) > TOLERANCE_PS


def main():
    global TOLERANCE_PS
    arguments = sys.argv[1:]
    if len(arguments) == 5 and arguments[0] == "--tolerance":
        TOLERANCE_PS = float(arguments[1])
        arguments = arguments[2:]
    if len(arguments) != 3:
        sys.exit("usage: compare_timing.py [--tolerance PS] LABEL REFERENCE CANDIDATE")
    label, reference_path, candidate_path = arguments
    try:
        reference, reference_ends = read_summary(reference_path)
        candidate, candidate_ends = read_summary(candidate_path)
    except (OSError, ValueError) as error:
        print("%-12s FAIL  %s" % (label, error))
        sys.exit(1)

    faults = []
    if reference["corner"] != candidate["corner"]:
        faults.append("corners %s and %s" % (reference["corner"], candidate["corner"]))
    for key in ("worst_setup", "worst_hold"):
        if apart(reference[key], candidate[key]):
            faults.append("%s %.3f against %.3f" % (key, reference[key], candidate[key]))
    for key in ("setup_endpoints", "hold_endpoints"):
        if reference[key] != candidate[key]:
            faults.append("%s %d against %d" % (key, reference[key], candidate[key]))
    # The timer lists unchecked endpoints, such as the scan enables under case analysis, only
    # in some sessions, so an endpoint missing from one summary counts as unchecked there.
    unchecked = (None, None)
    differing = [name for name in sorted(set(reference_ends) | set(candidate_ends))
                 if any(apart(first, second) for first, second in
                        zip(reference_ends.get(name, unchecked), candidate_ends.get(name, unchecked)))]
    largest = max((abs(first - second)
                   for name in set(reference_ends) & set(candidate_ends)
                   for first, second in zip(reference_ends[name], candidate_ends[name])
                   if first is not None and second is not None), default=0.0)
    if differing:
        name = differing[0]
        faults.append("%d endpoints differ, first %s %s against %s"
                      % (len(differing), name, reference_ends[name], candidate_ends[name]))

    print("%-12s %s  setup %9.3f %9.3f  hold %8.3f %8.3f  endpoints %6d %6d / %6d %6d  largest %.3f"
          % (label, "FAIL" if faults else "PASS",
             reference["worst_setup"], candidate["worst_setup"],
             reference["worst_hold"], candidate["worst_hold"],
             reference["setup_endpoints"], candidate["setup_endpoints"],
             reference["hold_endpoints"], candidate["hold_endpoints"], largest))
    for fault in faults:
        print("             %s" % fault)
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
