"""Scan links of one or more chain orders, judged on the tree's estimate and
on its routed extraction: hold skew, estimate error and wire."""

import argparse
import os
import sys

# The functional SDC's OCV derates on clock paths
EARLY = 0.95
LATE = 1.05


def tcl_words(text):
    words, index = [], 0
    while index < len(text):
        if text[index] == " ":
            index += 1
        elif text[index] == "{":
            depth, end = 1, index + 1
            while depth:
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                end += 1
            words.append(text[index + 1:end - 1])
            index = end
        else:
            word = ""
            while index < len(text) and text[index] != " ":
                if text[index] == "\\":
                    index += 1
                word += text[index]
                index += 1
            words.append(word)
    return words


def load(path):
    if not os.path.isfile(path) or not os.path.isfile(path + ".nodes"):
        sys.exit(f"compare: {path} or its .nodes file is missing")
    registers = {}
    for line in open(path):
        name, x, y, arrival, previous, parents = tcl_words(line.strip())
        registers[name] = {"x": float(x), "y": float(y), "arrival": float(arrival),
                           "previous": previous, "parents": tcl_words(parents)}
    nodes = {}
    for line in open(path + ".nodes"):
        name, arrival = tcl_words(line.strip())
        nodes[name] = float(arrival)
    if not registers or not nodes:
        sys.exit(f"compare: {path} holds no registers or no clock nodes")
    return registers, nodes


def hold_skew(launch, capture, registers, nodes):
    """Late capture less early launch, less the pessimism of their common path."""
    capture_parents = set(registers[capture]["parents"])
    common = next((node for node in registers[launch]["parents"] if node in capture_parents), None)
    common_arrival = nodes.get(common, 0.0) if common and not common.startswith("port:") else 0.0
    return (registers[capture]["arrival"] - EARLY / LATE * registers[launch]["arrival"]
            - (LATE - EARLY) / LATE * common_arrival)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="dump of the tree stage on its estimate")
    parser.add_argument("--routed", required=True, help="dump of the routed block on its extraction")
    parser.add_argument("--order", action="append", required=True, help="LABEL=dump whose chains are judged")
    args = parser.parse_args()
    estimate, estimate_nodes = load(args.estimate)
    routed, routed_nodes = load(args.routed)

    print("order | links | wire mm | routed hold skew max, >30, >40 ps | estimate error max, >10, >15 ps")
    for entry in args.order:
        label, path = entry.split("=", 1)
        order, _ = load(path)
        links = [(fields["previous"], name) for name, fields in order.items()
                 if fields["previous"] in estimate and name in estimate and fields["previous"] in routed]
        if len(links) < len(order) // 2:
            sys.exit(f"compare: {label} has {len(links)} links between known registers of {len(order)}")
        skews = [hold_skew(launch, capture, routed, routed_nodes) for launch, capture in links]
        errors = [skew - hold_skew(launch, capture, estimate, estimate_nodes)
                  for skew, (launch, capture) in zip(skews, links)]
        wire = sum(abs(estimate[c]["x"] - estimate[l]["x"]) + abs(estimate[c]["y"] - estimate[l]["y"])
                   for l, c in links) / 1000
        print(f"{label} | {len(links)} | {wire:.1f} | {max(skews):.1f}, {sum(s > 30 for s in skews)}, "
              f"{sum(s > 40 for s in skews)} | {max(errors):.1f}, {sum(e > 10 for e in errors)}, "
              f"{sum(e > 15 for e in errors)}")


if __name__ == "__main__":
    main()
