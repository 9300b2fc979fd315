#!/usr/bin/env python3

import argparse
import re
import sys

PAGES = {
    "engine": "engine_registers.rst",
    "sequencer": "sequencer_registers.rst",
    "packet": "packet_registers.rst",
    "trace": "trace_registers.rst",
    "status": "status_registers.rst",
}
RECORD_SECTIONS = {"Trace records": "record", "Marker records": "marker", "Window": "window"}


def clean(text):
    return re.sub(r"\s+", " ", text.replace("``", "")).strip()


# LIST TABLES
def list_tables(path):
    """Yield (section, rows) for every list-table, the header row first."""
    lines = open(path, encoding="utf-8").read().split("\n")
    section = ""
    index = 0
    while index < len(lines):
        line = lines[index]
        if index + 1 < len(lines) and re.fullmatch(r"([-~^=])\1+", lines[index + 1].strip() or "x") \
                and line.strip() and len(lines[index + 1].strip()) >= len(line.strip()):
            section = line.strip()
        if not line.strip().startswith(".. list-table::"):
            index += 1
            continue
        index += 1
        rows = []
        while index < len(lines):
            text = lines[index]
            stripped = text.strip()
            if stripped.startswith(":") and not rows:
                index += 1
                continue
            if stripped.startswith("* - "):
                rows.append([stripped[4:]])
            elif stripped.startswith("- ") and rows and text.startswith("     "):
                rows[-1].append(stripped[2:])
            elif stripped == "* -":
                rows.append([""])
            elif stripped == "-" and rows:
                rows[-1].append("")
            elif stripped and rows and text.startswith("       "):
                rows[-1][-1] += " " + stripped
            elif stripped == "" and (not rows or index + 1 < len(lines) and lines[index + 1].startswith("   ")):
                pass
            else:
                break
            index += 1
        yield section, [[clean(cell) for cell in row] for row in rows]


def parse_offset(cell, name_cell):
    """Return [(name, offset, count, stride)] for one register row."""
    names = [n.strip() for n in name_cell.split(",")]
    offsets = [o.strip() for o in cell.split(",")]
    if len(names) > 1:
        if len(names) != len(offsets):
            raise ValueError(f"names {name_cell!r} and offsets {cell!r} differ in number")
        return [(n, int(o, 16), 1, 4) for n, o in zip(names, offsets)]
    name = re.sub(r"\[.*\]$", "", names[0])
    match = re.fullmatch(r"(0x[0-9A-Fa-f]+) \+ (\d+) ?[a-z]", cell)
    if match:
        return [(name, int(match.group(1), 16), None, int(match.group(2)))]
    match = re.fullmatch(r"(0x[0-9A-Fa-f]+) to (0x[0-9A-Fa-f]+)", cell)
    if match:
        first, last = int(match.group(1), 16), int(match.group(2), 16)
        return [(name, first, (last - first) // 4 + 1, 4)]
    if re.fullmatch(r"0x[0-9A-Fa-f]+", cell):
        return [(name, int(cell, 16), 1, 4)]
    raise ValueError(f"offset {cell!r} not understood")


def read_documents(folder):
    registers = {}
    meanings = {}
    indexes = {}
    records = {}
    for page, file_name in PAGES.items():
        for section, rows in list_tables(f"{folder}/{file_name}"):
            if not rows:
                continue
            header = rows[0]
            if header[0] == "Offset":
                columns = {title: i for i, title in enumerate(header)}
                for row in rows[1:]:
                    if row[0] == "others":
                        continue
                    if len(row) != len(header):
                        raise ValueError(f"{file_name}: row {row[:2]} has {len(row)} cells, header {len(header)}")
                    for name, offset, count, stride in parse_offset(row[0], row[columns["Name"]]):
                        bits = row[columns["Bits"]] if "Bits" in columns and "Meaning" in columns else ""
                        registers[(page, name)] = (offset, count, stride, row[columns["Access"]], bits)
                        text = row[columns["Meaning"]] if "Meaning" in columns else row[columns["Bits"]]
                        meanings[(page, name)] = text
            elif header[0].startswith("Index"):
                for row in rows[1:]:
                    if row[0] == "others":
                        continue
                    names = [re.sub(r"\[.*\]$", "", n.strip()) for n in row[1].split(",")]
                    firsts = [f.strip() for f in row[0].split(",")]
                    for name, first in zip(names, firsts):
                        indexes[name] = int(first.split("+")[0].strip())
            elif header[:2] == ["Bits", "Field"] and section in RECORD_SECTIONS:
                kind = RECORD_SECTIONS[section]
                for row in rows[1:]:
                    if not row[1]:
                        continue
                    parts = row[0].split(":")
                    msb = int(parts[0])
                    lsb = int(parts[1]) if len(parts) > 1 else msb
                    records[(kind, row[1])] = (msb, lsb)
    return registers, meanings, indexes, records


def read_dump(path):
    registers, fields, indexes, records = {}, [], {}, {}
    for number, line in enumerate(open(path, encoding="utf-8"), 1):
        parts = line.rstrip("\n").split("\t")
        if parts[0] == "REG" and len(parts) == 8:
            registers[(parts[1], parts[2])] = (int(parts[3], 16), int(parts[4]), int(parts[5]), parts[6], parts[7])
        elif parts[0] == "FIELD" and len(parts) == 6:
            fields.append((parts[1], parts[2], int(parts[3]), int(parts[4]), parts[5]))
        elif parts[0] == "INDEX" and len(parts) == 5:
            indexes[parts[2]] = int(parts[3])
        elif parts[0] == "RECORD" and len(parts) == 5:
            records[(parts[1], parts[2])] = (int(parts[3]), int(parts[4]))
        else:
            raise ValueError(f"{path}:{number}: line not understood: {line!r}")
    return registers, fields, indexes, records


def field_found(text, msb, lsb, words):
    position = str(msb) if msb == lsb else f"{msb}:{lsb}"
    pattern = r"(^|[ ,(])(bits? )?" + re.escape(position) + " " + re.escape(words)
    return re.search(pattern, text) is not None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--doc", default="doc/iface")
    parser.add_argument("dump")
    args = parser.parse_args()

    try:
        doc_registers, meanings, doc_indexes, doc_records = read_documents(args.doc)
        registers, fields, indexes, records = read_dump(args.dump)
    except (OSError, ValueError) as error:
        print(f"FAIL host-registers: {error}")
        return 1

    problems = []
    for key in sorted(set(doc_registers) | set(registers)):
        if key not in registers:
            problems.append(f"{key[0]} {key[1]} is in the document only")
        elif key not in doc_registers:
            problems.append(f"{key[0]} {key[1]} is in registers.h only")
        else:
            offset, count, stride, access, bits = doc_registers[key]
            ours = registers[key]
            if offset != ours[0]:
                problems.append(f"{key[0]} {key[1]} offset document 0x{offset:02X}, header 0x{ours[0]:02X}")
            if count is not None and count != ours[1]:
                problems.append(f"{key[0]} {key[1]} count document {count}, header {ours[1]}")
            if stride != ours[2] and (count is None or count > 1):
                problems.append(f"{key[0]} {key[1]} stride document {stride}, header {ours[2]}")
            if access != ours[3]:
                problems.append(f"{key[0]} {key[1]} access document {access}, header {ours[3]}")
            if bits != ours[4]:
                problems.append(f"{key[0]} {key[1]} bits document {bits!r}, header {ours[4]!r}")

    for page, name, msb, lsb, words in fields:
        text = meanings.get((page, name))
        if text is None:
            problems.append(f"field {page} {name} {words}: no such register in the document")
        elif not field_found(text, msb, lsb, words):
            problems.append(f"field {page} {name} {msb}:{lsb} {words!r} not in {text!r}")

    for name in sorted(set(doc_indexes) | set(indexes)):
        if doc_indexes.get(name) != indexes.get(name):
            problems.append(f"counter {name} index document {doc_indexes.get(name)}, header {indexes.get(name)}")

    for key in sorted(set(doc_records) | set(records)):
        if doc_records.get(key) != records.get(key):
            problems.append(f"{key[0]} field {key[1]!r} bits document {doc_records.get(key)}, header {records.get(key)}")

    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL host-registers: {len(problems)} differences")
        return 1
    print(f"PASS host-registers: {len(registers)} registers, {len(fields)} fields, {len(indexes)} counters, "
          f"{len(records)} record fields")
    return 0


if __name__ == "__main__":
    sys.exit(main())
