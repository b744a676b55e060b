#!/usr/bin/env python3
"""Read-back waivers of release 1.4's shift constraints, after the common list."""

import sys

REASON = """
# Release 1.4: in shift each SRAM port gate has GATE at 0 (the chip selects
# are held off) and SCE at 1, so the gate passes test_clk to its macro, as
# make check-sram-gating (shift) shows. The open timer's constant
# propagation takes the gates' GCLK as 0 there, leaves the macros
# unclocked, and so sees the capture registers of their read data
# unconstrained. Sign-off's timer clocks the macros in shift.
"""


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gated_waivers.py COMMON_LIST")
    with open(sys.argv[1]) as common:
        text = common.read()
    if "shift unconstrained_endpoints" not in text:
        sys.exit(f"gated_waivers: {sys.argv[1]} holds no shift entries")
    pins = [f"u_slot_buffer.pulse_sums[{bit}]$_DFF_P_/D" for bit in range(96)]
    pins += [f"u_metric_buffer.word_metrics[{bit}]$_DFF_PP0_/D" for bit in range(96)]
    pins += [f"u_metric_buffer.word_decision[{bit}]$_DFF_PP0_/D" for bit in range(4)]
    sys.stdout.write(text.rstrip("\n") + "\n" + REASON)
    for pin in pins:
        print(f"shift unconstrained_endpoints {pin}")


if __name__ == "__main__":
    main()
