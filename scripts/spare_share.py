#!/usr/bin/env python3
"""Share of spare flops and gates among the instances"""

import argparse
import re
import sys

from def_reader import CheckError, read_def, read_settings, used_spares

PHYSICAL_MASTER = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, help="flow settings, for the spare masters")
    parser.add_argument("--share", type=float, default=1.0, help="least share in percent")
    parser.add_argument("--prefix", default="spare_", help="name prefix of spare cells")
    args = parser.parse_args()
    try:
        print(f"spare_share: reading {args.def_path}")
        settings = read_settings(args.settings)
        flop_master = settings["spare_flop"]
        gate_masters = set(settings["spare_gates"].split())
        design = read_def(args.def_path)
        used = used_spares(design, args.prefix)

        # Count free spares by kind, and instances without fill and decap
        flops = 0
        gates = 0
        ties = 0
        instances = 0
        for name, component in design["components"].items():
            master = component["master"]
            if PHYSICAL_MASTER.match(master):
                continue
            instances += 1
            if not name.startswith(args.prefix) or name in used:
                continue
            if master == flop_master:
                flops += 1
            elif master in gate_masters:
                gates += 1
            else:
                ties += 1
        if instances == 0:
            raise CheckError("no instances in the DEF")
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"spare_share: FAIL, cannot count: {type(error).__name__}: {error}")
        return 1

    share = 100.0 * (flops + gates) / instances
    every = len(design["components"])
    print(f"  spare flops {flops}, spare gates {gates} free (their {ties} tie cells not counted, "
          f"nor {len(used)} spares taken by changes)")
    print(f"  instances without fill and decap: {instances} ({every} with them, "
          f"where the spares would be {100.0 * (flops + gates) / every:.2f}%)")
    failed = share < args.share or flops == 0 or gates == 0
    state = "FAIL" if failed else "ok"
    print(f"  {state:5} spare flops and gates are {share:.2f}% of instances, at least {args.share:.0f}%")
    print("spare_share: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
