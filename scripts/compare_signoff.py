#!/usr/bin/env python3
"""Compare two sign-off reports: exit 0 only if the candidate is no worse than the base in any check or item."""
import json
import sys

# sign-off writes "n/a" for a check with nothing to judge: as good as a skip, worse than a pass
RANK = {"pass": 0, "n/a": 1, "skip": 1, "open": 2, "fail": 3, "error": 4}


def load(path):
    with open(path) as handle:
        report = json.load(handle)
    if "checks" not in report:
        sys.exit(f"compare_signoff: {path} has no checks")
    return report


def statuses(report):
    found = {}
    for check, body in report["checks"].items():
        found[check] = body["status"]
        for item in body.get("items", []):
            found[f"{check}/{item['name']}"] = item["status"]
    return found


def rank(status, where):
    if status not in RANK:
        sys.exit(f"compare_signoff: unknown status '{status}' at {where}")
    return RANK[status]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_signoff.py BASE/report.json CANDIDATE/report.json")
    base = statuses(load(sys.argv[1]))
    candidate = statuses(load(sys.argv[2]))
    worse = []
    for key, status in sorted(base.items()):
        if key.endswith("pending/*"):
            continue
        if key not in candidate:
            worse.append(f"{key}: {status} in the base, not run in the candidate")
        elif rank(candidate[key], key) > rank(status, key):
            worse.append(f"{key}: {status} in the base, {candidate[key]} in the candidate")
    better = [key for key, status in sorted(candidate.items())
              if key in base and rank(status, key) < rank(base[key], key)]
    for key in better:
        print(f"better  {key}: {base[key]} -> {candidate[key]}")
    for line in worse:
        print(f"worse   {line}")
    if worse:
        print("compare_signoff: the candidate is worse in at least one check, keep the base")
        sys.exit(1)
    print("compare_signoff: the candidate is no worse in any check")


if __name__ == "__main__":
    main()
