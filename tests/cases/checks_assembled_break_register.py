#!/usr/bin/env python3
"""Copy of a netlist in which one flip-flop's output net is held at 0."""

import re
import sys
from pathlib import Path


def main():
    source, pattern, target = sys.argv[1:4]
    text = Path(source).read_text()

    flip_flops = [match for match in re.finditer(r"^ (sg13g2_s?dfr\w*) (\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S)
                  if re.search(pattern, match.group(2).lstrip("\\"))]
    if len(flip_flops) != 1:
        print(f"{len(flip_flops)} flip-flops match {pattern}, exactly one is needed")
        return 1
    flip_flop = flip_flops[0]
    output = re.search(r"\.Q\(((?:\\\S+\s|[^()\\])+)\)", flip_flop.group(3))
    if not output:
        print(f"{flip_flop.group(2).strip()} drives no Q net")
        return 1
    net = output.group(1).strip()

    # Q is left open and its net tied low at the end of the module.
    start = flip_flop.start(3) + output.start()
    end = flip_flop.start(3) + output.end()
    broken = text[:start] + ".Q()" + text[end:]
    tail = broken.rindex("endmodule")
    broken = broken[:tail] + f" assign {net} = 1'b0;\n" + broken[tail:]
    Path(target).write_text(broken)
    print(f"{flip_flop.group(2).strip()} ({flip_flop.group(1)}) no longer drives {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
