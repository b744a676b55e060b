#!/usr/bin/env python3
"""Does a SPEF belong to a layout? Compares it with our own extraction of that layout, net by net."""

import argparse
import sys


class SpefError(Exception):
    pass


def read_spef(path):
    names = {}
    nets = {}
    section = None
    current = None
    unit = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*C_UNIT":
                scale = {"PF": 1e3, "FF": 1.0, "NF": 1e6}.get(words[2].upper())
                if scale is None:
                    raise SpefError("%s: capacitance unit %s not understood" % (path, words[2]))
                unit = float(words[1]) * scale
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*PORTS":
                section = "ports"
            elif head == "*D_NET":
                if unit is None:
                    raise SpefError("%s: no *C_UNIT before the nets" % path)
                if len(words) != 3:
                    raise SpefError("%s: *D_NET line not understood: %s" % (path, line.strip()))
                name = names.get(words[1], words[1])
                current = {"cap": float(words[2]) * unit, "pins": set(), "res": 0.0, "resistors": 0}
                if name in nets:
                    raise SpefError("%s: net %s given twice" % (path, name))
                nets[name] = current
                section = "net"
            elif head == "*CONN":
                section = "conn"
            elif head == "*RES":
                section = "res"
            elif head in ("*CAP", "*INDUC"):
                section = "values"
            elif head == "*END":
                section = None
                current = None
            elif section == "res":
                if len(words) != 4:
                    raise SpefError("%s: resistor line not understood: %s" % (path, line.strip()))
                current["res"] += float(words[3])
                current["resistors"] += 1
            elif section == "map" and head.startswith("*") and len(words) == 2:
                names[head] = words[1]
            elif section == "conn" and head in ("*P", "*I"):
                pin = words[1]
                if pin.startswith("*") and ":" in pin:
                    index, mterm = pin.rsplit(":", 1)
                    pin = names.get(index, index) + ":" + mterm
                else:
                    pin = names.get(pin, pin)
                current["pins"].add(pin)
    if not nets:
        raise SpefError("%s: no *D_NET" % path)
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef", help="the SPEF to be judged")
    parser.add_argument("own", help="our own extraction of the layout, with the same rules")
    parser.add_argument("--relative", type=float, default=0.005, help="allowed difference of a net's total, share of ours")
    parser.add_argument("--absolute", type=float, default=0.05, help="allowed difference in fF and ohm, for small nets")
    parser.add_argument("--show", type=int, default=10)
    args = parser.parse_args()
    try:
        given = read_spef(args.spef)
        own = read_spef(args.own)
    except (OSError, SpefError, ValueError, IndexError) as error:
        print("FAIL spef_match: cannot read the parasitics: %s" % error)
        return 1
    failures = []
    # A net without wire (an unread input pin) carries no resistor in ours,
    # and sign-off may leave it out.
    missing = sorted(name for name in set(own) - set(given) if own[name]["resistors"])
    extra = sorted(set(given) - set(own))
    if missing:
        failures.append("%d nets of the layout not in the SPEF, first %s" % (len(missing), " ".join(missing[:3])))
    if extra:
        failures.append("%d nets of the SPEF not routed in the layout, first %s" % (len(extra), " ".join(extra[:3])))
    pins = [name for name in sorted(set(own) & set(given)) if own[name]["pins"] != given[name]["pins"]]
    if pins:
        failures.append("%d nets with other pins, first %s" % (len(pins), " ".join(pins[:3])))
    over = []
    worst = (0.0, "none")
    for name in set(own) & set(given):
        for key, unit in (("cap", "fF"), ("res", "ohm")):
            difference = given[name][key] - own[name][key]
            allowed = max(args.absolute, args.relative * own[name][key])
            if abs(difference) / allowed > worst[0]:
                worst = (abs(difference) / allowed, "%s %s" % (name, key))
            if abs(difference) > allowed:
                over.append((abs(difference) / allowed, name, key, unit, given[name][key], own[name][key]))
    over.sort(reverse=True)
    for share, name, key, unit, given_value, own_value in over[:args.show]:
        print("FAIL spef_match: net %s total %s %.3f %s in the SPEF, %.3f %s in ours" %
              (name, "capacitance" if key == "cap" else "resistance", given_value, unit, own_value, unit))
    if over:
        failures.append("%d nets whose total capacitance or resistance differs by more than %.1f%% (or %.2f fF or ohm)" %
                        (len(set(item[1] for item in over)), 100 * args.relative, args.absolute))
    for text in failures:
        print("FAIL spef_match: %s" % text)
    verdict = "FAIL" if failures else "PASS"
    print("spef_match: %s, %d nets compared for pins, total capacitance and resistance within %.1f%% (or %.2f fF or ohm); "
          "closest to the bound %s at %.2f of it" %
          (verdict, len(set(own) & set(given)), 100 * args.relative, args.absolute, worst[1], worst[0]))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
