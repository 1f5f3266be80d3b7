#!/usr/bin/env python3

import argparse
import sys

from saif_window import CannotRun, keep_top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--saif", required=True, help="activity of a whole run, dumped from its start")
    parser.add_argument("--top", required=True, help="the one top instance kept; the parser takes no other")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.saif) as stream:
        text = keep_top(stream.read(), args.top)
    nets = text.count("(T0 ")
    if nets == 0:
        raise CannotRun(f"{args.saif} holds no net under {args.top}")
    with open(args.output, "w") as stream:
        stream.write(text)
    print(f"saif_top: {nets} nets under {args.top}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CannotRun, OSError, ValueError) as error:
        print(f"saif_top: FAIL {error}")
        sys.exit(1)
