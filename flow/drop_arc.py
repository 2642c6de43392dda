#!/usr/bin/env python3
"""Remove one arc from a Liberty timing model."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, help="file with the pin and the timing type to remove")
    parser.add_argument("liberty")
    parser.add_argument("out")
    args = parser.parse_args()
    words = [line.split() for line in Path(args.case).read_text().splitlines() if line.strip() and not line.startswith("#")]
    pin, timing_type = words[0]

    # Find the pin's group, then the timing group of that type inside it
    lines = Path(args.liberty).read_text().splitlines(keepends=True)
    start = next((index for index, line in enumerate(lines) if re.match(rf'\s*pin\("{re.escape(pin)}"\)', line)), None)
    if start is None:
        sys.exit(f"drop_arc: no pin {pin}")
    removed = None
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if lines[index].strip().startswith("timing()"):
            group_depth = 0
            for end in range(index, len(lines)):
                group_depth += lines[end].count("{") - lines[end].count("}")
                if group_depth == 0:
                    break
            if any(f"timing_type : {timing_type};" in line for line in lines[index:end + 1]):
                removed = (index, end)
                break
        if depth == 0 and index > start:
            break
    if removed is None:
        sys.exit(f"drop_arc: pin {pin} has no {timing_type} arc")

    del lines[removed[0]:removed[1] + 1]
    Path(args.out).write_text("".join(lines))
    print(f"drop_arc: removed the {timing_type} arc of {pin}, lines {removed[0] + 1} to {removed[1] + 1}")


if __name__ == "__main__":
    main()
