import argparse
import collections
import hashlib
import json
import os
import re
import sys


def fail(message):
    print(f"drc-sram: FAIL, {message}")
    sys.exit(1)


def read_outlines(path):
    partitions = []
    srams = []
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                if len(fields) != 7 or fields[0] not in ("partition", "sram"):
                    fail(f"{path} line {number} can't be read: {line.rstrip()}")
                box = tuple(float(value) for value in fields[3:])
                if fields[0] == "partition":
                    partitions.append((fields[1], box))
                else:
                    srams.append((fields[1], box))
    except OSError as error:
        fail(f"{path} can't be read: {error.strerror}")
    except ValueError:
        fail(f"{path} line {number} can't be read: {line.rstrip()}")
    if not partitions or not srams:
        fail(f"{path} lists no partition or no SRAM")
    return partitions, srams


def counted_rules(report_path):
    try:
        with open(report_path) as source:
            report = json.load(source)
    except OSError as error:
        fail(f"{report_path} can't be read: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{report_path} is not JSON: {error}")

    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict) or "items" not in drc:
        fail(f"{report_path} has no drc check with items")

    # Only the rules that sign-off fails are counted. The rules that stock
    # blocks break too are left out of the items and only summed in the
    # drc_stock_markers figure, so they are never looked at here.
    rules = {}
    for item in drc["items"]:
        name = item.get("name", "")
        if not name.startswith("rule/") or item.get("status") == "pass":
            continue
        match = re.match(r"(\d+) of ", item.get("text", ""))
        if not match:
            fail(f"the count of {name} in {report_path} can't be read: {item.get('text')}")
        rules[name[len("rule/"):]] = int(match.group(1))

    figure = drc.get("figures", {}).get("drc_violations", {}).get("value")
    if not isinstance(figure, int):
        fail(f"{report_path} has no drc_violations figure")
    if sum(rules.values()) != figure:
        fail(f"the failing rules of {report_path} add up to {sum(rules.values())}, its drc_violations figure is {figure}")
    return rules, drc.get("status"), report.get("inputs", {})


def same_layout(inputs, top_odb):
    recorded = inputs.get(os.path.normpath(top_odb))
    if recorded is None:
        print(f"drc-sram: note, {top_odb} is not among sign-off's inputs, so its hash is not compared")
        return
    digest = hashlib.sha256()
    with open(top_odb, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != recorded:
        fail(f"{top_odb} has changed since sign-off read it")
    print(f"drc-sram: {top_odb} is the database that sign-off read")


def read_markers(path, rules):
    markers = []
    try:
        with open(path) as lines:
            for number, line in enumerate(lines, 1):
                fields = line.split()
                try:
                    if len(fields) != 5:
                        raise ValueError
                    box = tuple(float(value) for value in fields[1:])
                except ValueError:
                    fail(f"{path} line {number} can't be read: {line.rstrip()}")
                if fields[0] in rules:
                    markers.append((fields[0], box))
    except OSError as error:
        fail(f"{path} can't be read: {error.strerror}")
    return markers


def inside(box, outline, tolerance):
    return (box[0] >= outline[0] - tolerance and box[1] >= outline[1] - tolerance
            and box[2] <= outline[2] + tolerance and box[3] <= outline[3] + tolerance)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff_dir")
    parser.add_argument("outlines")
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--rules", default="M4.S.2,M4.W.3")
    parser.add_argument("--tolerance", type=float, default=0.01)
    parser.add_argument("--listed", type=int, default=10)
    arguments = parser.parse_args()

    report_path = os.path.join(arguments.signoff_dir, "report.json")
    violations_path = os.path.join(arguments.signoff_dir, "drc", "violations.txt")
    for path in (report_path, violations_path, arguments.outlines, arguments.top_odb):
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    explained_rules = sorted(rule for rule in arguments.rules.split(",") if rule)
    if not explained_rules:
        fail("no rule is named as explained")

    partitions, srams = read_outlines(arguments.outlines)
    rules, status, inputs = counted_rules(report_path)
    same_layout(inputs, arguments.top_odb)
    if not rules:
        fail(f"{report_path} counts no failing DRC rule (drc status {status}), so there is nothing to place")
    markers = read_markers(violations_path, rules)
    if not markers:
        fail(f"no marker of {violations_path} belongs to the counted rules {' '.join(sorted(rules))}")

    # classification
    # Only the SRAM pin rules count as explained, and only inside an SRAM
    # outline: the top's own wires over an SRAM run on M6 and above.
    explained = collections.Counter()
    per_rule = collections.Counter()
    per_partition = collections.Counter()
    unexplained = []
    for rule, box in markers:
        per_rule[rule] += 1
        hit = next((name for name, outline in srams if inside(box, outline, arguments.tolerance)), None)
        if hit and rule in explained_rules:
            explained[rule] += 1
            per_partition[hit.split("/")[0]] += 1
            continue
        if hit:
            area = f"on SRAM {hit}"
        else:
            area = "in " + next((name for name, outline in partitions if inside(box, outline, 0.0)), "top")
        unexplained.append((rule, box, area))

    pin_rules = " or ".join(explained_rules)
    print(f"drc-sram: {len(srams)} SRAM outlines in {len(partitions)} partitions, tolerance {arguments.tolerance:g} um, "
          f"explained rules {' '.join(explained_rules)}")
    print(f"{'rule':<12} {'report':>8} {'read':>8} {'on SRAM':>8} {'other':>9}")
    for rule in sorted(rules):
        print(f"{rule:<12} {rules[rule]:>8} {per_rule[rule]:>8} {explained[rule]:>8} {per_rule[rule] - explained[rule]:>9}")
    print(f"{'all':<12} {sum(rules.values()):>8} {len(markers):>8} {sum(explained.values()):>8} {len(unexplained):>9}")
    print("on SRAM by partition: " + " ".join(f"{name} {per_partition[name]}" for name, _ in partitions))

    for rule in sorted(rules):
        if per_rule[rule] != rules[rule]:
            fail(f"{violations_path} holds {per_rule[rule]} {rule} markers, {report_path} counts {rules[rule]}")
    if unexplained:
        for rule, box, area in unexplained[:arguments.listed]:
            print(f"unexplained {rule} {box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f} {area}")
        fail(f"{len(unexplained)} of {len(markers)} counted markers are not {pin_rules} markers on an SRAM")
    print(f"drc-sram: PASS, all {len(markers)} counted markers are {pin_rules} markers on an SRAM")


main()
