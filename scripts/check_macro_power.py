#!/usr/bin/env python3
import argparse
import csv
import sys
import tomllib
from decimal import ROUND_CEILING, Decimal, InvalidOperation
from pathlib import Path


def power_tables(path, seen=None):
    """Each [power] table of a configuration and of the files it includes, with the file that holds it."""
    seen = seen if seen is not None else set()
    if path in seen:
        return []
    seen.add(path)
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    tables = [(path, data["power"])] if "power" in data else []
    includes = data.get("include", [])
    for included in [includes] if isinstance(includes, str) else includes:
        tables += power_tables(Path(included), seen)
    return tables


def configured(path, macro):
    tables = power_tables(path)
    holders = [(source, table["macro_mw"][macro]) for source, table in tables
               if isinstance(table.get("macro_mw"), dict) and macro in table["macro_mw"]]
    if not holders:
        raise LookupError(f"{path} has no power.macro_mw.{macro}")
    if len(holders) > 1:
        raise LookupError(f"power.macro_mw.{macro} is set in {' and '.join(str(source) for source, _ in holders)}")
    value = holders[0][1]
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise LookupError(f"power.macro_mw.{macro} in {holders[0][0]} is not a number")
    return Decimal(str(value))


def recorded(path, row, figure):
    with open(path, newline="") as handle:
        values = [line["value"] for line in csv.DictReader(handle)
                  if line.get("name") == row and line.get("figure") == figure]
    if not values:
        raise LookupError(f"{path} has no {figure} row for {row}")
    if len(values) > 1:
        raise LookupError(f"{path} has {len(values)} {figure} rows for {row}")
    return Decimal(values[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--record", required=True, type=Path, help="the recorded figures (name,figure,value)")
    parser.add_argument("--macro", default="dds_channel")
    parser.add_argument("pairs", nargs="+", metavar="CONFIG=ROW",
                        help="a top's configuration and the record row of its partition")
    args = parser.parse_args()

    failed = 0
    for pair in args.pairs:
        config, _, row = pair.partition("=")
        name = Path(config).stem
        try:
            top = configured(Path(config), args.macro)
            partition = recorded(args.record, row, "power_mw")
        except OSError as error:
            print(f"FAIL macro power {name}: {error.filename} cannot be read ({error.strerror})")
            failed += 1
            continue
        except (LookupError, tomllib.TOMLDecodeError, InvalidOperation) as error:
            print(f"FAIL macro power {name}: {error}")
            failed += 1
            continue

        # The top counts the partition's signed-off figure rounded up to 0.1 mW, never less.
        expected = partition.quantize(Decimal("0.1"), rounding=ROUND_CEILING)
        faults = []
        if top < partition:
            faults.append(f"{top} mW is below the recorded {partition} mW")
        if top != expected:
            faults.append(f"{top} mW is not the recorded {partition} mW rounded up to 0.1 mW ({expected} mW)")
        if faults:
            print(f"FAIL macro power {name}: power.macro_mw.{args.macro} {'; '.join(faults)} ({row} in {args.record})")
            failed += 1
        else:
            print(f"PASS macro power {name}: power.macro_mw.{args.macro} {top} mW for the recorded {partition} mW ({row})")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
