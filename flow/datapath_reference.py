#!/usr/bin/env python3
"""Data-path slack of a check-datapath summary against a reference release's, within set losses."""

import argparse
import sys


def read(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 8 and words[0] in ("func", "shift", "capture") and words[1] in ("slow", "fast"):
                try:
                    table[(words[0], words[1])] = (float(words[4]), float(words[7]))
                except ValueError:
                    raise SystemExit(f"datapath reference: FAIL, {path}: cannot read '{line.strip()}'")
    if not table:
        raise SystemExit(f"datapath reference: FAIL, no slack table in {path}")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary")
    parser.add_argument("reference", help="the reference release's summary")
    parser.add_argument("--setup-loss", type=float, default=0.050)
    parser.add_argument("--hold-loss", type=float, default=0.010)
    arguments = parser.parse_args()
    now = read(arguments.summary)
    before = read(arguments.reference)
    failures = 0
    for key in sorted(before):
        if key not in now:
            print(f"datapath reference {key[0]} {key[1]}: FAIL, no figure in {arguments.summary}")
            failures += 1
            continue
        for index, (check, loss) in enumerate((("setup", arguments.setup_loss), ("hold", arguments.hold_loss))):
            change = now[key][index] - before[key][index]
            verdict = "PASS" if change >= -loss - 1e-9 else "FAIL"
            failures += verdict == "FAIL"
            print(f"datapath reference {key[0]} {key[1]} {check}: {verdict}, {now[key][index]:.3f} against "
                  f"{before[key][index]:.3f} ({change:+.3f}, at most {loss:.3f} lower)")
    print(f"datapath reference: {'PASS' if failures == 0 else 'FAIL'}, {arguments.summary} against {arguments.reference}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
