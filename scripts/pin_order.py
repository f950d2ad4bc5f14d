#!/usr/bin/env python3
import argparse
import sys

LANES = 8
LANE_BITS = 32


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


# Bit b of lane l (bus bit 32 l + b) takes position 8 b + l.
def interleaved(name):
    order = []
    for bit in range(LANE_BITS):
        for lane in range(LANES):
            order.append(f"{name}[{LANE_BITS * lane + bit}]")
    return order


# West to east. The clock marks the centre of the edge.
def south_order():
    west = ["issue_valid", "issue_ready"] + bus("issue_data", 96)
    west += ["ldret_valid", "ldret_ready"] + bus("ldret_tag", 10)
    west += interleaved("ldret_data")
    east = interleaved("st_data")
    east += ["st_valid", "st_ready", "st_error"] + bus("st_tag", 10) + bus("st_mask", 8)
    east += ["sb_release_valid", "sb_release_fault"] + bus("sb_release_warp", 3) + bus("sb_release_reg", 5)
    return west + ["clk"] + east


def main():
    parser = argparse.ArgumentParser(description="South edge pin order of bomarea_exu, one port bit a line.")
    parser.parse_args()
    order = south_order()
    if len(set(order)) != len(order):
        sys.exit("pin order repeats a port")
    sys.stdout.write("\n".join(order) + "\n")


if __name__ == "__main__":
    main()
