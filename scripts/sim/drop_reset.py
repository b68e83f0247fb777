# One register's reset taken out of an RTL copy

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--file", required=True, help="RTL source that resets the register")
    parser.add_argument("--register", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the register's assignment inside a reset branch and drop that line
    lines = open(args.file).read().split("\n")
    in_reset = False
    dropped = None
    for number, line in enumerate(lines):
        if re.search(r"\bif\s*\(\s*!\s*rst_n\s*\)", line):
            in_reset = True
        elif in_reset and re.match(r"\s*end\b", line):
            in_reset = False
        elif in_reset and re.match(rf"\s*{re.escape(args.register)}\s*<=", line):
            dropped = number
            break
    if dropped is None:
        sys.exit(f"drop_reset: no reset of {args.register} in {args.file}")
    print(f"drop_reset: {args.file}:{dropped + 1}: {lines[dropped].strip()} taken out")
    del lines[dropped]

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
