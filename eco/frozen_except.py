#!/usr/bin/env python3
"""Writes the [frozen] exceptions of the ECO's sign-off configuration.

The cells that the ECO swept as dead and the registers that it added are
read from its own records, and the except list between the marker lines of
the configuration is written again from them.
"""

import argparse
import re
from pathlib import Path

BEGIN = "# except list: begin (written by eco/frozen_except.py)"
END = "# except list: end"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--removed", required=True, help="the ECO's list of swept cells")
    parser.add_argument("--edits", required=True, help="the ECO's edits, whose eco_register lines name the new registers")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    arguments = parser.parse_args()

    removed = sorted(line.strip().replace("\\", "") for line in Path(arguments.removed).read_text().splitlines() if line.strip())
    added = sorted(re.findall(r"^eco_register \{([^}]*)\}", Path(arguments.edits).read_text(), re.M))
    if not removed or not added:
        raise SystemExit("frozen_except: no swept cells or no new registers found")

    lines = [BEGIN, "except = ["]
    lines += [f'    "{name}",' for name in added + removed]
    lines += ["]", END]
    config = Path(arguments.config).read_text()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if not pattern.search(config):
        raise SystemExit(f"frozen_except: no marker lines in {arguments.config}")
    Path(arguments.config).write_text(pattern.sub(lambda match: "\n".join(lines), config))
    print(f"frozen_except: {len(added)} registers added and {len(removed)} cells swept")


if __name__ == "__main__":
    main()
