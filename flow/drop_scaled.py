"""Static drop with the SRAM power figures scaled to the 1.2 GHz grade, from the sign-off report.

The specification's SRAM figures (6, 9 and 3 mW) are 1.06 GHz estimates, and the sign-off
analysis adds them as they stand. The static drop is linear in the sink currents and each
current adds to the drop at every node, so scaling every current by 1.2 / 1.06 bounds the drop
with the SRAM figures scaled and the cells' own current as measured.
"""

import json
import re
import sys

SCALE = 1.2 / 1.06
LIMIT_PCT = 3.0


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: drop_scaled.py SIGNOFF_REPORT_JSON")
    with open(sys.argv[1]) as stream:
        report = json.load(stream)
    check = report.get("checks", {}).get("ir")
    if not check or check.get("status") != "pass":
        sys.exit(f"FAIL no passed ir check in {sys.argv[1]}")
    figures = report.get("figures", {})
    for name in ("power_mw", "macro_power_mw"):
        if name not in figures:
            sys.exit(f"FAIL no figure {name} in {sys.argv[1]}")

    drops = {}
    for item in check.get("items", []):
        match = re.match(r"drop/(\w+)$", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"([0-9.]+) %.*?([0-9.]+) mV", item.get("text", ""))
        if not value:
            sys.exit(f"FAIL unparsed drop item: {item}")
        drops[match.group(1)] = (float(value.group(1)), float(value.group(2)))
    if set(drops) != {"VDD", "VSS"}:
        sys.exit(f"FAIL drops for {sorted(drops)}, not VDD and VSS")

    power = figures["power_mw"]
    macro = figures["macro_power_mw"]
    print(f"power {power:.2f} mW, of which SRAMs {macro:.2f} mW at the locked figures; "
          f"with all of it scaled by 1.2/1.06 at most {power - macro + macro * SCALE:.2f} mW")
    failed = False
    for net in ("VDD", "VSS"):
        pct, mv = drops[net]
        bound = pct * SCALE
        verdict = "PASS" if bound <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {net}: {pct:.2f}% ({mv:.1f} mV) at the locked figures, "
              f"at most {bound:.2f}% ({mv * SCALE:.1f} mV) with them scaled (limit {LIMIT_PCT:.0f}%)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
