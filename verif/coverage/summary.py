#!/usr/bin/env python3
import argparse
import os
import re
import sys

DIRECTIVE = re.compile(r"^\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)")


def read_counts(path):
    counts = {}
    source = None
    with open(path) as info:
        for line in info:
            line = line.strip()
            if line.startswith("SF:"):
                source = os.path.normpath(line[3:])
                counts.setdefault(source, {})
            elif line.startswith("DA:") and source:
                number, count = line[3:].split(",")[:2]
                lines = counts[source]
                lines[int(number)] = max(lines.get(int(number), 0), int(count))
    return counts


# Lines that a synthesis run never reads, on the side of an `ifdef SYNTHESIS
# or `ifndef SYNTHESIS taken when SYNTHESIS is not defined.
def simulation_only(path):
    lines = set()
    stack = []
    with open(path) as source:
        for number, text in enumerate(source, 1):
            match = DIRECTIVE.match(text)
            if not match:
                if any(branch for guard, branch in stack):
                    lines.add(number)
                continue
            word, name = match.groups()
            if word in ("ifdef", "ifndef"):
                guard = word if name == "SYNTHESIS" else None
                stack.append((guard, guard == "ifndef"))
            elif word == "elsif" and stack:
                stack[-1] = (None, False)
            elif word == "else" and stack:
                stack[-1] = (stack[-1][0], stack[-1][0] == "ifdef")
            elif word == "endif" and stack:
                stack.pop()
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--info", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--minimum", type=float, default=0.0)
    parser.add_argument("sources", nargs="+")
    args = parser.parse_args()

    counts = read_counts(args.info)
    unknown = sorted(set(name for name in counts if name.startswith("rtl/")) - set(map(os.path.normpath, args.sources)))
    if unknown:
        print("FAIL coverage: counts for files outside the list: " + " ".join(unknown))
        return 1

    rows = []
    total_covered = total_lines = 0
    for source in sorted(map(os.path.normpath, args.sources)):
        excluded = simulation_only(source)
        lines = counts.get(source, {})
        kept = {number: count for number, count in lines.items() if number not in excluded}
        covered = sum(1 for count in kept.values() if count > 0)
        dropped = len(lines) - len(kept)
        total_covered += covered
        total_lines += len(kept)
        percent = f"{100.0 * covered / len(kept):.1f}" if kept else "-"
        rows.append((source, str(covered), str(len(kept)), percent, str(dropped)))

    total_percent = 100.0 * total_covered / total_lines if total_lines else 0.0
    rows.append(("total", str(total_covered), str(total_lines), f"{total_percent:.1f}",
                 str(sum(int(row[4]) for row in rows))))

    header = ("File", "Covered", "Coverable", "Percent", "Simulation-only")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("-" * width for width in widths)

    def format_row(row):
        cells = [row[0].ljust(widths[0])] + [row[column].rjust(widths[column]) for column in range(1, len(row))]
        return "  ".join(cells)

    text = [format_row(header), rule] + [format_row(row) for row in rows[:-1]] + [rule, format_row(rows[-1])]

    with open(args.output, "w") as output:
        output.write("\n".join(text) + "\n")
    print("\n".join(text))

    if total_percent < args.minimum:
        print(f"FAIL coverage: {total_percent:.1f} % of the RTL lines covered, below {args.minimum:g} %")
        return 1
    print(f"PASS coverage: {total_percent:.1f} % of the RTL lines covered (minimum {args.minimum:g} %)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
