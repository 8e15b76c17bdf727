#!/usr/bin/env python3
import os
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
MACROS = ["fakeregfile_128x64", "fakeram7_256x256"]


def strip_groups(text, name):
    out = []
    index = 0
    removed = 0
    while True:
        start = text.find(name, index)
        if start < 0:
            out.append(text[index:])
            break
        brace = text.find("{", start)
        depth = 0
        end = brace
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        line_start = text.rfind("\n", 0, start) + 1
        out.append(text[index:line_start])
        index = end + 1
        if index < len(text) and text[index] == "\n":
            index += 1
        removed += 1
    return "".join(out), removed


# The regfile and RAM views carry placeholder energy tables, while the specification gives each
# macro a fixed power that sign-off adds to every instance. The copies drop only the internal
# power groups and are written under build/.
def main():
    target = Path(sys.argv[1] if len(sys.argv) > 1 else "build/nel/macro_libs")
    target.mkdir(parents=True, exist_ok=True)
    for macro in MACROS:
        text = (PLATFORM / "lib/NLDM" / f"{macro}.lib").read_text()
        stripped, removed = strip_groups(text, "internal_power(")
        if removed == 0 or "internal_power" in stripped:
            raise SystemExit(f"macro_libs: the internal power groups of {macro} were not all found")
        (target / f"{macro}.lib").write_text(stripped)
        print(f"macro_libs: {macro}, {removed} internal power groups left out")


if __name__ == "__main__":
    main()
