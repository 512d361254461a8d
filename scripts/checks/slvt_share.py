#!/usr/bin/env python3
# SLVT share of the standard cells in a netlist or database

import argparse
import collections
import json
import pathlib
import re
import subprocess
import sys

NAME = "slvt_share"

# Limit of the Cluj-CORR requirements, item 7
LIMIT_PERCENT = 32.0

STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
MACROS = re.compile(r"^fakeram")


def odb_counts(path):
    """Master counts of a database, read in an OpenROAD session."""
    result = subprocess.run(["openroad", "-exit", "-no_init", "-python", __file__, "--dump", str(path)],
                            capture_output=True, text=True)
    found = re.search(r"^COUNTS (.*)$", result.stdout, re.MULTILINE)
    if result.returncode != 0 or not found:
        raise SystemExit(f"{NAME}: FAIL cannot read {path}: {result.stderr.strip()[-300:]}")
    return collections.Counter(json.loads(found.group(1))), None


def netlist_counts(path):
    """Cell counts of the top module of a netlist, with its own submodules flattened in."""
    sys.path.insert(0, str(pathlib.Path(__file__).parent))
    import netlist
    modules = netlist.parse(path)
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise SystemExit(f"{NAME}: FAIL {path} has {len(tops)} top modules {tops[:4]}")

    def flatten(name):
        counts = collections.Counter()
        for instance in modules[name].instances:
            if instance.cell in modules:
                counts.update(flatten(instance.cell))
            else:
                counts[instance.cell] += 1
        return counts

    return flatten(tops[0]), tops[0]


def counts_of(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise SystemExit(f"{NAME}: FAIL cannot run: {path} not found")
    return odb_counts(path) if path.suffix == ".odb" else netlist_counts(path)


def dump(path):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    counts = collections.Counter(inst.getMaster().getName() for inst in db.getChip().getBlock().getInsts())
    print("COUNTS " + json.dumps(counts))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=FILE",
                        help="netlist or database of a hardened block instantiated in the design")
    parser.add_argument("--dump", action="store_true", help=argparse.SUPPRESS)
    args = parser.parse_args()
    if args.dump:
        dump(args.design)
        return

    print(f"{NAME}: reading {args.design}", flush=True)
    counts, top = counts_of(args.design)
    blocks = dict(item.split("=", 1) for item in args.block)

    # Expand each hardened block by its own cells, once for every instance
    total = collections.Counter()
    macros = collections.Counter()
    unknown = []
    for master, count in counts.items():
        if STANDARD.search(master):
            total[master] += count
        elif MACROS.search(master):
            macros[master] += count
        elif master in blocks:
            print(f"{NAME}: reading {blocks[master]} for {count} instances of {master}", flush=True)
            inner, _ = counts_of(blocks[master])
            nested = [name for name in inner if not STANDARD.search(name) and not MACROS.search(name)]
            if nested:
                unknown += [f"{master}/{name}" for name in nested]
            for name, number in inner.items():
                if STANDARD.search(name):
                    total[name] += number * count
                elif MACROS.search(name):
                    macros[name] += number * count
        else:
            unknown.append(master)
    if unknown:
        print(f"{NAME}: FAIL cannot count the cells inside {sorted(unknown)[:5]}; name each with --block", flush=True)
        sys.exit(1)

    # Share among standard cells, leaving out taps, fillers and decaps
    physical = sum(count for name, count in total.items() if name.startswith(PHYSICAL))
    cells = sum(count for name, count in total.items() if not name.startswith(PHYSICAL))
    by_flavour = collections.Counter()
    for name, count in total.items():
        if not name.startswith(PHYSICAL):
            by_flavour[STANDARD.search(name).group(1)] += count
    slvt = by_flavour["SL"]
    share = 100.0 * slvt / cells if cells else 0.0
    print(f"{NAME}: {cells} standard cells ({', '.join(f'{flavour} {count}' for flavour, count in sorted(by_flavour.items()))}), "
          f"{physical} tap, filler and decap cells left out, macros {dict(macros) or 'none'}", flush=True)
    passed = cells > 0 and share <= LIMIT_PERCENT
    print(f"{NAME}: {'PASS' if passed else 'FAIL'} {slvt} of {cells} standard cells are SLVT ({share:.1f}%), "
          f"limit {LIMIT_PERCENT:.0f}%", flush=True)
    sys.exit(0 if passed else 1)


main()
