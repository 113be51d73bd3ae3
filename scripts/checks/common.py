"""Database choice, cell classes and result lines shared by the checks."""

import pathlib
import re
import sys

import odb

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class Results:
    def __init__(self):
        self.failed = False

    def figure(self, name, value, limit, unit, passed):
        print(f"{name:<50} {value:>9} {unit:<3} limit {limit} {unit:<3} {'PASS' if passed else 'FAIL'}")
        self.failed |= not passed

    def missing(self, name, reason):
        print(f"{name:<50} {'-':>9}     {reason}  FAIL")
        self.failed = True

    def finish(self):
        sys.exit(1 if self.failed else 0)


def latest_database(level, stages):
    """The latest of the given stages under build/LEVEL. A stage older than the one chosen
    before it is stale and skipped."""
    chosen = None
    for stage in stages:
        for path in sorted(pathlib.Path("build", level).glob(f"{stage}.odb")):
            if chosen is None or path.stat().st_mtime >= chosen.stat().st_mtime:
                chosen = path
    return chosen


def read_block(path):
    if path is None or not pathlib.Path(path).is_file():
        return None
    print(f"database {path}")
    db = odb.read_db(odb.dbDatabase.create(), str(path))
    if db is None or db.getChip() is None:
        return None
    return db.getChip().getBlock()


def standard_cells(block):
    """Placed standard cells, without macros, hardened blocks, taps and fill."""
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
            continue
        if PHYSICAL.match(master.getName()):
            continue
        yield inst
