"""Per-net comparison of two SPEF files of the same layout: capacitance and resistance."""

import sys


def read_spef(path):
    """Per net: total, ground and coupling capacitance (fF), summed resistance (ohm), resistors."""
    names = {}
    nets = {}
    section = None
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*"):
                words = line.split()
                keyword = words[0]
                if keyword == "*D_NET":
                    net = names.get(words[1], words[1])
                    nets[net] = [float(words[2]) * 1000.0, 0.0, 0.0, 0.0, 0]
                    section = None
                elif keyword in ("*CAP", "*RES", "*CONN"):
                    section = keyword
                elif keyword == "*END":
                    net = None
                    section = None
                elif keyword == "*NAME_MAP":
                    section = keyword
                elif keyword in ("*PORTS", "*C_UNIT", "*R_UNIT"):
                    if keyword == "*C_UNIT" and words[1:] != ["1", "PF"]:
                        sys.exit(f"spef: {path} has C_UNIT {' '.join(words[1:])}, not 1 PF")
                    if keyword == "*R_UNIT" and words[1:] != ["1", "OHM"]:
                        sys.exit(f"spef: {path} has R_UNIT {' '.join(words[1:])}, not 1 OHM")
                    section = None
                elif section == "*NAME_MAP" and len(words) == 2:
                    names[keyword] = words[1]
                continue
            if net is None or section is None or section == "*CONN":
                continue
            words = line.split()
            if not words:
                continue
            if section == "*CAP":
                value = float(words[-1]) * 1000.0
                if len(words) == 3:
                    nets[net][1] += value
                elif len(words) == 4:
                    nets[net][2] += value
                else:
                    sys.exit(f"spef: unread capacitor in {path}: {line.strip()}")
            elif section == "*RES":
                if len(words) != 4:
                    sys.exit(f"spef: unread resistor in {path}: {line.strip()}")
                nets[net][3] += float(words[3])
                nets[net][4] += 1
    if not nets:
        sys.exit(f"spef: no nets in {path}")
    return nets


def quantiles(values):
    ordered = sorted(values)
    picks = []
    for share in (0.0, 0.05, 0.5, 0.95, 1.0):
        picks.append(ordered[min(len(ordered) - 1, int(share * len(ordered)))])
    return picks


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_spef.py FIRST.spef SECOND.spef")
    first_path, second_path = sys.argv[1:]
    first = read_spef(first_path)
    second = read_spef(second_path)
    only_first = sorted(set(first) - set(second))
    only_second = sorted(set(second) - set(first))
    common = sorted(set(first) & set(second))
    print(f"nets: {len(first)} and {len(second)}, {len(common)} in both, "
          f"{len(only_first)} only in the first, {len(only_second)} only in the second")

    # Totals
    labels = ("total capacitance, fF", "ground capacitance, fF", "coupling capacitance, fF",
              "resistance, ohm", "resistors")
    for index, label in enumerate(labels):
        one = sum(first[net][index] for net in common)
        two = sum(second[net][index] for net in common)
        share = 100.0 * (two - one) / one if one else 0.0
        print(f"{label:28s} {one:14.1f} {two:14.1f} {two - one:+13.1f} {share:+7.2f}%")

    # Per net
    capacitance = [second[net][0] - first[net][0] for net in common]
    resistance = [second[net][3] - first[net][3] for net in common]
    print("second less first, per net:   min       5%      50%      95%      max")
    print("  total capacitance, fF  " + " ".join(f"{value:8.3f}" for value in quantiles(capacitance)))
    print("  resistance, ohm        " + " ".join(f"{value:8.1f}" for value in quantiles(resistance)))
    changed_c = sum(1 for net, delta in zip(common, capacitance) if abs(delta) > 0.001 * max(first[net][0], 1e-6))
    changed_r = sum(1 for net, delta in zip(common, resistance) if abs(delta) > 0.01)
    print(f"nets whose capacitance differs by over 0.1%: {changed_c}; "
          f"whose resistance differs by over 0.01 ohm: {changed_r}")
    largest = sorted(common, key=lambda net: -abs(second[net][3] - first[net][3]))[:5]
    for net in largest:
        print(f"  {net}: {first[net][3]:.1f} and {second[net][3]:.1f} ohm, "
              f"{first[net][4]} and {second[net][4]} resistors, "
              f"{first[net][0]:.3f} and {second[net][0]:.3f} fF")
    if only_first or only_second:
        print(f"first net missing: {(only_first + only_second)[0]}")
        sys.exit(1)


if __name__ == "__main__":
    main()
