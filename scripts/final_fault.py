#!/usr/bin/env python3
# ============================================================================
# final_fault.py
# Netlist copies with one SRAM macro swapped for a model
# ============================================================================

import argparse
import re
import sys


def replace_once(text, pattern, replacement, what):
    result, count = re.subn(pattern, replacement, text, count=0, flags=re.M)
    if count != 1:
        raise SystemExit(f"final fault: {what} found {count} times, expected once")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("top", help="top netlist")
    parser.add_argument("engine", help="engine netlist")
    parser.add_argument("--engine-instance", required=True)
    parser.add_argument("--macro-instance", required=True, help="macro instance name inside the engine")
    parser.add_argument("--model", required=True, help="module that takes the macro's place")
    parser.add_argument("--top-out", required=True)
    parser.add_argument("--engine-out", required=True)
    args = parser.parse_args()

    with open(args.top) as handle:
        top = handle.read()
    with open(args.engine) as handle:
        engine = handle.read()

    # The engine copy is a module of its own, so that the other engines keep
    # the netlist as routed.
    faulty = "tf_engine_fault"
    engine = replace_once(engine, r"^module\s+tf_engine\b", f"module {faulty}", "module tf_engine")
    macro = re.escape(args.macro_instance)
    if args.macro_instance.startswith("\\"):
        macro = macro + r"(?=\s)"
    else:
        macro = macro + r"\b"
    engine = replace_once(engine, r"^(\s*)RM_IHPSG13_\w+(\s+" + macro + ")",
                          r"\g<1>" + args.model + r"\g<2>", f"macro {args.macro_instance}")
    top = replace_once(top, r"^(\s*)tf_engine(\s+" + re.escape(args.engine_instance) + r"\s*\()",
                       r"\g<1>" + faulty + r"\g<2>", f"engine {args.engine_instance}")

    with open(args.top_out, "w") as handle:
        handle.write(top)
    with open(args.engine_out, "w") as handle:
        handle.write(engine)
    print(f"final fault: {args.engine_instance} {args.macro_instance} is now {args.model}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
