#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


class Missing(Exception):
    pass


def drops(path):
    """Drop in percent of the supply for each net, from a sign-off report's ir check."""
    if not path.is_file():
        raise Missing(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
        ir = report["checks"]["ir"]
    except (ValueError, KeyError, TypeError):
        raise Missing(f"{path} has no ir check")
    if ir.get("status") not in ("pass", "fail", "open"):
        raise Missing(f"{path}: the ir check is {ir.get('status')!r}")
    nets = {}
    for item in ir.get("items", []):
        net = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if net is None:
            continue
        value = re.match(r"(-?[0-9.]+(?:e[-+]?\d+)?) %", item.get("text", ""))
        if item.get("status") == "error" or value is None:
            raise Missing(f"{path}: no figure for {net.group(1)} ({item.get('text', '')})")
        nets[net.group(1)] = float(value.group(1))
    if not nets:
        raise Missing(f"{path}: the ir check names no net")
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None or abs(figure - max(nets.values())) > 1e-3:
        raise Missing(f"{path}: ir_drop_pct {figure!r} does not match its nets {nets}")
    return nets


def main():
    parser = argparse.ArgumentParser(description="slice and top IR drop added per net")
    parser.add_argument("--slice", type=Path, default=Path("build/signoff/fae_slice/report.json"))
    parser.add_argument("--top", type=Path, default=Path("build/signoff/fae_engine/report.json"))
    parser.add_argument("--max-pct", type=float, default=2.5)
    args = parser.parse_args()

    try:
        slice_drops, top_drops = drops(args.slice), drops(args.top)
        if slice_drops.keys() != top_drops.keys():
            raise Missing(f"the levels name different nets: {sorted(slice_drops)} and {sorted(top_drops)}")
    except Missing as error:
        print(f"FAIL ir_sum: cannot run, {error}")
        return 1

    sums = {net: slice_drops[net] + top_drops[net] for net in sorted(slice_drops)}
    worst = max(sums, key=sums.get)
    words = ", ".join(f"{net} {slice_drops[net]:.3g} + {top_drops[net]:.3g} = {sums[net]:.3g}%" for net in sums)
    verdict = "PASS" if sums[worst] <= args.max_pct else "FAIL"
    print(f"{verdict} ir_sum: worst {worst} {sums[worst]:.3g}% (at most {args.max_pct:g}%): {words}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
