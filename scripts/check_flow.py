#!/usr/bin/env python3
import fnmatch
import pathlib
import sys

DESIGN = "spot_engine"


def pending_keys(path):
    keys = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(key, keys):
    return any(fnmatch.fnmatchcase(key, pattern) for pattern in keys)


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: check_flow.py PENDING REPORT...")
    keys = pending_keys(sys.argv[1]) if pathlib.Path(sys.argv[1]).exists() else []
    misses = []
    seen = set()
    for report in sys.argv[2:]:
        for line in pathlib.Path(report).read_text().splitlines():
            words = line.split()
            if len(words) == 3 and words[0] == "supply":
                seen.add("supply " + words[1])
                if words[2] != "connected":
                    misses.append((f"{DESIGN}:grid:{words[1]}", line))
            elif len(words) == 2 and words[0] == "placement":
                seen.add("placement")
                if words[1] != "legal":
                    misses.append((f"{DESIGN}:placement", line))
            elif len(words) == 2 and words[0] == "unrouted_nets":
                seen.add("unrouted")
                if int(words[1]) != 0:
                    misses.append((f"{DESIGN}:routing:opens", line))
            elif len(words) == 2 and words[0] == "router_violations":
                seen.add("router")
                if int(words[1]) != 0:
                    misses.append((f"{DESIGN}:routing:router_violations", line))
            elif len(words) == 2 and words[0].split("/")[0] in ("setup", "hold"):
                seen.add(words[0].split("/")[0])
                if float(words[1]) < 0:
                    misses.append((f"{DESIGN}:slack:{words[0]}", line))
            else:
                sys.exit(f"{report}: cannot read '{line}'")
    needed = {"placement", "supply VDD", "supply VSS", "unrouted", "router", "setup", "hold"}
    if needed - seen:
        sys.exit(f"missing from the reports: {', '.join(sorted(needed - seen))}")
    failed = 0
    for key, line in misses:
        if listed(key, keys):
            print(f"pending  {key}: {line}")
        else:
            print(f"FAIL     {key}: {line}")
            failed += 1
    print(f"flow check: {failed} unlisted misses, {len(misses) - failed} pending")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
