"""Rows of signoff/pending that excuse a miss of the flow gate, the floorplan check or flat timing."""

import re
from pathlib import Path

LEVELS = ("pcf_part", "pcf_top")
STAGES = ("2_floorplan", "3_place", "4_cts", "5_1_grt", "5_route", "6_final")
NUMBER = r"-?\d+(?:\.\d+)?"
BOUND = re.compile(rf"(>=|<=)({NUMBER})")
STAGE_BOUND = re.compile(rf"({'|'.join(STAGES)})(>=|<=)({NUMBER})")
KEY = re.compile(r"(flow|floorplan|flat)/([^/\s]+)/(\S+)")


class PendingError(Exception):
    pass


class Bound:
    """A row's figure: the worst it excuses, at or above (>=) or at or below (<=) it."""

    def __init__(self, operator, figure):
        self.operator, self.text, self.figure = operator, figure, float(figure)

    def holds(self, value):
        # the figure is compared at the precision that the row writes it
        places = len(self.text.split(".")[1]) if "." in self.text else 0
        value = round(value, places)
        return value >= self.figure if self.operator == ">=" else value <= self.figure

    def __str__(self):
        return f"{self.operator}{self.text}"


class Row:
    def __init__(self, number, key, level, item, bounds, reason):
        self.number, self.key, self.level, self.item = number, key, level, item
        # stage (None for the floorplan check) -> Bound
        self.bounds = bounds
        self.reason = reason


def read_rows(path, check):
    """The rows of one check, 'flow', 'floorplan' or 'flat', keyed by LEVEL/ITEM. Every row whose key starts with the
    check's name must parse; rows of sign-off and of the other own checks are left alone."""
    path = Path(path)
    if not path.is_file():
        raise PendingError(f"pending list {path} is missing")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        words = line.split(None, 2)
        if not words or words[0].startswith("#") or not words[0].startswith(f"{check}/"):
            continue
        where = f"{path}:{number}"
        key = KEY.fullmatch(words[0])
        if not key or key.group(1) != check:
            raise PendingError(f"{where}: key '{words[0]}' is not {check}/LEVEL/ITEM")
        level, item = key.group(2), key.group(3)
        if level not in LEVELS:
            raise PendingError(f"{where}: level '{level}' is none of {', '.join(LEVELS)}")
        if len(words) < 3:
            raise PendingError(f"{where}: a row needs its key, its figure and a reason")
        bounds = {}
        if check == "flow":
            for part in words[1].split(","):
                match = STAGE_BOUND.fullmatch(part)
                if not match:
                    raise PendingError(f"{where}: '{part}' is not STAGE>=FIGURE or STAGE<=FIGURE with a stage of "
                                       f"{', '.join(STAGES)}")
                if match.group(1) in bounds:
                    raise PendingError(f"{where}: stage {match.group(1)} given twice")
                bounds[match.group(1)] = Bound(match.group(2), match.group(3))
        else:
            match = BOUND.fullmatch(words[1])
            if not match:
                raise PendingError(f"{where}: '{words[1]}' is not >=FIGURE or <=FIGURE")
            bounds[None] = Bound(match.group(1), match.group(2))
        name = f"{level}/{item}"
        if name in rows:
            raise PendingError(f"{where}: {words[0]} is listed twice (first on line {rows[name].number})")
        rows[name] = Row(number, words[0], level, item, bounds, words[2].strip())
    return rows
