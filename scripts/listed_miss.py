import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def fail(key, message):
    print(f"{key}: FAIL, {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key", help="key of the row in signoff/pending")
    parser.add_argument("log", help="output of the failed check")
    parser.add_argument("--verdict", required=True, help="start of the check's verdict line, such as 'check-floorplan:'")
    parser.add_argument("--pending", default=str(ROOT / "signoff" / "pending"))
    args = parser.parse_args()

    rows = {}
    try:
        for line in Path(args.pending).read_text().splitlines():
            if line.strip():
                key, _, text = line.partition(" ")
                rows[key] = text.strip()
    except OSError as error:
        fail(args.key, f"cannot read {args.pending}: {error}")
    if args.key not in rows:
        fail(args.key, f"the check failed and {args.pending} lists no row {args.key}")

    try:
        lines = Path(args.log).read_text().splitlines()
    except OSError as error:
        fail(args.key, f"cannot read {args.log}: {error}")

    # a crash or a missing verdict is never a listed miss
    verdicts = [line for line in lines if line.startswith(args.verdict + " FAIL")]
    if len(verdicts) != 1:
        fail(args.key, f"no verdict '{args.verdict} FAIL' in {args.log}")

    # every failed item must be the one that the row names, by the words before its figure
    misses = [line[len("FAIL: "):] for line in lines if line.startswith("FAIL: ")]
    if not misses:
        fail(args.key, f"no failed item in {args.log}")
    for miss in misses:
        words = re.split(r"\s+is\s+|\s+\d", miss, maxsplit=1)[0]
        if words.lower() not in rows[args.key].lower():
            fail(args.key, f"'{miss}' is not the miss that the row {args.key} lists")

    print(f"{args.key}: OPEN, {len(misses)} failed item(s) listed in signoff/pending: {rows[args.key]}")


if __name__ == "__main__":
    main()
